// Core clock from the transmit edge clock, with the divider phase check and the core reset.
module tx_clocking
  import korat_pkg::*;
(
  input  logic       edge_clk,      // 184.32 MHz, PLL CLKOP
  input  logic       phase_ref,     // 92.16 MHz, PLL CLKOS at 270 degrees
  input  logic       pll_lock,
  input  logic       board_rst_n,   // reset pin, asynchronous
  output logic       clk,           // core clock
  output logic [RESET_COPIES-1:0] rst_n,   // core reset, one copy per unit
  output logic       ddr_clk,       // edge clock for every ODDRX2F of both banks
  output logic       ddr_reset,     // ODDRX2F RST
  output logic       matched,       // phase_ref domain, static while rst_n is high
  output logic [7:0] restarts       // phase_ref domain, static while rst_n is high
);

  localparam int HOLD_CYCLES  = 16;
  localparam int STEP_CYCLES  = 8;
  localparam int CHECK_LIMIT  = 255;
  localparam int CHECK_WORDS  = 32;

  // CLOCK PATH
  // The bridge must come first, with one ECLKSYNCB after it feeding both
  // banks, and CLK1 must stay open. The other orders fail to route.
  logic stop, bridge_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_bridge (
    .CLK0   (edge_clk),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (bridge_clk)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB u_eclk_sync (
    .ECLKI (bridge_clk),
    .STOP  (stop),
    .ECLKO (ddr_clk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_divider (
    .CLKI    (ddr_clk),
    .RST     (ddr_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk)
  );

  // SEQUENCER RESET
  // The sequencer runs on phase_ref, which keeps running while the divider
  // is held. It is reset by the pin or by PLL unlock.
  logic sequencer_reset_n;
  logic sequencer_meta, sequencer_ready;

  assign sequencer_reset_n = board_rst_n && pll_lock;

  always_ff @(posedge phase_ref or negedge sequencer_reset_n)
    if (!sequencer_reset_n) begin
      sequencer_meta  <= 1'b0;
      sequencer_ready <= 1'b0;
    end else begin
      sequencer_meta  <= 1'b1;
      sequencer_ready <= sequencer_meta;
    end

  // RESTART SEQUENCE
  typedef enum logic [2:0] {HOLD, RELEASE_DIVIDER, RELEASE_STOP, CHECK, RUN} state_t;

  state_t     state;
  logic [7:0] timer;
  logic       late_release;
  logic       stop_rise, stop_fall;
  logic       checking;
  logic       core_go;
  logic [1:0] verdict_meta, verdict_sync;
  logic       verdict_seen;

  always_ff @(posedge phase_ref or negedge sequencer_ready)
    if (!sequencer_ready) begin
      state        <= HOLD;
      timer        <= '0;
      late_release <= 1'b0;
      stop_rise    <= 1'b1;
      ddr_reset    <= 1'b1;
      checking     <= 1'b0;
      core_go      <= 1'b0;
      matched      <= 1'b0;
      restarts     <= '0;
      verdict_seen <= 1'b0;
    end else begin
      timer        <= timer + 8'd1;
      verdict_seen <= verdict_sync[0];
      case (state)
        HOLD: begin
          stop_rise <= 1'b1;
          ddr_reset <= 1'b1;
          checking  <= 1'b0;
          if (timer == 8'(HOLD_CYCLES - 1)) begin
            timer <= '0;
            state <= RELEASE_DIVIDER;
          end
        end

        RELEASE_DIVIDER: begin
          ddr_reset <= 1'b0;
          if (timer == 8'(STEP_CYCLES - 1)) begin
            timer <= '0;
            state <= RELEASE_STOP;
          end
        end

        RELEASE_STOP: begin
          stop_rise <= 1'b0;
          if (timer == 8'(STEP_CYCLES - 1)) begin
            timer    <= '0;
            checking <= 1'b1;
            state    <= CHECK;
          end
        end

        // The match flag settled a cycle before the valid flag is used.
        CHECK:
          if (verdict_seen && verdict_sync[0] && verdict_sync[1]) begin
            core_go <= 1'b1;
            matched <= 1'b1;
            state   <= RUN;
          end else if ((verdict_seen && verdict_sync[0]) || timer == 8'(CHECK_LIMIT)) begin
            // Half a phase_ref cycle later is one edge clock cycle later,
            // so the next attempt starts the divider in the other phase.
            late_release <= !late_release;
            if (restarts != 8'hFF)
              restarts <= restarts + 8'd1;
            timer <= '0;
            state <= HOLD;
          end

        RUN: ;

        default: state <= HOLD;
      endcase
    end

  // STOP RELEASE
  // late_release only changes on leaving CHECK, while both copies are low,
  // so the selection never makes a pulse on STOP.
  always_ff @(negedge phase_ref or negedge sequencer_ready)
    if (!sequencer_ready)
      stop_fall <= 1'b1;
    else
      stop_fall <= stop_rise;

  assign stop = late_release ? stop_fall : stop_rise;

  // PHASE CHECK
  // phase_ref is sampled as data on the core clock. At 270 degrees its
  // edges fall a quarter period from either divider phase, so the level
  // is sampled mid-way: high in the reference phase and low in the other.
  logic       check_meta, check_ready;
  logic       sample, sample_hold;
  logic [5:0] samples;
  logic       all_high;
  logic       verdict_valid, verdict_match;

  always_ff @(posedge clk or negedge checking)
    if (!checking) begin
      check_meta  <= 1'b0;
      check_ready <= 1'b0;
    end else begin
      check_meta  <= 1'b1;
      check_ready <= check_meta;
    end

  always_ff @(posedge clk or negedge check_ready)
    if (!check_ready) begin
      sample        <= 1'b0;
      sample_hold   <= 1'b0;
      samples       <= '0;
      all_high      <= 1'b1;
      verdict_valid <= 1'b0;
      verdict_match <= 1'b0;
    end else begin
      sample      <= phase_ref;
      sample_hold <= sample;
      if (samples != 6'(CHECK_WORDS + 2))
        samples <= samples + 6'd1;
      if (samples >= 6'd2)
        all_high <= all_high && sample_hold;
      if (samples == 6'(CHECK_WORDS + 2)) begin
        verdict_valid <= 1'b1;
        verdict_match <= all_high;
      end
    end

  always_ff @(posedge phase_ref or negedge sequencer_ready)
    if (!sequencer_ready) begin
      verdict_meta <= '0;
      verdict_sync <= '0;
    end else begin
      verdict_meta <= {verdict_match, verdict_valid};
      verdict_sync <= verdict_meta;
    end

  // CORE RESET
  // Asserted at once by the pin, by unlock or by a restart, and released
  // on the core clock after the phase has matched. The synchroniser is
  // core_meta and core_ready alone, so its first flop has one load that the
  // pre-route step can keep beside it. Every unit then gets its own copy of
  // two plain register stages behind core_ready, so no reset net spans the
  // die and every copy is released on the same edge. Each copy is a
  // register of its own, because yosys folds equal bits of one reset
  // register into a single flop. The first stage of a copy is free to sit
  // between core_ready and the loads, and the second goes to the loads:
  // with one flop per copy, the placer left the receive side's copy by the
  // transmit side, 11.59 and 12.25 ns of route from receive flops (seeds 64
  // and 68 of run 026).
  logic core_meta, core_ready;

  always_ff @(posedge clk or negedge core_go)
    if (!core_go) begin
      core_meta  <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_meta  <= 1'b1;
      core_ready <= core_meta;
    end

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : reset_copy
    (* keep *) logic early, released;

    always_ff @(posedge clk or negedge core_go)
      if (!core_go) early <= 1'b0;
      else          early <= core_ready;

    always_ff @(posedge clk or negedge core_go)
      if (!core_go) released <= 1'b0;
      else          released <= early;

    assign rst_n[copy] = released;
  end

endmodule
