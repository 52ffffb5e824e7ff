// Register access crossing from the bridge clock to the core clock, one access in flight.
module reg_xing
  import korat_pkg::*;
(
  // BRIDGE SIDE
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        start,            // one-cycle pulse, ignored while busy
  input  logic        start_we,
  input  logic [15:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,             // one-cycle pulse
  output logic [2:0]  done_status,
  output logic [31:0] done_rdata,
  output logic        core_in_reset,    // core reset seen in the bridge domain

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        m_req,
  output logic        m_we,
  output logic [15:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_ack,
  input  logic [31:0] m_rdata,
  input  logic [2:0]  m_status
);

  // HANDSHAKE LEVELS
  // The core clears its ready level on reset and sets it again only after it
  // has seen the request low, so a request from before the reset is never served.
  logic req_level;                      // bridge domain
  logic ack_level;                      // core domain
  logic ready_level;                    // core domain

  // REQUEST FIELDS
  // Loaded at the start of an access and held until the next one. They carry
  // no reset, so a bridge reset cannot change them while the core takes them.
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // ANSWER FIELDS
  // Written once per access before the acknowledge rises, and never reset,
  // so a core reset cannot change them while the bridge takes them.
  logic [2:0]  answer_status;
  logic [31:0] answer_rdata;

  // BRIDGE SIDE

  // CORE RESET AND READY SYNCHRONISERS
  // Both are cleared at once by the core reset, so the bridge never acts on a
  // ready level from before a core reset.
  (* async_reg = "true" *) logic core_run_meta, core_run_sync;
  (* async_reg = "true" *) logic ready_meta, ready_sync;
  (* async_reg = "true" *) logic ack_meta, ack_sync;
  logic ready_rst_n;

  assign ready_rst_n = usb_rst_n && core_rst_n;

  always_ff @(posedge usb_clk or negedge core_rst_n) begin
    if (!core_rst_n) {core_run_sync, core_run_meta} <= 2'b00;
    else             {core_run_sync, core_run_meta} <= {core_run_meta, 1'b1};
  end

  always_ff @(posedge usb_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) {ready_sync, ready_meta} <= 2'b00;
    else              {ready_sync, ready_meta} <= {ready_meta, ready_level};
  end

  // The acknowledge synchroniser resets high, so after a bridge reset no new
  // request rises until the core has dropped the acknowledge of an old one.
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) {ack_sync, ack_meta} <= 2'b11;
    else            {ack_sync, ack_meta} <= {ack_meta, ack_level};
  end

  // CORE VIEW
  // The clear of both synchronisers lands at any point of a bridge cycle, so
  // each is taken into one register that only the bridge reset clears, and
  // every bridge decision reads that register. Otherwise the flops of one
  // decision could see a core reset on different edges.
  logic core_running;
  logic core_ready;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) {core_ready, core_running} <= 2'b00;
    else            {core_ready, core_running} <= {ready_sync, core_run_sync};
  end

  assign core_in_reset = !core_running;

  // BRIDGE STATE
  typedef enum logic [1:0] {U_IDLE, U_PEND, U_WAIT} bridge_state_t;
  bridge_state_t bridge_state;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      bridge_state <= U_IDLE;
      req_level    <= 1'b0;
      done         <= 1'b0;
      done_status  <= ST_OK;
      done_rdata   <= '0;
    end else begin
      done <= 1'b0;
      unique case (bridge_state)
        U_IDLE: if (start) begin
          if (core_in_reset) begin
            done        <= 1'b1;
            done_status <= ST_IN_RESET;
            done_rdata  <= '0;
          end else begin
            bridge_state <= U_PEND;
          end
        end

        // wait for the core to be ready and the last access to be closed
        U_PEND: if (core_in_reset) begin
          bridge_state <= U_IDLE;
          done         <= 1'b1;
          done_status  <= ST_IN_RESET;
          done_rdata   <= '0;
        end else if (core_ready && !ack_sync) begin
          bridge_state <= U_WAIT;
          req_level    <= 1'b1;
        end

        // an acknowledge wins over a ready that fell in the same cycle
        U_WAIT: if (ack_sync) begin
          bridge_state <= U_IDLE;
          req_level    <= 1'b0;
          done         <= 1'b1;
          done_status  <= answer_status;
          done_rdata   <= answer_rdata;
        end else if (!core_ready) begin
          bridge_state <= U_IDLE;
          req_level    <= 1'b0;
          done         <= 1'b1;
          done_status  <= ST_IN_RESET;
          done_rdata   <= '0;
        end

        default: bridge_state <= U_IDLE;
      endcase
    end
  end

  always_ff @(posedge usb_clk) begin
    if (start && bridge_state == U_IDLE) begin
      hold_we    <= start_we;
      hold_addr  <= start_addr;
      hold_wdata <= start_wdata;
    end
  end

  // CORE SIDE

  // REQUEST SYNCHRONISER
  // Resets high, so a request level from before a core reset is seen as
  // present until the synchroniser shows it low.
  (* async_reg = "true" *) logic req_meta, req_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) {req_sync, req_meta} <= 2'b11;
    else             {req_sync, req_meta} <= {req_meta, req_level};
  end

  // CORE STATE
  typedef enum logic [1:0] {C_IDLE, C_BUSY, C_DONE} core_state_t;
  core_state_t core_state;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= C_IDLE;
      ready_level <= 1'b0;
      ack_level   <= 1'b0;
      m_req       <= 1'b0;
      m_we        <= 1'b0;
      m_addr      <= '0;
      m_wdata     <= '0;
    end else begin
      m_req <= 1'b0;
      unique case (core_state)
        C_IDLE: if (!ready_level) begin
          if (!req_sync) ready_level <= 1'b1;
        end else if (req_sync) begin
          core_state <= C_BUSY;
          m_req      <= 1'b1;
          m_we       <= hold_we;
          m_addr     <= hold_addr;
          m_wdata    <= hold_wdata;
        end

        C_BUSY: if (m_ack) begin
          core_state <= C_DONE;
          ack_level  <= 1'b1;
        end

        C_DONE: if (!req_sync) begin
          core_state <= C_IDLE;
          ack_level  <= 1'b0;
        end

        default: core_state <= C_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == C_BUSY && m_ack) begin
      answer_status <= m_status;
      answer_rdata  <= m_rdata;
    end
  end

endmodule
