// Capture registers, arming and trigger, and the choice between a capture and an offload.
module cap_core
  import korat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER SLICE
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  // TRIGGER
  input  logic        trig_in,
  output logic        trig_out,

  // ROWS
  output logic [4:0]  select [12],
  output logic [3:0]  count,
  output logic [31:0] length,
  output logic        start,
  output logic        stop,
  input  logic        started,
  input  logic [31:0] first_index,
  input  logic        finished,
  input  logic        word_valid,
  input  logic [63:0] word_data,

  // CAPTURE FIFO
  output logic        fifo_flush,
  output logic        fifo_push,
  output logic [63:0] fifo_data,
  input  logic        fifo_full,
  input  logic        fifo_busy,

  // SDRAM STATE
  input  logic        sdram_ready,   // unsynchronized

  // OFFLOAD REQUEST FROM THE BRIDGE SIDE
  input  logic        off_req,       // unsynchronized level, held for the whole offload
  output logic        off_ack,
  output logic        off_refused,   // valid with off_ack
  output logic [22:0] off_start_q,
  output logic [23:0] off_length_q,

  // DQ CLOCK PHASE
  output logic [4:0]  phase_setting,
  input  logic [4:0]  phase_step,
  input  logic        phase_moving,
  input  logic        phase_in_force,

  // MEMORY TEST
  output logic        mem_req,
  input  logic        mem_ack,       // unsynchronized
  output logic [1:0]  mem_passes,
  output logic [22:0] mem_base,
  output logic [23:0] mem_length,
  output logic [30:0] mem_seed,
  output logic [1:0]  mem_index,
  input  logic [31:0] mem_value [3]  // SDRAM domain, static while the core reads it
);

  // LENGTH LIMIT
  // Largest CAP_LENGTH for each stream count, so that whole groups of eight
  // samples (three words each) fit the 2^23 words of the rank.
  function automatic logic [31:0] length_limit(logic [3:0] streams);
    case (streams)
      4'd1:    return 32'd22369616;
      4'd2:    return 32'd11184808;
      4'd3:    return 32'd7456538;
      4'd4:    return 32'd5592404;
      4'd5:    return 32'd4473923;
      4'd6:    return 32'd3728269;
      4'd7:    return 32'd3195659;
      4'd8:    return 32'd2796202;
      4'd9:    return 32'd2485512;
      4'd10:   return 32'd2236961;
      4'd11:   return 32'd2033601;
      4'd12:   return 32'd1864134;
      default: return 32'd0;
    endcase
  endfunction

  typedef enum logic [1:0] {IDLE, FLUSHING, ARMED, RUNNING} state_t;

  state_t      state;
  logic        done, overflow, aborted, offload_running;
  logic [31:0] start_index, words, ignored;
  logic [22:0] off_start;
  logic [23:0] off_length;

  // SETTINGS
  // Stream selection and offload settings survive a core reset, so they have
  // power-up values only.
  logic [31:0] count_limit;      // length_limit(count)

  initial begin
    count       = 4'd1;
    count_limit = length_limit(4'd1);
    length      = 32'd1;
    off_start   = '0;
    off_length  = '0;
    off_refused = 1'b0;
    off_start_q = '0;
    off_length_q = '0;
    phase_setting = 5'd4;
    mem_passes  = '0;
    mem_base    = '0;
    mem_length  = 24'h80_0000;
    mem_seed    = 31'h7FFF_FFFF;
    for (int i = 0; i < 12; i++) select[i] = '0;
  end

  // SYNCHRONIZERS
  logic trig_sync, trig_last, pin_edge, ready_sync, req_sync, req_last, mem_ack_sync;

  cap_sync u_trig  (.clk, .rst_n, .d(trig_in), .q(trig_sync));
  cap_sync u_ready (.clk, .rst_n, .d(sdram_ready), .q(ready_sync));
  cap_sync u_mem_ack (.clk, .rst_n, .d(mem_ack), .q(mem_ack_sync));
  // A request that is still up when the reset ends is not a new one.
  cap_sync #(.INIT(1'b1)) u_req (.clk, .rst_n, .d(off_req), .q(req_sync));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trig_last <= 1'b0;
      req_last  <= 1'b1;
    end else begin
      trig_last <= trig_sync;
      req_last  <= req_sync;
    end

  assign pin_edge = trig_sync && !trig_last;

  // REQUEST DECODE
  // The request is decoded into flops of its own before the answer, the settings writes and the
  // trigger use it, so no path runs from the register bus into the rows.
  logic        request, request_we, arm_write, trigger_write, mem_start_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_slot;
  logic at_arm, at_trigger, at_status, at_count, at_length, at_start_index;
  logic at_words, at_ignored, at_select, at_off_start, at_off_length;
  logic count_fits, length_fits, off_start_ok, off_length_ok;
  logic at_phase, at_mem_start, at_mem_status, at_mem_passes, at_mem_base, at_mem_length, at_mem_seed;
  logic [1:0] mem_group;
  logic at_mem_result, phase_ok, passes_ok, base_ok, mem_length_ok, seed_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request       <= 1'b0;
      arm_write       <= 1'b0;
      trigger_write   <= 1'b0;
      mem_start_write <= 1'b0;
    end else begin
      request         <= reg_req;
      arm_write       <= reg_req && reg_we && reg_addr == 16'h3000;
      trigger_write   <= reg_req && reg_we && reg_addr == 16'h3001;
      mem_start_write <= reg_req && reg_we && reg_addr == 16'h3040;
    end

  always_ff @(posedge clk)
    if (reg_req) begin
      request_we     <= reg_we;
      request_wdata  <= reg_wdata;
      request_slot   <= reg_addr[3:0];
      at_arm         <= reg_addr == 16'h3000;
      at_trigger     <= reg_addr == 16'h3001;
      at_status      <= reg_addr == 16'h3002;
      at_count       <= reg_addr == 16'h3003;
      at_length      <= reg_addr == 16'h3004;
      at_start_index <= reg_addr == 16'h3005;
      at_words       <= reg_addr == 16'h3006;
      at_ignored     <= reg_addr == 16'h3007;
      at_select      <= reg_addr[15:4] == 12'h301 && reg_addr[3:0] < 4'd12;
      at_off_start   <= reg_addr == 16'h3020;
      at_off_length  <= reg_addr == 16'h3021;
      count_fits     <= length <= length_limit(reg_wdata[3:0]);
      length_fits    <= reg_wdata <= count_limit;
      off_start_ok   <= reg_wdata[31:23] == '0;
      off_length_ok  <= reg_wdata <= 32'h0080_0000;
      at_phase       <= reg_addr == 16'h3030;
      at_mem_start   <= reg_addr == 16'h3040;
      at_mem_status  <= reg_addr == 16'h3041;
      at_mem_passes  <= reg_addr == 16'h3042;
      at_mem_base    <= reg_addr == 16'h3043;
      at_mem_length  <= reg_addr == 16'h3044;
      at_mem_seed    <= reg_addr == 16'h3045;
      at_mem_result  <= reg_addr[15:6] == 10'h0C1 &&
                        ((reg_addr[5:0] >= 6'h06 && reg_addr[5:0] <= 6'h09) || reg_addr[5:2] == 4'h4
                         || reg_addr[5:2] == 4'h8);
      mem_index      <= reg_addr[1:0];
      mem_group      <= reg_addr[5:4];
      phase_ok       <= reg_wdata[31:5] == '0;
      passes_ok      <= reg_wdata < 32'd3;
      base_ok        <= reg_wdata[31:23] == '0;
      mem_length_ok  <= reg_wdata != '0 && reg_wdata <= 32'h0080_0000;
      seed_ok        <= reg_wdata != '0 && !reg_wdata[31];
    end

  // DECODE
  logic write, read, settings_locked;
  logic arm_accept, offload_accept, trigger, mem_accept, phase_free;
  logic mem_running, mem_done, mem_aborted, mem_shown, range_ok;
  logic read_known, write_known, write_refused;
  (* keep *) logic count_try, length_try, refused_plain;

  assign write = request && request_we;
  assign read  = request && !request_we;

  assign settings_locked = state != IDLE;

  // ANSWER
  // The addresses are exclusive, so the answer is a plain sum of terms. The
  // value compares are taken with the request decode, because the two limit
  // compares are the slowest terms. A count or length write that passes every
  // other test uses its compare, and every other refusal is summed apart. The
  // parts are kept as signals, so that synthesis does not fold the compares
  // deep into the sum.
  assign count_try     = write && at_count && !settings_locked && request_wdata[3:0] != '0 &&
                         request_wdata[3:0] <= 4'd12;
  assign length_try    = write && at_length && !settings_locked && request_wdata != '0;
  assign refused_plain = (at_arm && !arm_accept) || (at_count && !count_try) || (at_length && !length_try) ||
                         (at_select && settings_locked) || (at_off_start && !off_start_ok) ||
                         (at_off_length && !off_length_ok) || (at_mem_start && !mem_accept) ||
                         (at_phase && !(phase_ok && phase_free)) || (at_mem_passes && !(passes_ok && !mem_running)) ||
                         (at_mem_base && !(base_ok && !mem_running)) ||
                         (at_mem_length && !(mem_length_ok && !mem_running)) ||
                         (at_mem_seed && !(seed_ok && !mem_running));
  assign write_refused = refused_plain || (count_try && !count_fits) || (length_try && !length_fits);
  assign read_known    = at_status || at_count || at_length || at_start_index || at_words || at_ignored ||
                         at_select || at_off_start || at_off_length || at_phase || at_mem_status ||
                         at_mem_passes || at_mem_base || at_mem_length || at_mem_seed || at_mem_result;
  assign write_known   = at_arm || at_trigger || at_count || at_length || at_select || at_off_start ||
                         at_off_length || at_phase || at_mem_start || at_mem_passes || at_mem_base ||
                         at_mem_length || at_mem_seed;
  assign arm_accept      = arm_write && state == IDLE && !offload_running && !mem_running && !phase_moving;
  assign mem_accept      = mem_start_write && state == IDLE && !offload_running && !mem_running &&
                           !phase_moving && range_ok;
  assign phase_free      = state == IDLE && !offload_running && !mem_running;
  // An arm or a memory test start and an offload request in the same cycle go to the arm or the test.
  assign offload_accept  = req_sync && !req_last && state == IDLE && !arm_accept && !offload_running &&
                           !mem_accept && !mem_running && !phase_moving;
  assign trigger         = state == ARMED && (pin_edge || trigger_write);

  // REGISTER ACCESS
  // The read word is taken in two halves, each from its own group of sources, and the answer
  // leaves a cycle later with their sum, because one mux over every source missed the core
  // clock on the routes of runs/023 (10.54 and 13.7 ns to reg_rdata).
  logic        answer_valid, answer_late;
  logic [2:0]  answer_status, answer_status_late;
  logic [31:0] answer_first, answer_second, answer_sum;
  logic [31:0] memory_part [3];
  logic        memory_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer_valid  <= 1'b0;
      answer_late   <= 1'b0;
      answer_status <= ST_OK;
      answer_status_late <= ST_OK;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      reg_status    <= ST_OK;
    end else begin
      answer_valid  <= request;
      answer_status <= ST_BAD_ADDRESS;
      if (read)
        answer_status <= read_known ? ST_OK : ST_BAD_ADDRESS;
      else if (write)
        answer_status <= !write_known ? ST_BAD_ADDRESS : write_refused ? ST_REFUSED : ST_OK;

      answer_late        <= answer_valid;
      answer_status_late <= answer_status;
      reg_ack    <= answer_late;
      reg_rdata  <= answer_late ? answer_sum : '0;
      reg_status <= answer_late ? answer_status_late : ST_OK;
    end

  // The memory test results are read in two register stages, three groups of
  // four and then one of the groups, because one mux from mem_index missed
  // 123 MHz out of context (94.8 MHz). Every answer of the unit waits for them.
  // A group register clears on its own set/reset input unless the read is for
  // that group, so the second stage is an OR with the two halves and not a
  // select.
  assign memory_read = read && at_mem_result && mem_shown;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      memory_part[g] <= memory_read && mem_group == 2'(g) ? mem_value[g] : '0;
    answer_sum <= answer_first | answer_second | memory_part[0] | memory_part[1] | memory_part[2];
  end

  // The address flags are exclusive, so each half is an OR of gated words,
  // which takes fewer LUTs than a chain of selects.
  always_ff @(posedge clk) begin
    answer_first  <= '0;
    answer_second <= '0;
    if (read) begin
      answer_first  <= {32{at_status}} & {25'd0, ready_sync && phase_in_force, offload_running, aborted, overflow,
                                          done, state == RUNNING, state == ARMED}
                     | {32{at_phase}} & {15'd0, phase_moving, 3'd0, phase_step, 3'd0, phase_setting}
                     | {32{at_mem_status}} & {29'd0, mem_aborted, mem_done, mem_running}
                     | {32{at_mem_passes}} & {30'd0, mem_passes}
                     | {32{at_count}} & {28'd0, count}
                     | {32{at_length}} & length
                     | {32{at_start_index}} & start_index;

      answer_second <= {32{at_words}} & words
                     | {32{at_ignored}} & ignored
                     | {32{at_select}} & {27'd0, select[request_slot]}
                     | {32{at_off_start}} & {9'd0, off_start}
                     | {32{at_off_length}} & {8'd0, off_length}
                     | {32{at_mem_base}} & {9'd0, mem_base}
                     | {32{at_mem_length}} & {8'd0, mem_length}
                     | {32{at_mem_seed}} & {1'd0, mem_seed};
    end
  end

  // SETTINGS WRITE
  // A write is checked in the cycle after its decode, where the answer needs
  // the result, and applied one cycle later from registered strobes. The decoder
  // waits for the answer before its next access, so no access sees a setting
  // before it changes.
  logic        write_count, write_length, write_select, write_off_start, write_off_length;
  logic        write_phase, write_passes, write_base, write_mem_length, write_seed;
  logic [31:0] write_data;
  logic [3:0]  write_slot;

  initial {write_count, write_length, write_select, write_off_start, write_off_length} = '0;
  initial {write_phase, write_passes, write_base, write_mem_length, write_seed, range_ok} = '0;

  always_ff @(posedge clk) begin
    write_count      <= count_try && count_fits;
    write_length     <= length_try && length_fits;
    write_select     <= write && at_select && !settings_locked;
    write_off_start  <= write && at_off_start && off_start_ok;
    write_off_length <= write && at_off_length && off_length_ok;
    write_phase      <= write && at_phase && phase_ok && phase_free;
    write_passes     <= write && at_mem_passes && passes_ok && !mem_running;
    write_base       <= write && at_mem_base && base_ok && !mem_running;
    write_mem_length <= write && at_mem_length && mem_length_ok && !mem_running;
    write_seed       <= write && at_mem_seed && seed_ok && !mem_running;
    range_ok         <= 25'(mem_base) + 25'(mem_length) <= 25'h080_0000;
    write_data       <= request_wdata;
    write_slot       <= request_slot;

    if (write_count) begin
      count       <= write_data[3:0];
      count_limit <= length_limit(write_data[3:0]);
    end
    if (write_length)     length             <= write_data;
    if (write_select)     select[write_slot] <= write_data[4:0];
    if (write_off_start)  off_start          <= write_data[22:0];
    if (write_off_length) off_length         <= write_data[23:0];
    if (write_phase)      phase_setting      <= write_data[4:0];
    if (write_passes)     mem_passes         <= write_data[1:0];
    if (write_base)       mem_base           <= write_data[22:0];
    if (write_mem_length) mem_length         <= write_data[23:0];
    if (write_seed)       mem_seed           <= write_data[30:0];
  end

  // CAPTURE STATE
  // Arming completes once the FIFO flush is done and the rank is initialised,
  // so a capture never starts into a controller that cannot take words. A
  // reset of the capture FIFO from the SDRAM side while armed or running
  // aborts the capture. stop is a register that is low in exactly the armed
  // and running states. The rows then run on for the one cycle in which an
  // abort is decided, and whatever they give in it is dropped: no word is
  // pushed and no start index is taken outside the running state.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      done        <= 1'b0;
      overflow    <= 1'b0;
      aborted     <= 1'b0;
      start_index <= '0;
      words       <= '0;
      ignored     <= '0;
      trig_out    <= 1'b0;
      stop        <= 1'b1;
    end else begin
      case (state)
        IDLE:
          if (arm_accept) begin
            state    <= FLUSHING;
            done     <= 1'b0;
            overflow <= 1'b0;
            aborted  <= 1'b0;
            words    <= '0;
          end
        FLUSHING:
          if (!fifo_busy && ready_sync && phase_in_force) begin
            state <= ARMED;
            stop  <= 1'b0;
          end
        ARMED:
          if (fifo_busy) begin
            state   <= IDLE;
            aborted <= 1'b1;
            stop    <= 1'b1;
          end else if (trigger)
            state <= RUNNING;
        default:
          if (fifo_busy) begin
            state   <= IDLE;
            aborted <= 1'b1;
            stop    <= 1'b1;
          end else if (finished) begin
            state <= IDLE;
            done  <= 1'b1;
            stop  <= 1'b1;
          end
      endcase

      if (pin_edge && state != ARMED) ignored <= ignored + 1'b1;
      if (started && state == RUNNING) start_index <= first_index;
      if (word_valid && state == RUNNING) begin
        if (fifo_full) overflow <= 1'b1;
        else           words    <= words + 1'b1;
      end
      trig_out <= state == RUNNING && !fifo_busy && !finished;
    end

  assign fifo_flush = arm_accept;
  assign fifo_push  = word_valid && state == RUNNING && !fifo_full;
  assign fifo_data  = word_data;
  assign start      = trigger;

  // MEMORY TEST
  // The request waits until the controller is initialised and the phase is
  // in force, and an SDRAM reset while it is up ends the test aborted. The
  // fields stay fixed while it runs, because their writes are refused.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_running <= 1'b0;
      mem_done    <= 1'b0;
      mem_aborted <= 1'b0;
      mem_req     <= 1'b0;
    end else if (mem_accept) begin
      mem_running <= 1'b1;
      mem_done    <= 1'b0;
      mem_aborted <= 1'b0;
    end else if (mem_req && mem_ack_sync) begin
      mem_running <= 1'b0;
      mem_done    <= 1'b1;
      mem_req     <= 1'b0;
    end else if (mem_req && !ready_sync) begin
      mem_running <= 1'b0;
      mem_aborted <= 1'b1;
      mem_req     <= 1'b0;
    end else if (mem_running && !mem_req && ready_sync && phase_in_force && !mem_ack_sync)
      mem_req <= 1'b1;

  // The results show from the end of a test until the next MEM_START or an
  // SDRAM reset. The counts have no reset, so they still hold the last test
  // when the controller's ready flag falls and read back whole until then.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                         mem_shown <= 1'b0;
    else if (mem_accept || !ready_sync) mem_shown <= 1'b0;
    else if (mem_req && mem_ack_sync)   mem_shown <= 1'b1;

  // OFFLOAD
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offload_running <= 1'b0;
      off_ack         <= 1'b0;
    end else if (!req_sync) begin
      offload_running <= 1'b0;
      off_ack         <= 1'b0;
    end else if (req_sync && !req_last) begin
      off_ack         <= 1'b1;
      offload_running <= offload_accept;
    end

  // The answer fields carry no reset, so a core reset never changes them
  // while the bridge side takes them. They change only on a new request.
  // Start and length load on every request, refused or not, because the
  // offload reads them only with an accepted answer, and the acceptance
  // decode is too deep to enable 47 flops.
  always_ff @(posedge clk)
    if (req_sync && !req_last) begin
      off_refused  <= !offload_accept;
      off_start_q  <= off_start;
      off_length_q <= off_length;
    end

endmodule
