// Bridge-side offload: the answer to the host command, the word stream and its end status.
module cap_offload (
  input  logic        clk,
  input  logic        rst_n,

  // BRIDGE
  input  logic        off_go,
  output logic        off_answer_valid,
  output logic [2:0]  off_answer,
  output logic [63:0] off_word,
  output logic        off_word_valid,
  input  logic        off_word_take,
  output logic        off_end,
  output logic [2:0]  off_end_status,

  // CORE
  input  logic        core_rst_n,      // core reset, asynchronous
  output logic        core_req,
  input  logic        core_ack,        // unsynchronized
  input  logic        core_refused,    // stable while core_ack is up
  input  logic [22:0] core_start,
  input  logic [23:0] core_length,

  // OFFLOAD FIFO
  output logic        fifo_flush,
  output logic        fifo_take,
  input  logic [63:0] fifo_data,
  input  logic        fifo_valid,
  input  logic        fifo_busy,
  input  logic        fifo_peer,       // SDRAM side reset
  output logic [22:0] job_start,       // held while the flush runs
  output logic [23:0] job_length
);

  localparam logic [2:0] ANSWER_OK       = 3'd0;
  localparam logic [2:0] ANSWER_IN_RESET = 3'd2;
  localparam logic [2:0] ANSWER_REFUSED  = 3'd3;
  localparam logic [2:0] END_ABORTED     = 3'd5;

  typedef enum logic [2:0] {IDLE, ASK, FLUSH, STREAM, CLOSE} state_t;

  state_t      state;
  logic        core_up, core_running, ack_sync, go_pending, aborted, load;
  logic [23:0] to_load, to_send;

  cap_sync u_core (.clk, .rst_n(core_rst_n), .d(1'b1), .q(core_up));
  cap_sync u_ack  (.clk, .rst_n, .d(core_ack), .q(ack_sync));

  // CORE VIEW
  // The core reset clears core_up at any point of a bridge cycle, so one
  // register that only the offload reset clears takes it, and the answer and
  // state flops read that register. Otherwise one decision could split.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) core_running <= 1'b0;
    else        core_running <= core_up;

  // WORD REGISTER
  // The word on offer is a register, so a reset of the FIFO never changes a
  // word that the bridge has started to send. Words still due after an SDRAM
  // reset are zeros.
  assign load      = state == STREAM && to_load != '0 && (!off_word_valid || off_word_take) &&
                     (aborted || fifo_valid);
  assign fifo_take = load && !aborted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      off_word_valid <= 1'b0;
      off_word       <= '0;
    end else if (load) begin
      off_word_valid <= 1'b1;
      off_word       <= aborted ? '0 : fifo_data;
    end else if (off_word_take)
      off_word_valid <= 1'b0;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      core_req         <= 1'b0;
      go_pending       <= 1'b0;
      aborted          <= 1'b0;
      to_load          <= '0;
      to_send          <= '0;
      job_start        <= '0;
      job_length       <= '0;
      fifo_flush       <= 1'b0;
      off_answer_valid <= 1'b0;
      off_answer       <= ANSWER_OK;
      off_end          <= 1'b0;
      off_end_status   <= ANSWER_OK;
    end else begin
      fifo_flush       <= 1'b0;
      off_answer_valid <= 1'b0;
      off_end          <= 1'b0;
      if (off_go && state != IDLE) go_pending <= 1'b1;
      if (load) to_load <= to_load - 1'b1;
      if (off_word_valid && off_word_take) to_send <= to_send - 1'b1;

      case (state)
        // A command that meets the handshake after our own reset waits for it.
        IDLE:
          if (off_go || go_pending) begin
            if (fifo_peer || !core_running) begin
              go_pending       <= 1'b0;
              off_answer_valid <= 1'b1;
              off_answer       <= ANSWER_IN_RESET;
            end else if (fifo_busy)
              go_pending <= 1'b1;
            else begin
              go_pending <= 1'b0;
              core_req   <= 1'b1;
              state      <= ASK;
            end
          end
        ASK:
          if (!core_running) begin
            off_answer_valid <= 1'b1;
            off_answer       <= ANSWER_IN_RESET;
            core_req         <= 1'b0;
            state            <= CLOSE;
          end else if (ack_sync) begin
            off_answer_valid <= 1'b1;
            if (core_refused) begin
              off_answer <= ANSWER_REFUSED;
              core_req   <= 1'b0;
              state      <= CLOSE;
            end else begin
              off_answer <= ANSWER_OK;
              job_start  <= core_start;
              job_length <= core_length;
              to_load    <= core_length;
              to_send    <= core_length;
              aborted    <= 1'b0;
              fifo_flush <= 1'b1;
              state      <= FLUSH;
            end
          end
        FLUSH:
          if (fifo_peer) begin
            aborted <= 1'b1;
            state   <= STREAM;
          end else if (!fifo_busy && !fifo_flush)
            state <= STREAM;
        STREAM: begin
          if (fifo_peer) aborted <= 1'b1;
          if (to_send == '0 || (to_send == 24'd1 && off_word_valid && off_word_take)) begin
            off_end        <= 1'b1;
            off_end_status <= aborted || fifo_peer ? END_ABORTED : ANSWER_OK;
            core_req       <= 1'b0;
            state          <= CLOSE;
          end
        end
        default:
          if (!ack_sync) state <= IDLE;
      endcase
    end

endmodule
