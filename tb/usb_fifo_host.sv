// USB FIFO chip in 245 synchronous mode with the host that runs the scenario's script.
`timescale 1ps/1ps
module usb_fifo_host
  import korat_tb_pkg::*;
(
  output logic       usb_clk,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n,
  output logic       trig_in,
  input  logic       trig_out,
  output logic       sdram_unlock        // asks the chassis for an SDRAM PLL unlock
);

  localparam real TCO_PS          = 5000.0;
  localparam real RESPONSE_PS     = 200.0e6;
  localparam real POLL_PS         = 1.0e6;
  localparam real STARTUP_PS      = 500.0e6;
  localparam real LIVE_TIMEOUT_PS = 2.0e9;
  localparam real FRAME_GUARD_PS  = 1.0e6;
  localparam real RESET_WAIT_PS   = 500.0e6;
  localparam real OFFLOAD_GAP_PS  = 500.0e6;   // words may wait for an SDRAM init
  localparam real CAPTURE_WAIT_PS = 500.0e6;
  localparam real TRIGGER_HIGH_PS = 1.0e6;

  localparam logic [15:0] BRIDGE_STATUS = 16'hF000;
  localparam logic [15:0] FRAME_COUNT   = 16'h0005;
  localparam logic [15:0] SWAP_FRAME    = 16'h0013;
  localparam logic [15:0] RX_STATUS_A   = 16'h2010;
  localparam logic [15:0] RX_STATUS_B   = 16'h2050;
  localparam logic [15:0] CAP_STATUS    = 16'h3002;
  localparam logic [15:0] CAP_COUNT     = 16'h3003;
  localparam logic [15:0] CAP_LENGTH    = 16'h3004;
  localparam logic [15:0] CAP_START     = 16'h3005;
  localparam logic [15:0] CAP_WORDS     = 16'h3006;
  localparam logic [15:0] CAP_SEL0      = 16'h3010;
  localparam logic [15:0] OFF_START     = 16'h3020;
  localparam logic [15:0] OFF_LENGTH    = 16'h3021;
  localparam logic [15:0] RX_REALIGN_A  = 16'h2014;
  localparam logic [15:0] TX_PATTERN    = 16'h20A1;
  localparam logic [15:0] TX_PATTERN_ERROR = 16'h20A2;

  typedef enum int {WRITE, READ, OFFLOAD} command_t;
  typedef enum int {EXACT, ABORTED, MIXED, MIXED_CUT} offload_rule_t;

  typedef struct {
    command_t      kind;
    bit            checked;              // compare data under the mask
    logic [15:0]   address;
    logic [31:0]   data;
    logic [31:0]   mask;
    logic [7:0]    status;
    bit            either;               // an offload may also answer IN_RESET
    logic [7:0]    end_status;
    longint        start;                // offload words
    longint        length;
    offload_rule_t rule;
    int            line;
  } request_t;

  byte unsigned to_bridge [$];
  byte unsigned from_bridge [$];
  request_t     outstanding [$];
  logic [7:0]   chip_data = '0;
  logic         chip_oe = 0;
  logic [31:0]  last_data;
  logic [7:0]   last_status;
  real          last_progress;
  bit           aborted;
  longint       frame_offset;
  bit           offset_known;
  logic         previous_oe_n = 1;
  logic         previous_wr_n = 1;
  bit           clock_held;
  bit           tx_blocked;              // the host reads nothing, so the chip has no room
  bit           first_armed;             // FIRST_ACCESS waits for the next bridge reset
  int           first_line;
  bit           bridge_was_reset;
  longint       bytes_taken;

  // WRITE MODES
  typedef enum int {CHIP_PULSE, CHIP_NEVER, CHIP_HOLD} chip_mode_t;
  typedef enum int {RATE_IDLE, RATE_ARMED, RATE_HEADER, RATE_WINDOW, RATE_TAIL, RATE_DONE} rate_state_t;

  localparam int          TXE_LAG      = 1;        // TXE# register stages in the bridge
  localparam logic [15:0] BRIDGE_WRITE = 16'hF004;

  chip_mode_t   chip_mode = CHIP_PULSE;
  int           txe_hold;                // high cycles still owed by a stall
  bit           full_rate;               // BRIDGE_WRITE as the last OK write to it left it
  logic [2:0]   txe_driven = '1;         // TXE# of the cycle that ended (bit 0) and the two before
  bit           last_refused;
  longint       chip_cycle;

  // OFFLOAD RATE
  rate_state_t  rate_state = RATE_IDLE;
  longint       rate_words;
  longint       rate_command_byte;       // bytes_taken once the bridge has read the offload command
  longint       rate_window_start;
  longint       rate_low, rate_high, rate_falls;
  longint       rate_lost;               // low cycles within TXE_LAG + 1 of a fall
  int           rate_since_fall;
  longint       rate_refused;
  real          rate_start_ps, rate_end_ps;
  logic [31:0]  kept [logic [15:0]];     // register values of KEEP lines

  // CAPTURE STATE
  capture_t     captures [$];
  int           setup_count;
  int           setup_select [CAPTURE_LIMIT];
  longint       setup_length;
  real          start_edge_ps = -1.0;    // pin edge that should start the armed capture
  int           trig_out_rises;
  int           trig_out_falls;

  // OFFLOAD RECEIVER
  int           offload_phase;           // 0 code, 1 status, 2 words, 3 end code, 4 end status
  logic [63:0]  offload_word;
  int           offload_byte;
  longint       offload_count;           // words received
  longint       offload_bytes;           // data bytes received
  longint       offload_switch;          // first word of the second part, or -1
  longint       offload_cut;             // word cut by an SDRAM clock loss, or -1
  longint       offload_unknown;
  longint       offload_wrong;
  bit           offload_streaming;

  initial begin
    trig_in = 0;
    sdram_unlock = 0;
  end

  always @(posedge trig_out) trig_out_rises++;
  always @(negedge trig_out) trig_out_falls++;

  assign usb_d = chip_oe ? chip_data : 8'hzz;

  // CLOCK
  initial begin
    usb_clk = 0;
    usb_rxf_n = 1;
    usb_txe_n = 1;
    wait (settings_loaded);
    void'($urandom(seed));
    // A held clock stops low and starts again with a rising edge on the grid.
    for (longint half = 1; ; half++) begin
      #(real'(half) * USB_PS / 2.0 - $realtime);
      if (!clock_held || usb_clk) usb_clk = ~usb_clk;
    end
  end

  // CHIP SIDE OF THE BUS
  // The bridge's strobes are taken at the rising edge, and the chip's own outputs
  // change a clock-to-output time later, as in the 245 synchronous timing.
  always @(posedge usb_clk) begin
    logic oe_n, rd_n, wr_n;
    logic [7:0] bus;
    oe_n = usb_oe_n;
    rd_n = usb_rd_n;
    wr_n = usb_wr_n;
    bus  = usb_d;

    // Strobes are judged only after the board reset, before which the pins are undefined.
    if ($realtime > reset_ps) begin
      if (!wr_n && !oe_n) fail("usb", "write strobe while the chip drives the bus");
      if (!wr_n && !previous_oe_n) fail("usb", "write with no idle cycle after a read");
      if (!oe_n && !previous_wr_n) fail("usb", "read with no idle cycle after a write");
      if (!rd_n && oe_n) fail("usb", "read strobe without output enable");
      if (usb_siwu_n !== 1'b1) fail("usb", "send-immediate strobe is not held high");
    end
    judge_write_strobe(!wr_n, !previous_wr_n);
    previous_oe_n = oe_n;
    previous_wr_n = wr_n;

    if (!usb_rxf_n && !oe_n && !rd_n) begin
      void'(to_bridge.pop_front());
      bytes_taken++;
    end
    count_rate_cycle(!wr_n);
    if (!usb_txe_n && !wr_n) begin
      from_bridge.push_back(bus);
      take_response();
    end
    close_rate_window();

    #(TCO_PS);
    usb_rxf_n = to_bridge.size() == 0 || ($urandom_range(999) < int'(usb_stall * 1000.0));
    usb_txe_n = next_txe();
    chip_data = to_bridge.size() > 0 ? to_bridge[0] : 8'h00;
  end

  always @(usb_oe_n) chip_oe <= #(TCO_PS) !usb_oe_n;

  // FIRST ACCESS AFTER A BRIDGE RESET
  // At the first bridge edge out of reset the parser must already take the
  // command that waited in the chip, and drive usb_oe_n low after that edge.
  // The flat netlist of the smoke test has no bridge reset net to watch, so
  // FIRST_ACCESS fails there.
`ifndef KORAT_NETLIST
  always @(posedge korat_tb.dut.bridge_clk) begin
    if (first_armed && bridge_was_reset && korat_tb.dut.u_bridge.usb_rst_n === 1'b1) begin
      first_armed = 0;
      #1;
      check(usb_oe_n === 1'b0, "usb",
            $sformatf("host line %0d: no read strobe in the first bridge cycle after the reset", first_line));
      if (usb_oe_n === 1'b0)
        $display("host: line %0d bridge reset ended at %0.3f us, command taken in the first cycle", first_line,
                 $realtime / 1.0e6);
    end
    bridge_was_reset = korat_tb.dut.u_bridge.usb_rst_n !== 1'b1;
  end
`endif

  // RESPONSES
  task automatic take_response();
    request_t head;
    int       length;
    if (outstanding.size() == 0) begin
      fail("usb", $sformatf("unexpected byte %02h from the bridge", from_bridge[0]));
      from_bridge.delete();
      return;
    end
    head = outstanding[0];
    if (head.kind == OFFLOAD) begin
      if (aborted) from_bridge.delete();
      else take_offload(head, from_bridge.pop_front());
      return;
    end
    length = head.kind == READ ? 6 : 2;
    if (from_bridge.size() == 1 && from_bridge[0] != (head.kind == READ ? 8'h82 : 8'h81)) begin
      fail("usb", $sformatf("host line %0d: answer code %02h", head.line, from_bridge[0]));
      aborted = 1;
      return;
    end
    if (from_bridge.size() < length) return;

    last_status = from_bridge[1];
    last_data   = head.kind == READ ? {from_bridge[5], from_bridge[4], from_bridge[3], from_bridge[2]} : '0;
    if (head.kind == WRITE && head.address == BRIDGE_WRITE && last_status == 8'h00) full_rate = head.data[0];
    from_bridge.delete();
    void'(outstanding.pop_front());
    last_progress = $realtime;

    if (head.checked || head.kind == WRITE) begin
      check(last_status == head.status, "usb",
            $sformatf("host line %0d: %s %04h status %02h, expected %02h", head.line,
                      head.kind == READ ? "read" : "write", head.address, last_status, head.status));
      if (head.kind == READ)
        check((last_data & head.mask) == head.data, "usb",
              $sformatf("host line %0d: read %04h gave %08h, expected %08h under mask %08h",
                        head.line, head.address, last_data, head.data, head.mask));
    end
  endtask

  // OFFLOAD ANSWERS
  // Offload bytes are judged as they arrive, so a stream cut by a clock stop has
  // its words up to the stop checked.
  function automatic void take_offload(request_t head, byte unsigned value);
    last_progress = $realtime;
    case (offload_phase)
      0: begin
        if (value != 8'h83) begin
          fail("usb", $sformatf("host line %0d: answer code %02h to an offload", head.line, value));
          aborted = 1;
        end else offload_phase = 1;
      end
      1: begin
        last_status = value;
        check(value == head.status || (head.either && value == 8'h02), "usb",
              $sformatf("host line %0d: offload status %02h, expected %02h", head.line, value, head.status));
        if (value == 8'h00) begin
          offload_phase     = head.length > 0 ? 2 : 3;
          offload_streaming = 1;
          offload_byte      = 0;
          offload_count     = 0;
          offload_bytes     = 0;
          offload_switch    = -1;
          offload_cut       = -1;
          offload_unknown   = 0;
          offload_wrong     = 0;
        end else begin
          $display("capture: host line %0d offload answered %02h with no words", head.line, value);
          end_offload();
        end
      end
      2: begin
        offload_word[8 * offload_byte +: 8] = value;
        offload_byte++;
        offload_bytes++;
        if (offload_byte == 8) begin
          longint failures = failed;
          judge_word(head);
          if (failed != failures) offload_wrong++;
          offload_byte = 0;
          offload_count++;
          if (offload_count == head.length) offload_phase = 3;
        end
      end
      3: begin
        if (value != 8'h84) begin
          fail("usb", $sformatf("host line %0d: offload end code %02h", head.line, value));
          aborted = 1;
        end else offload_phase = 4;
      end
      default: begin
        check(value == head.end_status, "usb",
              $sformatf("host line %0d: offload end status %02h, expected %02h", head.line, value, head.end_status));
        report_offload(head, $sformatf("end status %02h", value));
        end_offload();
      end
    endcase
  endfunction

  function automatic void end_offload();
    void'(outstanding.pop_front());
    offload_phase = 0;
    offload_streaming = 0;
  endfunction

  function automatic void report_offload(request_t head, string ending);
    string part = "";
    string unknown = "";
    if (head.rule == ABORTED && offload_switch < 0) part = ", no zero words";
    if (head.rule == ABORTED && offload_switch >= 0) part = $sformatf(", zeros from word %0d", head.start + offload_switch);
    if (head.rule inside {MIXED, MIXED_CUT} && offload_switch < 0) part = ", all from the last capture";
    if (head.rule inside {MIXED, MIXED_CUT} && offload_switch >= 0)
      part = $sformatf(", the last capture up to word %0d and the one before from there", head.start + offload_switch);
    if (offload_cut >= 0)
      part = {part, $sformatf(", word %0d cut by the SDRAM clock loss", head.start + offload_cut)};
    if (offload_unknown > 0) unknown = $sformatf(", %0d not checked in this pass", offload_unknown);
    $display("capture: host line %0d offload of %0d words from word %0d, %0d received, %0d wrong, %s%s%s", head.line,
             head.length, head.start, offload_count, offload_wrong, ending, part, unknown);
  endfunction

  // The outputs after a core reset are known only in the runner's second pass.
  function automatic void unknown_word(request_t head, longint address);
    if (core_reset != NO_RESET && restart_file.len() == 0) offload_unknown++;
    else fail("capture", $sformatf("host line %0d: no expected value for offload word %0d", head.line, address));
  endfunction

  function automatic int older_capture();
    for (int k = captures.size() - 2; k >= 0; k--) if (captures[k].complete) return k;
    return -1;
  endfunction

  function automatic void judge_word(request_t head);
    longint      address = head.start + offload_count;
    logic [63:0] expected, older;
    bit          known;
    capture_t    image;
    int          earlier;
    if (captures.size() == 0) begin
      fail("capture", $sformatf("host line %0d: offload with no capture to compare with", head.line));
      return;
    end
    image = captures[captures.size() - 1];
    known = capture_word(image, address, expected);
    if (!(head.rule inside {MIXED, MIXED_CUT}) && address >= capture_words(image)) begin
      fail("capture", $sformatf("host line %0d: offload word %0d lies beyond the image of %0d words",
                                head.line, address, capture_words(image)));
      return;
    end

    case (head.rule)
      EXACT:
        if (!known) unknown_word(head, address);
        else check(offload_word == expected, "capture",
                   $sformatf("host line %0d: offload word %0d is %016h, expected %016h",
                             head.line, address, offload_word, expected));
      ABORTED:
        if (offload_switch < 0 && !known) unknown_word(head, address);
        else if (offload_switch < 0 && offload_word == expected) pass();
        else if (offload_word == '0) begin
          if (offload_switch < 0) offload_switch = offload_count;
          pass();
        end else if (offload_switch < 0)
          fail("capture", $sformatf("host line %0d: offload word %0d is %016h, expected %016h or zero",
                                    head.line, address, offload_word, expected));
        else
          fail("capture", $sformatf("host line %0d: offload word %0d is %016h, expected zero after the abort",
                                    head.line, address, offload_word));
      default: begin
        if (offload_switch < 0 && !known && address < capture_words(image)) begin
          unknown_word(head, address);
          return;
        end
        if (offload_switch < 0 && known && offload_word == expected) begin
          pass();
          return;
        end
        if (offload_switch < 0) offload_switch = offload_count;
        earlier = older_capture();
        if (earlier < 0 || address >= capture_words(captures[earlier]))
          fail("capture", $sformatf("host line %0d: offload word %0d has no earlier image to compare with",
                                    head.line, address));
        else if (!capture_word(captures[earlier], address, older)) unknown_word(head, address);
        else if (head.rule == MIXED_CUT && offload_count == offload_switch && offload_word != older) begin
          // The write in flight when the SDRAM clock lost lock reached the devices with its data
          // cut, so the first word of the second part may hold anything.
          offload_cut = offload_count;
          pass();
        end else check(offload_word == older, "capture",
                   $sformatf("host line %0d: offload word %0d is %016h, expected %016h of the earlier image (stale word)",
                             head.line, address, offload_word, older));
      end
    endcase
  endfunction

  // HOST SIDE
  function automatic request_t register_request(bit read, bit checked, logic [15:0] address, logic [31:0] data,
                                                logic [31:0] mask, logic [7:0] status, int line);
    request_t request;
    request = '{kind: read ? READ : WRITE, checked: checked, address: address, data: data, mask: mask,
                status: status, either: 0, end_status: 8'h00, start: 0, length: 0, rule: EXACT, line: line};
    return request;
  endfunction

  task automatic issue(request_t request, logic [31:0] write_data);
    while (outstanding.size() >= window && !aborted) wait_progress();
    if (aborted) return;
    if (outstanding.size() == 0) last_progress = $realtime;
    outstanding.push_back(request);
    if (request.kind == OFFLOAD) begin
      to_bridge.push_back(8'h03);
      return;
    end
    to_bridge.push_back(request.kind == READ ? 8'h02 : 8'h01);
    to_bridge.push_back(request.address[7:0]);
    to_bridge.push_back(request.address[15:8]);
    if (request.kind == WRITE) for (int k = 0; k < 4; k++) to_bridge.push_back(write_data[8 * k +: 8]);
  endtask

  task automatic wait_progress();
    real limit;
    @(posedge usb_clk);
    limit = outstanding.size() > 0 && outstanding[0].kind == OFFLOAD ? OFFLOAD_GAP_PS : RESPONSE_PS;
    if (outstanding.size() > 0 && $realtime - last_progress > limit) begin
      fail("usb", $sformatf("no answer to host line %0d within %0.0f us", outstanding[0].line, limit / 1.0e6));
      aborted = 1;
    end
  endtask

  task automatic drain();
    while (outstanding.size() > 0 && !aborted) wait_progress();
  endtask

  task automatic read_now(logic [15:0] address, int line, output logic [31:0] data, output bit ok);
    issue(register_request(1, 0, address, '0, '0, 8'h00, line), '0);
    drain();
    data = last_data;
    ok = !aborted && last_status == 8'h00;
    if (!aborted && last_status != 8'h00)
      fail("usb", $sformatf("host line %0d: read %04h status %02h", line, address, last_status));
  endtask

  task automatic read_status(logic [15:0] address, int line, output logic [31:0] data, output logic [7:0] status);
    issue(register_request(1, 0, address, '0, '0, 8'h00, line), '0);
    drain();
    data = last_data;
    status = aborted ? 8'hFF : last_status;
  endtask

  task automatic wait_until(real time_ps);
    while ($realtime < time_ps) @(posedge usb_clk);
  endtask

  // SCRIPT PARSING
  function automatic bit hex_field(string token, int digits, output logic [31:0] value);
    value = '0;
    if (token.len() != digits) return 0;
    for (int k = 0; k < digits; k++) begin
      int digit = hex_digit(token[k]);
      if (digit < 0) return 0;
      value = {value[27:0], 4'(digit)};
    end
    return 1;
  endfunction

  function automatic void split(string line, ref string tokens[$]);
    string current = "";
    tokens.delete();
    foreach (line[k]) begin
      if (line[k] == " " || line[k] == "\t" || line[k] == "\n" || line[k] == "\r") begin
        if (current.len() > 0) tokens.push_back(current);
        current = "";
      end else begin
        current = {current, string'(line[k])};
      end
    end
    if (current.len() > 0) tokens.push_back(current);
  endfunction

  task automatic run_line(string tokens[$], int line);
    logic [31:0] address, data, mask, status, value;
    longint      number;
    bit          ok;
    real         delay;
    string       command = tokens[0];

    if (command == "W" && (tokens.size() == 3 || tokens.size() == 4)) begin
      ok = hex_field(tokens[1], 4, address) && hex_field(tokens[2], 8, data);
      status = 0;
      if (tokens.size() == 4) ok = ok && hex_field(tokens[3], 2, status);
      if (!ok) begin
        parse_error(line);
        return;
      end
      issue(register_request(0, 1, address[15:0], data, '1, status[7:0], line), data);

    end else if (command == "R" && tokens.size() == 4) begin
      if (!(hex_field(tokens[1], 4, address) && hex_field(tokens[2], 8, data) && hex_field(tokens[3], 8, mask))) begin
        parse_error(line);
        return;
      end
      issue(register_request(1, 1, address[15:0], data, mask, 8'h00, line), '0);

    end else if (command == "WAIT_FRAME" && tokens.size() == 2 && $sscanf(tokens[1], "%d", number) == 1) begin
      drain();
      $display("host: line %0d WAIT_FRAME %0d reached at chassis index %0d", line, number,
               longint'($floor(($realtime - chassis_zero_ps) / SAMPLE_PS)));
      wait_until(chassis_time(number * frame) + FRAME_GUARD_PS);
      read_now(FRAME_COUNT, line, value, ok);
      if (ok) begin
        frame_offset = longint'(value) - number;
        offset_known = 1;
      end

    end else if (command == "WAIT_INDEX" && tokens.size() == 2 && $sscanf(tokens[1], "%d", number) == 1) begin
      drain();
      wait_until(chassis_time(number + 1));

    end else if (command == "WAIT_LIVE" && tokens.size() == 1) begin
      real limit;
      drain();
      limit = $realtime + LIVE_TIMEOUT_PS;
      forever begin
        logic [31:0] status_a, status_b;
        bit ok_a, ok_b;
        read_now(RX_STATUS_A, line, status_a, ok_a);
        read_now(RX_STATUS_B, line, status_b, ok_b);
        if (aborted) break;
        if (ok_a && ok_b && status_a[2] && status_b[2]) begin
          pass();
          break;
        end
        if ($realtime > limit) begin
          fail("usb", $sformatf("host line %0d: groups not live after %0.0f us", line, LIVE_TIMEOUT_PS / 1.0e6));
          aborted = 1;
          break;
        end
        wait_until($realtime + POLL_PS);
      end

    end else if (command == "CHECK_SWAP" && tokens.size() == 2 && $sscanf(tokens[1], "%d", number) == 1) begin
      drain();
      if (!offset_known) begin
        fail("usb", $sformatf("host line %0d: CHECK_SWAP before any WAIT_FRAME", line));
        return;
      end
      read_now(SWAP_FRAME, line, value, ok);
      if (ok)
        check(longint'(value) == number + frame_offset, "swap",
              $sformatf("host line %0d: swap frame %0d, expected %0d (chassis frame %0d)",
                        line, value, number + frame_offset, number));

    end else if (command == "RESET_ACCESS" && tokens.size() == 3 &&
                 hex_field(tokens[1], 4, address) && hex_field(tokens[2], 8, data)) begin
      reset_access(address[15:0], data, line);

    end else if (command == "USB_STOP" && tokens.size() == 5 && hex_field(tokens[1], 4, address) &&
                 hex_field(tokens[2], 8, data) && $sscanf(tokens[3], "%d", number) == 1 &&
                 $sscanf(tokens[4], "%d", value) == 1) begin
      usb_stop(address[15:0], data, int'(number), real'(value) * 1.0e6, line);

    end else if (command == "CAPTURE" && tokens.size() == 3 && $sscanf(tokens[2], "%d", number) == 1) begin
      capture_setup(tokens[1], number, line);

    end else if (command == "WAIT_ARMED" && tokens.size() == 1) begin
      wait_status(0, 1, line);

    end else if (command == "WAIT_RUNNING" && tokens.size() == 1) begin
      wait_status(1, 1, line);
      if (!aborted) capture_result(0, 0, line);

    end else if (command == "WAIT_CAPTURE" && (tokens.size() == 1 || (tokens.size() == 2 && tokens[1] == "ABORTED"))) begin
      wait_status(2, 0, line);
      if (!aborted) capture_result(1, tokens.size() == 2, line);

    end else if (command == "CHECK_START" && tokens.size() == 1) begin
      drain();
      if (captures.size() == 0) fail("capture", $sformatf("host line %0d: CHECK_START before any capture", line));
      else begin
        read_now(CAP_START, line, value, ok);
        if (ok) check(longint'(value) == captures[captures.size() - 1].core_t0, "capture",
                      $sformatf("host line %0d: CAP_START_INDEX %0d, the last capture started at %0d",
                                line, value, captures[captures.size() - 1].core_t0));
      end

    end else if (command == "TRIGGER_PIN" && (tokens.size() == 2 || tokens.size() == 3) &&
                 $sscanf(tokens[1], "%f", delay) == 1 &&
                 (tokens.size() == 2 || tokens[2] == "START" || tokens[2] == "OFFLOAD")) begin
      drain();
      trigger_pin(delay * 1.0e6, tokens.size() == 3 ? tokens[2] : "", line);

    end else if (command == "SDRAM_UNLOCK" && tokens.size() == 2 && $sscanf(tokens[1], "%f", delay) == 1) begin
      drain();
      fork
        automatic real wait_ps = delay * 1.0e6;
        begin
          #(wait_ps);
          sdram_unlock = 1;
          #(TRIGGER_HIGH_PS);
          sdram_unlock = 0;
        end
      join_none

    end else if (command == "USB_HOLD" && (tokens.size() == 2 || (tokens.size() == 3 && tokens[2] == "CAPTURE")) &&
                 $sscanf(tokens[1], "%d", number) == 1) begin
      usb_hold(real'(number) * 1.0e6, tokens.size() == 3, line);

    end else if ((command == "OFFLOAD" || command == "OFFLOAD_MIXED") && tokens.size() >= 3) begin
      offload_line(tokens, line);

    end else if (command == "RAW" && tokens.size() >= 2) begin
      logic [31:0] raw [$];
      ok = 1;
      for (int k = 1; k < tokens.size(); k++) begin
        ok = ok && hex_field(tokens[k], 2, value);
        raw.push_back(value);
      end
      if (!ok) begin
        parse_error(line);
        return;
      end
      drain();
      foreach (raw[k]) to_bridge.push_back(raw[k][7:0]);
      $display("host: line %0d sends %0d bytes that are no whole command", line, raw.size());

    end else if (command == "USB_CHIP" && tokens.size() == 2 && tokens[1] inside {"PULSE", "NEVER", "HOLD"}) begin
      drain();
      chip_mode = tokens[1] == "NEVER" ? CHIP_NEVER : tokens[1] == "HOLD" ? CHIP_HOLD : CHIP_PULSE;
      txe_hold = 0;
      $display("host: line %0d chip TXE# %s from %0.3f us", line, tokens[1], $realtime / 1.0e6);

    end else if (command == "RATE" && tokens.size() == 3 && $sscanf(tokens[1], "%d", number) == 1 &&
                 $sscanf(tokens[2], "%d", value) == 1 && value > 0) begin
      rate_offload(number, longint'(value), line);

    end else if (command == "READ_STATUS" && tokens.size() == 3 && hex_field(tokens[1], 4, address) &&
                 hex_field(tokens[2], 2, status)) begin
      issue(register_request(1, 1, address[15:0], '0, '1, status[7:0], line), '0);

    end else if (command == "PAUSE" && tokens.size() == 2 && $sscanf(tokens[1], "%d", number) == 1) begin
      drain();
      wait_until($realtime + real'(number) * 1.0e6);

    end else if (command == "POLL" && tokens.size() == 5 && $sscanf(tokens[4], "%d", number) == 1) begin
      real limit;
      if (!(hex_field(tokens[1], 4, address) && hex_field(tokens[2], 8, data) && hex_field(tokens[3], 8, mask))) begin
        parse_error(line);
        return;
      end
      drain();
      limit = $realtime + real'(number) * 1.0e6;
      forever begin
        read_now(address[15:0], line, value, ok);
        if (aborted || !ok) break;
        if ((value & mask) == data) begin
          pass();
          break;
        end
        if ($realtime > limit) begin
          fail("usb", $sformatf("host line %0d: %04h reads %08h, not %08h under mask %08h after %0d us",
                                line, address[15:0], value, data, mask, number));
          aborted = 1;
          break;
        end
        wait_until($realtime + POLL_PS);
      end

    end else if (command == "PATTERN" && tokens.size() == 2 && hex_field(tokens[1], 8, data)) begin
      pattern_write(data, line);

    end else if (command == "PATTERN_ERROR" && tokens.size() == 2 && hex_field(tokens[1], 8, data)) begin
      pattern_error_write(data, line);

    end else if (command == "REALIGN" && tokens.size() == 2 && group_number(tokens[1]) >= 0) begin
      drain();
      number = group_number(tokens[1]);
      void'(host_event(int'(number), HOST_REALIGN));
      note_reset($sformatf("the realign of group %s", tokens[1]));
      issue(register_request(0, 1, RX_REALIGN_A + 16'(64 * number), 32'h1, '1, 8'h00, line), 32'h1);
      drain();

    end else if (command == "CABLE_STOP" && tokens.size() == 2 && $sscanf(tokens[1], "%d", number) == 1) begin
      drain();
      note_reset("the cable clock stop");
      korat_tb.cable_stop(real'(number) * 1.0e6);

    end else if (command == "FLIP" && tokens.size() == 4 && $sscanf(tokens[1], "%d", number) == 1 &&
                 $sscanf(tokens[2], "%d", value) == 1 && $sscanf(tokens[3], "%f", delay) == 1 &&
                 number >= 0 && number < 8) begin
      drain();
      if (cable_to < 0) fail("cable", $sformatf("host line %0d: FLIP in a run without a cable", line));
      else begin
        for (int k = 0; k < int'(value); k++) begin
          if (k > 0) wait_until($realtime + delay * 1.0e6);
          korat_tb.cable_flip_bit(int'(number));
        end
        $display("host: line %0d inverted %0d bits of cable lane %0d, the last at %0.3f us", line, value, number,
                 $realtime / 1.0e6);
      end

    end else if (command == "KEEP" && tokens.size() == 2 && hex_field(tokens[1], 4, address)) begin
      drain();
      read_now(address[15:0], line, value, ok);
      if (ok) kept[address[15:0]] = value;

    end else if (command == "AGAIN" && tokens.size() == 3 && hex_field(tokens[1], 4, address) &&
                 tokens[2] inside {"same", "more", "less"}) begin
      drain();
      read_now(address[15:0], line, value, ok);
      if (!kept.exists(address[15:0])) fail("host", $sformatf("host line %0d: AGAIN %04h before KEEP", line, address[15:0]));
      else if (ok) begin
        check(tokens[2] == "same" ? value == kept[address[15:0]] :
              tokens[2] == "more" ? value > kept[address[15:0]] : value < kept[address[15:0]], "usb",
              $sformatf("host line %0d: %04h reads %0d, expected %s than %0d", line, address[15:0], value,
                        tokens[2] == "same" ? "no other" : tokens[2], kept[address[15:0]]));
        kept[address[15:0]] = value;
      end

    end else if (command == "FIRST_ACCESS" && tokens.size() == 1) begin
      drain();
`ifdef KORAT_NETLIST
      fail("usb", $sformatf("host line %0d: FIRST_ACCESS needs the bridge reset net, which the netlist has not", line));
`endif
      if (first_armed) fail("usb", $sformatf("host line %0d: no bridge reset followed FIRST_ACCESS", first_line));
      first_armed = 1;
      first_line = line;

    end else if (command == "DQ_SWEEP" && tokens.size() == 4 && hex_field(tokens[1], 8, address) &&
                 hex_field(tokens[2], 8, data) && hex_field(tokens[3], 8, value)) begin
      dq_sweep(address, data, value, line);

    end else if (command == "DQ_CLOCK" && (tokens.size() == 2 || tokens.size() == 3) &&
                 $sscanf(tokens[1], "%d", number) == 1) begin
      longint expected_steps = -1;
      if (tokens.size() == 3 && $sscanf(tokens[2], "%d", expected_steps) != 1) parse_error(line);
      else dq_clock(int'(number), expected_steps, line);

    end else if (command == "SDRAM_READY" && tokens.size() == 2 && $sscanf(tokens[1], "%d", number) == 1) begin
      sdram_ready(int'(number), line);

    end else if (command == "AFTER_SDRAM_RESET" && (tokens.size() == 3 || tokens.size() == 4) &&
                 hex_field(tokens[1], 4, address) && hex_field(tokens[2], 8, data)) begin
      status = 0;
      if (tokens.size() == 4 && !hex_field(tokens[3], 2, status)) parse_error(line);
      else after_sdram_reset(address[15:0], data, status[7:0], line);

    end else if (command == "RANGE" && tokens.size() == 4 && hex_field(tokens[1], 4, address) &&
                 hex_field(tokens[2], 8, data) && hex_field(tokens[3], 8, mask)) begin
      drain();
      read_now(address[15:0], line, value, ok);
      if (ok) check(value >= data && value <= mask, "usb",
                    $sformatf("host line %0d: read %04h gave %08h, expected %08h to %08h", line, address[15:0],
                              value, data, mask));

    end else if (command == "SDRAM_ACCESS" && (tokens.size() == 3 || (tokens.size() == 4 && tokens[3] == "MIXED"))) begin
      longint start, length;
      if ($sscanf(tokens[1], "%d", start) != 1 || $sscanf(tokens[2], "%d", length) != 1) parse_error(line);
      else sdram_access(start, length, tokens.size() == 4, line);

    end else begin
      parse_error(line);
    end
  endtask

  // LINK PATTERN WRITES
  // The receivers judge each marker period by the times at which TX_PATTERN was sent and
  // answered. The core acts on a write before its answer reaches the host, so the write is
  // recorded as in flight when it is sent, and dropped again if it is not answered OK. An
  // error is expected only on lanes of a group whose pattern is in force.
  localparam real UNANSWERED_PS = 1.0e18;

  task automatic pattern_write(logic [31:0] data, int line);
    int item;
    drain();
    pattern_writes.push_back('{data[1:0], $realtime, UNANSWERED_PS});
    item = pattern_writes.size() - 1;
    issue(register_request(0, 1, TX_PATTERN, data, '1, 8'h00, line), data);
    drain();
    if (!aborted && last_status == 8'h00) pattern_writes[item].answered_ps = $realtime;
    else pattern_writes.delete(item);
  endtask

  task automatic pattern_error_write(logic [31:0] data, int line);
    logic [31:0] state;
    bit          ok;
    real         sent;
    int          earlier = pattern_errors.size();
    drain();
    read_now(TX_PATTERN, line, state, ok);
    if (!ok) return;
    sent = $realtime;
    for (int group = 0; group < 2; group++)
      for (int lane = 0; lane < 8; lane++)
        if (state[8 + group] && data[8 * group + lane]) pattern_errors.push_back('{group, lane, sent, UNANSWERED_PS, 0});
    issue(register_request(0, 1, TX_PATTERN_ERROR, data, '1, 8'h00, line), data);
    drain();
    if (!aborted && last_status == 8'h00)
      for (int k = earlier; k < pattern_errors.size(); k++) pattern_errors[k].answered_ps = $realtime;
    else
      while (pattern_errors.size() > earlier) void'(pattern_errors.pop_back());
    $display("host: line %0d TX_PATTERN_ERROR %04h with pattern in force on %02b, %0d errors expected", line,
             data[15:0], state[9:8], pattern_errors.size() - earlier);
  endtask

  // CAPTURE SETUP
  // Writes the stream count, the selection and the length, and keeps them for the image.
  task automatic capture_setup(string list, longint length, int line);
    int    streams [$];
    string field = "";
    for (int k = 0; k <= list.len(); k++) begin
      int number;
      if (k < list.len() && list[k] != ",") begin
        field = {field, string'(list[k])};
        continue;
      end
      if ($sscanf(field, "%d", number) != 1 || number < 0 || number >= STREAMS) begin
        parse_error(line);
        return;
      end
      streams.push_back(number);
      field = "";
    end
    if (streams.size() < 1 || streams.size() > CAPTURE_LIMIT || length < 1) begin
      parse_error(line);
      return;
    end
    setup_count = streams.size();
    setup_length = length;
    issue(register_request(0, 1, CAP_COUNT, 32'(setup_count), '1, 8'h00, line), 32'(setup_count));
    foreach (streams[k]) begin
      setup_select[k] = streams[k];
      issue(register_request(0, 1, CAP_SEL0 + 16'(k), 32'(streams[k]), '1, 8'h00, line), 32'(streams[k]));
    end
    issue(register_request(0, 1, CAP_LENGTH, 32'(length), '1, 8'h00, line), 32'(length));
  endtask

  // Polls CAP_STATUS until it is armed (0), running (1) or neither armed nor running (2).
  task automatic wait_status(int goal, bit back_to_back, int line);
    logic [31:0] value;
    bit          ok;
    real         wait_ps = CAPTURE_WAIT_PS + (goal == 2 ? real'(setup_length) * SAMPLE_PS * 2.0 : 0.0);
    real         limit;
    string       goal_name = "finished";
    if (goal == 0) goal_name = "armed";
    if (goal == 1) goal_name = "running";
    drain();
    limit = $realtime + wait_ps;
    forever begin
      read_now(CAP_STATUS, line, value, ok);
      if (aborted || !ok) return;
      if (goal == 0 ? value[0] : goal == 1 ? value[1] : !value[0] && !value[1]) return;
      if ($realtime > limit) begin
        fail("capture", $sformatf("host line %0d: CAP_STATUS %08h, still not %s after %0.0f us", line, value,
                                  goal_name, wait_ps / 1.0e6));
        aborted = 1;
        return;
      end
      if (!back_to_back) wait_until($realtime + POLL_PS);
    end
  endtask

  // Records the capture that runs or has ended, after checking its status and size.
  task automatic capture_result(bit ended, bit expect_abort, int line);
    logic [31:0] status, start, words;
    bit          ok_status, ok_start, ok_words;
    capture_t    image;
    longint      shift;
    real         edge_index;
    string       state = "done";
    read_now(CAP_STATUS, line, status, ok_status);
    read_now(CAP_START, line, start, ok_start);
    read_now(CAP_WORDS, line, words, ok_words);
    if (aborted || !(ok_status && ok_start && ok_words)) return;
    if (!ended) state = "running";
    if (expect_abort) state = "aborted";

    // After a core reset the core counts from the restart anchor.
    shift = core_reset_applied && $realtime > core_reset_start_ps ? restart_anchor : 0;
    image.t0 = longint'(start) + shift;
    image.core_t0 = longint'(start);
    image.count = setup_count;
    image.select = setup_select;
    image.length = setup_length;
    image.complete = ended && !expect_abort;

    if (ended && !expect_abort) begin
      check(status[2] && !status[3] && !status[4], "capture",
            $sformatf("host line %0d: CAP_STATUS %08h after the capture, expected done without overflow or abort",
                      line, status));
      check(longint'(words) == capture_words(image), "capture",
            $sformatf("host line %0d: CAP_WORDS %0d, expected %0d", line, words, capture_words(image)));
    end
    if (expect_abort)
      check(status[4] && !status[2], "capture",
            $sformatf("host line %0d: CAP_STATUS %08h, expected aborted and not done", line, status));

    // The output stream lags the inputs, so t0 falls some samples before the edge.
    if (start_edge_ps >= 0.0) begin
      edge_index = (start_edge_ps - chassis_zero_ps) / SAMPLE_PS;
      $display("capture: pin edge at chassis index %0.2f, t0 %0d less the edge %0.2f samples",
               edge_index, image.t0, real'(image.t0) - edge_index);
      check(real'(image.t0) - edge_index <= 0.0 && real'(image.t0) - edge_index > -real'(LATENCY_LIMIT), "capture",
            $sformatf("host line %0d: t0 at chassis index %0d for a pin edge at index %0.2f", line, image.t0, edge_index));
      start_edge_ps = -1.0;
    end

    // A running capture seen again when it ends is the same capture.
    if (ended && captures.size() > 0 && !captures[captures.size() - 1].complete &&
        captures[captures.size() - 1].core_t0 == image.core_t0)
      void'(captures.pop_back());
    captures.push_back(image);
    $display("capture: host line %0d %s, t0 %0d (chassis index %0d), %0d streams of %0d samples, %0d words, status %08h",
             line, state, image.core_t0, image.t0, image.count,
             image.length, words, status);
  endtask

  // TRIGGER PIN
  // The edge comes after the given delay and is held for 1 us. START marks the edge
  // that should start the armed capture, and OFFLOAD one that must meet an offload.
  task automatic trigger_pin(real wait_ps, string role, int line);
    fork
      begin
        #(wait_ps);
        if (role == "OFFLOAD")
          check(offload_streaming, "capture",
                $sformatf("host line %0d: the trigger edge at %0.3f us met no offload", line, $realtime / 1.0e6));
        if (role == "START") start_edge_ps = $realtime;
        trig_in = 1;
        #(TRIGGER_HIGH_PS);
        trig_in = 0;
      end
    join_none
  endtask

  // USB CLOCK HOLD
  // With CAPTURE a whole capture must run while the clock is held, seen on trig_out.
  task automatic usb_hold(real hold_ps, bit whole_capture, int line);
    int rises, falls;
    drain();
    rises = trig_out_rises;
    falls = trig_out_falls;
    hold_clock(hold_ps);
    if (whole_capture)
      check(trig_out_rises > rises && trig_out_falls > falls && !trig_out, "capture",
            $sformatf("host line %0d: trig_out rose %0d and fell %0d times while the USB clock was held",
                      line, trig_out_rises - rises, trig_out_falls - falls));
    $display("host: line %0d USB clock held %0.1f us, trig_out rose %0d and fell %0d times meanwhile", line,
             hold_ps / 1.0e6, trig_out_rises - rises, trig_out_falls - falls);
  endtask

  // OFFLOAD
  // OFFLOAD start length [ss [ee]] [USB bytes us | SDRAM bytes] sets OFF_START and
  // OFF_LENGTH and sends the command. An expected end status of 05 allows the words
  // from some point on to be zeros. USB holds the clock and SDRAM unlocks the SDRAM
  // PLL once that many data bytes have arrived.
  task automatic offload_line(string tokens[$], int line);
    request_t    request;
    longint      start, length, bytes, hold;
    logic [31:0] status = 0, end_status = 0;
    int          next = 3;
    bit          ok;
    real         limit;
    ok = $sscanf(tokens[1], "%d", start) == 1 && $sscanf(tokens[2], "%d", length) == 1 && length > 0;
    if (tokens[0] == "OFFLOAD" && tokens.size() > next && hex_field(tokens[next], 2, status)) next++;
    if (tokens[0] == "OFFLOAD" && tokens.size() > next && hex_field(tokens[next], 2, end_status)) next++;
    bytes = -1;
    hold = 0;
    if (tokens.size() == next + 3 && (tokens[next] == "USB" || tokens[next] == "STALL" || tokens[next] == "GONE"))
      ok = ok && $sscanf(tokens[next + 1], "%d", bytes) == 1 && $sscanf(tokens[next + 2], "%d", hold) == 1;
    else if (tokens.size() == next + 2 && tokens[next] == "SDRAM")
      ok = ok && $sscanf(tokens[next + 1], "%d", bytes) == 1;
    else if (tokens.size() != next)
      ok = 0;
    if (!ok) begin
      parse_error(line);
      return;
    end

    // A stop must meet this offload, so every earlier answer is taken first.
    if (bytes >= 0) drain();
    issue(register_request(0, 1, OFF_START, 32'(start), '1, 8'h00, line), 32'(start));
    issue(register_request(0, 1, OFF_LENGTH, 32'(length), '1, 8'h00, line), 32'(length));
    request = register_request(0, 1, '0, '0, '0, status[7:0], line);
    request.kind = OFFLOAD;
    request.end_status = end_status[7:0];
    request.start = start;
    request.length = length;
    request.rule = tokens[0] == "OFFLOAD_MIXED" ? MIXED : end_status == 32'h05 ? ABORTED : EXACT;
    issue(request, '0);
    if (bytes < 0) return;

    limit = $realtime + OFFLOAD_GAP_PS;
    while (!aborted && !(offload_streaming && offload_bytes >= bytes) && $realtime < limit) @(posedge usb_clk);
    if (!(offload_streaming && offload_bytes >= bytes)) begin
      fail("capture", $sformatf("host line %0d: the offload never reached byte %0d", line, bytes));
      aborted = 1;
      return;
    end
    if (tokens[next] == "SDRAM") begin
      sdram_unlock = 1;
      #(TRIGGER_HIGH_PS);
      sdram_unlock = 0;
      return;
    end
    if (tokens[next] == "STALL") begin
      $display("host: line %0d stops reading for %0d us after %0d data bytes", line, hold, offload_bytes);
      tx_blocked = 1;
      #(real'(hold) * 1.0e6);
      tx_blocked = 0;
      last_progress = $realtime;
      return;
    end
    if (tokens[next] == "GONE") begin
      $display("host: line %0d stops reading after %0d data bytes, a new host purges the chip %0d us later",
               line, offload_bytes, hold);
      tx_blocked = 1;
      #(real'(hold) * 1.0e6);
      purge();
      tx_blocked = 0;
      return;
    end
    report_offload(request, $sformatf("cut by a USB clock hold of %0d us", hold));
    hold_clock(real'(hold) * 1.0e6);
  endtask

  // SDRAM RESET ACCESSES
  // Reads BRIDGE_STATUS back to back until bit 1 shows the SDRAM domain in reset,
  // then alternates an offload and BRIDGE_STATUS. The offload may answer IN_RESET,
  // or OK with exact words. The offload sent right after bit 1 reads 0 must be
  // served normally. MIXED judges the words as OFFLOAD_MIXED does, except that the
  // first word of the earlier image may hold anything, because the write in flight
  // when the SDRAM clock lost lock reached the devices with its data cut.
  task automatic sdram_access(longint start, longint length, bit mixed, int line);
    logic [31:0] data;
    logic [7:0]  status;
    request_t    request;
    int          in_reset = 0;
    real         limit = $realtime + RESET_WAIT_PS;
    issue(register_request(0, 1, OFF_START, 32'(start), '1, 8'h00, line), 32'(start));
    issue(register_request(0, 1, OFF_LENGTH, 32'(length), '1, 8'h00, line), 32'(length));
    drain();
    request = register_request(0, 1, '0, '0, '0, 8'h00, line);
    request.kind = OFFLOAD;
    request.start = start;
    request.length = length;
    request.rule = mixed ? MIXED_CUT : EXACT;

    forever begin
      read_status(BRIDGE_STATUS, line, data, status);
      if (aborted) return;
      if (status == 8'h00 && data[1]) break;
      if ($realtime > limit) begin
        fail("capture", $sformatf("host line %0d: the SDRAM domain was never seen in reset", line));
        return;
      end
    end

    request.either = 1;
    forever begin
      issue(request, '0);
      drain();
      if (aborted) return;
      if (last_status == 8'h02) in_reset++;
      read_status(BRIDGE_STATUS, line, data, status);
      if (aborted) return;
      if (status == 8'h00 && !data[1]) break;
      if ($realtime > limit) begin
        fail("capture", $sformatf("host line %0d: SDRAM domain still in reset after %0.0f us", line,
                                  RESET_WAIT_PS / 1.0e6));
        return;
      end
    end

    request.either = 0;
    $display("host: line %0d SDRAM_ACCESS, %0d offloads answered IN_RESET, first offload after the reset sent at %0.3f us",
             line, in_reset, $realtime / 1.0e6);
    issue(request, '0);
    drain();
    check(in_reset > 0, "capture", $sformatf("host line %0d: no offload answered IN_RESET in the SDRAM reset", line));
  endtask

  // SDRAM READ WINDOW
  localparam logic [15:0] SDRAM_DQ_PHASE = 16'h3030;
  localparam logic [15:0] MEM_START      = 16'h3040;
  localparam logic [15:0] MEM_STATUS     = 16'h3041;
  localparam logic [15:0] MEM_PASSES     = 16'h3042;
  localparam logic [15:0] MEM_BASE       = 16'h3043;
  localparam logic [15:0] MEM_LENGTH     = 16'h3044;
  localparam logic [15:0] MEM_SEED       = 16'h3045;
  localparam logic [15:0] MEM_WORDS      = 16'h3046;
  localparam logic [15:0] MEM_DEVICE0    = 16'h3050;
  localparam logic [15:0] MEM_FAIL_BITS0 = 16'h3060;
  localparam real         MOVE_WAIT_PS   = 10.0e6;
  localparam real         STEP_GAP_PS    = 16.0 * CORE_PS;   // one step every 16 core cycles

  // Every PHASESTEP and PHASELOADREG pulse of the SDRAM PLL, for DQ_CLOCK and SDRAM_READY.
  real pll_steps [$];
  real pll_last_change = -1.0;
  int  pll_steps_seen, pll_loads_seen, pll_loads_reported;

  always begin
    @(korat_tb.dut.u_sdram_pll.step_pulses, korat_tb.dut.u_sdram_pll.load_pulses);
    while (pll_steps_seen < korat_tb.dut.u_sdram_pll.step_pulses) begin
      pll_steps.push_back($realtime);
      pll_steps_seen++;
      pll_last_change = $realtime;
    end
    if (pll_loads_seen != korat_tb.dut.u_sdram_pll.load_pulses) begin
      pll_loads_seen = korat_tb.dut.u_sdram_pll.load_pulses;
      pll_last_change = $realtime;
    end
  end

  // CLKOS after the rising edge of CLKOP in steps, over four cycles that must agree.
  task automatic measure_dq_clock(output real steps, output bit steady);
    real first, offset;
    steady = 1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      real op_edge;
      @(posedge korat_tb.dut.u_sdram_pll.CLKOP);
      op_edge = $realtime;
      @(posedge korat_tb.dut.u_sdram_pll.CLKOS);
      offset = $realtime - op_edge;
      if (offset > SDRAM_PS - 3.0) offset = offset - SDRAM_PS;
      if (cycle == 0) first = offset;
      else if (offset - first > 3.0 || first - offset > 3.0) steady = 0;
    end
    steps = first / DQ_STEP_PS;
  endtask

  // DQ_CLOCK p [n] measures CLKOS at the PLL and expects step p, and n steps since the
  // previous DQ_CLOCK line. Steps of one move must come 16 core cycles apart, within
  // one SDRAM period, as the setting moves one step every 16 core cycles.
  task automatic dq_clock(int expected, longint expected_steps, int line);
    real steps, gap;
    bit  steady;
    int  count, loads;
    real closest = 0.0, widest = 0.0;
    drain();
    measure_dq_clock(steps, steady);
    check(steady && steps - real'(expected) < 0.02 && real'(expected) - steps < 0.02, "sdram",
          $sformatf("host line %0d: CLKOS %0.3f steps after CLKOP%s, expected %0d", line, steps,
                    steady ? "" : " and moving", expected));
    count = pll_steps.size();
    loads = pll_loads_seen - pll_loads_reported;
    pll_loads_reported = pll_loads_seen;
    for (int k = 1; k < pll_steps.size(); k++) begin
      gap = pll_steps[k] - pll_steps[k - 1];
      if (gap > 2.0 * STEP_GAP_PS) continue;
      if (closest == 0.0 || gap < closest) closest = gap;
      if (gap > widest) widest = gap;
      check(gap > STEP_GAP_PS - SDRAM_PS && gap < STEP_GAP_PS + SDRAM_PS, "dq step",
            $sformatf("host line %0d: DQ clock steps %0.1f ns apart at %0.3f us, expected 16 core cycles (%0.1f ns)",
                      line, gap / 1.0e3, pll_steps[k] / 1.0e6, STEP_GAP_PS / 1.0e3));
    end
    pll_steps.delete();
    if (expected_steps >= 0)
      check(count == expected_steps, "sdram",
            $sformatf("host line %0d: %0d DQ clock steps since the last DQ_CLOCK, expected %0d", line, count,
                      expected_steps));
    $display("sdram: host line %0d DQ clock at step %0.3f, %0d steps and %0d loads since the last DQ_CLOCK, %0.1f to %0.1f ns apart",
             line, steps, count, loads, closest / 1.0e3, widest / 1.0e3);
  endtask

  // SDRAM_READY p reads CAP_STATUS back to back until the SDRAM is ready. CLKOS must
  // then be at step p, and no step or load may follow the answer that showed ready.
  task automatic sdram_ready(int expected, int line);
    logic [31:0] value;
    bit          ok;
    real         limit, answered, steps;
    bit          steady;
    drain();
    limit = $realtime + RESET_WAIT_PS;
    forever begin
      read_now(CAP_STATUS, line, value, ok);
      if (aborted || !ok) return;
      if (value[6]) break;
      if ($realtime > limit) begin
        fail("sdram", $sformatf("host line %0d: SDRAM not ready after %0.0f us", line, RESET_WAIT_PS / 1.0e6));
        return;
      end
    end
    answered = $realtime;
    wait_until($realtime + 2.0 * MOVE_WAIT_PS);
    check(pll_last_change < answered, "sdram",
          $sformatf("host line %0d: DQ clock moved at %0.3f us, after CAP_STATUS showed ready at %0.3f us",
                    line, pll_last_change / 1.0e6, answered / 1.0e6));
    measure_dq_clock(steps, steady);
    check(steady && steps - real'(expected) < 0.02 && real'(expected) - steps < 0.02, "sdram",
          $sformatf("host line %0d: CLKOS %0.3f steps after CLKOP once ready, expected %0d", line, steps, expected));
    $display("sdram: host line %0d SDRAM ready seen at %0.3f us, last DQ clock change at %0.3f us", line,
             answered / 1.0e6, pll_last_change / 1.0e6);
  endtask

  // AFTER_SDRAM_RESET writes a register as soon as BRIDGE_STATUS shows the SDRAM domain
  // out of the reset that it was seen in, reading back to back.
  task automatic after_sdram_reset(logic [15:0] address, logic [31:0] data, logic [7:0] status, int line);
    logic [31:0] value;
    logic [7:0]  answer;
    real         limit = $realtime + RESET_WAIT_PS;
    drain();
    for (int phase = 0; phase < 2; phase++)
      forever begin
        read_status(BRIDGE_STATUS, line, value, answer);
        if (aborted) return;
        if (answer == 8'h00 && value[1] == (phase == 0)) break;
        if ($realtime > limit) begin
          fail("sdram", $sformatf("host line %0d: SDRAM domain %s within %0.0f us", line,
                                  phase == 0 ? "never seen in reset" : "still in reset", RESET_WAIT_PS / 1.0e6));
          return;
        end
      end
    issue(register_request(0, 1, address, data, '1, status, line), data);
    drain();
    $display("host: line %0d AFTER_SDRAM_RESET, write of %04h answered %02h at %0.3f us", line, address,
             last_status, $realtime / 1.0e6);
  endtask

  // DQ_SWEEP base length seed runs a read pass over the range at each step of the DQ
  // clock and finds the steps without an error. They must be those at which CLKOS
  // samples inside the read window that the devices are given, at the FPGA pins. There
  // the window opens 0.5 T (the device clock is the inverted SDRAM clock) plus the board
  // delays plus the valid-from time after a rising edge of CLKOP, and step p samples
  // p T / 32 after one. Every word must be checked at every step, and a failing step
  // must show errors on all four devices. The devices drive the inverse of every word
  // outside the window, so a failing step must also show every DQ line failed, and a
  // clean step none.
  task automatic dq_sweep(logic [31:0] base, logic [31:0] length, logic [31:0] seed, int line);
    real         opens, width, nearest = SDRAM_PS;
    bit          expected [32];
    bit          clean [32];
    logic [31:0] value;
    bit          ok;
    string       found = "", wanted = "";
    drain();
    if (!sdram_window) begin
      fail("sdram", $sformatf("host line %0d: DQ_SWEEP needs a read window of the devices' own", line));
      return;
    end

    opens = SDRAM_PS / 2.0 + korat_tb.SD_OUT_PS + korat_tb.SD_IN_PS + sdram_valid_from_ps;
    width = sdram_valid_to_ps - sdram_valid_from_ps;
    for (int step = 0; step < 32; step++) begin
      real into = real'(step) * DQ_STEP_PS - opens;
      while (into < 0.0) into = into + SDRAM_PS;
      while (into >= SDRAM_PS) into = into - SDRAM_PS;
      expected[step] = into < width;
      if (into < nearest) nearest = into;
      if (width - into > 0.0 && width - into < nearest) nearest = width - into;
      if (into - width > 0.0 && into - width < nearest) nearest = into - width;
      if (SDRAM_PS - into < nearest) nearest = SDRAM_PS - into;
    end
    if (nearest < 20.0) begin
      fail("sdram", $sformatf("host line %0d: a step samples %0.1f ps from an edge of the read window", line, nearest));
      return;
    end

    issue(register_request(0, 1, MEM_PASSES, 32'd2, '1, 8'h00, line), 32'd2);
    issue(register_request(0, 1, MEM_BASE, base, '1, 8'h00, line), base);
    issue(register_request(0, 1, MEM_LENGTH, length, '1, 8'h00, line), length);
    issue(register_request(0, 1, MEM_SEED, seed, '1, 8'h00, line), seed);
    for (int step = 0; step < 32; step++) begin
      logic [31:0] errors [4];
      logic [31:0] lines [4];
      real         limit;
      issue(register_request(0, 1, SDRAM_DQ_PHASE, 32'(step), '1, 8'h00, line), 32'(step));
      drain();
      limit = $realtime + MOVE_WAIT_PS;
      forever begin
        read_now(SDRAM_DQ_PHASE, line, value, ok);
        if (aborted || !ok) return;
        if (!value[16] && value[12:8] == 5'(step)) break;
        if ($realtime > limit) begin
          fail("sdram", $sformatf("host line %0d: SDRAM_DQ_PHASE %08h, not at step %0d after %0.0f us", line,
                                  value, step, MOVE_WAIT_PS / 1.0e6));
          aborted = 1;
          return;
        end
      end

      issue(register_request(0, 1, MEM_START, 32'd1, '1, 8'h00, line), 32'd1);
      drain();
      limit = $realtime + MOVE_WAIT_PS + real'(length) * 4.0 * SDRAM_PS;
      forever begin
        read_now(MEM_STATUS, line, value, ok);
        if (aborted || !ok) return;
        if (!value[0]) break;
        if ($realtime > limit) begin
          fail("sdram", $sformatf("host line %0d: memory test still running at step %0d", line, step));
          aborted = 1;
          return;
        end
        wait_until($realtime + POLL_PS);
      end
      check(value[2:0] == 3'b010, "sdram",
            $sformatf("host line %0d: MEM_STATUS %08h after the read pass at step %0d, expected done", line, value, step));
      read_now(MEM_WORDS, line, value, ok);
      if (aborted || !ok) return;
      check(value == length, "sdram",
            $sformatf("host line %0d: MEM_WORDS %0d at step %0d, expected %0d", line, value, step, length));
      clean[step] = 1;
      for (int device = 0; device < 4; device++) begin
        read_now(MEM_DEVICE0 + 16'(device), line, errors[device], ok);
        if (aborted || !ok) return;
        read_now(MEM_FAIL_BITS0 + 16'(device), line, lines[device], ok);
        if (aborted || !ok) return;
        if (errors[device] != 0) clean[step] = 0;
      end
      if (!clean[step])
        check(errors[0] != 0 && errors[1] != 0 && errors[2] != 0 && errors[3] != 0, "sdram",
              $sformatf("host line %0d: step %0d has device errors %0d, %0d, %0d and %0d, expected all or none",
                        line, step, errors[0], errors[1], errors[2], errors[3]));
      for (int device = 0; device < 4; device++)
        check(lines[device] == (clean[step] ? 32'h0 : 32'h0000_FFFF), "sdram",
              $sformatf("host line %0d: step %0d has MEM_FAIL_BITS%0d %08h with device errors %0d, expected %s",
                        line, step, device, lines[device], errors[device], clean[step] ? "0" : "0000ffff"));
      $display("sdram: host line %0d step %0d, device errors %0d %0d %0d %0d, failed lines %04h %04h %04h %04h",
               line, step, errors[0], errors[1], errors[2], errors[3], lines[0], lines[1], lines[2], lines[3]);
    end

    for (int step = 0; step < 32; step++) begin
      found = {found, clean[step] ? "+" : "."};
      wanted = {wanted, expected[step] ? "+" : "."};
    end
    check(found == wanted, "sdram",
          $sformatf("host line %0d: steps without error %s, expected %s", line, found, wanted));
    $display("sdram: host line %0d read window %s (steps 0 to 31), expected %s, nearest step %0.0f ps from an edge",
             line, found, wanted, nearest);
  endtask

  // CORE RESET ACCESSES
  // Reads the register back to back until the core reset answers IN_RESET, then
  // alternates BRIDGE_STATUS and the register until the bridge sees the core out
  // of reset. The read sent right after that must be served normally.
  task automatic reset_access(logic [15:0] address, logic [31:0] expected, int line);
    logic [31:0] data;
    logic [7:0]  status;
    int          in_reset = 0;
    real         limit = $realtime + RESET_WAIT_PS;
    drain();

    forever begin
      read_status(address, line, data, status);
      if (aborted) return;
      if (status == 8'h02) begin
        in_reset++;
        break;
      end
      check(status == 8'h00 && data == expected, "reset",
            $sformatf("host line %0d: read %04h before the core reset gave status %02h data %08h",
                      line, address, status, data));
      if ($realtime > limit) begin
        fail("reset", $sformatf("host line %0d: no IN_RESET answer within %0.0f us", line, RESET_WAIT_PS / 1.0e6));
        return;
      end
    end

    forever begin
      read_status(BRIDGE_STATUS, line, data, status);
      if (aborted) return;
      if (status == 8'h00 && !data[0]) break;
      read_status(address, line, data, status);
      if (aborted) return;
      if (status == 8'h02) in_reset++;
      else check(status == 8'h00 && data == expected, "reset",
                 $sformatf("host line %0d: read %04h in the core reset gave status %02h data %08h",
                           line, address, status, data));
      if ($realtime > limit) begin
        fail("reset", $sformatf("host line %0d: core still in reset after %0.0f us", line, RESET_WAIT_PS / 1.0e6));
        return;
      end
    end

    read_status(address, line, data, status);
    if (aborted) return;
    check(status == 8'h00 && data == expected, "reset",
          $sformatf("host line %0d: first read of %04h after the core reset gave status %02h data %08h",
                    line, address, status, data));
    $display("host: line %0d RESET_ACCESS, %0d reads answered IN_RESET, first read after the reset at %0.3f us",
             line, in_reset, $realtime / 1.0e6);
  endtask

  // CHIP TXE# AND WRITE STROBES
  // The pulse chip raises TXE# for single cycles, which only the every-other-cycle
  // write survives. The hold chip keeps every stall TXE_LAG + 1 cycles or longer, the
  // figure that the full-rate write relies on.
  function automatic bit next_txe();
    case (chip_mode)
      CHIP_NEVER: return tx_blocked;
      CHIP_HOLD: begin
        if (txe_hold == 0 && $urandom_range(999) < int'(usb_stall * 1000.0))
          txe_hold = TXE_LAG + 1 + int'($urandom_range(3));
        if (txe_hold == 0) return tx_blocked;
        txe_hold--;
        return 1;
      end
      default: return tx_blocked || $urandom_range(999) < int'(usb_stall * 1000.0);
    endcase
  endfunction

  // A strobe is one the chip cannot take in order if it follows a refused strobe at
  // once, or, by mode, if the registered TXE# showed high when it was launched (full
  // rate) or the cycle before carried a strobe too (every other cycle).
  function automatic void judge_write_strobe(bit strobe, bit previous_strobe);
    bit refused = strobe && usb_txe_n;
    txe_driven = {txe_driven[1:0], usb_txe_n};
    if ($realtime > reset_ps && strobe) begin
      if (full_rate && txe_driven[1 + TXE_LAG])
        fail("usb", "write strobe in the full-rate mode while the registered TXE# shows high");
      if (!full_rate && previous_strobe)
        fail("usb", "write strobes in two cycles in a row in the every-other-cycle mode");
      if (!refused && last_refused)
        fail("usb", "byte taken in the cycle after a refused one, out of order");
    end
    last_refused = refused;
  endfunction

`ifndef KORAT_NETLIST
  always @(negedge korat_tb.dut.u_bridge.usb_rst_n) full_rate = 0;
`endif

  // OFFLOAD RATE
  // The window runs from the first strobe after the offload answer to the cycle in
  // which the last data byte is taken, and counts the cycles by the TXE# that the chip
  // drove in them. Called before the bytes of the cycle are taken.
  function automatic void count_rate_cycle(bit strobe);
    chip_cycle++;
    if (rate_state == RATE_ARMED && bytes_taken == rate_command_byte) begin
      rate_start_ps = $realtime;
      rate_state = RATE_HEADER;
    end
    if (rate_state == RATE_HEADER && strobe && offload_streaming && offload_phase == 2) begin
      rate_state = RATE_WINDOW;
      rate_window_start = chip_cycle;
    end
    if (rate_state == RATE_WINDOW) begin
      if (chip_cycle > rate_window_start && !usb_txe_n && txe_driven[1]) begin
        rate_falls++;
        rate_since_fall = 0;
      end
      rate_lost += !usb_txe_n && rate_since_fall <= TXE_LAG;
      rate_since_fall += !usb_txe_n;
      rate_low  += !usb_txe_n;
      rate_high += usb_txe_n;
      rate_refused += strobe && usb_txe_n;
    end
  endfunction

  function automatic void close_rate_window();
    if (rate_state == RATE_WINDOW && offload_bytes >= 8 * rate_words) rate_state = RATE_TAIL;
    if (rate_state == RATE_TAIL && !offload_streaming) begin
      rate_end_ps = $realtime;
      rate_state = RATE_DONE;
    end
  endfunction

  // RATE a n sends the offload of OFFLOAD a n and prints its rate. Every low cycle of
  // TXE# in the window carries a byte at full rate, except the first TXE_LAG + 1 low
  // cycles after each fall. The every-other-cycle write offers a byte, new or refused,
  // in every other cycle, so it takes all those offers but the refused ones.
  task automatic rate_offload(longint start, longint length, int line);
    request_t request;
    longint   data_bytes = 8 * length;
    longint   floor_bytes;
    real      per_low, bound, offload_us;
    string    chip_name = "pulse";
    string    mode_name = "every_other";
    drain();
    issue(register_request(0, 1, OFF_START, 32'(start), '1, 8'h00, line), 32'(start));
    issue(register_request(0, 1, OFF_LENGTH, 32'(length), '1, 8'h00, line), 32'(length));
    drain();
    if (aborted) return;

    request = register_request(0, 1, '0, '0, '0, 8'h00, line);
    request.kind = OFFLOAD;
    request.start = start;
    request.length = length;
    rate_words = length;
    rate_low = 0;
    rate_high = 0;
    rate_falls = 0;
    rate_lost = 0;
    rate_refused = 0;
    rate_since_fall = TXE_LAG + 1;
    rate_command_byte = bytes_taken + 1;
    rate_state = RATE_ARMED;
    issue(request, '0);
    drain();
    if (aborted) return;
    if (rate_state != RATE_DONE || rate_low == 0) begin
      fail("usb", $sformatf("host line %0d: no rate window in the offload", line));
      rate_state = RATE_IDLE;
      return;
    end
    rate_state = RATE_IDLE;

    if (chip_mode == CHIP_NEVER) chip_name = "never";
    if (chip_mode == CHIP_HOLD) chip_name = "hold";
    if (full_rate) mode_name = "full";
    floor_bytes = full_rate ? rate_low - rate_lost : (rate_low + rate_high + 1) / 2 - rate_refused;
    per_low = real'(data_bytes) / real'(rate_low);
    bound = real'(floor_bytes) / real'(rate_low);
    offload_us = (rate_end_ps - rate_start_ps) / 1.0e6;
    $display("rate: line %0d mode %s chip %s words %0d low %0d high %0d falls %0d per_low %0.4f bound %0.4f offload_us %0.3f mb_s %0.2f",
             line, mode_name, chip_name, length, rate_low, rate_high, rate_falls, per_low,
             bound, offload_us, real'(data_bytes + 4) / offload_us);
    check(data_bytes >= floor_bytes, "usb",
          $sformatf("host line %0d: %0d data bytes in %0d low cycles of TXE#, fewer than the %0d that the write rule gives",
                    line, data_bytes, rate_low, floor_bytes));
  endtask

  // USB CLOCK STOP
  // Sends a write, holds the clock low once the bridge has taken the given number of
  // its bytes, and purges the chip after the hold, as a host does after a bridge reset.
  task automatic usb_stop(logic [15:0] address, logic [31:0] data, int bytes, real hold_ps, int line);
    longint   taken;
    real      limit;
    drain();
    taken = bytes_taken;
    issue(register_request(0, 0, address, data, '1, 8'h00, line), data);
    limit = $realtime + RESPONSE_PS;
    while (bytes_taken - taken < longint'(bytes) && $realtime < limit) @(posedge usb_clk);
    if (bytes_taken - taken != longint'(bytes)) begin
      fail("usb", $sformatf("host line %0d: the bridge took %0d bytes of the write, not %0d",
                            line, bytes_taken - taken, bytes));
      aborted = 1;
      return;
    end

    hold_clock(hold_ps);
    $display("host: line %0d USB clock held %0.1f us after %0d bytes of a write to %04h", line,
             hold_ps / 1.0e6, bytes, address);
  endtask

  // Holds usb_clk low, then purges the chip as a host does after a bridge reset.
  // The clock comes back 2 us after the purge, in the background, so the next script line
  // can queue its command in the chip before the bridge reset ends and FIRST_ACCESS finds it
  // waiting whatever the reset takes.
  task automatic hold_clock(real hold_ps);
    clock_held = 1;
    #(hold_ps);
    purge();
    fork
      begin
        #(2.0e6);
        clock_held = 0;
      end
    join_none
  endtask

  // Empties both chip FIFOs and forgets every answer still due.
  function automatic void purge();
    to_bridge.delete();
    from_bridge.delete();
    outstanding.delete();
    offload_phase = 0;
    offload_streaming = 0;
    usb_rxf_n = 1;
  endfunction

  task automatic parse_error(int line);
    fail("host", $sformatf("host script line %0d does not parse", line));
    aborted = 1;
  endtask

  // SCRIPT
  initial begin
    int          handle, line;
    string       text, tokens[$];
    logic [31:0] value;
    bit          ok;
    real         limit;

    wait (settings_loaded);
    wait_until(reset_ps + POLL_PS);

    // Start-up: the core answers only after its PLL has locked and its reset has ended.
    limit = $realtime + STARTUP_PS;
    forever begin
      read_now(BRIDGE_STATUS, 0, value, ok);
      if (aborted) break;
      if (ok && !value[0]) break;
      if ($realtime > limit) begin
        fail("usb", "core still in reset at the end of the start-up wait");
        aborted = 1;
        break;
      end
      wait_until($realtime + POLL_PS);
    end

    if (!aborted) begin
      handle = $fopen(host_script, "r");
      if (handle == 0) begin
        fail("file", {"cannot open ", host_script});
        aborted = 1;
      end
      line = 0;
      while (!aborted && $fgets(text, handle) != 0) begin
        line++;
        split(text, tokens);
        if (tokens.size() == 0 || tokens[0][0] == "#") continue;
        run_line(tokens, line);
      end
      if (handle != 0) $fclose(handle);
      drain();
      if (first_armed) fail("usb", $sformatf("host line %0d: no bridge reset followed FIRST_ACCESS", first_line));
    end
    host_done = 1;
  end

endmodule
