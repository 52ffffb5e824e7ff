// Bridge time-out that falls due in a write strobe cycle, in both write modes.
module usb_timeout_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic board_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #8.333 clk = !clk;
  always #5.425 core_clk = !core_clk;

  // DEVICE UNDER TEST
  // The core and offload sides are tied off, because every command here is
  // answered by the bridge itself.
  logic [7:0]  usb_d_in = '0;
  logic [7:0]  usb_d_out;
  logic        usb_d_oe;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b0;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        usb_rst_n, off_rst_n;
  logic        m_req, m_we, off_go, off_word_take;
  logic [15:0] m_addr;
  logic [31:0] m_wdata;

  usb_bridge #(.MONITOR_SETTLE(64)) u_bridge (
    .usb_clk(clk), .clk, .pll_lock(1'b1),
    .usb_d_in, .usb_d_out, .usb_d_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .core_clk, .core_rst_n, .board_rst_n, .sdram_rst_n(1'b1), .usb_rst_n, .off_rst_n,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack(1'b0), .m_rdata('0), .m_status(3'd0),
    .off_go, .off_answer_valid(1'b0), .off_answer(3'd0), .off_word('0), .off_word_valid(1'b0),
    .off_word_take, .off_end(1'b0), .off_end_status(3'd0)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // CHIP, READ SIDE
  byte unsigned to_bridge [$];

  always @(posedge clk) begin
    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) void'(to_bridge.pop_front());
    usb_rxf_n <= to_bridge.size() == 0;
    usb_d_in  <= to_bridge.size() > 0 ? to_bridge[0] : 8'h00;
  end

  // CHIP, WRITE SIDE
  // An edge with WR# and TXE# low takes the byte. TXE# of a cycle is set
  // just after the edge that starts it, from the bridge's state in that
  // cycle, so that the chip can meet the cycle in which the count reaches
  // zero. In a trial the chip takes the first stall_at bytes of the answer
  // and then holds TXE# high. At full rate it lowers TXE# for two cycles so
  // that the first strobe after the fall comes with the count at zero. In
  // that strobe cycle TXE# is low (take) or high (refuse).
  typedef enum {NORMAL, STALL, DECIDED} chip_t;

  chip_t       chip = NORMAL;
  byte unsigned host [$];
  int          stall_at;
  bit          take;
  bit          rate_full;                 // the trial runs at full rate
  bit          critical;                  // the count reached zero in a strobe cycle
  longint      critical_cycle;
  longint      expiry_cycle;              // the last cycle with usb_d driven
  bit          strobe_in_expiry;
  bit          strobe_after_release;
  bit          last_oe, last_strobe;

  // The cycle that an edge ends is cycle - 1, and the bridge's state after
  // the wait is that of the cycle the edge starts.
  always @(posedge clk) begin
    bit strobe;

    cycle++;
    strobe = !usb_wr_n;
    if (strobe) begin
      check(usb_d_oe, "write strobe without usb_d driven");
      if (!usb_txe_n) host.push_back(usb_d_out);
    end
    if (last_oe && !usb_d_oe) begin
      expiry_cycle     = cycle - 2;
      strobe_in_expiry = last_strobe;
    end
    if (!usb_d_oe && strobe) strobe_after_release = 1'b1;
    last_oe     = usb_d_oe;
    last_strobe = strobe;

    #0.5;
    case (chip)
      STALL:
        if (u_bridge.waiting && u_bridge.idle_count == 0 && !u_bridge.wr_n) begin
          critical       = 1'b1;
          critical_cycle = cycle;
          usb_txe_n      = !take;
          chip           = DECIDED;
        end else if (host.size() >= stall_at) begin
          usb_txe_n = !(rate_full && u_bridge.waiting && u_bridge.idle_count == 2);
          if (!usb_txe_n) chip = DECIDED;
        end
      DECIDED:
        if (!critical) begin
          if (u_bridge.waiting && u_bridge.idle_count == 0 && !u_bridge.wr_n) begin
            critical       = 1'b1;
            critical_cycle = cycle;
            usb_txe_n      = !take;
          end
        end else if (take || (!usb_d_oe && cycle > critical_cycle + 2))
          usb_txe_n = 1'b0;
      default: usb_txe_n = 1'b0;
    endcase
  end

  // HOST
  task automatic push_bytes(input logic [55:0] bytes, input int count);
    for (int i = 0; i < count; i++) to_bridge.push_back(bytes[8*i +: 8]);
  endtask

  // Sends a command and waits until the bridge has released usb_d after
  // its answer and the chip has read every command byte.
  task automatic command(input logic [55:0] bytes, input int count);
    int waited = 0;
    host.delete();
    push_bytes(bytes, count);
    @(posedge clk);
    while (to_bridge.size() > 0 || !usb_oe_n) @(posedge clk);
    while (!usb_d_oe && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (usb_d_oe && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(!usb_d_oe, "the bridge still drives usb_d 20,000 cycles after a command");
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_host(input logic [47:0] bytes, input int count, input string what);
    check(host.size() == count, $sformatf("%s: %0d bytes, expected %0d", what, host.size(), count));
    for (int i = 0; i < host.size() && i < count; i++)
      check(host[i] == bytes[8*i +: 8], $sformatf("%s: byte %0d 0x%02x, expected 0x%02x", what, i, host[i],
                                                   bytes[8*i +: 8]));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, input string what);
    command({data, address, 8'h01}, 7);
    expect_host({32'd0, 8'h00, 8'h81}, 2, what);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, input string what);
    command({32'd0, address, 8'h02}, 3);
    check(host.size() == 6 && host[0] == 8'h82 && host[1] == 8'h00,
          $sformatf("%s: answer of %0d bytes starting 0x%02x 0x%02x", what, host.size(),
                    host.size() > 0 ? host[0] : 8'h00, host.size() > 1 ? host[1] : 8'h00));
    data = host.size() == 6 ? {host[5], host[4], host[3], host[2]} : 'x;
  endtask

  // TRIALS
  // The answer under test is the read of BRIDGE_TIMEOUT, six bytes.
  int covered [2][2][2];                  // [full rate][last byte][taken]
  int gap_expiries;

  task automatic trial(input bit full, input int byte_index, input bit taken, input logic [31:0] limit);
    string       what;
    logic [31:0] timeouts_before, timeouts_after;
    logic [47:0] answer;
    bit          whole;
    int          answered;
    string       mode, outcome;

    mode    = full ? "full rate" : "mode 0";
    outcome = taken ? "taken" : "refused";
    what    = $sformatf("%s, byte %0d %s, BRIDGE_TIMEOUT %0d", mode, byte_index, outcome, limit);
    register_write(16'hF004, {31'd0, full}, {what, ", BRIDGE_WRITE"});
    register_write(16'hF003, limit, {what, ", BRIDGE_TIMEOUT"});
    register_read(16'hF002, timeouts_before, {what, ", BRIDGE_TIMEOUTS before"});

    answer               = {limit, 8'h00, 8'h82};
    stall_at             = byte_index;
    rate_full            = full;
    take                 = taken;
    critical             = 1'b0;
    strobe_after_release = 1'b0;
    expiry_cycle         = -1;
    chip                 = STALL;
    command({32'd0, 16'hF003, 8'h02}, 3);
    chip = NORMAL;
    check(!strobe_after_release, {what, ": strobe after usb_d was released"});

    // The byte of the strobe decides: taken, the answer goes on whole and the
    // count starts again; refused, the answer is cut and counted.
    answered = host.size();
    whole    = critical && taken;
    if (whole) begin
      covered[full][byte_index == 5][1]++;
      expect_host(answer, 6, {what, ", answer"});
    end else begin
      if (critical) covered[full][byte_index == 5][0]++;
      else          gap_expiries++;
      expect_host(answer, byte_index, {what, ", cut answer"});
      check(!strobe_in_expiry, {what, ": strobe in the cycle of the expiry"});
      if (critical)
        check(expiry_cycle > critical_cycle && expiry_cycle <= critical_cycle + 2,
              $sformatf("%s: expiry %0d cycles after the refused strobe", what, expiry_cycle - critical_cycle));
    end

    register_read(16'hF002, timeouts_after, {what, ", BRIDGE_TIMEOUTS after"});
    check(!(answered == 6 && timeouts_after != timeouts_before), {what, ": a whole answer counted in BRIDGE_TIMEOUTS"});
    check(timeouts_after == timeouts_before + (whole ? 0 : 1),
          $sformatf("%s: BRIDGE_TIMEOUTS %0d, was %0d", what, timeouts_after, timeouts_before));
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    core_rst_n  = 1'b1;
    board_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    repeat (8) @(posedge clk);

    // Both parities of the limit, so that in mode 0 one of them meets a
    // repeated strobe and the other a gap between two.
    for (int full = 0; full < 2; full++)
      for (int index = 2; index <= 5; index += 3)
        for (int taken = 0; taken < 2; taken++)
          for (logic [31:0] limit = 1024; limit <= 1025; limit++)
            trial(full[0], index, taken[0], limit);

    for (int full = 0; full < 2; full++)
      for (int last = 0; last < 2; last++)
        for (int taken = 0; taken < 2; taken++) begin
          string mode, position, outcome;

          mode     = full ? "full rate" : "mode 0";
          position = last ? "last" : "third";
          outcome  = taken ? "taken" : "refused";
          check(covered[full][last][taken] > 0,
                $sformatf("no trial of %s with the time-out due in the strobe of the %s byte, %s", mode, position,
                          outcome));
          $display("covers: %s, %s byte, %s: %0d trials", mode, position, outcome, covered[full][last][taken]);
        end
    $display("covers: %0d expiries between two strobes", gap_expiries);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
