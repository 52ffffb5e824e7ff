// Receive side from the LVDS pins to the eye readback and link checker registers.
`timescale 1ps/1ps
module rx_side_tb;
  import korat_pkg::*;

  localparam real BIT_PS  = 1.0e6 / 368.64;
  localparam real CORE_PS = 4.0 * BIT_PS;
  localparam int  PERIOD_WORDS = 256;
  localparam int  LIVE_OFFSETS = 12;

  // CHECK OF THE CHECKER
  // A planted fault makes the bench expect the wrong thing in one group of checks, which must
  // then fail: eye, reach, lane, errors, heads, words, lock, lost, status, access, select. The
  // plant link instead sends one wrong bit on the selected lane in a clean window that the
  // expectation does not know.
  // The groups tags, clear and live have plants of their own, and are also shown to fail by
  // faulty copies of the checker.
  string plant = "";

  int passed = 0;
  int failed = 0;
  int failed_in [string];

  task automatic check(input string kind, input string what, input longint got, input longint want);
    if (got == want) passed++;
    else begin
      failed++;
      failed_in[kind] = failed_in.exists(kind) ? failed_in[kind] + 1 : 1;
      if (failed <= 40)
        $display("FAIL %s: %s: got 0x%0h, expected 0x%0h at %0t ps", kind, what, got, want, $realtime);
    end
  endtask

  function automatic longint planted(input string kind, input longint value);
    return (plant == kind) ? value + 1 : value;
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real edge_time = 0.0;
    forever begin
      edge_time += CORE_PS / 2.0;
      #(edge_time - $realtime) clk = !clk;
    end
  end

  // TIMELINE
  logic        tl_run = 1'b0;
  logic        tl_sample_start;
  logic [31:0] tl_index;
  logic [2:0]  tl_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tl_slot  <= '0;
      tl_index <= '0;
    end else begin
      tl_slot <= (tl_slot == 3'd5) ? 3'd0 : tl_slot + 3'd1;
      if (tl_slot == 3'd5)
        tl_index <= tl_index + 32'd1;
    end

  assign tl_sample_start = tl_slot == 3'd0;

  // LINK PATTERN
  // Lane k carries bits 4096k onwards of the PRBS-15 sequence that starts with 15 ones,
  // restarted at every marker, as the interface defines it.
  bit reference [40000];

  initial begin
    for (int n = 0; n < 15; n++) reference[n] = 1'b1;
    for (int n = 15; n < 40000; n++) reference[n] = reference[n - 14] ^ reference[n - 15];
  end

  function automatic logic [23:0] pattern_word(input int lane, input int index);
    logic [23:0] word;
    for (int b = 0; b < 24; b++) word[23 - b] = reference[4096 * lane + 24 * index + b];
    return word;
  endfunction

  // CONVERTER BOARDS
  // Each group sends the pattern or zeros, with a clock skew, lane sources, late lanes, single
  // bit errors and clock stops as a case sets them.
  real    clock_skew [2] = '{1510.0, 260.0};
  bit     send_pattern [2] = '{1'b1, 1'b1};
  int     source_lane [2][8];
  int     late_bits [2][8];
  longint stop_from [2] = '{-1, -1};
  longint stop_until [2] = '{-1, -1};
  longint flip_index [2][8];
  longint sent_index [2];

  logic [1:0] pin_clk = '0;
  logic [1:0] pin_frame = '0;
  logic [7:0] pin_data [2] = '{8'd0, 8'd0};

  initial
    for (int g = 0; g < 2; g++)
      for (int lane = 0; lane < 8; lane++) begin
        source_lane[g][lane] = lane;
        late_bits[g][lane]   = 0;
        flip_index[g][lane]  = -1;
      end

  function automatic bit lane_bit(input int g, input int lane, input longint slot);
    longint position, index;
    int     b, source;
    position = slot - late_bits[g][lane];
    index    = position / 24;
    b        = int'(position % 24);
    source   = source_lane[g][lane];
    if (!send_pattern[g]) return 1'b0;
    return pattern_word(source, int'(index % PERIOD_WORDS))[23 - b]
           ^ (index == flip_index[g][lane] && b == 5);
  endfunction

  function automatic bit stopped(input int g, input longint index);
    return index >= stop_from[g] && index < stop_until[g];
  endfunction

  for (genvar g = 0; g < 2; g++) begin : boards
    initial begin : data_lanes
      longint      index;
      int          b;
      real         target;
      logic [23:0] frame;
      for (longint slot = 0; ; slot++) begin
        index  = slot / 24;
        b      = int'(slot % 24);
        target = 20000.0 + 777.0 * g + real'(slot) * BIT_PS;
        if (target > $realtime) #(target - $realtime);
        sent_index[g] = index;
        if (stopped(g, index)) continue;
        frame = (index % PERIOD_WORDS == 0) ? FRAME_MARKER : FRAME_NORMAL;
        pin_frame[g] = frame[23 - b];
        for (int lane = 0; lane < 8; lane++) pin_data[g][lane] = lane_bit(g, lane, slot);
      end
    end

    initial begin : clock_lane
      real target;
      for (longint slot = 0; ; slot++) begin
        target = 20000.0 + 777.0 * g + real'(slot) * BIT_PS + clock_skew[g];
        if (target > $realtime) #(target - $realtime);
        if (!stopped(g, slot / 24)) pin_clk[g] = !pin_clk[g];
      end
    end
  end

  // DEVICE
  logic                       port_valid;
  logic [31:0]                port_index;
  logic [PORTS*PORT_W-1:0]    port_data;
  logic [1:0]                 port_live;
  logic                       reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [15:0]                reg_addr = '0;
  logic [31:0]                reg_wdata = '0, reg_rdata;
  logic [2:0]                 reg_status;

  rx_side u_rx (
    .rx_a_clk (pin_clk[0]), .rx_a_frame (pin_frame[0]), .rx_a_data (pin_data[0]),
    .rx_b_clk (pin_clk[1]), .rx_b_frame (pin_frame[1]), .rx_b_data (pin_data[1]),
    .clk, .rst_n, .group_rst_n ({rst_n, rst_n}),
    .tl_run, .tl_sample_start, .tl_index,
    .port_valid, .port_index, .port_data, .port_live,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status
  );

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    int wait_cycles = 0;
    @(posedge clk) #1;
    reg_req = 1'b1; reg_we = write; reg_addr = address; reg_wdata = data;
    @(posedge clk) #1;
    reg_req = 1'b0;
    while (!reg_ack) begin
      @(posedge clk) #1;
      if (++wait_cycles > REG_UNIT_LIMIT) begin
        check("access", $sformatf("answer to 0x%04h within %0d cycles", address, REG_UNIT_LIMIT), 0, 1);
        status = 3'd7;
        value = '0;
        return;
      end
    end
    status = reg_status;
    value = reg_rdata;
  endtask

  function automatic logic [15:0] address_of(input int g, input int offset);
    return 16'h2000 + 16'(64 * g + offset);
  endfunction

  task automatic write(input int g, input int offset, input logic [31:0] data, input logic [2:0] want = ST_OK);
    logic [2:0]  status;
    logic [31:0] value;
    access(1'b1, address_of(g, offset), data, status, value);
    check("access", $sformatf("status of a write to 0x%04h", address_of(g, offset)), status,
          planted("access", want));
  endtask

  task automatic read(input int g, input int offset, output logic [31:0] value, input logic [2:0] want = ST_OK);
    logic [2:0] status;
    access(1'b0, address_of(g, offset), '0, status, value);
    check("access", $sformatf("status of a read of 0x%04h", address_of(g, offset)), status, want);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_live(input int g);
    logic [31:0] value;
    for (int k = 0; k < 400; k++) begin
      read(g, 'h10, value);
      if (value[2]) return;
      wait_cycles(1000);
    end
    check("status", $sformatf("group %0d live within 400,000 cycles", g), 0, 1);
  endtask

  // EYE EXPECTATION
  // Without setup and hold windows a setting is unstable only where the delayed frame lane edge
  // meets a clock edge, at skew / 25 ps and half a clock period later.
  typedef struct {int first, last, centre, edges;} eye_t;

  function automatic eye_t eye_of(input real skew, input int reach);
    eye_t eye;
    int   crossing [2];
    int   runs [3][2];
    int   best;
    crossing[0] = int'($floor(skew / 25.0));
    crossing[1] = int'($floor((skew + BIT_PS) / 25.0));
    runs[0] = '{0, crossing[0]};
    runs[1] = '{crossing[0] + 1, crossing[1]};
    runs[2] = '{crossing[1] + 1, 127};
    best = -1;
    for (int r = 0; r < 3; r++) begin
      if (runs[r][1] > 127) runs[r][1] = 127;
      if (runs[r][0] > runs[r][1]) continue;
      if (best < 0 || runs[r][1] - runs[r][0] > runs[best][1] - runs[best][0]) best = r;
    end
    eye.first = runs[best][0];
    eye.last  = runs[best][1];
    if (eye.first == 0 && eye.last == 127) begin
      eye.edges = 0; eye.centre = 64;
    end else if (eye.first == 0) begin
      eye.edges = 1; eye.centre = (eye.last + 1 >= reach) ? eye.last + 1 - reach : 0;
    end else if (eye.last == 127) begin
      eye.edges = 1; eye.centre = (eye.first + reach <= 127) ? eye.first + reach : 127;
    end else begin
      eye.edges = 2; eye.centre = (eye.first + eye.last) / 2;
    end
    return eye;
  endfunction

  task automatic check_eye(input int g, input int reach, input int sweeps, input logic [7:0] trims [8]);
    eye_t        eye;
    logic [31:0] value;
    eye = eye_of(clock_skew[g], reach);
    read(g, 'h17, value);
    check("eye", $sformatf("group %0d first open step", g), value[6:0], planted("eye", eye.first));
    check("eye", $sformatf("group %0d last open step", g), value[14:8], eye.last);
    check("eye", $sformatf("group %0d centre", g), value[22:16], eye.centre);
    check("eye", $sformatf("group %0d edges seen", g), value[25:24], eye.edges);
    check("eye", $sformatf("group %0d sweeps", g), value[29:26], sweeps);
    check("eye", $sformatf("group %0d current", g), value[31], 1);
    read(g, 'h10, value);
    check("eye", $sformatf("group %0d RX_STATUS frame lane delay", g), value[14:8], eye.centre);
    for (int lane = 0; lane < 8; lane++) begin
      int target = eye.centre + int'($signed(trims[lane]));
      int setting = target < 0 ? 0 : target > 127 ? 127 : target;
      read(g, 'h08 + lane, value);
      check("lane", $sformatf("group %0d lane %0d delay", g, lane), value[6:0], planted("lane", setting));
      check("lane", $sformatf("group %0d lane %0d clamped", g, lane), value[8], target != setting);
      check("lane", $sformatf("group %0d lane %0d current", g, lane), value[31], 1);
    end
  endtask

  // LINK EXPECTATION
  // A window of N periods starts at index 0, so the selected lane counts N times the errors of
  // one received period against its own pattern.
  function automatic logic [23:0] sent_word(input int g, input int lane, input int index);
    logic [23:0] word;
    longint slot;
    for (int b = 0; b < 24; b++) begin
      slot = longint'(PERIOD_WORDS) * 24 * 4 + 24 * index + b;
      word[23 - b] = lane_bit(g, lane, slot);
    end
    return word;
  endfunction

  function automatic int period_errors(input int g, input int lane);
    int total = 0;
    for (int index = 0; index < PERIOD_WORDS; index++)
      total += $countones(sent_word(g, lane, index) ^ pattern_word(lane, index));
    return total;
  endfunction

  function automatic logic clean(input int g, input int lane);
    return period_errors(g, lane) == 0;
  endfunction

  task automatic wait_done(input int g, input int limit_cycles);
    logic [31:0] value;
    for (int k = 0; k < limit_cycles / 500; k++) begin
      read(g, 'h19, value);
      if (value[17]) return;
      wait_cycles(500);
    end
    check("status", $sformatf("group %0d done within %0d cycles", g, limit_cycles), 0, 1);
  endtask

  task automatic check_window(input int g, input int lane, input int periods, input int extra);
    logic [31:0] value;
    read(g, 'h1C, value);
    check("select", $sformatf("group %0d RX_PRBS_LANE", g), value, lane);
    read(g, 'h1A, value);
    check("words", $sformatf("group %0d lane %0d words", g, lane), value,
          planted("words", periods * PERIOD_WORDS));
    read(g, 'h20, value);
    check("errors", $sformatf("group %0d lane %0d errors", g, lane), value,
          planted("errors", periods * period_errors(g, lane) + extra));
    read(g, 'h28, value);
    check("heads", $sformatf("group %0d lane %0d head", g, lane), value,
          planted("heads", {1'b1, 7'd0, sent_word(g, lane, 0)}));
  endtask

  task automatic check_status(input int g, input logic locked, input logic lost, input logic counting,
                              input logic done);
    logic [31:0] value;
    read(g, 'h19, value);
    check("lock", $sformatf("group %0d locked", g), value[0], planted("lock", locked));
    check("lost", $sformatf("group %0d lost lock", g), value[8], planted("lost", lost));
    check("status", $sformatf("group %0d counting", g), value[16], planted("status", counting));
    check("status", $sformatf("group %0d done", g), value[17], done);
    check("status", $sformatf("group %0d RX_PRBS_STATUS bits other than 0, 8, 16 and 17", g),
          value & ~32'h0003_0101, 0);
  endtask

  task automatic check_cleared(input int g, input string after);
    logic [31:0] value;
    read(g, 'h1A, value);
    check("words", $sformatf("group %0d words after %s", g, after), value, 0);
    read(g, 'h20, value);
    check("errors", $sformatf("group %0d errors after %s", g, after), value, 0);
    read(g, 'h28, value);
    check("heads", $sformatf("group %0d head after %s", g, after), value, 0);
  endtask

  // LANE SELECT
  // The lane is written near index 100 of the boards, so no word of index 0 reaches a checker
  // before the reads that follow the write.
  task automatic wait_sent(input int index);
    do @(posedge clk);
    while (sent_index[0] % PERIOD_WORDS != index);
  endtask

  // Index 0 of the next period of the boards, where a window opened by a write now starts
  function automatic longint window_start();
    return (sent_index[0] / PERIOD_WORDS + 1) * PERIOD_WORDS;
  endfunction

  task automatic select_lane(input int g, input int lane);
    logic [31:0] value;
    write(g, 'h1C, lane);
    read(g, 'h1C, value);
    check("select", $sformatf("group %0d RX_PRBS_LANE after a write of %0d", g, lane), value,
          planted("select", lane));
    read(g, 'h19, value);
    check("select", $sformatf("group %0d RX_PRBS_STATUS after a write of lane %0d", g, lane), value, 0);
    check_cleared(g, $sformatf("a write of lane %0d", lane));
  endtask

  // BUFFER ENTRIES OF GROUP A
  // An entry is replaced a picosecond after the group clock edge that wrote it, at least four
  // core cycles before the checker can address it.
  task automatic wait_write(input int index);
    do @(posedge u_rx.groups[0].u_buffer.write_clk);
    while (!(u_rx.groups[0].u_buffer.write_enable && u_rx.groups[0].u_buffer.write_index == 8'(index)));
  endtask

  task automatic replace_entry(input int index, input int tag);
    logic [8*24-1:0] words;
    wait_write(index);
    #1;
    for (int lane = 0; lane < 8; lane++) words[lane*24 +: 24] = pattern_word(lane, index);
    check("tags", $sformatf("buffer entry of index %0d before its replacement", index),
          u_rx.groups[0].u_buffer.entries[index % 16] != {8'(index), words}, planted("tags", 0));
    for (int lane = 0; lane < 8; lane++) words[lane*24 +: 24] = pattern_word(lane, tag);
    u_rx.groups[0].u_buffer.entries[index % 16] = {8'(tag), words};
  endtask

  task automatic wait_counting(input int g);
    logic [31:0] value;
    for (int k = 0; k < (plant == "status" ? 0 : 100); k++) begin
      read(g, 'h19, value);
      if (value[16]) return;
      wait_cycles(50);
    end
    check("status", $sformatf("group %0d counting within 5,000 cycles", g), 0, 1);
  endtask

  // CASES
  logic [7:0] trims [2][8];

  initial begin
    logic [31:0] value, words_before;
    int          next_lane [3] = '{5, 6, 2};
    int          lane;
    void'($value$plusargs("plant=%s", plant));

    // Every lane stays inside the frame lane's stable run, and lane 3 of group A is clamped.
    trims[0] = '{8'd0, 8'd3, -8'sd5, 8'd60, -8'sd15, 8'd0, 8'd1, -8'sd1};
    trims[1] = '{8'd2, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, -8'sd50};

    wait_cycles(20);
    rst_n = 1'b1;
    tl_run = 1'b1;

    // Settings and the map of the new registers
    for (int g = 0; g < 2; g++) begin
      read(g, 'h16, value);
      check("reach", $sformatf("group %0d RX_EDGE_REACH after configuration", g), value, planted("reach", 38));
      for (int k = 0; k < 8; k++) write(g, k, {24'd0, trims[g][k]});
      write(g, 'h17, 0, ST_BAD_ADDRESS);
      write(g, 'h08, 0, ST_BAD_ADDRESS);
      write(g, 'h19, 0, ST_BAD_ADDRESS);
      write(g, 'h20, 0, ST_BAD_ADDRESS);
      write(g, 'h28, 0, ST_BAD_ADDRESS);
      read(g, 'h18, value, ST_BAD_ADDRESS);
      read(g, 'h30, value, ST_BAD_ADDRESS);
      for (int offset = 'h1D; offset <= 'h1F; offset++) begin
        read(g, offset, value, ST_BAD_ADDRESS);
        write(g, offset, 0, ST_BAD_ADDRESS);
      end

      // Counts and heads of the other lanes in release 2.2
      for (int k = 1; k < 8; k++) begin
        read(g, 'h20 + k, value, ST_BAD_ADDRESS);
        read(g, 'h28 + k, value, ST_BAD_ADDRESS);
        write(g, 'h20 + k, 0, ST_BAD_ADDRESS);
        write(g, 'h28 + k, 0, ST_BAD_ADDRESS);
      end

      read(g, 'h1C, value);
      check("select", $sformatf("group %0d RX_PRBS_LANE after a core reset", g), value, 0);
      write(g, 'h1C, 8, ST_REFUSED);
      write(g, 'h1C, 32'h8000_0005, ST_REFUSED);
      write(g, 'h1C, 32'hFFFF_FFFF, ST_REFUSED);
      read(g, 'h1C, value);
      check("select", $sformatf("group %0d RX_PRBS_LANE after refused writes", g), value, 0);
      write(g, 'h16, 128, ST_REFUSED);
      write(g, 'h16, 32'h8000_0010, ST_REFUSED);
      read(g, 'h16, value);
      check("reach", $sformatf("group %0d RX_EDGE_REACH after refused writes", g), value, 38);
      read(g, 'h17, value);
      check("eye", $sformatf("group %0d RX_EYE after a core reset", g), value, 0);
      read(g, 'h0B, value);
      check("lane", $sformatf("group %0d RX_LANE_DELAY3 after a core reset", g), value, 0);
      write(g, 'h1B, 2);
    end

    // Alignment and eye readback
    wait_live(0);
    wait_live(1);
    check_eye(0, 38, 1, trims[0]);
    check_eye(1, 38, 1, trims[1]);

    // Clean link, each lane in turn over a window of two periods
    for (lane = 0; lane < 8; lane++) begin
      wait_sent(100);
      for (int g = 0; g < 2; g++) select_lane(g, lane);
      if (plant == "link" && lane == 3) flip_index[0][3] = window_start() + 150;
      wait_done(0, 12000);
      wait_done(1, 12000);
      for (int g = 0; g < 2; g++) begin
        check_window(g, lane, 2, 0);
        check_status(g, 1'b1, 1'b0, 1'b0, 1'b1);
      end
    end
    read(0, 'h1B, value);
    check("status", "RX_PRBS_PERIODS reads back", value, 2);

    // Chain broken on a clean link
    // Entry 100 of the first period holds the tag and words of index 101, and entry 200 of the
    // second those of index 184. Neither is compared, and nothing more until the next index 0.
    // No period is checked whole, so lane 4 does not lock until the one after the window.
    wait_write(128);
    write(0, 'h1C, 4);
    replace_entry(100, 101);
    wait_write(0);
    replace_entry(200, 184);
    wait_done(0, 12000);
    read(0, 'h1A, value);
    check("tags", "group A words with the chain broken at indices 100 and 200", value, 100 + 200);
    read(0, 'h20, value);
    check("tags", "group A lane 4 errors with the chain broken", value, 0);
    read(0, 'h28, value);
    check("tags", "group A lane 4 head with the chain broken", value,
          planted("tags", {1'b1, 7'd0, sent_word(0, 4, 0)}));
    check_status(0, 1'b0, 1'b0, 1'b0, 1'b1);
    wait_cycles(6 * 600);
    check_status(0, 1'b1, 1'b0, 1'b0, 1'b1);

    // Loss of live at each cycle around the check of index 255
    // RX_REALIGN drops live with the last word of a clean period in the compare, which must
    // neither lock the lane nor leave it locked. Offsets 3 to 8 meet that word in the read,
    // entry, sum, add and decision stages of release 2.2.
    for (int offset = 0; offset < LIVE_OFFSETS; offset++) begin
      write(0, 'h18, 0);
      wait_write(255);
      wait_cycles(offset);
      write(0, 'h14, 0);
      wait_cycles(20);
      read(0, 'h19, value);
      check("live", $sformatf("group A locked after a realign %0d cycles after index 255", offset),
            value[0], 0);
      check("live", $sformatf("group A lost lock after a realign %0d cycles after index 255", offset),
            value[8], planted("live", 1));
      wait_cycles(600);
      read(0, 'h19, value);
      check("live", $sformatf("group A locked before live returns, offset %0d", offset), value[0], 0);
      wait_live(0);
      wait_cycles(6 * 600);
      read(0, 'h19, value);
      check("live", $sformatf("group A locked a period after the realign of offset %0d", offset),
            value[0], planted("live", 1));
    end

    // Group B locked on lane 2 loses the lock when lanes 2 and 5 cross and lane 6 falls a bit late
    write(1, 'h1B, 0);
    wait_sent(100);
    select_lane(1, 2);
    wait_cycles(6 * 600);
    check_status(1, 1'b1, 1'b0, 1'b1, 1'b0);
    source_lane[1][2] = 5;
    source_lane[1][5] = 2;
    late_bits[1][6] = 1;
    wait_cycles(6 * 600);
    check_status(1, 1'b0, 1'b1, 1'b1, 1'b0);

    // Each lane in turn over three periods
    // Group A gets one flipped bit on every lane, and only the one on the selected lane counts.
    // Group B counts its crossed and late lanes, and the others are clean.
    write(0, 'h1B, 3);
    write(1, 'h1B, 3);
    for (lane = 0; lane < 8; lane++) begin
      wait_sent(100);
      for (int g = 0; g < 2; g++) select_lane(g, lane);
      for (int other = 0; other < 8; other++)
        flip_index[0][other] = window_start() + PERIOD_WORDS + (other == lane ? 40 : 60 + 8 * other);
      wait_done(0, 20000);
      wait_done(1, 20000);
      check_window(0, lane, 3, 1);
      check_window(1, lane, 3, 0);
      check_status(0, 1'b1, 1'b0, 1'b0, 1'b1);
      check_status(1, clean(1, lane), 1'b0, 1'b0, 1'b1);
    end
    for (int other = 0; other < 8; other++) flip_index[0][other] = -1;

    // Refused lane writes change nothing
    wait_sent(100);
    select_lane(1, 5);
    wait_done(1, 20000);
    for (int g = 0; g < 2; g++) begin
      write(g, 'h1C, 32'h0000_000D, ST_REFUSED);
      write(g, 'h1C, 32'h8000_0002, ST_REFUSED);
    end
    check_window(0, 7, 3, 1);
    check_window(1, 5, 3, 0);
    check_status(0, 1'b1, 1'b0, 1'b0, 1'b1);
    check_status(1, 1'b0, 1'b0, 1'b0, 1'b1);

    // A clear keeps the lock and leaves the checker waiting for index 0
    wait_sent(100);
    write(0, 'h18, 0);
    check_status(0, 1'b1, 1'b0, 1'b0, 1'b0);
    check_cleared(0, "a clear");

    // Clear and lane write at each cycle of the sample in an open window
    // Every word of lanes 2, 5 and 6 of group B has errors, so a word from before the clear or
    // the lane write that reaches the zeroed counts shows in the word count, and one checked
    // against the wrong lane shows in the errors. The six cycles put the clear on every stage
    // of a word and on the empty cycles between.
    write(1, 'h1B, 1);
    wait_sent(100);
    select_lane(1, 2);
    for (int offset = 0; offset < 6; offset++) begin
      write(1, 'h18, 0);
      wait_counting(1);
      wait_cycles(300);
      do @(posedge clk); while (tl_slot != 3'(offset));
      write(1, 'h18, 0);
      wait_done(1, 8000);
      read(1, 'h1A, value);
      check("clear", $sformatf("group B words after a clear in cycle %0d of the sample", offset),
            value, planted("clear", PERIOD_WORDS));
      read(1, 'h20, value);
      check("clear", $sformatf("group B lane 2 errors after a clear in cycle %0d", offset),
            value, period_errors(1, 2));
    end
    for (int offset = 0; offset < 6; offset++) begin
      lane = next_lane[offset % 3];
      write(1, 'h18, 0);
      wait_counting(1);
      wait_cycles(300);
      do @(posedge clk); while (tl_slot != 3'(offset));
      write(1, 'h1C, lane);
      wait_done(1, 8000);
      read(1, 'h1A, value);
      check("clear", $sformatf("group B words after a write of lane %0d in cycle %0d of the sample", lane,
                               offset), value, PERIOD_WORDS);
      read(1, 'h20, value);
      check("clear", $sformatf("group B lane %0d errors after its write in cycle %0d", lane, offset),
            value, period_errors(1, lane));
      read(1, 'h28, value);
      check("clear", $sformatf("group B lane %0d head after its write in cycle %0d", lane, offset),
            value, {1'b1, 7'd0, sent_word(1, lane, 0)});
    end

    // Lanes of group B back in order
    source_lane[1][2] = 2;
    source_lane[1][5] = 5;
    late_bits[1][6] = 0;

    // Group A clock lost in mid-test: counts kept, lock cleared, lost set; back and live again
    write(0, 'h1B, 0);
    wait_sent(100);
    select_lane(0, 6);
    wait_cycles(6 * 700);
    check_status(0, 1'b1, 1'b0, 1'b1, 1'b0);
    stop_from[0] = sent_index[0] + 10;
    stop_until[0] = sent_index[0] + 3000;
    wait_cycles(6 * 200);
    read(0, 'h1A, words_before);
    check_status(0, 1'b0, 1'b1, 1'b1, 1'b0);
    read(0, 'h17, value);
    check("eye", "RX_EYE not current while the clock is lost", value[31:26], 6'd0);
    check("eye", "RX_EYE keeps the last sweep while the clock is lost", value[22:16],
          eye_of(clock_skew[0], 38).centre);
    wait_cycles(6 * 1000);
    read(0, 'h1A, value);
    check("words", "no word checked while the clock is stopped", value, planted("words", words_before));
    wait_live(0);
    check_eye(0, 38, 1, trims[0]);
    wait_cycles(6 * 600);
    check_status(0, 1'b1, 1'b1, 1'b1, 1'b0);
    read(0, 'h20, value);
    check("errors", "group A lane 6 errors across the clock stop", value, planted("errors", 0));
    read(0, 'h1C, value);
    check("select", "group A RX_PRBS_LANE across the clock stop", value, 6);

    // A new reach reaches the group at the next alignment
    write(0, 'h16, 20);
    wait_cycles(6 * 300);
    check_eye(0, 38, 1, trims[0]);
    write(0, 'h14, 0);
    wait_cycles(40);
    read(0, 'h17, value);
    check("eye", "RX_EYE not current right after RX_REALIGN", value[31:26], 6'd0);
    check_status(0, 1'b0, 1'b1, 1'b1, 1'b0);
    wait_live(0);
    check_eye(0, 20, 1, trims[0]);
    read(0, 'h16, value);
    check("reach", "RX_EDGE_REACH reads back", value, planted("reach", 20));

    // A lane not yet locked sets no lost-lock flag when live falls, and locks a period after it returns
    wait_sent(100);
    select_lane(0, 1);
    write(0, 'h14, 0);
    wait_cycles(40);
    check_status(0, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_live(0);
    wait_cycles(6 * 600);
    check_status(0, 1'b1, 1'b0, 1'b1, 1'b0);

    // Window counted on the local six-cycle count with the timeline stopped
    tl_run = 1'b0;
    write(1, 'h1B, 1);
    wait_sent(100);
    select_lane(1, 4);
    wait_done(1, 8000);
    check_window(1, 4, 1, 0);
    tl_run = 1'b1;

    // Core reset: every checker field and the eye readback return to 0 and the lane to 0, the
    // settings stay
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    for (int g = 0; g < 2; g++) begin
      check_status(g, 1'b0, 1'b0, 1'b0, 1'b0);
      check_cleared(g, "a core reset");
      read(g, 'h1C, value);
      check("select", $sformatf("group %0d RX_PRBS_LANE after a core reset", g), value, planted("select", 0));
      read(g, 'h17, value);
      check("eye", $sformatf("group %0d RX_EYE after a core reset", g), value, 0);
      read(g, 'h1B, value);
      check("status", $sformatf("group %0d RX_PRBS_PERIODS kept through a core reset", g), value,
            g == 0 ? 0 : 1);
    end
    read(0, 'h16, value);
    check("reach", "RX_EDGE_REACH kept through a core reset", value, 20);
    wait_live(0);
    wait_live(1);
    check_eye(0, 20, 1, trims[0]);
    check_eye(1, 38, 1, trims[1]);

    // Both checkers are on lane 0 after the reset
    for (int g = 0; g < 2; g++) begin
      write(g, 'h1B, 2);
      write(g, 'h18, 0);
    end
    wait_done(0, 12000);
    wait_done(1, 12000);
    for (int g = 0; g < 2; g++) begin
      check_window(g, 0, 2, 0);
      check_status(g, 1'b1, 1'b0, 1'b0, 1'b1);
    end

    foreach (failed_in[kind]) $display("failures in %s: %0d", kind, failed_in[kind]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(80.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
