// Memory test registers of the capture unit across test ends, SDRAM resets and core resets.
module mem_regs_tb;
  import korat_pkg::*;

  localparam int DEPTH = 1 << 12;   // words kept by the rank model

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
  logic        off_answer_valid, off_word_valid, off_end;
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
    .off_go(1'b0), .off_answer_valid, .off_answer, .off_word, .off_word_valid, .off_word_take(1'b0),
    .off_end, .off_end_status
  );

  // RANK MODEL
  // Read data reaches sd_dq_in so that the controller's input register holds
  // it READ_DELAY cycles after the strobe. A stuck line holds its level on
  // every word read.
  logic [63:0] memory [DEPTH];
  logic [11:0] open_row [4];
  logic [63:0] read_pipe [9];
  int          stuck_line = -1;

  always @(posedge sdram_clk) begin
    logic [63:0] data;
    data = 64'hA5A5_5A5A_0FF0_F00F;
    if (!sd_cs_n && !sd_ras_n && sd_cas_n && sd_we_n) open_row[sd_ba] <= sd_a;
    if (!sd_cs_n && sd_ras_n && !sd_cas_n && !sd_we_n)
      memory[int'({sd_ba, open_row[sd_ba], sd_a[8:0]}) % DEPTH] <= sd_dq_out;
    if (!sd_cs_n && sd_ras_n && !sd_cas_n && sd_we_n) begin
      data = memory[int'({sd_ba, open_row[sd_ba], sd_a[8:0]}) % DEPTH];
      if (stuck_line >= 0) data[stuck_line] = 1'b1;
    end
    read_pipe[0] <= data;
    for (int k = 1; k < 9; k++) read_pipe[k] <= read_pipe[k - 1];
  end

  assign sd_dq_in = read_pipe[8];

  // STATIC RESULTS
  // Whenever the core shows the results, the counts and masks behind them must hold.
  int failed, passed;
  logic [31:0] words_seen, device_seen;
  logic [63:0] mask_seen;
  logic        shown_seen;

  always @(posedge sdram_clk) begin
    if (shown_seen && dut.u_core.mem_shown &&
        (dut.u_memtest.words !== words_seen || dut.u_memtest.device_errors[2] !== device_seen
         || dut.u_memtest.fail_bits !== mask_seen)) begin
      failed++;
      $display("FAIL results moved while shown at %0t: words 0x%08X, was 0x%08X, device 2 0x%08X, was 0x%08X, masks 0x%016X, was 0x%016X",
               $time, dut.u_memtest.words, words_seen, dut.u_memtest.device_errors[2], device_seen,
               dut.u_memtest.fail_bits, mask_seen);
    end
    shown_seen  <= dut.u_core.mem_shown;
    words_seen  <= dut.u_memtest.words;
    device_seen <= dut.u_memtest.device_errors[2];
    mask_seen   <= dut.u_memtest.fail_bits;
  end

  // HELPERS
  task automatic check(string name, logic [31:0] got, logic [31:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: 0x%08X, expected 0x%08X", name, got, want);
    end
  endtask

  task automatic access(logic we, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                        output logic [2:0] status);
    @(posedge clk);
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

  task automatic write(string name, logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [2:0]  status;
    access(1'b1, address, data, value, status);
    check({name, " status"}, 32'(status), 32'd0);
  endtask

  task automatic expect_read(string name, logic [15:0] address, logic [31:0] want);
    logic [31:0] value;
    logic [2:0]  status;
    access(1'b0, address, '0, value, status);
    check(name, value, want);
    check({name, " status"}, 32'(status), 32'd0);
  endtask

  task automatic expect_status(string name, logic we, logic [15:0] address, logic [31:0] want,
                               logic [2:0] want_status);
    logic [31:0] value;
    logic [2:0]  status;
    access(we, address, 32'hFFFF_FFFF, value, status);
    check({name, " status"}, 32'(status), 32'(want_status));
    if (!we) check(name, value, want);
  endtask

  task automatic expect_lines(string name, logic [31:0] want [4]);
    for (int d = 0; d < 4; d++)
      expect_read($sformatf("%s, MEM_FAIL_BITS%0d", name, d), 16'h3060 + 16'(d), want[d]);
  endtask

  task automatic wait_done(string name);
    logic [31:0] value;
    logic [2:0]  status;
    for (int tries = 0; tries < 20000; tries++) begin
      access(1'b0, 16'h3041, '0, value, status);
      if (value[1]) return;
      if (tries == 10) expect_read({name, ", words while running"}, 16'h3046, 32'd0);
    end
    failed++;
    $display("FAIL %s: test did not finish", name);
  endtask

  // SEQUENCE
  localparam logic [2:0] BAD_ADDRESS = 3'd1;

  logic [31:0] value;
  logic [2:0]  status;
  int          zeros, whole, broken, running_reads;
  logic [31:0] none [4] = '{default: '0};
  logic [31:0] full [4] = '{default: 32'h0000_FFFF};
  logic [31:0] line_37 [4] = '{32'd0, 32'd0, 32'h0000_0020, 32'd0};

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    sdram_rst_n <= 1'b1;
    usb_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // The masks are read only, and the addresses of the per-bit counts of
    // release 2.2 after them are no registers.
    for (int d = 0; d < 4; d++) begin
      expect_status($sformatf("MEM_FAIL_BITS%0d read", d), 1'b0, 16'h3060 + 16'(d), 32'd0, 3'd0);
      expect_status($sformatf("MEM_FAIL_BITS%0d write", d), 1'b1, 16'h3060 + 16'(d), 32'd0, BAD_ADDRESS);
    end
    for (int address = 'h3064; address <= 'h307F; address++) begin
      expect_status($sformatf("%04X read", address), 1'b0, 16'(address), 32'd0, BAD_ADDRESS);
      expect_status($sformatf("%04X write", address), 1'b1, 16'(address), 32'd0, BAD_ADDRESS);
    end

    // Write and read 300 words.
    write("length", 16'h3044, 32'd300);
    write("start", 16'h3040, 32'd1);
    wait_done("write and read");
    expect_read("words", 16'h3046, 32'd300);
    expect_read("device 2", 16'h3052, 32'd0);
    expect_lines("write and read", none);

    // DQ 37 stuck high over 2,000 words. Every mask reads 0 while the test
    // runs, and after it only line 5 of device 2 is set. The next test, with
    // the line mended, clears it.
    write("length", 16'h3044, 32'd2000);
    write("seed", 16'h3045, 32'h0BAD_CAFE);
    stuck_line = 37;
    write("start", 16'h3040, 32'd1);
    // A mask read counts as one while running only when the status read after
    // it still shows running.
    running_reads = 0;
    for (int tries = 0; tries < 20000; tries++) begin
      logic [31:0] mask;
      access(1'b0, 16'h3062, '0, mask, status);
      access(1'b0, 16'h3041, '0, value, status);
      if (!value[0]) break;
      check("MEM_FAIL_BITS2 while running", mask, 32'd0);
      running_reads++;
    end
    $display("stuck line: %0d mask reads while running", running_reads);
    expect_read("stuck line, status", 16'h3041, 32'd2);
    if (running_reads < 100) begin
      failed++;
      $display("FAIL stuck line: %0d mask reads while running, expected 100 or more", running_reads);
    end else passed++;
    stuck_line = -1;
    expect_read("stuck line, words", 16'h3046, 32'd2000);
    expect_read("stuck line, device 1", 16'h3051, 32'd0);
    expect_lines("stuck line", line_37);
    write("start", 16'h3040, 32'd1);
    wait_done("mended line");
    expect_read("mended line, words", 16'h3046, 32'd2000);
    expect_read("mended line, device 2", 16'h3052, 32'd0);
    expect_lines("mended line", none);

    // Read 120 words with another seed, which fails every line.
    write("passes", 16'h3042, 32'd2);
    write("length", 16'h3044, 32'd120);
    write("seed", 16'h3045, 32'h0123_4567);
    write("start", 16'h3040, 32'd1);
    wait_done("other seed");
    expect_read("other seed, words", 16'h3046, 32'd120);
    expect_read("other seed, device 2", 16'h3052, 32'd120);
    expect_read("other seed, first address", 16'h3047, 32'h8000_0000);
    expect_lines("other seed", full);

    // SDRAM reset in the middle of back-to-back reads of MEM_WORDS, at a new
    // phase each time. Every read returns the whole count or 0, and 0 from
    // the first 0 on.
    for (int shift = 0; shift < 6; shift++) begin
      zeros = 0; whole = 0; broken = 0;
      fork
        begin
          repeat (40 + shift) @(posedge clk);
          #(1.3 + 1.3 * shift);
          sdram_rst_n <= 1'b0;
          repeat (5) @(posedge sdram_clk);
          sdram_rst_n <= 1'b1;
        end
        for (int reads = 0; reads < 30; reads++) begin
          access(1'b0, 16'h3046, '0, value, status);
          if (value == 32'd0) zeros++;
          else if (value == 32'd120 && zeros == 0) whole++;
          else broken++;
        end
      join
      check($sformatf("reset at shift %0d, reads neither whole nor 0", shift), 32'(broken), 32'd0);
      if (zeros == 0 || whole == 0) begin
        failed++;
        $display("FAIL reset at shift %0d: %0d whole and %0d zero reads", shift, whole, zeros);
      end
      expect_read("status after the SDRAM reset", 16'h3041, 32'd2);
      expect_read("device 2 after the SDRAM reset", 16'h3052, 32'd0);
      expect_read("first address after the SDRAM reset", 16'h3047, 32'd0);
      expect_lines("after the SDRAM reset", none);

      // The next test shows its own results.
      write("start", 16'h3040, 32'd1);
      wait_done("after the SDRAM reset");
      expect_read("words after the next start", 16'h3046, 32'd120);
      expect_lines("after the next start", full);
    end

    // A core reset clears the status and the results.
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    expect_read("status after a core reset", 16'h3041, 32'd0);
    expect_read("words after a core reset", 16'h3046, 32'd0);
    expect_lines("after a core reset", none);

    // A read of 1,000 words with the other seed, which the settings keep
    // through the reset, sets every line again.
    write("length", 16'h3044, 32'd1000);
    write("start", 16'h3040, 32'd1);
    wait_done("after the core reset");
    expect_read("after the core reset, words", 16'h3046, 32'd1000);
    expect_lines("after the core reset", full);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
