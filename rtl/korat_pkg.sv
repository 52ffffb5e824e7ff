// Sizes and codes shared by every core unit.
package korat_pkg;

  // SIZES
  localparam int PORTS          = 16;
  localparam int SLOTS          = 6;
  localparam int LANES          = 9;
  localparam int TAP_LIMIT      = 104;
  localparam int BEAM_TAP_LIMIT = 12;

  // Update lines of three or more stages in distributed RAM, or with TAP_FLOP_LINES in
  // flip-flops.
`ifdef TAP_FLOP_LINES
  localparam bit TAP_RAM_LINES  = 1'b0;
`else
  localparam bit TAP_RAM_LINES  = 1'b1;
`endif
  localparam int DELAY_MAX      = 1536;
  localparam int HISTORY_DEPTH  = 2048;
  localparam int MARKER_PERIOD  = 256;
  localparam int EBUF_OFFSET    = 8;
  localparam int LATENCY        = 24;
  localparam int FS_OFFSET      = 4;
  localparam int RESET_COPIES   = 14;

  // REGISTER BUS
  localparam int REG_REQUEST_STAGES = 1;    // slice stages from the decoder to a unit
  localparam int REG_ANSWER_STAGES  = 1;    // slice stages from a unit back to the decoder
  localparam int REG_UNIT_LIMIT     = 16;   // cycles from req to ack at a unit

  // WIDTHS
  localparam int PORT_W  = 24;   // {I[11:0], Q[11:0]}
  localparam int BEAM_W  = 26;   // {I[12:0], Q[12:0]}
  localparam int DSUM_W  = 36;   // {I[17:0], Q[17:0]}
  localparam int GAIN_W  = 18;
  localparam int STEP_W  = 24;
  localparam int RAMP_W  = 18;
  localparam int DELAY_W = 11;
  localparam int ACC_W   = 40;
  localparam int GACC_W  = 34;

  // FRAME WORDS
  localparam logic [23:0] FRAME_NORMAL = 24'hFFF000;
  localparam logic [23:0] FRAME_MARKER = 24'hFF0000;

  // REGISTER STATUS
  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_BAD_ADDRESS = 3'd1;
  localparam logic [2:0] ST_IN_RESET    = 3'd2;
  localparam logic [2:0] ST_REFUSED     = 3'd3;

  localparam logic [31:0] ID_VALUE      = 32'h4B4D4345;
  localparam logic [31:0] VERSION_VALUE = 32'h00020600;

endpackage
