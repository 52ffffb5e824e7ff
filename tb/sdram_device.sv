// SDR SDRAM device model, 16 bits by 4 banks by 4096 rows by 512 columns, with timing checks.
`timescale 1ps/1ps
module sdram_device
  import korat_tb_pkg::*;
#(
  parameter int DEVICE = 0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic        dqm,
  input  logic [15:0] dq_in,
  output logic [15:0] dq_out,
  output logic        dq_oe
);

  // TIMING IN CYCLES OF 133.12 MHZ
  localparam int  T_RCD = 2;
  localparam int  T_RP  = 2;
  localparam int  T_RAS = 5;
  localparam int  T_RC  = 8;
  localparam int  T_RFC = 9;
  localparam int  T_MRD = 2;
  localparam int  T_WR  = 2;
  localparam int  CAS_LATENCY = 3;
  localparam real T_CK_MIN_PS   = 7500.0;
  localparam real T_AC_PS       = 5400.0;
  localparam real T_OH_PS       = 1800.0;     // tOHN, no load
  localparam real T_IS_PS       = 1500.0;
  localparam real T_IH_PS       = 800.0;
  localparam real T_REFI_PS     = 64.0e9 / 4096.0;
  localparam real T_RAS_MAX_PS  = 120.0e6;
  localparam real T_STOP_PS     = 100.0e3;    // a longer gap between edges is a clock stop
  localparam real POWER_UP_PS   = 100.0e6;
  localparam real DQ_GUARD_PS   = 7512.0;     // one period, covers the board delays

  typedef struct {
    longint      due;                    // cycle whose edge takes the beat
    logic [22:0] address;
  } beat_t;

  logic [15:0] memory [int unsigned];
  initial begin
    dq_out = '0;
    dq_oe  = 0;
  end

  longint cycle;
  real    last_edge = -1.0;
  real    first_cke_ps = -1.0;
  real    last_refresh_ps;
  longint refreshes;
  real    longest_refresh_ps;            // between two refreshes of an initialised device
  bit     refresh_late;
  bit     refresh_waived;                // from a clock stop or disturbance to the next refresh

  bit          bank_open [4];
  logic [11:0] bank_row [4];
  longint      act_cycle [4];
  real         act_ps [4];
  bit          ras_late [4];             // tRAS(max) reported for the open row
  longint      pre_cycle [4];
  longint      write_end [4];
  longint      auto_precharge [4];     // cycle at which an auto precharge starts, or -1
  longint      refresh_cycle = -1000;
  longint      mode_cycle = -1000;
  logic [11:0] mode;
  int          burst;

  beat_t  reads [$];
  beat_t  writes [$];
  logic   dqm_history [3];

  // init sequence: 0 power-up wait, 1 precharged, 2 done
  int     init_state;
  int     init_refreshes;
  bit     init_mode;

  string  name;

  // INPUT SETUP AND HOLD
  // Command, address and DQM are checked at every edge of an in-specification
  // clock, DQ only at edges that take a write beat.
  real    control_change = -1.0e12;
  real    data_change = -1.0e12;
  real    control_edge = -1.0e12;
  real    write_edge = -1.0e12;

  logic [19:0] control_seen;
  logic [15:0] data_seen;

  // The event control sits inside the process, so Verilator keeps it an event
  // process and does not turn it into combinational logic that reruns on every
  // variable it reads. Only a change of value counts.
  always begin
    @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm);
    if ({cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} !== control_seen) begin
      if ($realtime - control_edge < T_IH_PS)
        rule(0, $sformatf("command, address or DQM changed %0.0f ps after the clock edge (tIH)", $realtime - control_edge));
      control_change = $realtime;
      control_seen = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
    end
  end

  always begin
    @(dq_in);
    if (dq_in !== data_seen) begin
      if ($realtime - write_edge < T_IH_PS)
        rule(0, $sformatf("write data changed %0.0f ps after the clock edge (tIH)", $realtime - write_edge));
      data_change = $realtime;
      data_seen = dq_in;
    end
  end

  function automatic void data_setup();
    if ($realtime - data_change < T_IS_PS)
      rule(0, $sformatf("write data changed %0.0f ps before the clock edge (tIS)", $realtime - data_change));
    write_edge = $realtime;
  endfunction

  initial begin
    name = $sformatf("sdram %0d", DEVICE);
    for (int b = 0; b < 4; b++) begin
      act_cycle[b] = -1000;
      pre_cycle[b] = -1000;
      write_end[b] = -1000;
      auto_precharge[b] = -1;
    end
  end

  function automatic void rule(bit ok, string message);
    check(ok, "sdram", {name, ": ", message});
  endfunction

  function automatic int burst_length(logic [11:0] value);
    case (value[2:0])
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 4;
      3'd3: return 8;
      3'd7: return 512;
      default: return 0;
    endcase
  endfunction

  // Every command other than a NOP must respect the refresh and mode recovery times.
  function automatic void recovery(string command);
    if (cycle - refresh_cycle < T_RFC) rule(0, $sformatf("%s %0d cycles after refresh (tRFC)", command, cycle - refresh_cycle));
    if (cycle - mode_cycle < T_MRD) rule(0, $sformatf("%s %0d cycles after mode load (tMRD)", command, cycle - mode_cycle));
  endfunction

  function automatic void close_bank(int b, longint start);
    if (!bank_open[b]) return;
    row_age(b);
    if (start - act_cycle[b] < T_RAS) rule(0, $sformatf("precharge of bank %0d %0d cycles after activate (tRAS)", b, start - act_cycle[b]));
    if (start - write_end[b] < T_WR) rule(0, $sformatf("precharge of bank %0d %0d cycles after write data (tWR)", b, start - write_end[b]));
    bank_open[b] = 0;
    pre_cycle[b] = start;
    auto_precharge[b] = -1;
  endfunction

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b]) return 0;
    return 1;
  endfunction

  function automatic bit precharged(string command);
    for (int b = 0; b < 4; b++)
      if (cycle - pre_cycle[b] < T_RP) begin
        rule(0, $sformatf("%s %0d cycles after precharge of bank %0d (tRP)", command, cycle - pre_cycle[b], b));
        return 0;
      end
    return 1;
  endfunction

  // ROWS OPEN PAST TRAS(MAX)
  // Judged in time rather than cycles, because a row stays open while the clock stops.
  function automatic void row_age(int b);
    if (!bank_open[b] || ras_late[b] || $realtime - act_ps[b] <= T_RAS_MAX_PS) return;
    rule(0, $sformatf("bank %0d row %0d open %0.3f us after its ACTIVE at cycle %0d (%0.3f us), over tRAS(max) of 120 us",
                      b, bank_row[b], ($realtime - act_ps[b]) / 1.0e6, act_cycle[b], act_ps[b] / 1.0e6));
    ras_late[b] = 1;
  endfunction

  // COMMANDS
  always @(posedge clk) begin
    logic [2:0] command;
    int         b;

    // The parts keep their power, so a clock that stops or leaves its specification,
    // as from a PLL losing lock, leaves the data, the mode and the open rows as they
    // were. The controller is reset and initialises again meanwhile, so the refresh
    // interval is not judged until the next refresh. The retention time of 64 ms
    // covers that gap.
    if (last_edge >= 0.0 && ($realtime - last_edge < T_CK_MIN_PS || $realtime - last_edge > T_STOP_PS)) begin
      if (init_state == 2 && !refresh_waived)
        $display("  sdram %0d: clock period %0.1f ps at %0.3f us, refresh interval not judged until the next refresh",
                 DEVICE, $realtime - last_edge, $realtime / 1.0e6);
      refresh_waived = 1;
    end
    if (last_edge >= 0.0 && $realtime - last_edge >= T_CK_MIN_PS) begin
      if ($realtime - control_change < T_IS_PS)
        rule(0, $sformatf("command, address or DQM changed %0.0f ps before the clock edge (tIS)", $realtime - control_change));
      control_edge = $realtime;
    end
    last_edge = $realtime;
    cycle++;

    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;

    for (int k = 0; k < 4; k++) begin
      if (auto_precharge[k] >= 0 && cycle >= auto_precharge[k]) close_bank(k, auto_precharge[k]);
      row_age(k);
    end

    // WRITE BEATS
    if (writes.size() > 0 && writes[0].due == cycle) begin
      data_setup();
      if (!dqm) memory[writes[0].address] = stuck(dq_in);
      write_beat();
      write_end[writes[0].address[22:21]] = cycle;
      void'(writes.pop_front());
    end

    // REFRESH INTERVAL
    if (init_state == 2 && !refresh_late && !refresh_waived && $realtime - last_refresh_ps > T_REFI_PS) begin
      rule(0, $sformatf("no refresh for %0.2f us", ($realtime - last_refresh_ps) / 1.0e6));
      refresh_late = 1;
    end

    if (cke && first_cke_ps < 0.0) first_cke_ps = $realtime;
    command = {ras_n, cas_n, we_n};
    b = ba;

    if (cke && !cs_n && command != 3'b111) begin
      if (init_state == 0 && $realtime - first_cke_ps < POWER_UP_PS)
        rule(0, "command during the 100 us power-up wait");

      case (command)
        3'b011: begin                    // activate
          rule(init_state == 2, "activate before the init sequence");
          recovery("activate");
          rule(!bank_open[b], $sformatf("activate of open bank %0d", b));
          rule(cycle - pre_cycle[b] >= T_RP, $sformatf("activate of bank %0d %0d cycles after precharge (tRP)", b, cycle - pre_cycle[b]));
          rule(cycle - act_cycle[b] >= T_RC, $sformatf("activate of bank %0d %0d cycles after activate (tRC)", b, cycle - act_cycle[b]));
          bank_open[b] = 1;
          bank_row[b] = a;
          act_cycle[b] = cycle;
          act_ps[b] = $realtime;
          ras_late[b] = 0;
        end

        3'b101, 3'b100: begin            // read, write
          bit          is_read;
          logic [22:0] base;
          is_read = command == 3'b101;
          base = {ba, bank_row[b], a[8:0]};
          rule(init_state == 2, "read or write before the init sequence");
          recovery(is_read ? "read" : "write");
          rule(bank_open[b], $sformatf("%s to closed bank %0d", is_read ? "read" : "write", b));
          rule(cycle - act_cycle[b] >= T_RCD, $sformatf("%s %0d cycles after activate (tRCD)", is_read ? "read" : "write", cycle - act_cycle[b]));
          while (reads.size() > 0 && reads[reads.size() - 1].due >= cycle + CAS_LATENCY) void'(reads.pop_back());
          writes.delete();
          for (int k = 0; k < (is_read || !mode[9] ? burst : 1); k++) begin
            beat_t      beat;
            logic [8:0] wrap;
            wrap = 9'(burst - 1);
            beat.address = {base[22:9], (base[8:0] & ~wrap) | ((base[8:0] + 9'(k)) & wrap)};
            beat.due = cycle + k + (is_read ? CAS_LATENCY : 0);
            if (is_read) reads.push_back(beat);
            else writes.push_back(beat);
          end
          if (!is_read && writes[0].due == cycle) begin
            data_setup();
            if (!dqm) memory[writes[0].address] = stuck(dq_in);
            write_beat();
            write_end[b] = cycle;
            void'(writes.pop_front());
          end
          if (a[10]) auto_precharge[b] = is_read ? cycle + burst : cycle + burst - 1 + T_WR;
        end

        3'b110: begin                    // burst terminate
          writes.delete();
          while (reads.size() > 0 && reads[reads.size() - 1].due >= cycle + CAS_LATENCY) void'(reads.pop_back());
        end

        3'b010: begin                    // precharge
          recovery("precharge");
          writes.delete();
          while (reads.size() > 0 && reads[reads.size() - 1].due >= cycle + CAS_LATENCY) void'(reads.pop_back());
          for (int k = 0; k < 4; k++) if (a[10] || k == b) begin
            if (bank_open[k]) close_bank(k, cycle);
          end
          if (init_state == 0) begin
            rule(a[10], "first command of the init sequence is not a precharge of all banks");
            for (int k = 0; k < 4; k++) pre_cycle[k] = cycle;
            init_state = 1;
          end
        end

        3'b001: begin                    // auto refresh
          recovery("refresh");
          rule(all_idle(), "refresh with a bank open");
          void'(precharged("refresh"));
          rule(init_state != 0, "refresh before the init precharge");
          refresh_cycle = cycle;
          if (init_state == 2 && !refresh_waived && $realtime - last_refresh_ps > longest_refresh_ps)
            longest_refresh_ps = $realtime - last_refresh_ps;
          refreshes++;
          last_refresh_ps = $realtime;
          refresh_late = 0;
          refresh_waived = 0;
          if (init_state == 1) begin
            init_refreshes++;
            if (init_refreshes >= 2 && init_mode) init_state = 2;
          end
        end

        3'b000: begin                    // load mode register
          recovery("mode load");
          rule(all_idle(), "mode load with a bank open");
          void'(precharged("mode load"));
          rule(init_state != 0, "mode load before the init precharge");
          rule(a[6:4] == 3'd3, $sformatf("CAS latency %0d, the rank runs at 3", a[6:4]));
          rule(burst_length(a) != 0, $sformatf("reserved burst length code %0d", a[2:0]));
          rule(a[3] == 0, "interleaved burst order");
          mode = a;
          burst = burst_length(a) == 0 ? 1 : burst_length(a);
          mode_cycle = cycle;
          if (init_state == 1) begin
            init_mode = 1;
            if (init_refreshes >= 2) init_state = 2;
          end
        end

        default: ;
      endcase
    end

    // READ BEATS
    // Data for the next edge turns invalid a hold time after this edge and valid
    // an access time after it, so capture late in the cycle sees wrong data. With
    // a read window of its own the data are valid only inside that window.
    if (reads.size() > 0 && reads[0].due == cycle + 1) begin
      logic [15:0] value;
      bit          masked;
      masked = dqm_history[1];
      value = memory.exists(reads[0].address) ? memory[reads[0].address] : 16'h0000;
      void'(reads.pop_front());
      drive_beat(stuck(value), masked);
    end else if (dq_oe) begin
      release_bus();
    end
  end

  // Each beat takes the bus a hold time after its edge. Its later changes apply only
  // while no newer beat has taken the bus.
  int beats_driven;

  task automatic drive_beat(logic [15:0] value, bit masked);
    real valid_from = sdram_window ? sdram_valid_from_ps : T_AC_PS;
    fork
      begin
        int beat;
        #(T_OH_PS);
        beat = ++beats_driven;
        dq_out = stuck(~value);
        dq_oe = !masked;
        #(valid_from - T_OH_PS);
        if (beats_driven == beat) dq_out = value;
        if (sdram_window) begin
          #(sdram_valid_to_ps - valid_from);
          if (beats_driven == beat) dq_out = stuck(~value);
        end
      end
    join_none
  endtask

  task automatic release_bus();
    int beat = beats_driven;
    fork
      begin
        #(T_OH_PS);
        if (beats_driven == beat) dq_oe = 0;
      end
    join_none
  endtask

  function automatic logic [15:0] stuck(logic [15:0] value);
    if (sdram_stuck && sdram_stuck_device == DEVICE) value[sdram_stuck_bit] = sdram_stuck_level;
    return value;
  endfunction

  // DQ CLOCK MOVES
  // A step or load of the DQ clock phase must meet an idle bus. The first rising
  // edge of CLKOS at the new phase must lie at least a period away from read data
  // driven here and from the period before each write beat, which covers the
  // board delays in both directions. A change made while the PLL is out of lock
  // is not judged, because the SDRAM domain is in reset then and drops every
  // transfer in flight, and the core may load the phase there.
  real    moves_seen [$];
  int     moves_counted;
  real    read_start = -1.0e12;
  real    last_use_end = -1.0e12;

  always begin
    @(korat_tb.dut.u_sdram_pll.outputs[1].moves);
    if (korat_tb.dut.u_sdram_pll.outputs[1].moves != moves_counted) begin
      real moved = korat_tb.dut.u_sdram_pll.outputs[1].move_ps;
      moves_counted = korat_tb.dut.u_sdram_pll.outputs[1].moves;
      if (korat_tb.dut.u_sdram_pll.LOCK) moves_seen.push_back(moved);
      if (korat_tb.dut.u_sdram_pll.LOCK && moved - DQ_GUARD_PS < last_use_end)
        rule(0, $sformatf("DQ clock moved at %0.3f us, %0.0f ps after a DQ transfer ended",
                          moved / 1.0e6, moved - last_use_end));
    end
  end

  function automatic void judge_moves(real start, real finish);
    while (moves_seen.size() > 0 && moves_seen[0] < start - 1.0e6) void'(moves_seen.pop_front());
    foreach (moves_seen[k])
      if (moves_seen[k] > start - DQ_GUARD_PS && moves_seen[k] < finish + DQ_GUARD_PS)
        rule(0, $sformatf("DQ clock moved at %0.3f us, during a DQ transfer from %0.3f to %0.3f us",
                          moves_seen[k] / 1.0e6, start / 1.0e6, finish / 1.0e6));
    if (finish > last_use_end) last_use_end = finish;
  endfunction

  always @(posedge dq_oe) read_start = $realtime;
  always @(negedge dq_oe) judge_moves(read_start, $realtime);

  function automatic void write_beat();
    judge_moves($realtime - DQ_GUARD_PS, $realtime);
  endfunction

  // END OF RUN
  function automatic void final_check();
    for (int b = 0; b < 4; b++) row_age(b);
    if (init_state == 2 && !refresh_late && !refresh_waived && $realtime - last_refresh_ps > T_REFI_PS)
      rule(0, $sformatf("no refresh for %0.2f us at the end of the run", ($realtime - last_refresh_ps) / 1.0e6));
    $display("sdram: device %0d, %0d refreshes, longest interval %0.3f us", DEVICE, refreshes, longest_refresh_ps / 1.0e6);
    if (DEVICE == 0)
      rule(korat_tb.dut.u_sdram_pll.phase_errors == 0,
           $sformatf("%0d dynamic phase pulses of the SDRAM PLL broke the usage guide's limits",
                     korat_tb.dut.u_sdram_pll.phase_errors));
  endfunction

endmodule
