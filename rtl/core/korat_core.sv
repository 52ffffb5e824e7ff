// Core-domain beam processing path with the timeline and the register decoder.
module korat_core
  import korat_pkg::PORTS, korat_pkg::PORT_W, korat_pkg::BEAM_W, korat_pkg::DSUM_W, korat_pkg::BEAM_TAP_LIMIT;
#(
  parameter int LANES     = korat_pkg::LANES,
  parameter int TAP_LIMIT = korat_pkg::TAP_LIMIT
) (
  input  logic                  clk,
  input  logic [6:0]            rst_n,            // forward DFT, control, inverse DFT, taps, stream maps, lanes, stream maps
  input  logic                  frame_sync,

  // TIMELINE
  output logic                  tl_run,
  output logic [31:0]           tl_index,
  output logic                  tl_sample_start,
  output logic                  tx_run,
  output logic                  tx_sample_start,
  output logic [7:0]            tx_index,

  // PORT STREAM FROM RECEIVE
  input  logic                  port_valid,
  input  logic [31:0]           port_index,
  input  logic [PORTS*PORT_W-1:0] port_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            port_live,    // applied already, kept for the testbench probe
  /* verilator lint_on UNUSEDSIGNAL */

  // OUTPUT STREAM TO TRANSMIT
  output logic                  out_valid,
  output logic [31:0]           out_index,
  output logic [3:0]            out_address,      // copy of the low index bits, for the output buffer
  output logic [PORTS*PORT_W-1:0] out_data,

  // REGISTER MASTER FROM THE BRIDGE CROSSING
  input  logic                  m_req,
  input  logic                  m_we,
  input  logic [15:0]           m_addr,
  input  logic [31:0]           m_wdata,
  output logic                  m_ack,
  output logic [31:0]           m_rdata,
  output logic [2:0]            m_status,

  // REGISTER SLICES OUTSIDE THE CORE
  output logic                  rx_req,
  output logic                  tx_req,
  output logic                  cap_req,
  output logic                  slice_we,
  output logic [15:0]           slice_addr,
  output logic [31:0]           slice_wdata,
  input  logic                  rx_ack,
  input  logic [31:0]           rx_rdata,
  input  logic [2:0]            rx_status,
  input  logic                  tx_ack,
  input  logic [31:0]           tx_rdata,
  input  logic [2:0]            tx_status,
  input  logic                  cap_ack,
  input  logic [31:0]           cap_rdata,
  input  logic [2:0]            cap_status
);

  logic [2:0]               tl_slot;
  logic                     tl_frame_start;
  logic [31:0]              tl_frame_count;
  logic                     fs_error;
  logic                     fs_error_clear;

  logic                     beam_valid;
  logic [31:0]              beam_index, beam_index_copy;
  logic [PORTS*BEAM_W-1:0]  beam_data;

  logic                     dsum_valid;
  logic [31:0]              dsum_index;
  logic [PORTS*DSUM_W-1:0]  dsum_data;

  logic                     taps_req, taps_ack;
  logic [31:0]              taps_rdata;
  logic [2:0]               taps_status;

  logic                     engine_req, engine_we, engine_ack;
  logic [15:0]              engine_addr;
  logic [31:0]              engine_wdata, engine_rdata;
  logic [2:0]               engine_status;

  // TIMELINE
  timeline u_timeline (
    .clk, .rst_n(rst_n[1]), .frame_sync,
    .tl_run, .tl_slot, .tl_index, .tl_sample_start, .tl_frame_start, .tl_frame_count,
    .tx_run, .tx_sample_start, .tx_index,
    .fs_error, .fs_error_clear
  );

  // REGISTER DECODER
  core_regs #(
    .LANES(LANES), .TAP_LIMIT(TAP_LIMIT), .BEAM_TAP_LIMIT(BEAM_TAP_LIMIT)
  ) u_regs (
    .clk, .rst_n(rst_n[1]),
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata, .m_status,
    .tl_run, .tl_index, .tl_frame_count, .fs_error, .fs_error_clear,
    .taps_req, .rx_req, .tx_req, .cap_req,
    .slice_we, .slice_addr, .slice_wdata,
    .taps_ack, .taps_rdata, .taps_status,
    .rx_ack, .rx_rdata, .rx_status,
    .tx_ack, .tx_rdata, .tx_status,
    .cap_ack, .cap_rdata, .cap_status
  );

  reg_slice #(
    .REQUEST_STAGES(korat_pkg::REG_REQUEST_STAGES), .ANSWER_STAGES(korat_pkg::REG_ANSWER_STAGES)
  ) u_taps_slice (
    .clk, .rst_n(rst_n[1]),
    .decoder_req(taps_req), .decoder_we(slice_we), .decoder_addr(slice_addr), .decoder_wdata(slice_wdata),
    .decoder_ack(taps_ack), .decoder_rdata(taps_rdata), .decoder_status(taps_status),
    .unit_req(engine_req), .unit_we(engine_we), .unit_addr(engine_addr), .unit_wdata(engine_wdata),
    .unit_ack(engine_ack), .unit_rdata(engine_rdata), .unit_status(engine_status)
  );

  // PORT TO BEAM
  dft16 #(.INVERSE(0), .INDEX_COPY(1)) u_dft (
    .clk, .rst_n(rst_n[0]),
    .in_valid(port_valid), .in_index(port_index), .in_data(port_data),
    .out_valid(beam_valid), .out_index(beam_index), .out_index_copy(beam_index_copy),
    .out_data(beam_data)
  );

  // TAP ENGINE ARRIVAL REGISTERS
  // The engine takes the timeline and the beam stream one cycle late, from registers of its
  // own. The timeline and the DFT output registers sit by the units they also feed, and the
  // slot, bank and index reach every history port and multiplier. Both streams move by the
  // same cycle, so the engine sees the same relation between them.
  (* keep *) logic                    taps_run, taps_sample_start, taps_frame_start, taps_beam_valid;
  (* keep *) logic [2:0]              taps_slot;
  (* keep *) logic [31:0]             taps_index, taps_frame_count, taps_beam_index;
  (* keep *) logic [10:0]             taps_beam_index_copy;
  (* keep *) logic [PORTS*BEAM_W-1:0] taps_beam_data;

  always_ff @(posedge clk or negedge rst_n[3]) begin
    if (!rst_n[3]) begin
      taps_run          <= 1'b0;
      taps_sample_start <= 1'b0;
      taps_frame_start  <= 1'b0;
      taps_beam_valid   <= 1'b0;
    end else begin
      taps_run          <= tl_run;
      taps_sample_start <= tl_sample_start;
      taps_frame_start  <= tl_frame_start;
      taps_beam_valid   <= beam_valid;
    end
  end

  always_ff @(posedge clk) begin
    taps_slot            <= tl_slot;
    taps_index           <= tl_index;
    taps_frame_count     <= tl_frame_count;
    taps_beam_index      <= beam_index;
    taps_beam_index_copy <= beam_index_copy[10:0];
    taps_beam_data       <= beam_data;
  end

  // SPARSE TAPS
  tap_engine #(.LANES(LANES), .TAP_LIMIT(TAP_LIMIT)) u_taps (
    .clk, .rst_n(rst_n[3]), .map_rst_n({rst_n[6], rst_n[4]}), .lane_rst_n(rst_n[5]),
    .tl_run(taps_run), .tl_slot(taps_slot), .tl_index(taps_index), .tl_sample_start(taps_sample_start),
    .tl_frame_start(taps_frame_start), .tl_frame_count(taps_frame_count),
    .beam_valid(taps_beam_valid), .beam_index(taps_beam_index), .beam_index_copy(taps_beam_index_copy),
    .beam_index_ahead(beam_index_copy),
    .beam_data(taps_beam_data),
    .dsum_valid, .dsum_index, .dsum_data,
    .reg_req(engine_req), .reg_we(engine_we), .reg_addr(engine_addr), .reg_wdata(engine_wdata),
    .reg_ack(engine_ack), .reg_rdata(engine_rdata), .reg_status(engine_status),
    .list_pending()
  );

  // BEAM TO PORT
  // The copy holds the four address bits only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] out_index_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  dft16 #(.INVERSE(1), .INDEX_COPY(1), .COPY_W(4)) u_idft (
    .clk, .rst_n(rst_n[2]),
    .in_valid(dsum_valid), .in_index(dsum_index), .in_data(dsum_data),
    .out_valid, .out_index, .out_index_copy, .out_data
  );

  assign out_address = out_index_copy[3:0];

endmodule
