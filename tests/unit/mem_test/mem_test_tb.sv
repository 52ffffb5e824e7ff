// Memory test engine and SDRAM controller against a functional rank.
module mem_test_tb;

  localparam real PERIOD = 7.512;
  localparam int  DEPTH  = 1 << 14;   // words kept by the rank model

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ready, req = 1'b0, ack;
  logic        cap_take, off_push, dq_idle;
  logic [63:0] off_data, sd_dq_out;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm;
  logic [1:0]  sd_ba;
  logic [11:0] sd_a;
  logic [3:0]  sd_dq_oe;
  logic [63:0] sd_dq_in;
  logic [2:0]  reset_count;
  logic        test_write, test_read, test_load, test_cancel, test_take, check_valid;
  logic [63:0] test_word, check_data;
  logic [1:0]  passes;
  logic [22:0] base;
  logic [23:0] length;
  logic [30:0] seed;
  logic [1:0]  result_index = '0;
  logic [31:0] result_group [3];
  logic [31:0] result_value;

  always #(PERIOD / 2) clk = !clk;

  cap_sdram #(.INIT_CYCLES(200), .REFRESH_CYCLES(700)) u_sdram (
    .clk, .rst_n, .ready,
    .cap_valid(1'b0), .cap_data('0), .cap_take, .cap_busy_in(1'b0),
    .off_push, .off_data, .off_free(10'd0), .off_busy_in(1'b1), .off_load_in(1'b0),
    .off_start('0), .off_length('0),
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .test_write, .test_read, .test_load, .test_cancel, .test_base(base), .test_length(length),
    .test_word, .test_take, .check_valid, .check_data, .dq_idle, .reset_count
  );

  cap_memtest u_memtest (
    .clk, .rst_n, .req, .ack, .passes, .base, .length, .seed,
    .test_write, .test_read, .test_load, .test_cancel, .test_word, .test_take, .check_valid, .check_data,
    .result_index, .result_group
  );

  // RESULT WORDS
  // Index of each result word, its address less 0x3040. Bits 5 and 4 choose
  // the group and bits 1 and 0 the word in it.
  localparam logic [5:0] WORDS_INDEX  = 6'h06;
  localparam logic [5:0] FIRST_INDEX  = 6'h07;
  localparam logic [5:0] LOW_INDEX    = 6'h08;
  localparam logic [5:0] HIGH_INDEX   = 6'h09;
  localparam logic [5:0] DEVICE_INDEX = 6'h10;
  localparam logic [5:0] LINES_INDEX  = 6'h20;

  // SETTINGS
  int alias_bit, extra_line, failed, passed;

  initial begin
    if (!$value$plusargs("alias_bit=%d", alias_bit)) alias_bit = -1;      // column bit ignored
    if (!$value$plusargs("extra_line=%d", extra_line)) extra_line = -1;   // DQ line flipped unannounced
  end

  // RANK MODEL
  // Commands are taken from the controller's command register. Read data
  // reaches sd_dq_in so that dq_in_q holds it READ_DELAY cycles after the
  // strobe, as cap_pins and CAS latency 3 give it.
  logic [63:0] memory [DEPTH];
  logic [11:0] open_row [4];
  logic [63:0] read_pipe [9];
  logic [63:0] written [$];
  int          writes_seen, reads_seen;

  // Line faults on the words read. A stuck line holds its level on every read,
  // and a flip inverts one line in the read of the given number. The changes
  // that the faults made, and the words returned with them, are kept by read
  // number for the expected results. The extra line is left out of them.
  int          stuck_line = -1;
  logic        stuck_level;
  int          flip_read [$];
  int          flip_line [$];
  logic [63:0] changed [int];
  logic [63:0] returned [int];

  function automatic int slot(logic [1:0] bank, logic [11:0] row, logic [8:0] column);
    logic [22:0] address;
    address = {bank, row, column};
    if (alias_bit >= 0) address[alias_bit] = 1'b0;
    return int'(address) % DEPTH;
  endfunction

  always @(posedge clk) begin
    logic [63:0] data, stored;
    data = 64'hA5A5_5A5A_0FF0_F00F;   // bus between reads
    if (!sd_cs_n && !sd_ras_n && sd_cas_n && sd_we_n) open_row[sd_ba] <= sd_a;
    if (!sd_cs_n && sd_ras_n && !sd_cas_n && !sd_we_n) begin
      memory[slot(sd_ba, open_row[sd_ba], sd_a[8:0])] <= sd_dq_out;
      if (writes_seen < 4) written.push_back(sd_dq_out);
      writes_seen <= writes_seen + 1;
    end
    if (!sd_cs_n && sd_ras_n && !sd_cas_n && sd_we_n) begin
      stored = memory[slot(sd_ba, open_row[sd_ba], sd_a[8:0])];
      data = stored;
      if (stuck_line >= 0) data[stuck_line] = stuck_level;
      foreach (flip_read[k])
        if (flip_read[k] == reads_seen) data[flip_line[k]] = !data[flip_line[k]];
      if (data != stored) begin
        changed[reads_seen]  = data ^ stored;
        returned[reads_seen] = data;
      end
      if (extra_line >= 0 && reads_seen % 1000 == 7) data[extra_line] = !data[extra_line];
      reads_seen <= reads_seen + 1;
    end
    read_pipe[0] <= data;
    for (int k = 1; k < 9; k++) read_pipe[k] <= read_pipe[k - 1];
  end

  assign sd_dq_in = read_pipe[8];

  // HELPERS
  task automatic check(string name, logic [31:0] got, logic [31:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: 0x%08X, expected 0x%08X", name, got, want);
    end
  endtask

  task automatic run_test(logic [1:0] pass_choice, logic [22:0] first, logic [23:0] count, logic [30:0] start);
    passes = pass_choice;
    base   = first;
    length = count;
    seed   = start;
    @(posedge clk) req <= 1'b1;
    fork
      wait (ack);
      begin
        repeat (20 * int'(count) + 5000) @(posedge clk);
        $display("FAIL test did not finish");
        failed++;
      end
    join_any
    disable fork;
    @(posedge clk) req <= 1'b0;
    wait (!ack);
    repeat (4) @(posedge clk);
  endtask

  task automatic read_result(logic [5:0] index, output logic [31:0] value);
    result_index = index[1:0];
    #1;
    value = result_group[index[5:4]];
  endtask

  task automatic expect_result(string name, logic [5:0] index, logic [31:0] want);
    logic [31:0] value;
    read_result(index, value);
    check(name, value, want);
  endtask

  task automatic show_lines(string name);
    logic [31:0] lines [4];
    for (int d = 0; d < 4; d++) read_result(LINES_INDEX + 6'(d), lines[d]);
    $display("lines %s: 0x%08X 0x%08X 0x%08X 0x%08X", name, lines[0], lines[1], lines[2], lines[3]);
  endtask

  task automatic expect_devices(string name, logic [31:0] lines [4], logic [31:0] counts [4]);
    show_lines(name);
    for (int d = 0; d < 4; d++) begin
      expect_result($sformatf("%s, device %0d mask", name, d), LINES_INDEX + 6'(d), lines[d]);
      expect_result($sformatf("%s, device %0d count", name, d), DEVICE_INDEX + 6'(d), counts[d]);
    end
  endtask

  // Results of a read pass against a rank that holds the pattern, from the
  // changes that the line faults made from read number from_read on.
  task automatic expect_faults(string name, logic [22:0] first, int count, int from_read);
    logic [31:0] lines [4] = '{default: '0};
    logic [31:0] counts [4] = '{default: '0};
    int          first_read = -1;
    for (int n = from_read; n < from_read + count; n++)
      if (changed.exists(n)) begin
        if (first_read < 0) first_read = n;
        for (int d = 0; d < 4; d++)
          if (changed[n][16 * d +: 16] != '0) begin
            lines[d] |= 32'(changed[n][16 * d +: 16]);
            counts[d]++;
          end
      end
    expect_result({name, ", words"}, WORDS_INDEX, 32'(count));
    expect_devices(name, lines, counts);
    if (first_read < 0) expect_result({name, ", first failing word"}, FIRST_INDEX, 32'd0);
    else begin
      expect_result({name, ", first failing word"}, FIRST_INDEX, {1'b1, 8'd0, first + 23'(first_read - from_read)});
      expect_result({name, ", first failing word, low"}, LOW_INDEX, returned[first_read][31:0]);
      expect_result({name, ", first failing word, high"}, HIGH_INDEX, returned[first_read][63:32]);
    end
  endtask

  // The model gives each case as its range, the two seeds and the results of
  // a write with one seed read back with the other.
  task automatic model_cases();
    string       path;
    int          file, fields, cases;
    logic [31:0] first, count, write_seed, read_seed, first_word, low, high;
    logic [31:0] lines [4], counts [4];

    file = 0;
    if ($value$plusargs("model_cases=%s", path)) file = $fopen(path, "r");
    if (file == 0) begin
      failed++;
      $display("FAIL model cases: no file of expected results ('%s')", path);
      return;
    end
    cases = 0;
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", first, count, write_seed, read_seed,
                       lines[0], lines[1], lines[2], lines[3], counts[0], counts[1], counts[2], counts[3],
                       first_word, low, high);
      if (fields != 15) break;
      cases++;
      run_test(2'd1, 23'(first), 24'(count), 31'(write_seed));
      run_test(2'd2, 23'(first), 24'(count), 31'(read_seed));
      expect_result($sformatf("model case %0d, words", cases), WORDS_INDEX, count);
      expect_devices($sformatf("model case %0d", cases), lines, counts);
      expect_result($sformatf("model case %0d, first failing word", cases), FIRST_INDEX, first_word);
      expect_result($sformatf("model case %0d, first failing word, low", cases), LOW_INDEX, low);
      expect_result($sformatf("model case %0d, first failing word, high", cases), HIGH_INDEX, high);
    end
    $fclose(file);
    if (cases == 0 || fields != -1) begin
      failed++;
      $display("FAIL model cases: %s does not parse after %0d cases", path, cases);
    end
  endtask

  // SEQUENCE
  logic [31:0] full [4] = '{default: 32'h0000_FFFF};
  logic [31:0] none [4] = '{default: '0};
  logic [31:0] hundred [4] = '{default: 32'd100};
  int          from_read;

  initial begin
    passes = '0; base = '0; length = 24'd1; seed = 31'h7FFF_FFFF;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (ready);
    repeat (10) @(posedge clk);

    // Write and read over a row boundary, with refresh.
    run_test(2'd0, 23'd1000, 24'd3000, 31'h7FFF_FFFF);
    for (int k = 0; k < 4 && k < written.size(); k++)
      $display("word %0d 0x%016H", k, written[k]);
    expect_result("words checked", WORDS_INDEX, 32'd3000);
    expect_result("first failing word", FIRST_INDEX, 32'd0);
    expect_devices("clean", none, none);
    if (dq_idle !== 1'b1) begin
      failed++;
      $display("FAIL bus not idle after the test");
    end

    // Read only, same base and seed.
    run_test(2'd2, 23'd1000, 24'd3000, 31'h7FFF_FFFF);
    expect_result("read only, words", WORDS_INDEX, 32'd3000);
    expect_devices("read only", none, none);

    // DQ 37, line 5 of device 2, stuck high over the same words.
    stuck_line  = 37;
    stuck_level = 1'b1;
    from_read   = reads_seen;
    run_test(2'd2, 23'd1000, 24'd3000, 31'h7FFF_FFFF);
    stuck_line = -1;
    expect_faults("stuck DQ 37", 23'd1000, 3000, from_read);
    expect_result("stuck DQ 37, device 2 mask alone", LINES_INDEX + 6'd2, 32'h0000_0020);

    // Single flips, each in one word: DQ 9 and DQ 3 of device 0 far apart, DQ
    // 16 of device 1, and DQ 63 of device 3 in the last word. Every line must
    // stay set to the end, device 2 must be clear of the stuck line before,
    // and the last word must be counted although no word follows it.
    from_read = reads_seen;
    flip_read = '{from_read + 5, from_read + 1500, from_read + 2000, from_read + 2999};
    flip_line = '{9, 3, 16, 63};
    run_test(2'd2, 23'd1000, 24'd3000, 31'h7FFF_FFFF);
    expect_faults("flips", 23'd1000, 3000, from_read);
    expect_result("flips, device 0 mask alone", LINES_INDEX, 32'h0000_0208);
    expect_result("flips, device 2 mask alone", LINES_INDEX + 6'd2, 32'h0000_0000);

    // The same flips and a stuck line in a write and read pass.
    from_read   = reads_seen;
    flip_read   = '{from_read + 0, from_read + 1};
    flip_line   = '{40, 41};
    stuck_line  = 0;
    stuck_level = 1'b0;
    run_test(2'd0, 23'd4096, 24'd700, 31'h0246_8ACE);
    stuck_line = -1;
    flip_read.delete();
    flip_line.delete();
    expect_faults("stuck DQ 0 and flips of DQ 40 and 41", 23'd4096, 700, from_read);

    // A clean test clears every mask.
    run_test(2'd2, 23'd1000, 24'd3000, 31'h7FFF_FFFF);
    expect_devices("clean again", none, none);

    // Another seed fails every word and every line, with bits 31 to 16 at 0.
    run_test(2'd2, 23'd1000, 24'd100, 31'h1234_5678);
    expect_result("other seed, words", WORDS_INDEX, 32'd100);
    expect_result("other seed, first word", FIRST_INDEX, {1'b1, 8'd0, 23'd1000});
    expect_devices("other seed", full, hundred);

    // Write only leaves every result at 0.
    run_test(2'd1, 23'd8000, 24'd50, 31'h0000_0001);
    expect_result("write only, words", WORDS_INDEX, 32'd0);
    expect_result("write only, first failing word", FIRST_INDEX, 32'd0);
    expect_devices("write only", none, none);

    // Short passes, the first of them while the row of the write pass alone
    // is still open.
    for (int n = 1; n < 5; n++) begin
      run_test(2'd0, 23'd9000 + 23'(16 * n), 24'(n), 31'h0000_0005);
      expect_result($sformatf("%0d words, words", n), WORDS_INDEX, n);
      expect_result($sformatf("%0d words, first failing word", n), FIRST_INDEX, 32'd0);
      expect_result($sformatf("%0d words, low", n), LOW_INDEX, 32'd0);
      expect_devices($sformatf("%0d words", n), none, none);
      run_test(2'd2, 23'd9000 + 23'(16 * n), 24'(n), 31'h0000_0005);
      expect_result($sformatf("%0d words again, first failing word", n), FIRST_INDEX, 32'd0);
    end

    // Words written with one seed and read with another, against the model.
    model_cases();

    // Another seed over 140,000 words. The run stays this long so that the
    // word and device counts pass 2^17, where a count cut to 16 bits would show.
    run_test(2'd2, 23'd0, 24'd140000, 31'h0765_4321);
    expect_result("long read, words", WORDS_INDEX, 32'd140000);
    show_lines("long read");
    for (int d = 0; d < 4; d++) begin
      expect_result($sformatf("long read, device %0d mask", d), LINES_INDEX + 6'(d), 32'h0000_FFFF);
      read_result(DEVICE_INDEX + 6'(d), result_value);
      if (result_value < 32'd139000 || result_value > 32'd140000) begin
        failed++;
        $display("FAIL long read, device %0d count: %0d words of 140000", d, result_value);
      end else passed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
