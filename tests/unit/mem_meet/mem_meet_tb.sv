// Memory test requests of the capture unit against an offload request and the resets of its three domains.
module mem_meet_tb;
  import korat_pkg::*;

  localparam int DEPTH       = 1 << 12;   // words kept by the rank model
  localparam int STOP_CYCLES = 7;         // SDRAM cycles from a core reset to the last command of a pass

  logic        clk = 1'b0, sdram_clk = 1'b0, usb_clk = 1'b0;
  logic        rst_n = 1'b0, sdram_rst_n = 1'b0, usb_rst_n = 1'b0;
  logic        reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [2:0]  reg_status;
  logic        trig_out;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm;
  logic [1:0]  sd_ba;
  logic [11:0] sd_a;
  logic [63:0] sd_dq_out, sd_dq_in;
  logic [3:0]  sd_dq_oe;
  logic [1:0]  phase_select;
  logic        phase_dir, phase_step, phase_load;
  logic [2:0]  write_window, read_window;
  logic        off_go = 1'b0, off_answer_valid, off_word_valid, off_word_take, off_end;
  logic [2:0]  off_answer, off_end_status;
  logic [63:0] off_word;

  always #5.425 clk = !clk;
  always #3.756 sdram_clk = !sdram_clk;
  always #8.333 usb_clk = !usb_clk;

  capture #(.SDRAM_INIT_CYCLES(200), .SDRAM_REFRESH_CYCLES(700)) dut (
    .clk, .rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .port_valid(1'b0), .port_index('0), .port_data('0), .out_valid(1'b0), .out_index('0), .out_data('0),
    .trig_in(1'b0), .trig_out,
    .sdram_clk, .sdram_rst_n,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .phase_select, .phase_dir, .phase_step, .phase_load, .write_window, .read_window,
    .usb_clk, .usb_rst_n,
    .off_go, .off_answer_valid, .off_answer, .off_word, .off_word_valid, .off_word_take,
    .off_end, .off_end_status
  );

  // RESULTS
  int failed, passed;

  task automatic check(string name, logic [31:0] got, logic [31:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: 0x%08X, expected 0x%08X", name, got, want);
    end
  endtask

  task automatic check_true(string name, bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // RANK MODEL
  // Every word starts as its address under a marker, so a word that no test
  // wrote reads back as the earlier contents. Read data reaches sd_dq_in so
  // that the controller's input register holds it READ_DELAY cycles after the
  // strobe.
  logic [63:0] memory [DEPTH];
  logic [11:0] open_row [4];
  logic [63:0] read_pipe [9];
  bit          written [DEPTH];
  bit          mode_set;
  longint      sdram_cycle, reads, writes, last_command;

  function automatic logic [63:0] earlier(int address);
    return {32'hE0E0_0000, 32'(address)};
  endfunction

  initial for (int a = 0; a < DEPTH; a++) memory[a] = earlier(a);

  // The controller sets the mode register again after every SDRAM reset.
  always @(negedge sdram_rst_n) mode_set = 1'b0;

  always @(posedge sdram_clk) begin
    logic [63:0] data;
    int          address;

    sdram_cycle++;
    data    = 64'hA5A5_5A5A_0FF0_F00F;
    address = int'({sd_ba, open_row[sd_ba], sd_a[8:0]}) % DEPTH;
    case ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n})
      4'b0011: open_row[sd_ba] <= sd_a;
      4'b0000: mode_set = 1'b1;
      4'b0100: begin
        check_true($sformatf("WRITE at word %0d before the mode register", address), mode_set);
        memory[address] <= sd_dq_out;
        written[address] = 1'b1;
        writes++;
        last_command = sdram_cycle;
      end
      4'b0101: begin
        check_true($sformatf("READ at word %0d before the mode register", address), mode_set);
        data = memory[address];
        reads++;
        last_command = sdram_cycle;
      end
      default: ;
    endcase
    read_pipe[0] <= data;
    for (int k = 1; k < 9; k++) read_pipe[k] <= read_pipe[k - 1];
  end

  assign sd_dq_in = read_pipe[8];

  // The words of one test must be a run from its base, with the earlier
  // contents after them.
  logic [63:0] snapshot [DEPTH];

  task automatic clear_written();
    for (int a = 0; a < DEPTH; a++) begin
      written[a] = 1'b0;
      snapshot[a]  = memory[a];
    end
  endtask

  task automatic check_written(string name, int base, int length, output int count);
    int outside;
    count   = 0;
    outside = 0;
    while (count < length && written[base + count]) count++;
    for (int a = 0; a < DEPTH; a++)
      if (written[a] && (a < base || a >= base + count)) outside++;
    check({name, ", words written outside the run from the base"}, 32'(outside), 32'd0);
    for (int a = base + count; a < base + length; a++)
      if (memory[a] !== snapshot[a]) begin
        check($sformatf("%s, earlier contents of word %0d", name, a), memory[a][31:0], snapshot[a][31:0]);
        break;
      end
  endtask

  // REGISTER ACCESS
  // With at_once the request is driven from the current edge, which is how
  // an access meets the first cycle after a reset.
  task automatic access(logic we, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                        output logic [2:0] status, input bit at_once = 1'b0);
    if (!at_once) @(posedge clk);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge clk);
    value  = reg_rdata;
    status = reg_status;
  endtask

  task automatic write(string name, logic [15:0] address, logic [31:0] data, logic [2:0] want = ST_OK);
    logic [31:0] value;
    logic [2:0]  status;
    access(1'b1, address, data, value, status);
    check({name, " status"}, 32'(status), 32'(want));
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] value);
    logic [2:0] status;
    access(1'b0, address, '0, value, status);
    check($sformatf("read 0x%04X status", address), 32'(status), 32'(ST_OK));
  endtask

  task automatic expect_read(string name, logic [15:0] address, logic [31:0] want);
    logic [31:0] value;
    read(address, value);
    check(name, value, want);
  endtask

  // Results of a test that ended with every word checked and no error.
  task automatic expect_clean(string name, int length);
    expect_read({name, ", MEM_WORDS"}, 16'h3046, 32'(length));
    expect_read({name, ", MEM_FIRST_ADDRESS"}, 16'h3047, 32'd0);
    for (int d = 0; d < 4; d++)
      expect_read($sformatf("%s, MEM_DEVICE_ERRORS%0d", name, d), 16'h3050 + 16'(d), 32'd0);
  endtask

  // Every result register reads 0.
  task automatic expect_no_results(string name);
    expect_read({name, ", MEM_WORDS"}, 16'h3046, 32'd0);
    expect_read({name, ", MEM_FIRST_ADDRESS"}, 16'h3047, 32'd0);
    expect_read({name, ", MEM_FIRST_LOW"}, 16'h3048, 32'd0);
    for (int d = 0; d < 4; d++)
      expect_read($sformatf("%s, MEM_DEVICE_ERRORS%0d", name, d), 16'h3050 + 16'(d), 32'd0);
    expect_read({name, ", MEM_BIT_ERRORS0"}, 16'h3060, 32'd0);
  endtask

  // Polls MEM_STATUS until running clears and returns the status then.
  task automatic wait_test(string name, output logic [31:0] status);
    for (int tries = 0; tries < 20000; tries++) begin
      read(16'h3041, status);
      if (!status[0]) return;
    end
    check_true({name, ": the memory test did not end"}, 1'b0);
  endtask

  task automatic run_test(string name, int passes, int base, int length, logic [30:0] seed);
    logic [31:0] status;
    write({name, ", MEM_PASSES"}, 16'h3042, 32'(passes));
    write({name, ", MEM_BASE"}, 16'h3043, 32'(base));
    write({name, ", MEM_LENGTH"}, 16'h3044, 32'(length));
    write({name, ", MEM_SEED"}, 16'h3045, 32'(seed));
    write({name, ", MEM_START"}, 16'h3040, 32'd1);
    wait_test(name, status);
    check({name, ", MEM_STATUS"}, status, 32'd2);
  endtask

  // BRIDGE SIDE OF THE OFFLOAD
  // Every word is taken as soon as it is offered.
  int          answers, ends;
  logic [2:0]  answer_code, end_code;
  logic [63:0] words_got [$];

  assign off_word_take = off_word_valid;

  always @(posedge usb_clk) begin
    if (off_answer_valid) begin
      answers++;
      answer_code = off_answer;
    end
    if (off_word_valid) words_got.push_back(off_word);
    if (off_end) begin
      ends++;
      end_code = off_end_status;
    end
  end

  task automatic send_offload();
    @(posedge usb_clk);
    off_go <= 1'b1;
    @(posedge usb_clk);
    off_go <= 1'b0;
  endtask

  task automatic wait_answer(string name, int answers_before);
    for (int waited = 0; answers == answers_before; waited++) begin
      if (waited == 2000) begin
        check_true({name, ": no offload answer"}, 1'b0);
        return;
      end
      @(posedge usb_clk);
    end
  endtask

  // A whole offload of the rank words from start, and the handshake back to idle.
  task automatic expect_offload_words(string name, int start, int length, int ends_before);
    for (int waited = 0; ends == ends_before && waited < 4000; waited++) @(posedge usb_clk);
    check({name, ", offload end"}, 32'(ends - ends_before), 32'd1);
    check({name, ", offload end status"}, 32'(end_code), 32'(ST_OK));
    check({name, ", offload words"}, 32'(words_got.size()), 32'(length));
    for (int k = 0; k < words_got.size() && k < length; k++)
      if (words_got[k] !== memory[start + k]) begin
        check($sformatf("%s, offload word %0d", name, k), words_got[k][31:0], memory[start + k][31:0]);
        break;
      end
    repeat (30) @(posedge usb_clk);
  endtask

  task automatic offload(string name, int start, int length);
    int answers_before, ends_before;
    write({name, ", OFF_START"}, 16'h3020, 32'(start));
    write({name, ", OFF_LENGTH"}, 16'h3021, 32'(length));
    answers_before = answers;
    ends_before    = ends;
    words_got.delete();
    send_offload();
    wait_answer(name, answers_before);
    check({name, ", offload answer"}, 32'(answer_code), 32'(ST_OK));
    expect_offload_words(name, start, length, ends_before);
  endtask

  // CYCLE PROBES
  // The cycles in which the core decodes MEM_START and sees the rise of the
  // offload request, which tell the case that a trial produced.
  longint core_cycle, start_cycle, request_cycle;

  always @(posedge clk) begin
    core_cycle++;
    if (dut.u_core.mem_start_write) start_cycle = core_cycle;
    if (dut.u_core.req_sync && !dut.u_core.req_last) request_cycle = core_cycle;
  end

  // Nothing may start a pass of the engine while the watch is on.
  bit engine_watch;
  int engine_starts;

  always @(posedge sdram_clk)
    if (engine_watch && (dut.u_memtest.test_load || dut.u_memtest.test_write || dut.u_memtest.test_read))
      engine_starts++;

  // MEM_START AGAINST AN OFFLOAD REQUEST
  // The offload request is sent lead_ns after a core edge and MEM_START
  // delay core cycles after it. Whichever reaches the core first wins, and
  // in the same cycle the memory test wins (interface document, Where
  // bring-up requests meet).
  localparam int OFF_START  = 3840;
  localparam int OFF_LENGTH = 16;
  localparam int MEET_BASE  = 64;
  localparam int MEET_WORDS = 96;

  int meet_seen [int];

  task automatic meet(real lead_ns, int delay);
    string       name;
    logic [31:0] status_before, words_before, value, status;
    logic [2:0]  start_status;
    int          answers_before, ends_before, gap;

    read(16'h3041, status_before);
    read(16'h3046, words_before);
    answers_before = answers;
    ends_before    = ends;
    words_got.delete();
    start_cycle   = -1;
    request_cycle = -1;

    @(posedge clk);
    fork
      begin
        #(lead_ns);
        send_offload();
      end
      begin
        repeat (delay) @(posedge clk);
        access(1'b1, 16'h3040, 32'd1, value, start_status);
      end
    join
    wait_answer("meet", answers_before);
    gap  = int'(request_cycle - start_cycle);
    name = $sformatf("offload request %0d core cycles after MEM_START (lead %.1f ns, delay %0d)", gap, lead_ns,
                     delay);
    check_true({name, ", both requests seen"}, start_cycle > 0 && request_cycle > 0);
    meet_seen[gap]++;

    if (gap >= 0) begin
      check({name, ", MEM_START status"}, 32'(start_status), 32'(ST_OK));
      check({name, ", offload answer"}, 32'(answer_code), 32'(ST_REFUSED));
      read(16'h3041, value);
      check({name, ", MEM_STATUS after the answers"}, value, 32'd1);
      wait_test(name, status);
      check({name, ", MEM_STATUS"}, status, 32'd2);
      expect_clean(name, MEET_WORDS);
      repeat (30) @(posedge usb_clk);
      check({name, ", offload words"}, 32'(words_got.size()), 32'd0);
      check({name, ", offload end"}, 32'(ends - ends_before), 32'd0);
    end else begin
      check({name, ", MEM_START status"}, 32'(start_status), 32'(ST_REFUSED));
      check({name, ", offload answer"}, 32'(answer_code), 32'(ST_OK));
      expect_offload_words(name, OFF_START, OFF_LENGTH, ends_before);
      expect_read({name, ", MEM_STATUS unchanged"}, 16'h3041, status_before);
      expect_read({name, ", MEM_WORDS unchanged"}, 16'h3046, words_before);
    end
  endtask

  // SDRAM RESET WITH THE REQUEST UP
  // A reset of a few SDRAM cycles in a pass ends before the core has seen
  // it, so the request of the running test is still up when it ends.
  localparam int RESET_BASE  = 256;
  localparam int RESET_WORDS = 400;

  int          request_up_at_release;
  logic [63:0] prefix [RESET_WORDS];

  task automatic sdram_reset_in_test(int passes, int after, int width);
    string       name;
    logic [31:0] status;
    longint      target, released;
    int          count;
    string       counted;

    counted = passes == 2 ? "reads" : "writes";
    name    = $sformatf("SDRAM reset of %0d cycles after %0d %s", width, after, counted);
    clear_written();
    write({name, ", MEM_PASSES"}, 16'h3042, 32'(passes));
    write({name, ", MEM_BASE"}, 16'h3043, RESET_BASE);
    write({name, ", MEM_LENGTH"}, 16'h3044, RESET_WORDS);
    write({name, ", MEM_SEED"}, 16'h3045, 32'h0135_7531);
    target = (passes == 2 ? reads : writes) + after;
    write({name, ", MEM_START"}, 16'h3040, 32'd1);
    wait ((passes == 2 ? reads : writes) >= target);

    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b0;
    repeat (width) @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;
    released = sdram_cycle;
    if (dut.u_core.mem_req) request_up_at_release++;
    engine_watch  = 1'b1;
    engine_starts = 0;

    wait_test(name, status);
    check({name, ", MEM_STATUS"}, status, 32'd4);
    expect_no_results(name);
    check({name, ", commands after the reset"}, 32'(last_command > released), 32'd0);
    check_written(name, RESET_BASE, passes == 2 ? 0 : RESET_WORDS, count);
    if (passes != 2) check_true({name, ", words written before the reset"}, count > 0 && count < RESET_WORDS);
    for (int k = 0; k < count; k++) prefix[k] = memory[RESET_BASE + k];

    // MEM_START during the initialisation that follows is taken at once and
    // waits for the controller.
    check_true({name, ", controller still initialising at the next MEM_START"}, !dut.u_sdram.ready);
    engine_watch = 1'b0;
    check({name, ", passes started after the reset"}, 32'(engine_starts), 32'd0);
    write({name, ", next MEM_START"}, 16'h3040, 32'd1);
    expect_read({name, ", MEM_STATUS at once"}, 16'h3041, 32'd1);
    wait_test(name, status);
    check({name, ", next test, MEM_STATUS"}, status, 32'd2);
    expect_clean({name, ", next test"}, RESET_WORDS);

    // The words written before the reset are those of a whole test.
    for (int k = 0; k < count; k++)
      if (prefix[k] !== memory[RESET_BASE + k]) begin
        check($sformatf("%s, word %0d written before the reset", name, RESET_BASE + k), prefix[k][31:0],
              memory[RESET_BASE + k][31:0]);
        break;
      end
  endtask

  // CORE RESET IN A PASS
  // The core holds its reset for width cycles, and the next access is in
  // the first cycle after it ends: MEM_START at once, or the status and
  // results first. A READ or WRITE more than STOP_CYCLES after the reset
  // began, and before the core raises the next request, is late: two
  // synchroniser flops, the cancel, the issue strobe and the command
  // register take five SDRAM cycles, and the reset can fall anywhere in the
  // cycle before them.
  localparam int CORE_BASE  = 1024;
  localparam int CORE_WORDS = 600;

  bit     stop_watch;
  longint stop_from;
  int     late_commands;

  always @(posedge sdram_clk)
    if (stop_watch) begin
      if (dut.u_core.mem_req) stop_watch <= 1'b0;
      else if (last_command == sdram_cycle && sdram_cycle > stop_from + STOP_CYCLES) late_commands++;
    end

  task automatic core_reset_in_test(int passes, bit in_read, int after, int width, bit start_first);
    string       name;
    logic [31:0] value, status;
    logic [2:0]  start_status;
    longint      reads_mark, writes_mark;
    int          count;
    string       counted, kind, first;

    counted = in_read ? "reads" : "writes";
    kind    = passes == 2 ? "read-only" : "write and read";
    first   = start_first ? "MEM_START" : "status";
    name    = $sformatf("core reset of %0d cycles after %0d %s of a %s test, %s first", width, after, counted, kind,
                        first);
    clear_written();
    write({name, ", MEM_PASSES"}, 16'h3042, 32'(passes));
    write({name, ", MEM_BASE"}, 16'h3043, CORE_BASE);
    write({name, ", MEM_LENGTH"}, 16'h3044, CORE_WORDS);
    write({name, ", MEM_SEED"}, 16'h3045, 32'h2468_ACE1);
    reads_mark  = reads;
    writes_mark = writes;
    write({name, ", MEM_START"}, 16'h3040, 32'd1);
    if (in_read) wait (reads >= reads_mark + after);
    else         wait (writes >= writes_mark + after);

    @(posedge clk);
    rst_n         <= 1'b0;
    stop_from     = sdram_cycle;
    late_commands = 0;
    stop_watch    = 1'b1;
    writes_mark   = writes;
    repeat (width) @(posedge clk);
    rst_n <= 1'b1;

    if (start_first) begin
      access(1'b1, 16'h3040, 32'd1, value, start_status, 1'b1);
      check({name, ", MEM_START in the first cycle after the reset"}, 32'(start_status), 32'(ST_OK));
    end else begin
      access(1'b0, 16'h3041, '0, value, start_status, 1'b1);
      check({name, ", MEM_STATUS in the first cycle after the reset"}, value, 32'd0);
      expect_no_results({name, ", after the reset"});
      write({name, ", MEM_START after the reset"}, 16'h3040, 32'd1);
    end
    wait (!stop_watch);
    check({name, ", late commands"}, 32'(late_commands), 32'd0);
    if (in_read) check({name, ", words written after the reset"}, 32'(writes - writes_mark), 32'd0);
    else begin
      check_written(name, CORE_BASE, CORE_WORDS, count);
      check_true({name, ", range written in part"}, count > 0 && count < CORE_WORDS);
    end

    wait_test(name, status);
    check({name, ", next test, MEM_STATUS"}, status, 32'd2);
    expect_clean({name, ", next test"}, CORE_WORDS);
  endtask

  // SEQUENCE
  logic [31:0] status;
  int          count;

  initial begin
    repeat (4) @(posedge clk);
    rst_n       <= 1'b1;
    sdram_rst_n <= 1'b1;
    usb_rst_n   <= 1'b1;
    wait (dut.u_sdram.ready);
    repeat (20) @(posedge clk);

    // An offload before any test.
    offload("first offload", OFF_START, OFF_LENGTH);

    // MEM_START and the offload request in the same core cycle and one and
    // two cycles apart in either order, from three phases of the bridge clock.
    write("meet, MEM_PASSES", 16'h3042, 32'd0);
    write("meet, MEM_BASE", 16'h3043, MEET_BASE);
    write("meet, MEM_LENGTH", 16'h3044, MEET_WORDS);
    write("meet, OFF_START", 16'h3020, OFF_START);
    write("meet, OFF_LENGTH", 16'h3021, OFF_LENGTH);
    for (int phase = 0; phase < 3; phase++)
      for (int delay = 0; delay < 10; delay++)
        meet(1.0 + 5.5 * phase, delay);
    for (int gap = -2; gap <= 2; gap++) begin
      check_true($sformatf("meet: no trial with the offload request %0d core cycles after MEM_START", gap),
                 meet_seen.exists(gap));
    end
    foreach (meet_seen[gap]) $display("meet: offload request %0d core cycles after MEM_START in %0d trials", gap,
                                      meet_seen[gap]);

    // SDRAM resets of one to three cycles in a write and in a read pass.
    run_test("range for the read passes", 1, RESET_BASE, RESET_WORDS, 31'h0135_7531);
    request_up_at_release = 0;
    for (int width = 1; width <= 3; width++) begin
      sdram_reset_in_test(0, 40 * width, width);
      sdram_reset_in_test(2, 50 * width, width);
    end
    check_true($sformatf("SDRAM reset: request up at the end of the reset in %0d of 6 trials",
                         request_up_at_release), request_up_at_release == 6);

    // MEM_START while the SDRAM domain is held in reset.
    sdram_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    write("MEM_START in an SDRAM reset", 16'h3040, 32'd1);
    expect_read("MEM_START in an SDRAM reset, MEM_STATUS at once", 16'h3041, 32'd1);
    repeat (20) @(posedge clk);
    sdram_rst_n = 1'b1;
    wait_test("MEM_START in an SDRAM reset", status);
    check("MEM_START in an SDRAM reset, MEM_STATUS", status, 32'd2);
    expect_clean("MEM_START in an SDRAM reset", RESET_WORDS);

    // Core resets in the read pass of a read-only test and of a write and
    // read test, and in a write pass.
    run_test("range for the core resets", 1, CORE_BASE, CORE_WORDS, 31'h2468_ACE1);
    for (int trial = 0; trial < 8; trial++)
      core_reset_in_test(2, 1'b1, 20 + 37 * trial, 1 + 2 * (trial % 3), trial % 2 == 0);
    for (int trial = 0; trial < 4; trial++)
      core_reset_in_test(0, 1'b1, 30 + 45 * trial, 1 + trial, trial % 2 == 1);
    for (int trial = 0; trial < 3; trial++)
      core_reset_in_test(0, 1'b0, 100 + 150 * trial, 2 + trial, trial % 2 == 1);
    offload("offload after the core resets", OFF_START, OFF_LENGTH);

    // A bridge reset in a read pass leaves the test running.
    write("bridge reset, MEM_PASSES", 16'h3042, 32'd2);
    count = int'(reads);
    write("bridge reset, MEM_START", 16'h3040, 32'd1);
    wait (reads >= count + 150);
    usb_rst_n = 1'b0;
    repeat (4) @(posedge usb_clk);
    usb_rst_n = 1'b1;
    wait_test("bridge reset in a read pass", status);
    check("bridge reset in a read pass, MEM_STATUS", status, 32'd2);
    expect_clean("bridge reset in a read pass", CORE_WORDS);
    offload("offload after the bridge reset", OFF_START, OFF_LENGTH);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
