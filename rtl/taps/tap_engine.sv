// Sparse tap engine: beam history, tap lanes, partial sums and destination reduction.
module tap_engine #(
  parameter int LANES     = korat_pkg::LANES,
  parameter int TAP_LIMIT = korat_pkg::TAP_LIMIT
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              tl_run,
  input  logic [2:0]        tl_slot,
  input  logic [31:0]       tl_index,
  input  logic              tl_sample_start,
  input  logic              tl_frame_start,
  input  logic [31:0]       tl_frame_count,

  input  logic              beam_valid,
  input  logic [31:0]       beam_index,
  input  logic [31:0]       beam_index_copy,   // same value, from a register of its own
  input  logic [16*26-1:0]  beam_data,

  output logic              dsum_valid,
  output logic [31:0]       dsum_index,
  output logic [16*36-1:0]  dsum_data,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic [2:0]        reg_status,

  output logic              list_pending
);

  localparam int STREAMS    = 2 * LANES;
  localparam int ROUND_BIAS = 1 << 13;
  localparam int POSITIONS  = LANES * 12;
  localparam int TREE_W     = 34 + $clog2(STREAMS) + 1;
  localparam int TREE_LAT   = $clog2(STREAMS + 1) - 2;   // registered tree levels

  initial begin
    assert (TAP_LIMIT <= POSITIONS) else $fatal(1, "TAP_LIMIT exceeds the tap positions");
  end

  // LIST CONTROL
  logic                   active;
  logic [31:0]            swap_index, swap_index_prev;
  logic [2*POSITIONS-1:0] valid_flags;
  logic [STREAMS-1:0]     table_we;
  logic [3:0]             table_waddr;
  logic [116:0]           table_wdata;
  logic [31:0]            port_we;
  logic [3:0]             port_waddr;
  logic [10:0]            port_wdata;
  logic                   map_we;
  logic [3:0]             map_waddr;
  logic [STREAMS*4-1:0]   local_wdata;
  logic [STREAMS*3-1:0]   bin_we;
  logic [STREAMS*3-1:0]   bin_waddr;
  logic [STREAMS*3-1:0]   bin_wdata;

  tap_list #(.LANES(LANES)) u_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .tl_run          (tl_run),
    .tl_frame_start  (tl_frame_start),
    .tl_index        (tl_index),
    .tl_frame_count  (tl_frame_count),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .shadow_busy     (list_pending),
    .active          (active),
    .swap_index      (swap_index),
    .swap_index_prev (swap_index_prev),
    .valid_flags     (valid_flags),
    .table_we        (table_we),
    .table_waddr     (table_waddr),
    .table_wdata     (table_wdata),
    .port_we         (port_we),
    .port_waddr      (port_waddr),
    .port_wdata      (port_wdata),
    .map_we          (map_we),
    .map_waddr       (map_waddr),
    .local_wdata     (local_wdata),
    .bin_we          (bin_we),
    .bin_waddr       (bin_waddr),
    .bin_wdata       (bin_wdata)
  );

  // BEAM CAPTURE
  // The list bank and gain ramp position of an index are fixed here, when the index arrives, so
  // the bank select travels with the sample rather than with the swap time.
  logic        write_en;
  logic [10:0] history_count;
  logic        next_fresh, next_bank, next_load;
  logic [31:0] next_index;
  logic [18:0] next_elapsed;
  logic [10:0] next_count;

  logic [31:0] since_swap, since_prev, since;
  logic        old_list;

  // The bank decision and the issue address take the index copy, because the index register
  // sits by the history write ports and is too far away for a subtraction in the same cycle.
  assign since_swap = beam_index_copy - swap_index;
  assign since_prev = beam_index_copy - swap_index_prev;
  assign old_list   = since_swap[31];
  assign since      = old_list ? since_prev : since_swap;

  assign write_en = beam_valid && tl_run;

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      next_index   <= beam_index;
      next_bank    <= active ^ old_list;
      next_load    <= since == '0;
      next_elapsed <= since[31] ? '0 : since[30:18] != '0 ? 19'h40000 : since[18:0];
      next_count   <= history_count == 11'h7FF ? history_count : history_count + 11'd1;
    end
  end

  // SLOT CONTROL
  // A sample written in period P is processed in period P + 1. Slot 0 reads its tables and
  // presents its history address in tl_slot 0, after the write at the end of P.
  logic        job_valid, job_bank, job_load, job_part, next_part;
  logic [31:0] job_index;
  logic [18:0] job_elapsed;
  logic [10:0] job_count;
  logic        slot_zero;

  assign slot_zero = tl_sample_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= '0;
      next_fresh    <= 1'b0;
      job_valid     <= 1'b0;
      next_part     <= 1'b0;
    end else begin
      if (!tl_run) history_count <= '0;
      else if (beam_valid && history_count != 11'h7FF) history_count <= history_count + 11'd1;

      if (slot_zero) begin
        job_valid  <= next_fresh && tl_run;
        next_fresh <= beam_valid && tl_run;
        if (next_fresh) next_part <= ~next_part;
      end else if (beam_valid && tl_run) begin
        next_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_zero) begin
      job_index   <= next_index;
      job_bank    <= next_bank;
      job_load    <= next_load;
      job_elapsed <= next_elapsed;
      job_count   <= next_count;
      job_part    <= next_part;
    end
  end

  // stage 0 takes the captured sample directly in slot 0
  logic        s0_valid, s0_load, s0_part;
  logic [2:0]  s0_slot;
  logic [31:0] s0_index;
  logic [18:0] s0_elapsed;
  logic [10:0] s0_count;

  assign s0_valid   = tl_run && (slot_zero ? next_fresh : job_valid);
  assign s0_slot    = tl_slot;
  assign s0_load    = slot_zero ? next_load    : job_load;
  assign s0_part    = slot_zero ? next_part    : job_part;
  assign s0_index   = slot_zero ? next_index   : job_index;
  assign s0_elapsed = slot_zero ? next_elapsed : job_elapsed;
  assign s0_count   = slot_zero ? next_count   : job_count;

  // The stage 0 table addresses reach about two thousand RAM read pins. Their value for the next
  // cycle is formed here and registered again in every multiplier and history port.
  logic        early_bank;
  logic [2:0]  early_slot;
  logic [10:0] early_index;
  logic        s0_bank;

  always_comb begin
    early_slot = tl_slot == 3'd5 ? 3'd0 : tl_slot + 3'd1;
    if (tl_slot == 3'd5) begin
      early_bank  = beam_valid ? active ^ old_list : next_bank;
      early_index = beam_valid ? beam_index_copy[10:0] : next_index[10:0];
    end else if (slot_zero) begin
      early_bank  = next_bank;
      early_index = next_index[10:0];
    end else begin
      early_bank  = job_bank;
      early_index = job_index[10:0];
    end
  end

  always_ff @(posedge clk) s0_bank <= early_bank;

  // stage pipeline, 1 to 7
  logic        stage_valid [1:7];
  logic [2:0]  stage_slot  [1:7];
  logic        stage_part  [1:7];
  logic        stage_bank  [1:7];
  logic [31:0] stage_index [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) stage_valid[k] <= 1'b0;
    end else begin
      stage_valid[1] <= s0_valid;
      for (int k = 2; k <= 7; k++) stage_valid[k] <= stage_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1]  <= s0_slot;
    stage_part[1]  <= s0_part;
    stage_bank[1]  <= s0_bank;
    stage_index[1] <= s0_index;
    for (int k = 2; k <= 7; k++) begin
      stage_slot[k]  <= stage_slot[k-1];
      stage_part[k]  <= stage_part[k-1];
      stage_bank[k]  <= stage_bank[k-1];
      stage_index[k] <= stage_index[k-1];
    end
  end

  // READOUT CONTROL
  // Readout of a sample starts once the update of slot 5 has reached the readout copies, which
  // is one cycle after the update itself, and runs six steps, one bin per tree per step. The
  // multipliers register the next step themselves.
  logic        read_valid, read_bank, read_part;
  logic [2:0]  read_step;
  logic [31:0] read_index;
  logic        read_start;
  logic        early_read_valid, early_read_bank, early_read_part;
  logic [2:0]  early_read_step;

  assign read_start = stage_valid[7] && stage_slot[7] == 3'd5;

  always_comb begin
    early_read_valid = read_valid && read_step != 3'd5;
    early_read_step  = read_step + 3'd1;
    early_read_bank  = read_bank;
    early_read_part  = read_part;
    if (read_start) begin
      early_read_valid = 1'b1;
      early_read_step  = '0;
      early_read_bank  = stage_bank[7];
      early_read_part  = stage_part[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= early_read_valid;
  end

  always_ff @(posedge clk) begin
    read_step <= early_read_step;
    read_bank <= early_read_bank;
    read_part <= early_read_part;
    if (read_start) read_index <= stage_index[7];
  end

  // HISTORY
  logic [32*26-1:0] history_q;

  tap_history u_history (
    .clk         (clk),
    .write_en    (write_en),
    .write_addr  (beam_index[10:0]),
    .write_data  (beam_data),
    .early_bank   (early_bank),
    .early_slot   (early_slot),
    .early_index  (early_index),
    .port_we     (port_we),
    .port_waddr  (port_waddr),
    .port_wdata  (port_wdata),
    .history_q   (history_q)
  );

  // TAP LANES
  logic [STREAMS*3*68-1:0] partial_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : tap_lane
    for (genvar side = 0; side < 2; side++) begin : mult
      localparam int K = lane * 2 + side;

      // Stream 0 carries the rounding bias of every destination in its never-written entries.
      tap_mult #(.BASE(K == 0 ? 34'(ROUND_BIAS) : '0)) u_mult (
        .clk          (clk),
        .table_we     (table_we[K]),
        .table_waddr  (table_waddr),
        .table_wdata  (table_wdata),
        .map_we       (map_we),
        .map_waddr    (map_waddr),
        .local_wdata  (local_wdata[K*4 +: 4]),
        .bin_we       (bin_we[K*3 +: 3]),
        .bin_waddr    (bin_waddr[K*3 +: 3]),
        .bin_wdata    (bin_wdata[K*3 +: 3]),
        .valid_flags  ({valid_flags[POSITIONS + K*6 +: 6], valid_flags[K*6 +: 6]}),
        .early_bank    (early_bank),
        .early_slot    (early_slot),
        .s0_valid     (s0_valid),
        .s0_load      (s0_load),
        .s0_part      (s0_part),
        .s0_count     (s0_count),
        .s0_elapsed   (s0_elapsed),
        .early_read_bank (early_read_bank),
        .early_read_step (early_read_step),
        .early_read_part (early_read_part),
        .history_side (history_q[side*16*26 +: 16*26]),
        .partial_q    (partial_q[K*3*68 +: 3*68])
      );
    end
  end

  // DESTINATION TREES
  logic [TREE_W-1:0] tree_sum [3][2];   // tree, component (0 = I, 1 = Q)

  for (genvar tree = 0; tree < 3; tree++) begin : reduce
    for (genvar part = 0; part < 2; part++) begin : component
      logic [STREAMS*34-1:0] terms;

      // Leaves go in replica order, so the lower levels add multipliers that read the same
      // history replicas and can be placed together.
      for (genvar leaf = 0; leaf < STREAMS; leaf++) begin : term
        localparam int K = 2 * (leaf % LANES) + leaf / LANES;
        assign terms[leaf*34 +: 34] = partial_q[(K*3 + tree)*68 + part*34 +: 34];
      end

      tap_tree #(.N(STREAMS), .W(34)) u_tree (
        .clk   (clk),
        .terms (terms),
        .sum   (tree_sum[tree][part])
      );
    end
  end

  // step of the bins leaving the trees
  logic        tree_valid [0:TREE_LAT];
  logic [2:0]  tree_step  [0:TREE_LAT];
  logic [31:0] tree_index [0:TREE_LAT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= TREE_LAT; k++) tree_valid[k] <= 1'b0;
    end else begin
      tree_valid[0] <= read_valid;
      for (int k = 1; k <= TREE_LAT; k++) tree_valid[k] <= tree_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    tree_step[0]  <= read_step;
    tree_index[0] <= read_index;
    for (int k = 1; k <= TREE_LAT; k++) begin
      tree_step[k]  <= tree_step[k-1];
      tree_index[k] <= tree_index[k-1];
    end
  end

  // ROUND, SATURATE AND COLLECT
  // The tree sum already holds the rounding bias, so rounding is a shift, and it shares a cycle
  // with the last tree level.
  function automatic logic [17:0] round_sum(input logic [TREE_W-15:0] shifted);
    if (!shifted[TREE_W-15] && shifted[TREE_W-16:17] != '0) return 18'h1FFFF;
    if (shifted[TREE_W-15] && ~shifted[TREE_W-16:17] != '0) return 18'h20000;
    return shifted[17:0];
  endfunction

  localparam int AT = TREE_LAT;   // tree output stage in the step pipe

  logic [17:0] rounded [3][2];

  always_comb begin
    for (int tree = 0; tree < 3; tree++) begin
      rounded[tree][0] = round_sum(tree_sum[tree][0][TREE_W-1:14]);
      rounded[tree][1] = round_sum(tree_sum[tree][1][TREE_W-1:14]);
    end
  end

  // bins of steps 0 to 4 wait here, step 5 goes straight to the output
  logic [35:0] collect [16];

  always_ff @(posedge clk) begin
    if (tree_valid[AT]) begin
      for (int tree = 0; tree < 3; tree++) begin
        for (int step = 0; step < 6; step++) begin
          if (tree * 6 + step < 16 && tree_step[AT] == 3'(step)) collect[tree*6 + step] <= {rounded[tree][0], rounded[tree][1]};
        end
      end
    end
  end

  // OUTPUT
  logic last_bin;
  assign last_bin = tree_valid[AT] && tree_step[AT] == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dsum_valid <= 1'b0;
    else        dsum_valid <= last_bin;
  end

  always_ff @(posedge clk) begin
    if (last_bin) begin
      for (int bin = 0; bin < 16; bin++) dsum_data[bin*36 +: 36] <= collect[bin];
      dsum_data[5*36 +: 36]  <= {rounded[0][0], rounded[0][1]};
      dsum_data[11*36 +: 36] <= {rounded[1][0], rounded[1][1]};
      dsum_index             <= tree_index[AT];
    end
  end

endmodule
