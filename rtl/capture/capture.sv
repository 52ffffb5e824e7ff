// Trace capture into the SDRAM rank and offload toward the USB bridge.
module capture
  import korat_pkg::*;
#(
  parameter int SDRAM_INIT_CYCLES    = 26624,
  parameter int SDRAM_REFRESH_CYCLES = 2000
) (
  // CORE DOMAIN
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic [2:0]              reg_status,

  input  logic                    port_valid,
  input  logic [31:0]             port_index,
  input  logic [PORTS*PORT_W-1:0] port_data,
  input  logic                    out_valid,
  input  logic [31:0]             out_index,
  input  logic [PORTS*PORT_W-1:0] out_data,

  input  logic                    trig_in,    // pin, asynchronous
  output logic                    trig_out,

  // SDRAM DOMAIN
  input  logic                    sdram_clk,
  input  logic                    sdram_rst_n,

  output logic                    sd_cke,
  output logic                    sd_cs_n,
  output logic                    sd_ras_n,
  output logic                    sd_cas_n,
  output logic                    sd_we_n,
  output logic [1:0]              sd_ba,
  output logic [11:0]             sd_a,
  output logic                    sd_dqm,
  output logic [63:0]             sd_dq_out,
  output logic [3:0]              sd_dq_oe,
  input  logic [63:0]             sd_dq_in,

  // DQ CLOCK PHASE
  output logic [1:0]              phase_select,
  output logic                    phase_dir,
  output logic                    phase_step,
  output logic                    phase_load,
  output logic [2:0]              write_window,
  output logic [2:0]              read_window,

  // USB BRIDGE DOMAIN
  input  logic                    usb_clk,
  input  logic                    usb_rst_n,

  input  logic                    off_go,
  output logic                    off_answer_valid,
  output logic [2:0]              off_answer,
  output logic [63:0]             off_word,
  output logic                    off_word_valid,
  input  logic                    off_word_take,
  output logic                    off_end,
  output logic [2:0]              off_end_status
);

  localparam int CAPTURE_ADDR = 11;   // 2,048 words, eight DP16KD
  localparam int OFFLOAD_ADDR = 9;    // 512 words, two DP16KD

  // CORE SIDE
  logic [4:0]  select [12];
  logic [3:0]  count;
  logic [31:0] length, first_index;
  logic        start, stop, started, finished, word_valid;
  logic [63:0] word_data;
  logic        cap_flush, cap_push, cap_full, cap_busy_core;
  logic [63:0] cap_data_core;
  logic        sdram_ready;
  logic        off_req, off_ack, off_refused;
  logic [22:0] off_start_core;
  logic [23:0] off_length_core;
  logic [4:0]  phase_setting, phase_in_step;
  logic        phase_moving, phase_in_force, dq_idle;
  logic [2:0]  reset_count;
  logic        mem_req, mem_ack;
  logic [1:0]  mem_passes;
  logic [22:0] mem_base;
  logic [23:0] mem_length;
  logic [30:0] mem_seed;
  logic [1:0]  mem_index;
  logic [31:0] mem_value [3];

  cap_rows u_rows (
    .clk, .rst_n,
    .port_valid, .port_index, .port_data,
    .out_valid, .out_index, .out_data,
    .select, .count, .length, .start, .stop,
    .started, .first_index, .finished, .word_valid, .word_data
  );

  cap_core u_core (
    .clk, .rst_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .trig_in, .trig_out,
    .select, .count, .length, .start, .stop,
    .started, .first_index, .finished, .word_valid, .word_data,
    .fifo_flush(cap_flush), .fifo_push(cap_push), .fifo_data(cap_data_core),
    .fifo_full(cap_full), .fifo_busy(cap_busy_core),
    .sdram_ready,
    .off_req, .off_ack, .off_refused,
    .off_start_q(off_start_core), .off_length_q(off_length_core),
    .phase_setting, .phase_step(phase_in_step), .phase_moving, .phase_in_force,
    .mem_req, .mem_ack, .mem_passes, .mem_base, .mem_length, .mem_seed, .mem_index, .mem_value
  );

  cap_phase u_phase (
    .clk, .setting(phase_setting), .dq_idle, .reset_count,
    .step(phase_in_step), .moving(phase_moving), .in_force(phase_in_force),
    .phase_select, .phase_dir, .phase_step, .phase_load, .write_window, .read_window
  );

  // CAPTURE FIFO
  logic        cap_valid, cap_take, cap_busy_sdram;
  logic [63:0] cap_data_sdram;
  logic [CAPTURE_ADDR:0] cap_free;
  logic        cap_peer_core, cap_peer_sdram;

  cap_xfifo #(.WIDTH(64), .ADDR(CAPTURE_ADDR)) u_capture_fifo (
    .w_clk(clk), .w_rst_n(rst_n), .w_flush(cap_flush),
    .w_push(cap_push), .w_data(cap_data_core), .w_full(cap_full), .w_free(cap_free),
    .w_busy(cap_busy_core), .w_peer(cap_peer_core),
    .r_clk(sdram_clk), .r_rst_n(sdram_rst_n), .r_flush(1'b0),
    .r_take(cap_take), .r_data(cap_data_sdram), .r_valid(cap_valid),
    .r_busy(cap_busy_sdram), .r_peer(cap_peer_sdram)
  );

  // SDRAM SIDE
  logic        off_push, off_busy_sdram, off_full, off_load;
  logic [63:0] off_data_sdram;
  logic [OFFLOAD_ADDR:0] off_free;
  logic [22:0] job_start;
  logic [23:0] job_length;
  logic        test_write, test_read, test_load, test_cancel, test_take, check_valid;
  logic [63:0] test_word, check_data;

  cap_sdram #(
    .INIT_CYCLES(SDRAM_INIT_CYCLES), .REFRESH_CYCLES(SDRAM_REFRESH_CYCLES), .FREE_W(OFFLOAD_ADDR + 1)
  ) u_sdram (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .ready(sdram_ready),
    .cap_valid, .cap_data(cap_data_sdram), .cap_take, .cap_busy_in(cap_busy_sdram),
    .off_push, .off_data(off_data_sdram), .off_free, .off_busy_in(off_busy_sdram),
    .off_load_in(off_load), .off_start(job_start), .off_length(job_length),
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .test_write, .test_read, .test_load, .test_cancel, .test_base(mem_base), .test_length(mem_length),
    .test_word, .test_take, .check_valid, .check_data,
    .dq_idle, .reset_count
  );

  cap_memtest u_memtest (
    .clk(sdram_clk), .rst_n(sdram_rst_n),
    .req(mem_req), .ack(mem_ack), .passes(mem_passes), .base(mem_base), .length(mem_length), .seed(mem_seed),
    .test_write, .test_read, .test_load, .test_cancel, .test_word, .test_take, .check_valid, .check_data,
    .result_index(mem_index), .result_group(mem_value)
  );

  // OFFLOAD FIFO
  logic        of_take, of_valid, of_busy_usb, of_peer_usb, of_flush;
  logic [63:0] of_data_usb;

  cap_xfifo #(.WIDTH(64), .ADDR(OFFLOAD_ADDR)) u_offload_fifo (
    .w_clk(sdram_clk), .w_rst_n(sdram_rst_n), .w_flush(1'b0),
    .w_push(off_push), .w_data(off_data_sdram), .w_full(off_full), .w_free(off_free),
    .w_busy(off_busy_sdram), .w_peer(off_load),
    .r_clk(usb_clk), .r_rst_n(usb_rst_n), .r_flush(of_flush),
    .r_take(of_take), .r_data(of_data_usb), .r_valid(of_valid),
    .r_busy(of_busy_usb), .r_peer(of_peer_usb)
  );

  // BRIDGE SIDE
  cap_offload u_offload (
    .clk(usb_clk), .rst_n(usb_rst_n),
    .off_go, .off_answer_valid, .off_answer, .off_word, .off_word_valid, .off_word_take,
    .off_end, .off_end_status,
    .core_rst_n(rst_n), .core_req(off_req), .core_ack(off_ack), .core_refused(off_refused),
    .core_start(off_start_core), .core_length(off_length_core),
    .fifo_flush(of_flush), .fifo_take(of_take), .fifo_data(of_data_usb), .fifo_valid(of_valid),
    .fifo_busy(of_busy_usb), .fifo_peer(of_peer_usb),
    .job_start, .job_length
  );

  logic unused;
  assign unused = ^{cap_free, cap_peer_core, cap_peer_sdram, off_full};

endmodule
