// Top level of the beam-domain channel emulator: pins, PLLs and the clock domains.
module korat_top
  import korat_pkg::*;
(
  // RECEIVE GROUPS
  input  logic        rx_a_clk,
  input  logic        rx_a_frame,
  input  logic [7:0]  rx_a_data,
  input  logic        rx_b_clk,
  input  logic        rx_b_frame,
  input  logic [7:0]  rx_b_data,

  // TRANSMIT GROUPS
  output logic        tx_a_clk,
  output logic        tx_a_frame,
  output logic [7:0]  tx_a_data,
  output logic        tx_b_clk,
  output logic        tx_b_frame,
  output logic [7:0]  tx_b_data,

  // CHASSIS
  input  logic        ref_clk,
  input  logic        frame_sync,

  // SDRAM RANK
  output logic [1:0]  sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic        sd_dqm,
  inout  wire  [63:0] sd_dq,

  // USB FIFO
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // LAB SIGNALS
  input  logic        trig_in,
  output logic        trig_out,
  input  logic        rst_n,
  output logic [3:0]  led
);

  // CLKOS at 270 degrees, 4.5 VCO cycles after zero phase (CPHASE 5)
  localparam int CORE_PHASE_REF_CPHASE = 9;
  localparam int CORE_PHASE_REF_FPHASE = 4;

  logic edge_clk, phase_ref, core_pll_lock;
  logic sdram_clk, sdram_dq_clk, sdram_pll_lock;
  logic                        clk;
  logic [RESET_COPIES-1:2]     core_rst_n;   // rx, dft, control, idft and lights, capture, bridge, rx groups, taps, stream maps, lanes, stream maps

  // CORE PLL
  // 30.72 MHz x 6 = 184.32 MHz edge clock, VCO 552.96 MHz. CLKOS gives the
  // reference-aligned 92.16 MHz that the transmit divider phase is checked against.
  // The lower-right site is the only one with a dedicated path from the ref_clk ball
  // and to the right-side edge clocks, and the packer does not pick it by itself.
  logic core_pll_feedback, sdram_pll_feedback;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "184.32", FREQUENCY_PIN_CLKOS = "92.16" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(CORE_PHASE_REF_CPHASE), .CLKOS_FPHASE(CORE_PHASE_REF_FPHASE)
  ) u_core_pll (
    .CLKI(ref_clk), .CLKFB(core_pll_feedback), .CLKOP(edge_clk), .CLKOS(phase_ref),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(core_pll_lock),
    .CLKINTFB(core_pll_feedback)
  );

  // SDRAM PLL
  // 30.72 MHz x 13 / 3 = 133.12 MHz, VCO 532.48 MHz. CLKOS clocks the DQ cells
  // and starts at step 4, 45 degrees (0.939 ns) after CLKOP. The capture unit
  // moves it from SDRAM_DQ_PHASE through the dynamic phase ports and returns
  // it here with PHASELOADREG after every SDRAM reset.
  localparam int SDRAM_DQ_CPHASE = 3;
  localparam int SDRAM_DQ_FPHASE = 4;

  logic [1:0] sdram_phase_select;
  logic       sdram_phase_dir, sdram_phase_step, sdram_phase_load;
  logic [2:0] sdram_write_window, sdram_read_window;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "133.12", FREQUENCY_PIN_CLKOS = "133.12" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("ENABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3), .CLKFB_DIV(13), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(SDRAM_DQ_CPHASE), .CLKOS_FPHASE(SDRAM_DQ_FPHASE)
  ) u_sdram_pll (
    .CLKI(ref_clk), .CLKFB(sdram_pll_feedback), .CLKOP(sdram_clk), .CLKOS(sdram_dq_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(sdram_phase_select[0]), .PHASESEL1(sdram_phase_select[1]),
    .PHASEDIR(sdram_phase_dir), .PHASESTEP(sdram_phase_step), .PHASELOADREG(sdram_phase_load),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(sdram_pll_lock),
    .CLKINTFB(sdram_pll_feedback)
  );

  // SDRAM RESET
  // Follows the PLL lock, asserted at once and released on the SDRAM clock.
  logic [1:0] sdram_reset_sync;
  logic       sdram_rst_n;

  always_ff @(posedge sdram_clk or negedge sdram_pll_lock)
    if (!sdram_pll_lock) sdram_reset_sync <= 2'b00;
    else                 sdram_reset_sync <= {sdram_reset_sync[0], 1'b1};

  assign sdram_rst_n = sdram_reset_sync[1];

  // STREAMS AND TIMELINE
  logic                     tl_run, tl_sample_start;
  logic [31:0]              tl_index;
  logic                     tx_run, tx_sample_start;
  logic [7:0]               tx_index;
  logic                     port_valid, out_valid;
  logic [31:0]              port_index, out_index;
  logic [3:0]               out_address;
  logic [PORTS*PORT_W-1:0]  port_data, out_data;
  logic [1:0]               port_live;

  // REGISTER BUS
  logic        m_req, m_we, m_ack;
  logic [15:0] m_addr;
  logic [31:0] m_wdata, m_rdata;
  logic [2:0]  m_status;
  logic        rx_req, tx_req, cap_req, slice_we;
  logic [15:0] slice_addr;
  logic [31:0] slice_wdata;
  logic        rx_ack, tx_ack, cap_ack;
  logic [31:0] rx_rdata, tx_rdata, cap_rdata;
  logic [2:0]  rx_status, tx_status, cap_status;

  // UNIT REGISTER SLICES
  // Each unit takes the bus through stages of its own, so that its request flops can sit next to it.
  logic        rx_unit_req, rx_unit_we, rx_unit_ack;
  logic [15:0] rx_unit_addr;
  logic [31:0] rx_unit_wdata, rx_unit_rdata;
  logic [2:0]  rx_unit_status;
  logic        tx_unit_req, tx_unit_we, tx_unit_ack;
  logic [15:0] tx_unit_addr;
  logic [31:0] tx_unit_wdata, tx_unit_rdata;
  logic [2:0]  tx_unit_status;
  logic        cap_unit_req, cap_unit_we, cap_unit_ack;
  logic [15:0] cap_unit_addr;
  logic [31:0] cap_unit_wdata, cap_unit_rdata;
  logic [2:0]  cap_unit_status;

  reg_slice #(.REQUEST_STAGES(REG_REQUEST_STAGES), .ANSWER_STAGES(REG_ANSWER_STAGES)) u_rx_slice (
    .clk, .rst_n(core_rst_n[2]),
    .decoder_req(rx_req), .decoder_we(slice_we), .decoder_addr(slice_addr), .decoder_wdata(slice_wdata),
    .decoder_ack(rx_ack), .decoder_rdata(rx_rdata), .decoder_status(rx_status),
    .unit_req(rx_unit_req), .unit_we(rx_unit_we), .unit_addr(rx_unit_addr), .unit_wdata(rx_unit_wdata),
    .unit_ack(rx_unit_ack), .unit_rdata(rx_unit_rdata), .unit_status(rx_unit_status)
  );

  reg_slice #(.REQUEST_STAGES(REG_REQUEST_STAGES), .ANSWER_STAGES(REG_ANSWER_STAGES)) u_tx_slice (
    .clk, .rst_n(core_rst_n[4]),
    .decoder_req(tx_req), .decoder_we(slice_we), .decoder_addr(slice_addr), .decoder_wdata(slice_wdata),
    .decoder_ack(tx_ack), .decoder_rdata(tx_rdata), .decoder_status(tx_status),
    .unit_req(tx_unit_req), .unit_we(tx_unit_we), .unit_addr(tx_unit_addr), .unit_wdata(tx_unit_wdata),
    .unit_ack(tx_unit_ack), .unit_rdata(tx_unit_rdata), .unit_status(tx_unit_status)
  );

  reg_slice #(.REQUEST_STAGES(REG_REQUEST_STAGES), .ANSWER_STAGES(REG_ANSWER_STAGES)) u_cap_slice (
    .clk, .rst_n(core_rst_n[6]),
    .decoder_req(cap_req), .decoder_we(slice_we), .decoder_addr(slice_addr), .decoder_wdata(slice_wdata),
    .decoder_ack(cap_ack), .decoder_rdata(cap_rdata), .decoder_status(cap_status),
    .unit_req(cap_unit_req), .unit_we(cap_unit_we), .unit_addr(cap_unit_addr), .unit_wdata(cap_unit_wdata),
    .unit_ack(cap_unit_ack), .unit_rdata(cap_unit_rdata), .unit_status(cap_unit_status)
  );

  // TRANSMIT AND CORE CLOCK
  tx_side u_tx (
    .edge_clk, .phase_ref, .pll_lock(core_pll_lock), .board_rst_n(rst_n),
    .clk, .core_rst_n,
    .tl_run(tx_run), .tl_sample_start(tx_sample_start), .tl_index({24'd0, tx_index}),
    .out_valid, .out_index, .out_address, .out_data,
    .reg_req(tx_unit_req), .reg_we(tx_unit_we), .reg_addr(tx_unit_addr), .reg_wdata(tx_unit_wdata),
    .reg_ack(tx_unit_ack), .reg_rdata(tx_unit_rdata), .reg_status(tx_unit_status),
    .tx_a_clk, .tx_a_frame, .tx_a_data, .tx_b_clk, .tx_b_frame, .tx_b_data
  );

  // RECEIVE
  rx_side u_rx (
    .rx_a_clk, .rx_a_frame, .rx_a_data, .rx_b_clk, .rx_b_frame, .rx_b_data,
    .clk, .rst_n(core_rst_n[2]), .group_rst_n(core_rst_n[9:8]),
    .tl_run, .tl_sample_start, .tl_index,
    .port_valid, .port_index, .port_data, .port_live,
    .reg_req(rx_unit_req), .reg_we(rx_unit_we), .reg_addr(rx_unit_addr), .reg_wdata(rx_unit_wdata),
    .reg_ack(rx_unit_ack), .reg_rdata(rx_unit_rdata), .reg_status(rx_unit_status)
  );

  // BEAM PROCESSING
  korat_core u_core (
    .clk, .rst_n({core_rst_n[13:10], core_rst_n[5:3]}), .frame_sync,
    .tl_run, .tl_index, .tl_sample_start, .tx_run, .tx_sample_start, .tx_index,
    .port_valid, .port_index, .port_data, .port_live,
    .out_valid, .out_index, .out_address, .out_data,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata, .m_status,
    .rx_req, .tx_req, .cap_req, .slice_we, .slice_addr, .slice_wdata,
    .rx_ack, .rx_rdata, .rx_status, .tx_ack, .tx_rdata, .tx_status,
    .cap_ack, .cap_rdata, .cap_status
  );

  // USB PLL
  // 60 MHz in and out, VCO 600 MHz (1.667 ns). The bridge runs on CLKOS. In the
  // hardware its phase moves the bridge edge at the I/O registers 1.5 to 3.4 ns
  // ahead of where the pin clock would put it, as the USB FIFO bus budget
  // derives. The reference reaches CLKI over the primary clock network. The
  // simulation has none of those delays, so it takes a 2.5 ns lag instead,
  // which gives the same cycle relation between the bridge edge and the chip.
`ifdef SYNTHESIS
  localparam int USB_PHASE_CPHASE = 16;
  localparam int USB_PHASE_FPHASE = 4;
`else
  localparam int USB_PHASE_CPHASE = 10;
  localparam int USB_PHASE_FPHASE = 4;
`endif

  logic bridge_clk, usb_pll_lock, usb_pll_feedback;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "60", FREQUENCY_PIN_CLKOP = "60", FREQUENCY_PIN_CLKOS = "60" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"), .PLL_LOCK_MODE(0),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(USB_PHASE_CPHASE), .CLKOS_FPHASE(USB_PHASE_FPHASE)
  ) u_usb_pll (
    .CLKI(usb_clk), .CLKFB(usb_pll_feedback), .CLKOP(), .CLKOS(bridge_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(usb_pll_lock),
    .CLKINTFB(usb_pll_feedback)
  );

  // USB INPUT DELAYS
  // SCLK_ZEROHOLD in front of every input register, which the budget needs
  // for hold against the chip's 0 ns minimum output time.
  logic [7:0] usb_d_delayed;
  logic       usb_rxf_delayed, usb_txe_delayed;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_usb_d_delay
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay (.A(usb_d[bit_index]), .Z(usb_d_delayed[bit_index]));
  end

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_rxf_delay (.A(usb_rxf_n), .Z(usb_rxf_delayed));
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_txe_delay (.A(usb_txe_n), .Z(usb_txe_delayed));

  // HOST BRIDGE
  logic [7:0]  usb_d_out;
  logic        usb_d_oe;
  logic        off_go, off_answer_valid, off_word_valid, off_word_take, off_end;
  logic [2:0]  off_answer, off_end_status;
  logic [63:0] off_word;
  logic        off_rst_n;

  usb_bridge u_bridge (
    .usb_clk, .clk(bridge_clk), .pll_lock(usb_pll_lock),
    .usb_d_in(usb_d_delayed), .usb_d_out, .usb_d_oe,
    .usb_rxf_n(usb_rxf_delayed), .usb_txe_n(usb_txe_delayed), .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .core_clk(clk), .core_rst_n(core_rst_n[7]), .board_rst_n(rst_n), .sdram_rst_n, .usb_rst_n(), .off_rst_n,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata, .m_status,
    .off_go, .off_answer_valid, .off_answer,
    .off_word, .off_word_valid, .off_word_take, .off_end, .off_end_status
  );

  assign usb_d = usb_d_oe ? usb_d_out : 8'hzz;

  // TRACE CAPTURE AND SDRAM
  logic        capture_running;
  logic        cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_dqm;
  logic [1:0]  cmd_ba;
  logic [11:0] cmd_a;
  logic [63:0] sd_dq_out, sd_dq_in;
  logic [3:0]  sd_dq_oe;

  capture u_capture (
    .clk, .rst_n(core_rst_n[6]),
    .reg_req(cap_unit_req), .reg_we(cap_unit_we), .reg_addr(cap_unit_addr), .reg_wdata(cap_unit_wdata),
    .reg_ack(cap_unit_ack), .reg_rdata(cap_unit_rdata), .reg_status(cap_unit_status),
    .port_valid, .port_index, .port_data, .out_valid, .out_index, .out_data,
    .trig_in, .trig_out,
    .sdram_clk, .sdram_rst_n,
    .sd_cke(cmd_cke), .sd_cs_n(cmd_cs_n), .sd_ras_n(cmd_ras_n), .sd_cas_n(cmd_cas_n),
    .sd_we_n(cmd_we_n), .sd_ba(cmd_ba), .sd_a(cmd_a), .sd_dqm(cmd_dqm),
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .phase_select(sdram_phase_select), .phase_dir(sdram_phase_dir), .phase_step(sdram_phase_step),
    .phase_load(sdram_phase_load), .write_window(sdram_write_window), .read_window(sdram_read_window),
    .usb_clk(bridge_clk), .usb_rst_n(off_rst_n), .off_go, .off_word_take,
    .off_answer_valid, .off_answer, .off_word, .off_word_valid, .off_end, .off_end_status
  );

  cap_pins u_sdram_pins (
    .clk(sdram_clk), .dq_clk(sdram_dq_clk), .rst_n(sdram_rst_n),
    .write_window(sdram_write_window), .read_window(sdram_read_window),
    .cke(cmd_cke), .cs_n(cmd_cs_n), .ras_n(cmd_ras_n), .cas_n(cmd_cas_n), .we_n(cmd_we_n),
    .ba(cmd_ba), .a(cmd_a), .dqm(cmd_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in),
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq
  );

  assign capture_running = trig_out;

  // STATUS LIGHTS
  // Four stages, so the sources are not pulled to the pins in the far corner. With two, the
  // receive live flags sat by the lights, 13.48 ns of route from their load enable (seed 65 of
  // runs/022). The core clock is held through a core reset, so every stage is cleared at once,
  // by the inverse DFT's copy, whose loads sit on the right towards the pins. Every source is
  // still low for cycles after the release, so the edge on which a stage leaves reset is free.
  logic [3:0] led_stage [3];

  always_ff @(posedge clk or negedge core_rst_n[5])
    if (!core_rst_n[5]) begin
      led_stage[0] <= '0;
      led_stage[1] <= '0;
      led_stage[2] <= '0;
      led          <= '0;
    end else begin
      led_stage[0] <= {capture_running, port_live[1], port_live[0], tl_run};
      led_stage[1] <= led_stage[0];
      led_stage[2] <= led_stage[1];
      led          <= led_stage[2];
    end

endmodule
