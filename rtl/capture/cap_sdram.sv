// Controller for the 64-bit SDR SDRAM rank, sequential capture writes and offload reads.
module cap_sdram #(
  parameter int INIT_CYCLES    = 26624,   // 200 us at 133.12 MHz
  parameter int REFRESH_CYCLES = 2000,    // below 2,078 to cover a request that waits for a row
  parameter int READ_DELAY     = 10,      // read strobe to data in dq_in_q
  parameter int FREE_W         = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              ready,

  // CAPTURE WORDS
  input  logic              cap_valid,
  input  logic [63:0]       cap_data,
  output logic              cap_take,
  input  logic              cap_busy_in,  // new capture or core reset, restart at word 0

  // OFFLOAD WORDS
  output logic              off_push,
  output logic [63:0]       off_data,
  input  logic [FREE_W-1:0] off_free,
  input  logic              off_busy_in,
  input  logic              off_load_in,  // offload start from the bridge side
  input  logic [22:0]       off_start,
  input  logic [23:0]       off_length,

  // MEMORY TEST
  input  logic              test_write,   // write pass, the pattern words replace the capture words
  input  logic              test_read,    // read pass, the words go to the checker
  input  logic              test_load,    // load the range for the pass that starts
  input  logic              test_cancel,  // stop at the next word
  input  logic [22:0]       test_base,
  input  logic [23:0]       test_length,
  input  logic [63:0]       test_word,    // pattern word for the next WRITE
  output logic              test_take,    // a WRITE of the pass issues
  output logic              check_valid,
  output logic [63:0]       check_data,

  // PHASE STEPPING
  output logic              dq_idle,      // no row open, no word waiting, no read in flight
  output logic [2:0]        reset_count,  // Gray count of reset releases, no reset

  // PINS
  output logic              sd_cke,
  output logic              sd_cs_n,
  output logic              sd_ras_n,
  output logic              sd_cas_n,
  output logic              sd_we_n,
  output logic [1:0]        sd_ba,
  output logic [11:0]       sd_a,
  output logic              sd_dqm,
  output logic [63:0]       sd_dq_out,
  output logic [3:0]        sd_dq_oe,     // one per device
  input  logic [63:0]       sd_dq_in
);

  // TIMING IN CYCLES
  // tWR of two cycles needs no timer, because a precharge never follows a
  // write in the next cycle.
  localparam int T_RP  = 2;
  localparam int T_RCD = 2;
  localparam int T_RAS = 5;
  localparam int T_RC  = 8;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;
  localparam int WAKE_CYCLES    = 16;   // restarted clock before PRECHARGE ALL, covers tXSR

  // MODE REGISTER
  // Burst length 1, sequential, CAS latency 3, programmed burst for writes.
  localparam logic [11:0] MODE = 12'h030;

  // COMMAND INHIBIT {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT = 4'b1111;

  localparam int INIT_W    = $clog2(INIT_CYCLES + 1);
  localparam int WAKE_W    = $clog2(WAKE_CYCLES + 1);
  localparam int REFRESH_W = $clog2(REFRESH_CYCLES);

  // Timers are thermometer codes, bit k high while more than k cycles remain.
  // A timer reads zero in the next cycle when it is not loaded now and its
  // bit 1 is low, so the look-ahead tests one bit. Bit 0 is never needed.
  localparam int TIMER_TOP = T_RFC - 2;
  localparam int RC_TOP    = T_RC - 2;
  localparam int RAS_TOP   = T_RAS - 2;

  function automatic logic [15:1] span(int cycles);
    logic [15:1] bits;
    for (int k = 1; k <= 15; k++) bits[k] = k < cycles - 1;
    return bits;
  endfunction

  localparam logic [15:1] RFC_SPAN = span(T_RFC);
  localparam logic [15:1] RP_SPAN  = span(T_RP);
  localparam logic [15:1] MRD_SPAN = span(T_MRD);
  localparam logic [15:1] RCD_SPAN = span(T_RCD);
  localparam logic [15:1] RC_SPAN  = span(T_RC);
  localparam logic [15:1] RAS_SPAN = span(T_RAS);

  logic                 power_up, init_refresh, init_mode, idle, writing, reading;
  logic [INIT_W-1:0]    init_timer;
  logic                 init_done;
  logic [WAKE_W-1:0]    wake_timer;
  logic                 wake_done;
  logic                 powered;            // the power-up wait has passed since configuration
  logic [TIMER_TOP:1]   timer;
  logic [RC_TOP:1]      rc_timer;
  logic [RAS_TOP:1]     ras_timer;
  logic [2:0]           refreshes;
  logic [REFRESH_W-1:0] refresh_timer;
  logic                 refresh_tick, refresh_due;
  logic [22:0]          write_address, read_address;
  logic                 write_column_last;
  logic [23:0]          read_left;
  logic                 read_left_one;
  logic [4:0]           in_hand;            // reads in flight, plus two
  logic                 drained;
  logic [READ_DELAY:0]  read_pipe;
  logic [63:0]          dq_in_q;

  // ISSUE STROBES
  // Each strobe is the command of the current cycle. It is decided a cycle
  // ahead from the registers and strobes of the cycle before, so a decision
  // never waits on the one it follows.
  logic issue_precharge_power, issue_precharge_write, issue_precharge_read;
  logic issue_refresh_init, issue_refresh_idle, issue_mode;
  logic issue_active, active_write, issue_write, issue_read;
  logic issue_precharge, issue_refresh;

  assign issue_precharge = issue_precharge_power || issue_precharge_write || issue_precharge_read;
  assign issue_refresh   = issue_refresh_init || issue_refresh_idle;

  // LOCAL RESET
  // The SDRAM reset flop sits by the PLL in a corner of the die, more than a period of route
  // from the far end of the controller. The controller releases from its own copy one cycle
  // later, and the placer puts the copy among its loads.
  (* keep *) logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) local_rst_n <= 1'b0;
    else        local_rst_n <= 1'b1;

  // HANDSHAKE INPUTS
  // Registered once, since a flush or reset lasts many cycles.
  logic cap_busy, off_busy, off_load;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      cap_busy <= 1'b1;
      off_busy <= 1'b1;
      off_load <= 1'b0;
    end else begin
      cap_busy <= cap_busy_in;
      off_busy <= off_busy_in;
      off_load <= off_load_in;
    end

  // CAPTURE SKID
  // Four words held locally. The take strobe is a register, so the FIFO's
  // read enable starts at a flop. A word passes two registers on its way in,
  // so that the first can sit at the block RAM, whose output is slow.
  // claimed counts the words taken and not yet written, held those that a
  // write in the next cycle can use. A word is held one cycle after it is
  // taken and lands in the skid a cycle later, in time for that write. Bit k
  // of either count is high while more than k words are counted.
  logic [63:0] skid [4];
  logic [63:0] fill_data [2];
  logic [1:0]  fill_slot [2];
  logic [1:0]  fill_late;
  logic [3:0]  claimed, held;
  logic [1:0]  skid_head, skid_tail;
  logic        skid_fill, take_next;

  assign skid_fill = cap_valid && cap_take;
  assign take_next = !cap_busy_in && (!claimed[3] || (issue_write && !skid_fill)) &&
                     (!claimed[2] || claimed[3] || !skid_fill || issue_write);

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      cap_take  <= 1'b0;
      fill_late <= '0;
      claimed   <= '0;
      held      <= '0;
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      cap_take  <= take_next;
      fill_late <= {fill_late[0], skid_fill};
      if (cap_busy) begin
        claimed   <= '0;
        held      <= '0;
        skid_head <= '0;
        skid_tail <= '0;
      end else begin
        if (skid_fill && !issue_write)      claimed <= {claimed[2:0], 1'b1};
        else if (issue_write && !skid_fill) claimed <= {1'b0, claimed[3:1]};
        if (fill_late[0] && !issue_write)      held <= {held[2:0], 1'b1};
        else if (issue_write && !fill_late[0]) held <= {1'b0, held[3:1]};
        if (skid_fill)   skid_tail <= skid_tail + 1'b1;
        if (issue_write) skid_head <= skid_head + 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    fill_data[0] <= cap_data;
    fill_data[1] <= fill_data[0];
    fill_slot[0] <= skid_tail;
    fill_slot[1] <= fill_slot[0];
    if (fill_late[1]) skid[fill_slot[1]] <= fill_data[1];
  end

  // TEST WORDS
  // test_left is a thermometer of the words still to write, like held, and
  // test_count is the count behind it.
  logic [23:0] test_count;
  logic [1:0]  test_left;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      test_count <= '0;
      test_left  <= '0;
    end else if (test_cancel) begin
      test_count <= '0;
      test_left  <= '0;
    end else if (test_load && test_write) begin
      test_count <= test_length;
      test_left  <= {test_length > 24'd1, test_length != '0};
    end else if (issue_write && test_write) begin
      test_count <= test_count - 1'b1;
      test_left  <= {test_count > 24'd2, test_count > 24'd1};
    end

  assign test_take = issue_write && test_write;

  // WORK FOR THE NEXT CYCLE
  // A write row stays open until its last column is written, a refresh is
  // due, the capture FIFO flushes, or it runs dry while reads wait. Reads go
  // at most every other cycle and give way to waiting writes. The decisions
  // see a flush a cycle late, so one more command can issue in its first
  // cycle. That command belongs to the flushed work and is dropped with it:
  // the skid and the write address clear, and a read is not counted.
  logic write_open, read_open, read_more, read_room;
  logic words_next, words_idle, read_want, refresh_next, start_write;
  logic idle_free, write_row, read_row;
  logic next_precharge_power, next_precharge_write, next_precharge_read;
  logic next_refresh_init, next_refresh_idle, next_mode, next_active, next_write, next_read;

  // A memory test reads on while the offload FIFO is held, since the bridge
  // can lose its clock in the middle of a test.
  logic read_stop;

  assign read_stop = off_busy && !test_read;

  always_comb begin
    words_next   = test_write ? test_left[1] || (test_left[0] && !issue_write) :
                                !cap_busy && (held[1] || (held[0] && !issue_write));
    words_idle   = test_write ? test_left[0] : !cap_busy && held[0];   // no write issued now
    read_want    = read_more && (test_read || (read_room && !off_busy));
    refresh_next = refresh_tick || refresh_due;                 // no refresh issued now
    start_write  = words_idle && drained;

    next_precharge_power = power_up && !issue_precharge_power && (init_done || (powered && wake_done));
    next_refresh_init    = init_refresh && !issue_refresh_init && !timer[1];
    next_mode            = init_mode && !issue_mode && !timer[1];

    idle_free         = idle && !issue_active && !issue_refresh_idle && !timer[1] && !rc_timer[1];
    next_refresh_idle = idle_free && refresh_next;
    next_active       = idle_free && !refresh_next && (start_write || read_want);

    write_row            = writing && !issue_precharge_write && !timer[1];
    next_write           = write_row && write_open && !cap_busy && !(issue_write && write_column_last) &&
                           words_next && !refresh_next;
    next_precharge_write = write_row && !ras_timer[1] && !issue_write &&
                           (refresh_next || !write_open || cap_busy || (!words_idle && read_want));

    read_row            = reading && !issue_precharge_read && !timer[1];
    next_read           = read_row && read_open && !read_stop && read_more && (read_room || test_read) &&
                          !issue_read && !refresh_next && !words_idle;
    next_precharge_read = read_row && !ras_timer[1] &&
                          (refresh_next || words_idle || (!issue_read && (!read_open || read_stop || !read_more)));
  end

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      {issue_precharge_power, issue_precharge_write, issue_precharge_read} <= '0;
      {issue_refresh_init, issue_refresh_idle, issue_mode}                 <= '0;
      {issue_active, active_write, issue_write, issue_read}                <= '0;
    end else begin
      {issue_precharge_power, issue_precharge_write, issue_precharge_read} <=
        {next_precharge_power, next_precharge_write, next_precharge_read};
      {issue_refresh_init, issue_refresh_idle, issue_mode} <= {next_refresh_init, next_refresh_idle, next_mode};
      {issue_active, active_write, issue_write, issue_read} <= {next_active, start_write, next_write, next_read};
    end

  // STATE AND TIMERS
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      power_up     <= 1'b1;
      init_refresh <= 1'b0;
      init_mode    <= 1'b0;
      idle         <= 1'b0;
      writing      <= 1'b0;
      reading      <= 1'b0;
      init_timer   <= INIT_W'(INIT_CYCLES);
      init_done    <= 1'b0;
      wake_timer   <= WAKE_W'(WAKE_CYCLES);
      wake_done    <= 1'b0;
      timer        <= '0;
      rc_timer     <= '0;
      ras_timer    <= '0;
      refreshes    <= '0;
      ready        <= 1'b0;
    end else begin
      if (init_timer != '0) init_timer <= init_timer - 1'b1;
      init_done <= init_timer == '0;
      if (wake_timer != '0) wake_timer <= wake_timer - 1'b1;
      wake_done <= wake_timer == '0;

      power_up     <= power_up && !issue_precharge_power;
      init_refresh <= (init_refresh && !(issue_refresh_init && refreshes == 3'(INIT_REFRESHES - 1))) || issue_precharge_power;
      init_mode    <= (init_mode && !issue_mode) || (issue_refresh_init && refreshes == 3'(INIT_REFRESHES - 1));
      idle         <= (idle && !issue_active) || issue_mode || issue_precharge_write || issue_precharge_read;
      writing      <= (writing && !issue_precharge_write) || (issue_active && active_write);
      reading      <= (reading && !issue_precharge_read) || (issue_active && !active_write);
      if (issue_refresh_init) refreshes <= refreshes + 1'b1;
      if (issue_mode) ready <= 1'b1;

      timer     <= (timer >> 1) | ({TIMER_TOP{issue_refresh}} & RFC_SPAN[TIMER_TOP:1]) |
                   ({TIMER_TOP{issue_precharge}} & RP_SPAN[TIMER_TOP:1]) |
                   ({TIMER_TOP{issue_mode}} & MRD_SPAN[TIMER_TOP:1]) |
                   ({TIMER_TOP{issue_active}} & RCD_SPAN[TIMER_TOP:1]);
      rc_timer  <= (rc_timer >> 1) | ({RC_TOP{issue_refresh || issue_active}} & RC_SPAN[RC_TOP:1]);
      ras_timer <= (ras_timer >> 1) | ({RAS_TOP{issue_active}} & RAS_SPAN[RAS_TOP:1]);
    end

  // WARM START
  // The devices keep their power and their open row while the SDRAM clock stops, and that row
  // must close within tRAS(max) of its ACTIVE. powered has no reset and is 0 from configuration,
  // so only the first initialisation waits INIT_CYCLES. Every later one issues PRECHARGE ALL
  // after WAKE_CYCLES. A reset that cuts the first PRECHARGE ALL may leave powered at either
  // value, and both are safe, because no row has been opened yet.
  initial powered = 1'b0;

  always_ff @(posedge clk)
    if (issue_precharge_power) powered <= 1'b1;

  // REFRESH TIMER
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      refresh_timer <= REFRESH_W'(REFRESH_CYCLES - 1);
      refresh_tick  <= 1'b0;
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_timer == '0) refresh_timer <= REFRESH_W'(REFRESH_CYCLES - 1);
      else                     refresh_timer <= refresh_timer - 1'b1;
      refresh_tick <= refresh_timer == '0;
      refresh_due  <= refresh_tick || (refresh_due && !issue_refresh);
    end

  // ROWS AND ADDRESSES
  // read_left_one is the count of the cycle before. A read never follows a
  // read or a load in the next cycle, so it is exact whenever a read issues.
  // A read decided in the cycle of a cancel still issues in the next one, and
  // it must not set read_more again, so the issue keeps a cleared read_more.
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      write_address     <= '0;
      write_column_last <= 1'b0;
      read_address      <= '0;
      read_left         <= '0;
      read_left_one     <= 1'b0;
      read_more         <= 1'b0;
      write_open        <= 1'b0;
      read_open         <= 1'b0;
    end else begin
      if (issue_active) begin
        write_open <= active_write;
        read_open  <= !active_write;
      end else if (issue_precharge) begin
        write_open <= 1'b0;
        read_open  <= 1'b0;
      end else begin
        if (cap_busy || test_load || (issue_write && write_column_last)) write_open <= 1'b0;
        if (read_stop || (issue_read && &read_address[8:0])) read_open  <= 1'b0;
      end

      if (test_load && test_write) begin
        write_address     <= test_base;
        write_column_last <= test_base[8:0] == 9'd511;
      end else if (cap_busy && !test_write) begin
        write_address     <= '0;
        write_column_last <= 1'b0;
      end else if (issue_write) begin
        write_address     <= write_address + 1'b1;
        write_column_last <= write_address[8:0] == 9'd510;
      end

      if (test_cancel) begin
        read_more <= 1'b0;
      end else if (test_load && test_read) begin
        read_address <= test_base;
        read_left    <= test_length;
        read_more    <= test_length != '0;
      end else if (read_stop) begin
        if (off_load) begin
          read_address <= off_start;
          read_left    <= off_length;
          read_more    <= off_length != '0;
        end
      end else if (issue_read) begin
        read_address <= read_address + 1'b1;
        read_left    <= read_left - 1'b1;
        read_more    <= read_more && !read_left_one;
      end
      read_left_one <= read_left == 24'd1;
    end

  // READ RETURN
  // Reads still in flight when the offload FIFO flushes are dropped, so no
  // word of an old offload lands in a new one. The room test is two cycles
  // old when a read issues, so it keeps one read more in hand than the reads
  // in flight and the one it allows.
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      read_pipe <= '0;
      in_hand   <= 5'd2;
      drained   <= 1'b1;
      read_room <= 1'b0;
    end else begin
      read_pipe <= read_stop ? '0 : {read_pipe[READ_DELAY-1:0], issue_read};
      if (read_stop)
        in_hand <= 5'd2;
      else
        in_hand <= in_hand + 5'(issue_read) - 5'(read_pipe[READ_DELAY]);
      drained   <= in_hand == 5'd2;
      read_room <= off_free > FREE_W'(in_hand);
    end

  always_ff @(posedge clk) dq_in_q <= sd_dq_in;

  assign off_push    = read_pipe[READ_DELAY] && !test_read;
  assign off_data    = dq_in_q;
  assign check_valid = read_pipe[READ_DELAY] && test_read;
  assign check_data  = dq_in_q;

  // BUS STATE FOR THE PHASE STEPS
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) dq_idle <= 1'b0;
    else              dq_idle <= !writing && !reading && !issue_active && !cap_valid && held == '0 && drained &&
                                 !test_write && !test_read;

  // RESET COUNT
  // Counts the releases of the SDRAM reset and is never reset, so the core
  // sees a reset even when its own clock was stopped through it. The Gray
  // code is registered because the core samples it without a gate between.
  // release_seen keeps its own flops, because yosys otherwise merges its
  // first flop with the equal reset copy of one SDRAM device.
  (* keep *) logic [1:0] release_seen;
  logic [2:0] release_count;

  initial begin
    release_count = '0;
    reset_count   = '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) release_seen <= '0;
    else        release_seen <= {release_seen[0], 1'b1};

  always_ff @(posedge clk) begin
    if (release_seen[0] && !release_seen[1]) release_count <= release_count + 1'b1;
    reset_count <= release_count ^ (release_count >> 1);
  end

  // COMMAND REGISTER
  // The strobes are exclusive, so each command bit is a plain sum of them
  // rather than a priority chain.
  logic        any_row, any_column;
  logic [11:0] row_address;
  logic [1:0]  row_bank;

  // One enable per device, each a register of its own, because yosys folds
  // equal bits of one register into a single flop.
  for (genvar device = 0; device < 4; device++) begin : g_enable
    (* keep *) logic enable;

    always_ff @(posedge clk or negedge local_rst_n)
      if (!local_rst_n) enable <= 1'b0;
      else        enable <= issue_write;

    assign sd_dq_oe[device] = enable;
  end

  assign any_row     = issue_active || issue_precharge || issue_refresh || issue_mode;
  assign any_column  = issue_write || issue_read;
  assign row_address = active_write ? write_address[20:9] : read_address[20:9];
  assign row_bank    = active_write ? write_address[22:21] : read_address[22:21];

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_INHIBIT;
      sd_cke    <= 1'b1;
      sd_ba     <= '0;
      sd_a      <= '0;
      sd_dqm    <= 1'b1;
      sd_dq_out <= '0;
    end else begin
      sd_cke    <= 1'b1;
      sd_dqm    <= !ready;
      sd_cs_n   <= power_up && !issue_precharge_power;
      sd_ras_n  <= !any_row;
      sd_cas_n  <= !(any_column || issue_refresh || issue_mode);
      sd_we_n   <= !(issue_write || issue_precharge || issue_mode);
      sd_ba     <= ({2{issue_active}} & row_bank) |
                   ({2{issue_write}} & write_address[22:21]) |
                   ({2{issue_read}} & read_address[22:21]);
      sd_a      <= ({12{issue_active}} & row_address) |
                   ({12{issue_mode}} & MODE) |
                   ({12{issue_write}} & {3'b000, write_address[8:0]}) |
                   ({12{issue_read}} & {3'b000, read_address[8:0]}) |
                   {1'b0, issue_precharge, 10'd0};
      sd_dq_out <= test_write ? test_word : skid[skid_head];
    end

endmodule
