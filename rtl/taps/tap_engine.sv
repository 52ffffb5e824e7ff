// Sparse tap engine: beam history, tap lanes, partial sums and the destination chain.
module tap_engine #(
  parameter int LANES     = korat_pkg::LANES,
  parameter int TAP_LIMIT = korat_pkg::TAP_LIMIT,
  parameter bit RAM_LINES = korat_pkg::TAP_RAM_LINES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        map_rst_n,   // core reset copies of the list's stream maps, lanes 0 to 4 and 5 to 8
  input  logic              lane_rst_n,  // core reset copy of the lane read control

  input  logic              tl_run,
  input  logic [2:0]        tl_slot,
  input  logic [31:0]       tl_index,
  input  logic              tl_sample_start,
  input  logic              tl_frame_start,
  input  logic [31:0]       tl_frame_count,

  input  logic              beam_valid,
  input  logic [31:0]       beam_index,
  input  logic [10:0]       beam_index_copy,   // history address bits, from a register of its own
  input  logic [31:0]       beam_index_ahead,  // beam_index of the next cycle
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
  localparam int SUM_W      = 34 + $clog2(STREAMS) + 1;   // sum of both chains, 39 or 40 bits
  localparam int SIDE_W     = 34 + $clog2(LANES) + 1;     // chain of one side, 38 or 39 bits

  initial begin
    assert (TAP_LIMIT <= POSITIONS) else $fatal(1, "TAP_LIMIT exceeds the tap positions");
  end

  // LIST CONTROL
  logic                   active;
  logic [31:0]            swap_index, swap_index_prev;
  logic [2*POSITIONS-1:0] valid_flags;
  logic [STREAMS-1:0]     table_we;
  logic [3:0]             table_waddr_central;
  logic [23:0]            table_wdata_central;
  logic [2:0]             table_part_central;
  logic [31:0]            port_we;
  logic [3:0]             port_waddr;
  logic [10:0]            port_wdata;
  logic                   map_we_central;
  logic [3:0]             map_waddr_central;
  logic [STREAMS*4-1:0]   local_wdata;
  logic [STREAMS*3-1:0]   bin_we;
  logic [STREAMS*3-1:0]   bin_waddr;
  logic [STREAMS*3-1:0]   bin_wdata;

  tap_list #(.LANES(LANES), .TAP_LIMIT(TAP_LIMIT)) u_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .map_rst_n       (map_rst_n),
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
    .table_waddr     (table_waddr_central),
    .table_wdata     (table_wdata_central),
    .table_part      (table_part_central),
    .port_we         (port_we),
    .port_waddr      (port_waddr),
    .port_wdata      (port_wdata),
    .map_we          (map_we_central),
    .map_waddr       (map_waddr_central),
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
  logic        old_list, decision_active;

  // The bank decision takes two cycles. The subtractions run on the index of the next cycle,
  // taken from the arrival register's source, so beam_valid only selects and saturates. The
  // decision therefore follows the list a cycle late, which no sample sees. A swap while the
  // timeline runs sets swap_index to the timeline index, and the sample in the cycle after it is
  // older than the new swap index and no older than the previous one, so the old list state and
  // the new give the same bank and ramp position. After a swap at the timeline start, no sample
  // arrives for 16 cycles.
  always_ff @(posedge clk) begin
    decision_active <= active;
    since_swap      <= beam_index_ahead - swap_index;
    since_prev      <= beam_index_ahead - swap_index_prev;
  end

  assign old_list = since_swap[31];
  assign since    = old_list ? since_prev : since_swap;

`ifndef SYNTHESIS
  logic [31:0] list_since_swap, list_since_prev, list_since;
  logic [31:0] ahead_q;

  assign list_since_swap = beam_index - swap_index;
  assign list_since_prev = beam_index - swap_index_prev;
  assign list_since      = list_since_swap[31] ? list_since_prev : list_since_swap;

  always @(posedge clk) ahead_q <= beam_index_ahead;

  // A wrong ahead index also moves the decision, so it is reported first.
  always @(posedge clk)
    if (beam_valid && (ahead_q != beam_index ||
                       ahead_q[10:0] != beam_index_copy))
      $fatal(1, "tap_engine: index %0d was not on beam_index_ahead a cycle before", beam_index);
    else if (beam_valid && ((active ^ list_since_swap[31]) != (decision_active ^ old_list) ||
                            list_since != since))
      $fatal(1, "tap_engine: index %0d takes another bank or ramp position from the decision registers", beam_index);
`endif

  assign write_en = beam_valid && tl_run;

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      next_index   <= beam_index;
      next_bank    <= decision_active ^ old_list;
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
  // cycle is formed here and registered in every lane pair and group of history ports, then again
  // in every multiplier and port, so the lanes and the history run one cycle behind this stage.
  logic        early_bank;
  logic [2:0]  early_slot;
  logic [10:0] early_index;
  logic        s0_bank;

  always_comb begin
    early_slot = tl_slot == 3'd5 ? 3'd0 : tl_slot + 3'd1;
    if (tl_slot == 3'd5) begin
      early_bank  = beam_valid ? decision_active ^ old_list : next_bank;
      early_index = beam_valid ? beam_index_copy : next_index[10:0];
    end else if (slot_zero) begin
      early_bank  = next_bank;
      early_index = next_index[10:0];
    end else begin
      early_bank  = job_bank;
      early_index = job_index[10:0];
    end
  end

  always_ff @(posedge clk) s0_bank <= early_bank;

  // stage pipeline, 1 to 9
  // The readout of lanes 0 and 1 starts as stage 9 holds slot 5, because their update takes slot
  // 5 in stage 8 and the copies take it two cycles later.
  localparam int READ_STAGE = 9;

  logic        stage_valid [1:READ_STAGE];
  logic [2:0]  stage_slot  [1:READ_STAGE];
  logic        stage_part  [1:READ_STAGE];
  logic        stage_bank  [1:READ_STAGE];
  logic [31:0] stage_index [1:READ_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= READ_STAGE; k++) stage_valid[k] <= 1'b0;
    end else begin
      stage_valid[1] <= s0_valid;
      for (int k = 2; k <= READ_STAGE; k++) stage_valid[k] <= stage_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1]  <= s0_slot;
    stage_part[1]  <= s0_part;
    stage_bank[1]  <= s0_bank;
    stage_index[1] <= s0_index;
    for (int k = 2; k <= READ_STAGE; k++) begin
      stage_slot[k]  <= stage_slot[k-1];
      stage_part[k]  <= stage_part[k-1];
      stage_bank[k]  <= stage_bank[k-1];
      stage_index[k] <= stage_index[k-1];
    end
  end

  // READOUT SEQUENCE
  // Lanes 0 and 1 read the bin maps of a sample two cycles after the update of its slot 5, and
  // their copies one cycle later, once that update has reached them. The sequence runs six steps,
  // channel c taking destination 6 c + step. Every later lane repeats it one cycle after the lane
  // before, from a register of its own that carries bank and part with the step.
  logic       read_start;
  logic       read_valid, read_bank, read_part;
  logic [2:0] read_step;
  logic       next_read_valid, next_read_bank, next_read_part;
  logic [2:0] next_read_step;

  assign read_start = stage_valid[READ_STAGE] && stage_slot[READ_STAGE] == 3'd5;

  always_comb begin
    next_read_valid = read_valid && read_step != 3'd5;
    next_read_step  = read_step + 3'd1;
    next_read_bank  = read_bank;
    next_read_part  = read_part;
    if (read_start) begin
      next_read_valid = 1'b1;
      next_read_step  = '0;
      next_read_bank  = stage_bank[READ_STAGE];
      next_read_part  = stage_part[READ_STAGE];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= next_read_valid;
  end

  always_ff @(posedge clk) begin
    read_step <= next_read_step;
    read_bank <= next_read_bank;
    read_part <= next_read_part;
  end

  // HISTORY
  localparam int HISTORY_COPIES = 3;   // lane l reads copy l * 3 / LANES

  logic [HISTORY_COPIES*32*26-1:0] history_q;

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
  // Each side has a chain of its own: multiplier m of a lane adds its copy output to the bus of
  // multiplier m of the lane before, so a multiplier's sums stay along its own DSP row and the
  // two chains meet once, after the last lane. Lane 0 hands its copy outputs to lane 1 directly,
  // so lanes 0 and 1 run in step and lane l (l > 0) runs its readout, and with it its
  // partial-sum update, l - 1 cycles after them.
  logic [5:0]          lane_control [LANES];      // {valid, bank, part, step} of the bin-map read
  logic [6*SIDE_W-1:0] lane_bus     [LANES][2];   // per side, channel * 2 + component (0 = I, 1 = Q)

  initial begin
    assert (LANES >= 2) else $fatal(1, "the chain needs two lanes");
  end

  // LANE GROUP WRITES
  // The slot control and the shared table and map writes go to one register per pair of lanes
  // and from there to one per lane or multiplier, so no register drives across the die into the
  // lane RAMs.
  localparam int GROUP_LANES = 2;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic         group_bank        [GROUPS];
  logic [2:0]   group_slot        [GROUPS];
  logic         group_valid       [GROUPS];
  logic         group_load        [GROUPS];
  logic         group_part        [GROUPS];
  logic [10:0]  group_count       [GROUPS];
  logic [18:0]  group_elapsed     [GROUPS];
  logic [3:0]   group_table_waddr [GROUPS];
  logic [23:0]  group_table_wdata [GROUPS];
  logic [2:0]   group_table_part  [GROUPS];
  logic         group_map_we      [GROUPS];
  logic [3:0]   group_map_waddr   [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : lane_group
    (* keep *) logic         issue_bank, issue_valid, issue_load, issue_part;
    (* keep *) logic [2:0]   issue_slot;
    (* keep *) logic [10:0]  issue_count;
    (* keep *) logic [18:0]  issue_elapsed;
    (* keep *) logic [3:0]   table_waddr;
    (* keep *) logic [23:0]  table_wdata;
    (* keep *) logic [2:0]   table_part;
    (* keep *) logic         map_we;
    (* keep *) logic [3:0]   map_waddr;

    always_ff @(posedge clk) begin
      issue_bank    <= early_bank;
      issue_slot    <= early_slot;
      issue_valid   <= s0_valid;
      issue_load    <= s0_load;
      issue_part    <= s0_part;
      issue_count   <= s0_count;
      issue_elapsed <= s0_elapsed;
      table_waddr <= table_waddr_central;
      table_wdata <= table_wdata_central;
      table_part  <= table_part_central;
      map_we      <= map_we_central;
      map_waddr   <= map_waddr_central;
    end

    assign group_bank[group]        = issue_bank;
    assign group_slot[group]        = issue_slot;
    assign group_valid[group]       = issue_valid;
    assign group_load[group]        = issue_load;
    assign group_part[group]        = issue_part;
    assign group_count[group]       = issue_count;
    assign group_elapsed[group]     = issue_elapsed;
    assign group_table_waddr[group] = table_waddr;
    assign group_table_wdata[group] = table_wdata;
    assign group_table_part[group]  = table_part;
    assign group_map_we[group]      = map_we;
    assign group_map_waddr[group]   = map_waddr;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : tap_lane
    localparam int SKEW = lane == 0 ? 0 : lane - 1;

    // READ CONTROL
    logic [5:0] control_in;
    logic       control_valid, control_bank, control_part;
    logic [2:0] control_step;

    if (lane < 2) begin : head
      assign control_in = {next_read_valid, next_read_bank, next_read_part, next_read_step};
    end else begin : link
      assign control_in = lane_control[lane - 1];
    end

    // The lanes span both sides of the die, so their flags take a reset copy of their own.
    always_ff @(posedge clk or negedge lane_rst_n) begin
      if (!lane_rst_n) control_valid <= 1'b0;
      else             control_valid <= control_in[5];
    end

    always_ff @(posedge clk) {control_bank, control_part, control_step} <= control_in[4:0];

    assign lane_control[lane] = {control_valid, control_bank, control_part, control_step};

    // CONFIGURATION WRITES
    // Two register stages from the list control, the shared writes through the lane group and
    // the lane's own through a register of their own. The table writes take a register per
    // multiplier, so each table is written from beside it. The shadow bank that they write is not
    // read before the swap, 64 cycles after the arm at least, apart from the free output words of
    // indices -8 to -1 after a core reset.
    localparam int GROUP = lane / GROUP_LANES;

    logic [1:0]   early_table_we;
    logic [7:0]   early_local_wdata;
    logic [5:0]   early_bin_we, early_bin_waddr, early_bin_wdata;
    logic [23:0]  early_valid;

    always_ff @(posedge clk) begin
      early_table_we    <= table_we[lane*2 +: 2];
      early_local_wdata <= local_wdata[lane*8 +: 8];
      early_bin_we      <= bin_we[lane*6 +: 6];
      early_bin_waddr   <= bin_waddr[lane*6 +: 6];
      early_bin_wdata   <= bin_wdata[lane*6 +: 6];
      early_valid       <= {valid_flags[POSITIONS + lane*12 +: 12], valid_flags[lane*12 +: 12]};
    end

    (* keep *) logic         config_map_we;
    (* keep *) logic [3:0]   config_map_waddr;
    logic [1:0]   config_table_we;
    logic [7:0]   config_local_wdata;
    logic [5:0]   config_bin_we, config_bin_waddr, config_bin_wdata;
    logic [23:0]  config_valid;   // {bank 1, bank 0} of both multipliers

    always_ff @(posedge clk) begin
      config_table_we    <= early_table_we;
      config_map_we      <= group_map_we[GROUP];
      config_map_waddr   <= group_map_waddr[GROUP];
      config_local_wdata <= early_local_wdata;
      config_bin_we      <= early_bin_we;
      config_bin_waddr   <= early_bin_waddr;
      config_bin_wdata   <= early_bin_wdata;
      config_valid       <= early_valid;
    end

    // MULTIPLIERS
    logic [3*68-1:0] copies [2];

    for (genvar side = 0; side < 2; side++) begin : mult
      localparam int K = lane * 2 + side;

      (* keep *) logic [3:0]  config_table_waddr;
      (* keep *) logic [23:0] config_table_wdata;
      (* keep *) logic [2:0]  config_table_part;

      always_ff @(posedge clk) begin
        config_table_waddr <= group_table_waddr[GROUP];
        config_table_wdata <= group_table_wdata[GROUP];
        config_table_part  <= group_table_part[GROUP];
      end

      // Stream 0 carries the rounding bias of every destination in its never-written entries.
      tap_mult #(.BASE(K == 0 ? 34'(ROUND_BIAS) : '0), .DELAY(SKEW + 1),
                .RAM_LINES(RAM_LINES)) u_mult (
        .clk             (clk),
        .table_we        (config_table_we[side]),
        .table_waddr     (config_table_waddr),
        .table_wdata     (config_table_wdata),
        .table_part      (config_table_part),
        .map_we          (config_map_we),
        .map_waddr       (config_map_waddr),
        .local_wdata     (config_local_wdata[side*4 +: 4]),
        .bin_we          (config_bin_we[side*3 +: 3]),
        .bin_waddr       (config_bin_waddr[side*3 +: 3]),
        .bin_wdata       (config_bin_wdata[side*3 +: 3]),
        .valid_flags     ({config_valid[12 + side*6 +: 6], config_valid[side*6 +: 6]}),
        .early_bank      (group_bank[GROUP]),
        .early_slot      (group_slot[GROUP]),
        .s0_valid        (group_valid[GROUP]),
        .s0_load         (group_load[GROUP]),
        .s0_part         (group_part[GROUP]),
        .s0_count        (group_count[GROUP]),
        .s0_elapsed      (group_elapsed[GROUP]),
        .early_read_bank (control_bank),
        .early_read_step (control_step),
        .early_read_part (control_part),
        .history_side    (history_q[(lane * HISTORY_COPIES / LANES * 32 + side*16)*26 +: 16*26]),
        .partial_q       (copies[side])
      );
    end

    // LANE SUMS
    for (genvar side = 0; side < 2; side++) begin : sum
      if (lane == 0) begin : first
        for (genvar term = 0; term < 6; term++) begin : pack
          assign lane_bus[lane][side][term*SIDE_W +: SIDE_W] = SIDE_W'($signed(copies[side][term*34 +: 34]));
        end
      end else begin : chain
        logic [SIDE_W-1:0] bus [6];

        always_ff @(posedge clk) begin
          for (int term = 0; term < 6; term++) begin
            bus[term] <= lane_bus[lane - 1][side][term*SIDE_W +: SIDE_W] + SIDE_W'($signed(copies[side][term*34 +: 34]));
          end
        end

        for (genvar term = 0; term < 6; term++) begin : pack
          assign lane_bus[lane][side][term*SIDE_W +: SIDE_W] = bus[term];
        end

`ifndef SYNTHESIS
        // A side bus one bit too narrow still passes most lists, because a wrapped sum often
        // saturates like the true one, so every hop is checked for overflow.
        always @(posedge clk)
          for (int term = 0; term < 6; term++) begin
            logic signed [SIDE_W:0] wide;
            wide = (SIDE_W+1)'($signed(lane_bus[lane - 1][side][term*SIDE_W +: SIDE_W]))
                 + (SIDE_W+1)'($signed(copies[side][term*34 +: 34]));
            if (wide[SIDE_W] != wide[SIDE_W-1])
              $fatal(1, "tap_engine: the chain of side %0d overflows in lane %0d", side, lane);
          end
`endif
      end
    end
  end

  // CHAIN END
  // The bins of a step are complete four cycles after the last lane's bin-map read: the copy
  // read address, the copy output, the lane sum of each side and the sum of both sides.
  localparam int LAST = LANES - 1;

  logic [SUM_W-1:0] chain_sum [6];

  always_ff @(posedge clk) begin
    for (int term = 0; term < 6; term++) begin
      chain_sum[term] <= SUM_W'($signed(lane_bus[LAST][0][term*SIDE_W +: SIDE_W]))
                       + SUM_W'($signed(lane_bus[LAST][1][term*SIDE_W +: SIDE_W]));
    end
  end

  logic       end_valid [4];
  logic [2:0] end_step  [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) end_valid[k] <= 1'b0;
    end else begin
      end_valid[0] <= lane_control[LAST][5];
      for (int k = 1; k < 4; k++) end_valid[k] <= end_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    end_step[0] <= lane_control[LAST][2:0];
    for (int k = 1; k < 4; k++) end_step[k] <= end_step[k-1];
  end

  // ROUND AND SATURATE
  // The chain sum already holds the rounding bias, so rounding is a shift.
  function automatic logic [17:0] round_sum(input logic [SUM_W-15:0] shifted);
    if (!shifted[SUM_W-15] && shifted[SUM_W-16:17] != '0) return 18'h1FFFF;
    if (shifted[SUM_W-15] && ~shifted[SUM_W-16:17] != '0) return 18'h20000;
    return shifted[17:0];
  endfunction

  logic        round_valid;
  logic [2:0]  round_step;
  logic [35:0] rounded [3];   // {I, Q} of channel 0, 1, 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) round_valid <= 1'b0;
    else        round_valid <= end_valid[3];
  end

  always_ff @(posedge clk) begin
    round_step <= end_step[3];
    for (int channel = 0; channel < 3; channel++) begin
      rounded[channel] <= {round_sum(chain_sum[channel*2][SUM_W-1:14]),
                           round_sum(chain_sum[channel*2 + 1][SUM_W-1:14])};
    end
  end

  // COLLECT
  logic        collect_last;
  logic [35:0] collect [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) collect_last <= 1'b0;
    else        collect_last <= round_valid && round_step == 3'd5;
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      for (int channel = 0; channel < 3; channel++) begin
        for (int step = 0; step < 6; step++) begin
          if (channel * 6 + step < 16 && round_step == 3'(step)) collect[channel*6 + step] <= rounded[channel];
        end
      end
    end
  end

  // SAMPLE INDEX
  // The index is taken at the read start and handed on every six cycles, which is as long as
  // each register holds it. The last register holds it while collect_last is high, so the
  // output register passes it on with the last bin.
  localparam int HOPS = (LANES + 4 + 5) / 6;   // hand-ons until the collect holds step 5
  localparam int SPAN = 6 * HOPS;

  initial begin
    assert (SPAN >= LANES + 4 && SPAN <= LANES + 9) else $fatal(1, "index hand-on misses the output");
  end

  logic [SPAN:1]  start_pipe;
  logic [31:0]    index_pipe [HOPS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) start_pipe <= '0;
    else        start_pipe <= {start_pipe[SPAN-1:1], read_start};
  end

  always_ff @(posedge clk) begin
    if (read_start) index_pipe[0] <= stage_index[READ_STAGE];
    for (int hop = 1; hop <= HOPS; hop++) begin
      if (start_pipe[6*hop]) index_pipe[hop] <= index_pipe[hop-1];
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dsum_valid <= 1'b0;
    else        dsum_valid <= collect_last;
  end

  // Data and index are plain registers without an enable. They are right in the cycle of
  // dsum_valid, the only cycle in which the inverse DFT reads them, and collect_last drives
  // dsum_valid alone, so no enable net reaches the index registers by the inverse DFT's own.
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 16; bin++) dsum_data[bin*36 +: 36] <= collect[bin];
    dsum_index <= index_pipe[HOPS];
  end

endmodule
