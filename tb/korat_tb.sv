// Top-level testbench: chassis, converter boards, receivers, USB FIFO and SDRAM rank around korat_top.
`timescale 1ps/1ps
module korat_tb;
  import korat_tb_pkg::*;

  localparam real FRAME_SYNC_TCO_PS = 2000.0;
  localparam real REF_GLITCH_PS     = 500.0;   // late reference edge, unlocks the PLLs
  localparam real SDRAM_UNLOCK_PS   = 10.0e6;  // SDRAM PLL held out of lock
  localparam int  EARLY_DROP = 12;       // E plus the receive path, in samples

  // PINS
  logic        rx_a_clk, rx_a_frame, rx_b_clk, rx_b_frame;
  logic [7:0]  rx_a_data, rx_b_data;
  logic        tx_a_clk, tx_a_frame, tx_b_clk, tx_b_frame;
  logic [7:0]  tx_a_data, tx_b_data;
  logic        ref_clk = 0;
  logic        frame_sync = 0;
  logic        rst_n = 0;
  logic [1:0]  sd_clk;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm;
  logic [1:0]  sd_ba;
  logic [11:0] sd_a;
  wire  [63:0] sd_dq;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;
  logic        trig_in;
  logic        trig_out;
  logic        sdram_unlock;                // from the host model, not a pin
  logic [3:0]  led;

  korat_top dut (.*);

  // BOARD MODELS
  logic [9:0] converter_a, converter_b;  // lanes 0 to 7, 8 frame, 9 clock

  converter_board #(.GROUP(0)) u_board_a (.lvds_clk(converter_a[9]), .lvds_frame(converter_a[8]), .lvds_data(converter_a[7:0]));
  converter_board #(.GROUP(1)) u_board_b (.lvds_clk(converter_b[9]), .lvds_frame(converter_b[8]), .lvds_data(converter_b[7:0]));

  // CABLE
  // A cable takes the place of one group's board and carries a transmit group's ten pairs,
  // each with the cable delay plus the receiving group's lane skew. Each edge gets a process
  // of its own, because a delayed nonblocking assignment in Verilator keeps only the last
  // edge scheduled when the delay is longer than half a period.
  logic [9:0] cable_source, cable_far;
  logic [9:0] cable_pins;
  logic [7:0] cable_flip = '0;
  logic       cable_held = 0;

  assign cable_source = cable_from == 1 ? {tx_b_clk, tx_b_frame, tx_b_data} : {tx_a_clk, tx_a_frame, tx_a_data};
  assign cable_pins = {cable_far[9] & ~cable_held, cable_far[8], cable_far[7:0] ^ cable_flip};

  task automatic cable_lane(input int lane, input logic level);
    fork
      #(cable_delay_ps + skew_ps[cable_to][lane]) cable_far[lane] = level;
    join_none
  endtask

  for (genvar lane = 0; lane < 10; lane++) begin : g_cable
    always @(cable_source[lane]) if (cable_to >= 0) cable_lane(lane, cable_source[lane]);
  end

  assign {rx_a_clk, rx_a_frame, rx_a_data} = cable_to == 0 ? cable_pins : converter_a;
  assign {rx_b_clk, rx_b_frame, rx_b_data} = cable_to == 1 ? cable_pins : converter_b;

  // The clock stops and starts while low, so the far end sees no runt pulse. The
  // stop is judged as a clock loss of the receiving group.
  task automatic cable_stop(input real hold_ps);
    int  item;
    if (cable_to < 0) begin
      fail("cable", "a cable stop in a run without a cable");
      return;
    end
    item = host_event(cable_to, CABLE_STOP);
    fork
      begin
        if (cable_far[9]) @(negedge cable_far[9]);
        cable_held = 1;
        events[item].edge_ps = $realtime;
        $display("cable: clock held low at %0.3f us for %0.1f us", $realtime / 1.0e6, hold_ps / 1.0e6);
        #(hold_ps);
        if (cable_far[9]) @(negedge cable_far[9]);
        cable_held = 0;
        @(posedge cable_far[9]);
        events[item].return_ps = $realtime;
        $display("cable: clock back at %0.3f us", $realtime / 1.0e6);
      end
    join_none
  endtask

  // One bit of a lane is inverted at the far end, from one clock edge to the next.
  task automatic cable_flip_bit(input int lane);
    @(cable_far[9]);
    cable_flip[lane] = 1;
    @(cable_far[9]);
    cable_flip[lane] = 0;
  endtask

  output_receiver #(.GROUP(0)) u_receiver_a (.lvds_clk(tx_a_clk), .lvds_frame(tx_a_frame), .lvds_data(tx_a_data));
  output_receiver #(.GROUP(1)) u_receiver_b (.lvds_clk(tx_b_clk), .lvds_frame(tx_b_frame), .lvds_data(tx_b_data));

  usb_fifo_host u_usb (.*);

  // CORE RESET COPIES
  // Every copy of the core reset that a unit takes, by the name at the copy tree's
  // output and at the unit's port. This list is the only place that names them.
`ifndef KORAT_NETLIST
  localparam int RESET_TAPS = 43;

  logic [RESET_TAPS-1:0] reset_taps;

  `define RESET_TAP(index, path) \
    assign reset_taps[index] = path; \
    initial u_reset_check.names[index] = `"path`";

  `RESET_TAP(0,  dut.u_tx.rst_n)
  `RESET_TAP(1,  dut.u_tx.group_rst_n)
  `RESET_TAP(2,  dut.u_tx.reset_copy[0])
  `RESET_TAP(3,  dut.u_tx.reset_copy[1])
  `RESET_TAP(4,  dut.u_tx.reset_copy[2])
  `RESET_TAP(5,  dut.u_tx.reset_copy[3])
  `RESET_TAP(6,  dut.u_tx.reset_copy[4])
  `RESET_TAP(7,  dut.u_tx.reset_copy[5])
  `RESET_TAP(8,  dut.u_tx.reset_copy[6])
  `RESET_TAP(9,  dut.u_tx.reset_copy[7])
  `RESET_TAP(10, dut.u_tx.reset_copy[8])
  `RESET_TAP(11, dut.u_tx.reset_copy[9])
  `RESET_TAP(12, dut.u_tx.reset_copy[10])
  `RESET_TAP(13, dut.core_rst_n[2])
  `RESET_TAP(14, dut.core_rst_n[3])
  `RESET_TAP(15, dut.core_rst_n[4])
  `RESET_TAP(16, dut.core_rst_n[5])
  `RESET_TAP(17, dut.core_rst_n[6])
  `RESET_TAP(18, dut.core_rst_n[7])
  `RESET_TAP(19, dut.core_rst_n[8])
  `RESET_TAP(20, dut.core_rst_n[9])
  `RESET_TAP(21, dut.core_rst_n[10])
  `RESET_TAP(34, dut.u_tx.reset_copy[11])
  `RESET_TAP(35, dut.u_tx.reset_copy[12])
  `RESET_TAP(40, dut.u_tx.reset_copy[13])
  `RESET_TAP(36, dut.core_rst_n[11])
  `RESET_TAP(37, dut.core_rst_n[12])
  `RESET_TAP(41, dut.core_rst_n[13])
  `RESET_TAP(22, dut.u_rx.rst_n)
  `RESET_TAP(23, dut.u_rx.group_rst_n[0])
  `RESET_TAP(24, dut.u_rx.group_rst_n[1])
  `RESET_TAP(25, dut.u_core.rst_n[0])
  `RESET_TAP(26, dut.u_core.rst_n[1])
  `RESET_TAP(27, dut.u_core.rst_n[2])
  `RESET_TAP(28, dut.u_core.rst_n[3])
  `RESET_TAP(38, dut.u_core.rst_n[4])
  `RESET_TAP(39, dut.u_core.rst_n[5])
  `RESET_TAP(42, dut.u_core.rst_n[6])
  `RESET_TAP(29, dut.u_capture.rst_n)
  `RESET_TAP(30, dut.u_bridge.core_rst_n)
  `RESET_TAP(31, dut.u_rx_slice.rst_n)
  `RESET_TAP(32, dut.u_tx_slice.rst_n)
  `RESET_TAP(33, dut.u_cap_slice.rst_n)

  `undef RESET_TAP

  reset_check #(.COPIES(RESET_TAPS)) u_reset_check (
    .clk      (dut.clk),
    .source_n (dut.rst_n && dut.core_pll_lock),
    .copies   (reset_taps)
  );
`endif

  // SDRAM BOARD
  // The devices see every FPGA output 3.7 ns after its I/O cell clock edge, and
  // the FPGA input registers see read data 1.4 ns after the device pins, near the
  // middle of the ranges in the SDRAM timing budget. The read capture phase is
  // chosen for such delays, and with none the read window falls between two edges.
  localparam real SD_OUT_PS = 3700.0;
  localparam real SD_IN_PS  = 1400.0;

  logic [1:0]  board_clk;
  logic        board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_dqm;
  logic [1:0]  board_ba;
  logic [11:0] board_a;
  logic [63:0] board_dq;
  logic [63:0] device_dq, pin_dq;
  logic [3:0]  device_oe, pin_oe;

  // The clock is delayed by a forked assignment per edge, because a delayed
  // nonblocking assignment in Verilator keeps only the last edge scheduled when
  // the delay is longer than half a period.
  task automatic board_clock(input int index, input logic level);
    fork
      #(SD_OUT_PS) board_clk[index] = level;
    join_none
  endtask

  always @(sd_clk[0]) board_clock(0, sd_clk[0]);
  always @(sd_clk[1]) board_clock(1, sd_clk[1]);
  always @(sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm, sd_ba, sd_a)
    {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_dqm, board_ba, board_a} <=
      #(SD_OUT_PS) {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm, sd_ba, sd_a};
  always @(sd_dq) board_dq <= #(SD_OUT_PS) sd_dq;

  // A pin that synthesis ties to a constant, such as sd_cke, never changes, so the
  // devices get its value once without waiting for a change.
  initial {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_dqm, board_ba, board_a} <=
    #(SD_OUT_PS) {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm, sd_ba, sd_a};
  always @(device_dq, device_oe) {pin_dq, pin_oe} <= #(SD_IN_PS) {device_dq, device_oe};

  // Devices 0 and 1 take the first clock, 2 and 3 the second.
  for (genvar device = 0; device < 4; device++) begin : g_sdram
    sdram_device #(.DEVICE(device)) u_sdram (
      .clk(board_clk[device / 2]), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n),
      .cas_n(board_cas_n), .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm),
      .dq_in(board_dq[16 * device +: 16]), .dq_out(device_dq[16 * device +: 16]), .dq_oe(device_oe[device])
    );
    assign sd_dq[16 * device +: 16] = pin_oe[device] ? pin_dq[16 * device +: 16] : 16'hzzzz;
  end

  // CHASSIS
  // Index 0 falls at the end of the pre-roll, and the boards send zeros with valid
  // frame words before it so that both groups can align before the timeline starts.
  // A PLL unlock is made by one late rising edge of the reference, which both PLL
  // models see as a period error. They drop LOCK and lock again 16 edges later.
  // A stopped reference stays low from the rising edge of the reset index and
  // starts again with a rising edge on its grid. The PLL models keep LOCK while
  // the reference is away and drop it at the first edge back.
  initial begin
    longint glitch_half, stop_first, stop_last;
    wait (settings_loaded);
    glitch_half = core_reset == RESET_PLL ? 4 * (preroll + core_reset_index) : -1;
    stop_first = core_reset == RESET_REF_STOP ? 4 * (preroll + core_reset_index) : -1;
    stop_last = stop_first + 2 * longint'($ceil(core_reset_hold_ps / REF_PS));
    for (longint half = 1; ; half++) begin
      #(real'(half) * REF_PS / 2.0 + (half == glitch_half ? REF_GLITCH_PS : 0.0) - $realtime);
      if (half == glitch_half || half == stop_first) begin
        core_reset_start_ps = $realtime;
        core_reset_end_ps = $realtime;
        core_reset_applied = 1;
      end
      if (half == stop_last) core_reset_end_ps = $realtime;
      ref_clk = half % 2 == 0 && !(stop_first >= 0 && half >= stop_first && half < stop_last);
    end
  end

  // ONE PLL ALONE
  // Each PLL can be given its own copy of the reference, forced onto its CLKI, with
  // late rising edges. That PLL alone drops LOCK, which resets its domain alone. The
  // SDRAM PLL gets every other edge late for 10 us, so it stays out of lock long
  // enough for the host to see the reset, and its output has short periods from the
  // first few edges on. The devices keep their rows and data through it.
  logic core_ref = 0, sdram_ref = 0;
  bit   core_late, sdram_late, sdram_forced;

  always @(ref_clk) begin
    if (ref_clk && core_late) begin
      core_late = 0;
      #(REF_GLITCH_PS);
    end
    core_ref = ref_clk;
  end

  always @(ref_clk) begin
    if (ref_clk && sdram_late) begin
      sdram_late = 0;
      #(REF_GLITCH_PS);
    end
    sdram_ref = ref_clk;
  end

  initial begin
    wait (settings_loaded);
    if (core_reset == RESET_CORE_PLL) begin
      force dut.u_core_pll.CLKI = core_ref;
      #(chassis_time(core_reset_index) - REF_PS / 4.0 - $realtime);
      core_late = 1;
      @(posedge core_ref);
      core_reset_start_ps = $realtime;
      core_reset_end_ps = $realtime;
      core_reset_applied = 1;
    end
  end

  always @(posedge sdram_unlock) begin
    real unlock_end;
    if (!sdram_forced) force dut.u_sdram_pll.CLKI = sdram_ref;
    sdram_forced = 1;
    note_reset("the SDRAM PLL unlock");
    unlock_end = $realtime + SDRAM_UNLOCK_PS;
    $display("sdram: reference edges to the SDRAM PLL late from %0.3f us (chassis index %0.1f) for %0.0f us",
             $realtime / 1.0e6, ($realtime - chassis_zero_ps) / SAMPLE_PS, SDRAM_UNLOCK_PS / 1.0e6);
    while ($realtime < unlock_end) begin
      @(negedge ref_clk);
      sdram_late = 1;
      repeat (2) @(posedge ref_clk);
    end
  end

  initial begin
    wait (settings_loaded);
    for (longint start = 0; ; start += frame) begin
      #(chassis_time(start) + FRAME_SYNC_TCO_PS - $realtime);
      frame_sync = 1;
      #(REF_PS);
      frame_sync = 0;
    end
  end

  initial begin
    wait (settings_loaded);
    #(reset_ps);
    rst_n = 1;
    if (core_reset == RESET_PIN) begin
      #(chassis_time(core_reset_index) - $realtime);
      core_reset_start_ps = $realtime;
      core_reset_applied = 1;
      rst_n = 0;
      #(core_reset_hold_ps);
      core_reset_end_ps = $realtime;
      rst_n = 1;
    end
  end

  // RESET AND RELOCK MARKS
  always @(posedge core_reset_applied)
    case (core_reset)
      RESET_PIN:      note_reset("the core reset by the reset pin");
      RESET_PLL:      note_reset("the core reset by PLL unlock");
      RESET_CORE_PLL: note_reset("the core reset by core PLL unlock");
      RESET_REF_STOP: note_reset("the core reset by the chassis reference stop");
      default:        note_reset("the core reset");
    endcase

  always @(posedge u_usb.clock_held) note_reset("the USB clock hold");

  initial begin
    wait (settings_loaded);
    foreach (events[k]) begin
      automatic int event_number = k;
      fork
        begin
          #(chassis_time(events[event_number].index) - $realtime);
          note_reset($sformatf("the group %s event at index %0d", events[event_number].group ? "B" : "A",
                               events[event_number].index));
        end
      join_none
    end
  end

  // STATUS LIGHTS
  // The lights must be dark from LED_DARK_PS after the reset pin or the core PLL lock
  // falls until the reset ends, and led[3] may differ from trig_out for no longer than
  // LED_LAG_PS at a time. The netlist has no lock net, so there the pin alone counts.
  localparam real LED_DARK_PS = 100.0e3;
  localparam real LED_LAG_PS  = 100.0e3;

`ifndef KORAT_NETLIST
  wire led_reset_n = rst_n && dut.core_pll_lock;
`else
  wire led_reset_n = rst_n;
`endif

  real    led_reset_ps;
  int     led_resets;
  int     led_lit_resets;
  int     led_lit_last;
  int     led_follow;
  int     capture_edges;

  always @(negedge led_reset_n) begin
    led_reset_ps = $realtime;
    led_resets++;
    fork
      begin
        automatic int reset = led_resets;
        #(LED_DARK_PS);
        if (!led_reset_n && reset == led_resets) lights_dark();
      end
    join_none
  end

  always @(led) if (!led_reset_n && led_resets > 0 && $realtime - led_reset_ps >= LED_DARK_PS) lights_dark();

  function automatic void lights_dark();
    if (led != 4'h0 && led_lit_last != led_resets) begin
      led_lit_resets++;
      led_lit_last = led_resets;
    end
    check(led == 4'h0, "led", $sformatf("led reads %h with the core held in reset since %0.3f us", led,
                                        led_reset_ps / 1.0e6));
  endfunction

  always @(led[3], trig_out) begin
    automatic int change = ++led_follow;
    if (led[3] !== trig_out)
      fork
        begin
          #(LED_LAG_PS);
          if (change == led_follow && led[3] !== trig_out)
            fail("led", $sformatf("led[3] %b and trig_out %b differ for %0.0f ns", led[3], trig_out, LED_LAG_PS / 1.0e3));
        end
      join_none
  end

  always @(trig_out) if ($realtime > reset_ps) capture_edges++;

  // LIVE FLAG PROBE
  // The only internal probe: the live flags that the core applied to each input index.
  // The index is moved to the chassis count by whole frames, and it must keep a
  // constant distance from the chassis time.
  real probe_residual;
  bit  probe_started;
  bit  restart_seen;

  always @(posedge dut.u_core.port_valid) begin
    real seen_at;
    seen_at = $realtime;
    #1;
    // A pulse that a core reset cuts short carries no index.
    if (dut.u_core.port_valid) take_probe(seen_at);
  end

  task automatic take_probe(real seen_at);
    real    residual, offset;
    longint shift, index, direct;
    residual = (seen_at - chassis_zero_ps) / SAMPLE_PS - real'(dut.u_core.port_index);
    shift = longint'($floor(residual / real'(frame) + 0.5)) * frame;
    residual = residual - real'(shift);
    index = longint'(dut.u_core.port_index) + shift;

    // After a core reset the index must count from the restart anchor exactly.
    if (core_reset_applied && seen_at > core_reset_start_ps && !restart_seen) begin
      restart_seen = 1;
      direct = longint'($signed(dut.u_core.port_index)) + restart_anchor;
      offset = (seen_at - chassis_zero_ps) / SAMPLE_PS - real'(direct);
      $display("probe: after the core reset, port stream index %0d at chassis index %0.2f",
               direct, real'(direct) + offset);
      check(offset - probe_residual <= 0.5 && probe_residual - offset <= 0.5, "timeline",
            $sformatf("timeline restarted %0.2f samples away from the frame sync at index %0d",
                      offset - probe_residual, restart_anchor));
    end

    if (!probe_started) begin
      probe_started = 1;
      probe_residual = residual;
      $display("probe: port stream index %0d at chassis index %0.2f", index, index + residual);
    end else if (residual - probe_residual > 0.5 || probe_residual - residual > 0.5) begin
      fail("timeline", $sformatf("port stream index %0d moved by %0.2f samples against the chassis",
                                 index, residual - probe_residual));
      probe_residual = residual;
    end
    if (index >= 0 && index < samples) begin
      applied_live[index] = dut.u_core.port_live;
      applied_seen[index] = 1;
      applied_time[index] = seen_at;
    end
  endtask

  // LIVE FLAG RULES
  // A group may read as zeros only from an event until it is live again, and it
  // must drop within the loss bound and return within the return bound. A flag
  // cleared in period n applies to sample n - E, so a drop may reach back over the
  // elastic-buffer offset and the receive path before the event.
  task automatic check_live();
    for (int group = 0; group < 2; group++) begin
      bit allowed [] = new[samples];
      longint down_run = -1;

      foreach (events[k]) begin
        longint down = -1, up = -1;
        real    lost_by, back_by;
        if (events[k].group != group) continue;
        for (longint n = events[k].index < 0 ? 0 : events[k].index; n < samples; n++)
          if (applied_seen[n] && !applied_live[n][group]) begin
            down = n;
            break;
          end
        if (down >= 0)
          for (longint n = down; n < samples; n++)
            if (applied_seen[n] && applied_live[n][group]) begin
              up = n;
              break;
            end

        lost_by = events[k].edge_ps + LOSS_BOUND_PS + SAMPLE_PS;
        if (down < 0) fail("live", $sformatf("group %s never dropped after the event at index %0d", group ? "B" : "A", events[k].index));
        else check(applied_time[down] <= lost_by, "live",
                   $sformatf("group %s dropped %0.3f us after the event at index %0d, bound 2 us",
                             group ? "B" : "A", (applied_time[down] - events[k].edge_ps) / 1.0e6, events[k].index));

        back_by = (events[k].kind inside {CLOCK_STOP, CABLE_STOP} ? events[k].return_ps : events[k].edge_ps) +
                  RETURN_BOUND_PS + SAMPLE_PS;
        if (up < 0) fail("live", $sformatf("group %s not live again after the event at index %0d by the end of the run",
                                           group ? "B" : "A", events[k].index));
        else begin
          check(applied_time[up] <= back_by, "live",
                $sformatf("group %s live again %0.3f us after the event at index %0d, bound 1 ms",
                          group ? "B" : "A",
                          (applied_time[up] - (events[k].kind inside {CLOCK_STOP, CABLE_STOP} ? events[k].return_ps
                                                                                               : events[k].edge_ps)) / 1.0e6,
                          events[k].index));
          $display("live: group %s event at index %0d, down at index %0d, live again at index %0d (%0.1f us)",
                   group ? "B" : "A", events[k].index, down, up, (applied_time[up] - applied_time[down]) / 1.0e6);
          if (events[k].kind inside {CLOCK_STOP, CABLE_STOP})
            $display("live: group %s clock back at %0.3f us, live from index %0d %0.1f us later, at the outputs %0.1f us later",
                     group ? "B" : "A", events[k].return_ps / 1.0e6, up, (applied_time[up] - events[k].return_ps) / 1.0e6,
                     (chassis_time(up) + u_receiver_a.latency_min - events[k].return_ps) / 1.0e6);
        end
        for (longint n = events[k].index - EARLY_DROP; n < (up < 0 ? samples : up); n++) if (n >= 0) allowed[n] = 1;
        if (events[k].kind == CLOCK_STOP && stale_count.size() > k)
          $display("stale: group %s stop at index %0d, %0d samples before it read as zeros while live",
                   group ? "B" : "A", events[k].index, stale_count[k]);
      end

      // A group on a cable sees its first marker when the timeline starts at index 0, and
      // must be live within the return bound of it.
      if (cable_to == group) begin
        longint up = -1;
        for (longint n = 0; n < samples; n++)
          if (applied_seen[n] && applied_live[n][group]) begin
            up = n;
            break;
          end
        if (up < 0) begin
          fail("live", $sformatf("group %s on the cable never went live", group ? "B" : "A"));
        end else begin
          check(applied_time[up] <= chassis_zero_ps + RETURN_BOUND_PS + SAMPLE_PS, "live",
                $sformatf("group %s on the cable live %0.3f us after index 0, bound 1 ms", group ? "B" : "A",
                          (applied_time[up] - chassis_zero_ps) / 1.0e6));
          $display("live: group %s on the cable live from index %0d (%0.1f us after index 0)", group ? "B" : "A", up,
                   (applied_time[up] - chassis_zero_ps) / 1.0e6);
        end
        for (longint n = 0; n < (up < 0 ? samples : up); n++) allowed[n] = 1;
      end

      // After a core reset the group aligns again and must be live within the return bound.
      if (core_reset != NO_RESET) begin
        longint up = -1;
        for (longint n = restart_anchor; n < samples; n++)
          if (applied_seen[n] && applied_live[n][group]) begin
            up = n;
            break;
          end
        if (up < 0) begin
          fail("live", $sformatf("group %s not live again after the core reset by the end of the run", group ? "B" : "A"));
        end else begin
          check(applied_time[up] <= core_reset_end_ps + RETURN_BOUND_PS + SAMPLE_PS, "live",
                $sformatf("group %s live again %0.3f us after the core reset, bound 1 ms", group ? "B" : "A",
                          (applied_time[up] - core_reset_end_ps) / 1.0e6));
          $display("live: group %s core reset at index %0d, live again at index %0d (%0.1f us)",
                   group ? "B" : "A", core_reset_index, up, (applied_time[up] - core_reset_end_ps) / 1.0e6);
        end
        for (longint n = core_reset_index - EARLY_DROP; n < (up < 0 ? samples : up); n++) if (n >= 0) allowed[n] = 1;
      end

      for (longint n = 0; n < samples; n++) begin
        bit down = !applied_seen[n] || !applied_live[n][group];
        if (down && !allowed[n] && down_run < 0) down_run = n;
        if ((!down || allowed[n] || n == samples - 1) && down_run >= 0) begin
          fail("live", $sformatf("group %s not live on input indices %0d to %0d with no event", group ? "B" : "A",
                                 down_run, (down && !allowed[n]) ? n : n - 1));
          down_run = -1;
        end
      end
      pass();
    end
  endtask

  // LIVE FLAG FILES
  // The restart file is built from the flags of a first pass, so a second pass
  // must apply exactly the same flags from the anchor on.
  task automatic write_live();
    int handle = $fopen(live_out, "w");
    if (handle == 0) begin
      fail("file", {"cannot write ", live_out});
      return;
    end
    for (longint n = 0; n < samples; n++)
      $fdisplay(handle, "%0d %0d %0d %0d", n, applied_seen[n], applied_live[n][0], applied_live[n][1]);
    $fclose(handle);
  endtask

  task automatic compare_restart_flags();
    int     handle = $fopen(restart_flags, "r");
    longint index, differ = 0, lines = 0;
    int     seen, live_a, live_b;
    if (handle == 0) begin
      fail("file", {"cannot open ", restart_flags});
      return;
    end
    while ($fscanf(handle, "%d %d %d %d", index, seen, live_a, live_b) == 4) begin
      lines++;
      if (index < restart_anchor || index >= samples) continue;
      if (seen != int'(applied_seen[index]) || live_a != int'(applied_live[index][0]) ||
          live_b != int'(applied_live[index][1])) begin
        if (differ == 0)
          fail("live", $sformatf("index %0d: flags %0d%0d, the restart file was built with %0d%0d",
                                 index, applied_live[index][0], applied_live[index][1], live_a, live_b));
        differ++;
      end
    end
    $fclose(handle);
    check(lines == samples, "file", $sformatf("%s has %0d lines, expected %0d", restart_flags, lines, samples));
    check(differ == 0, "live", $sformatf("%0d indices after the restart differ from the first pass", differ));
  endtask

  // LATENCY
  task automatic check_latency();
    real    spread = 0.0;
    longint cycles [2];
    for (int group = 0; group < 2; group++) begin
      real low = group ? u_receiver_b.latency_min : u_receiver_a.latency_min;
      real high = group ? u_receiver_b.latency_max : u_receiver_a.latency_max;
      longint words = group ? u_receiver_b.latency_words : u_receiver_a.latency_words;
      if (words == 0) begin
        fail("latency", $sformatf("group %s sent no labelled word to measure", group ? "B" : "A"));
        return;
      end
      cycles[group] = longint'($floor(low / CORE_PS + 0.5));
      if (high - low > spread) spread = high - low;
      check(high - low < 100.0, "latency", $sformatf("group %s latency moved by %0.1f ps", group ? "B" : "A", high - low));
      check(low - real'(cycles[group]) * CORE_PS < CORE_PS / 4.0 && real'(cycles[group]) * CORE_PS - low < CORE_PS / 4.0,
            "latency", $sformatf("group %s latency %0.1f ps is off the core cycle grid", group ? "B" : "A", low));
      check(low <= real'(LATENCY_LIMIT) * SAMPLE_PS, "latency",
            $sformatf("group %s latency %0.1f ns over the 8 us limit", group ? "B" : "A", low / 1000.0));
    end
    check(cycles[0] == cycles[1], "latency",
          $sformatf("groups differ, A %0d and B %0d core cycles", cycles[0], cycles[1]));

    // Each reset or relock applied must be followed by labelled words on both groups,
    // exactly LATENCY_CYCLES after their samples. Words are checked from first_check on, so
    // an epoch that the next reset or relock ends before the first checked sample is sent
    // holds none, and it is reported as not measured (clock_stop_long stops group A before).
    foreach (resets_applied[mark]) begin
      for (int group = 0; group < 2; group++) begin
        string  side = group ? "B" : "A";
        longint words = group ? (u_receiver_b.epoch_words.exists(mark) ? u_receiver_b.epoch_words[mark] : 0)
                              : (u_receiver_a.epoch_words.exists(mark) ? u_receiver_a.epoch_words[mark] : 0);
        real    low, high;
        longint count;
        if (words == 0 && mark + 1 < resets_applied.size()
            && resets_applied[mark + 1].at_ps < chassis_time(first_check)) begin
          $display("latency: group %s after %s at %0.3f us not measured, %s at %0.3f us comes before the first checked sample",
                   side, resets_applied[mark].name, resets_applied[mark].at_ps / 1.0e6,
                   resets_applied[mark + 1].name, resets_applied[mark + 1].at_ps / 1.0e6);
          continue;
        end
        if (words == 0) begin
          fail("latency", $sformatf("group %s sent no labelled word after %s at %0.3f us", side,
                                    resets_applied[mark].name, resets_applied[mark].at_ps / 1.0e6));
          continue;
        end
        low = group ? u_receiver_b.epoch_min[mark] : u_receiver_a.epoch_min[mark];
        high = group ? u_receiver_b.epoch_max[mark] : u_receiver_a.epoch_max[mark];
        count = longint'($floor(low / CORE_PS + 0.5));
        check(count == LATENCY_CYCLES && high - low < 100.0 && low - real'(count) * CORE_PS < CORE_PS / 4.0 &&
              real'(count) * CORE_PS - low < CORE_PS / 4.0, "latency",
              $sformatf("group %s after %s at %0.3f us: %0.1f to %0.1f ps (%0d core cycles), expected %0d core cycles",
                        side, resets_applied[mark].name, resets_applied[mark].at_ps / 1.0e6, low, high, count,
                        LATENCY_CYCLES));
        $display("latency: group %s after %s at %0.3f us, %0d words at %0d core cycles", side,
                 resets_applied[mark].name, resets_applied[mark].at_ps / 1.0e6, words, count);
      end
    end
    $display("latency: %0d core cycles (%0d samples + %0d cycles, %0.3f ns, spread %0.1f ps)",
             cycles[0], cycles[0] / 6, cycles[0] % 6, u_receiver_a.latency_min / 1000.0, spread);
  endtask

  // CAPTURE FIFO FILL
  // Words held in the capture FIFO RAM, sampled on the write clock, for the run records. The
  // flat netlist of the smoke test has no such pointers, so it reports no fill. The two sides
  // clear their pointers on different edges of a flush or reset, so the difference is taken
  // only while neither side is busy.
  longint capture_fifo_peak;

`ifndef KORAT_NETLIST
  logic [$bits(dut.u_capture.u_capture_fifo.w_pointer)-1:0] capture_fifo_held;

  always @(posedge dut.u_capture.u_capture_fifo.w_clk) begin
    capture_fifo_held = dut.u_capture.u_capture_fifo.w_pointer - dut.u_capture.u_capture_fifo.r_pointer;
    if (!dut.u_capture.u_capture_fifo.w_busy && !dut.u_capture.u_capture_fifo.r_busy &&
        longint'(capture_fifo_held) > capture_fifo_peak)
      capture_fifo_peak = longint'(capture_fifo_held);
  end
`endif

  // RUN
  initial begin
    string bench;
    bit    ok;
    if (!$value$plusargs("bench=%s", bench)) begin
      fail("file", "no +bench= settings file given");
      finish_run();
    end
    ok = read_bench(bench);
    if (ok) begin
      ok = read_link_words(link_file);
      ok = read_words({files, "/ports.hex"}, samples, 0) && ok;
      ok = read_words({files, "/expected.hex"}, samples, 1) && ok;
      ok = read_words({files, "/expected_a0.hex"}, samples, 2) && ok;
      ok = read_words({files, "/expected_b0.hex"}, samples, 3) && ok;
      if (ok && core_reset != NO_RESET && restart_file.len() > 0)
        ok = read_words(restart_file, samples - restart_anchor, 4);
    end
    if (!ok) finish_run();

    applied_live = new[samples];
    applied_seen = new[samples];
    applied_time = new[samples];
    decided = new[samples];
    foreach (decided[n]) decided[n] = -1;
    chassis_zero_ps = real'(preroll) * SAMPLE_PS;
    $display("scenario: %0d samples, frame %0d, first check %0d, %0d events, index 0 at %0.3f us",
             samples, frame, first_check, events.size(), chassis_zero_ps / 1.0e6);
    if (cable_to >= 0)
      $display("scenario: cable from transmit group %s to receive group %s, %0.0f ps", cable_from ? "B" : "A",
               cable_to ? "B" : "A", cable_delay_ps);
    if (core_reset == RESET_PIN)
      $display("scenario: core reset by the reset pin held %0.1f us at index %0d, restart expected at index %0d",
               core_reset_hold_ps / 1.0e6, core_reset_index, restart_anchor);
    if (core_reset == RESET_PLL)
      $display("scenario: core reset by PLL unlock at index %0d, restart expected at index %0d",
               core_reset_index, restart_anchor);
    if (core_reset == RESET_CORE_PLL)
      $display("scenario: core reset by core PLL unlock alone at index %0d, restart expected at index %0d",
               core_reset_index, restart_anchor);
    if (core_reset == RESET_REF_STOP)
      $display("scenario: chassis reference stopped for %0.1f us at index %0d, restart expected at index %0d",
               core_reset_hold_ps / 1.0e6, core_reset_index, restart_anchor);
    note_reset("the board reset at the start");
    settings_loaded = 1;

    #(end_time());
    check(host_done, "host", "host script did not finish by the end of the run");
    check(u_receiver_a.missing() == 0, "data",
          $sformatf("group A: %0d output indices from %0d on were never received", u_receiver_a.missing(), first_check));
    check(u_receiver_b.missing() == 0, "data",
          $sformatf("group B: %0d output indices from %0d on were never received", u_receiver_b.missing(), first_check));
    check(probe_started, "live", "the core never presented a port stream");
    foreach (pattern_errors[k])
      check(pattern_errors[k].seen, "pattern",
            $sformatf("no pattern word of group %s lane %0d carried the error written at %0.3f us",
                      pattern_errors[k].group ? "B" : "A", pattern_errors[k].lane, pattern_errors[k].sent_ps / 1.0e6));
    foreach (events[k])
      if (events[k].kind == CABLE_STOP)
        check(events[k].return_ps > 0.0, "cable",
              $sformatf("the cable clock held at %0.3f us never came back", events[k].edge_ps / 1.0e6));
    if (core_reset != NO_RESET) begin
      check(core_reset_applied, "timeline", "the core reset was never applied");
      check(restart_seen, "timeline", "the core presented no port stream after the core reset");
    end
    check_live();
    check_latency();
    $display("led: %0d core resets, lights lit in %0d of them, %0d trig_out edges",
             led_resets, led_lit_resets, capture_edges);
`ifndef KORAT_NETLIST
    u_reset_check.final_check(core_reset == NO_RESET ? 1 : 2);
`endif
    if (live_out.len() > 0) write_live();
    if (restart_flags.len() > 0) compare_restart_flags();
    if (core_reset != NO_RESET && restart_file.len() == 0)
      $display("restart: first pass, outputs from index %0d on are not checked", restart_anchor);
    g_sdram[0].u_sdram.final_check();
    g_sdram[1].u_sdram.final_check();
    g_sdram[2].u_sdram.final_check();
    g_sdram[3].u_sdram.final_check();
`ifndef KORAT_NETLIST
    $display("capture: capture FIFO peak fill %0d of %0d words", capture_fifo_peak, 1 << ($bits(capture_fifo_held) - 1));
`endif
    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "testbench found %0d failures", failed);
    $finish;
  endtask

endmodule
