// Sixteen-point radix-4 DFT from ports to beams, or its inverse, one transform per sample period.
module dft16
  import korat_pkg::*;
#(
  parameter  bit INVERSE    = 1'b0,
  parameter  bit INDEX_COPY = 1'b0,   // build out_index_copy as a register of its own
  parameter  int COPY_W     = 32,     // low index bits held by the copy
  localparam int IN_W    = INVERSE ? DSUM_W : PORT_W,
  localparam int OUT_W   = INVERSE ? PORT_W : BEAM_W
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [31:0]           in_index,
  input  logic [16*IN_W-1:0]    in_data,

  output logic                  out_valid,
  output logic [31:0]           out_index,
  output logic [31:0]           out_index_copy,   // same value, for one far consumer
  output logic [16*OUT_W-1:0]   out_data
);

  // WIDTHS
  localparam int CW    = IN_W / 2;
  localparam int OW    = OUT_W / 2;
  localparam int EW    = CW + 1;              // stage-1 input, room for the output rounding offset
  localparam int HW    = EW + 1;
  localparam int AW    = INVERSE ? 20 : 15;   // stage-1 sum
  localparam int RW    = INVERSE ? 19 : 15;   // stage-1 sum after rounding, 2^17 is reachable
  localparam int MW    = INVERSE ? 18 : 15;   // multiplier operand
  localparam int BW    = INVERSE ? 19 : 15;   // twiddled value
  localparam int UW    = BW + 1;
  localparam int XW    = BW + 2;
  localparam int SHIFT = INVERSE ? 1 : 3;

  // SCHEDULE
  // Cycles after in_valid. The stage-1 result holds group 1 in cycle R and
  // groups 2, 3 and 0 in the three cycles after it. The output register loads
  // in cycle DONE, so out_valid follows in_valid by DONE + 1 cycles.
  localparam int LAG  = INVERSE ? 1 : 0;      // cycle taken by the stage-1 rounding
  localparam int R    = 4 + LAG;
  localparam int DONE = R + 10;

  typedef logic signed [EW-1:0] elem_t;
  typedef logic signed [HW-1:0] half_t;
  typedef logic signed [AW-1:0] sum_t;
  typedef logic signed [RW-1:0] rsum_t;
  typedef logic signed [BW-1:0] twid_t;
  typedef logic signed [UW-1:0] pair_t;
  typedef logic signed [XW-1:0] full_t;

  // TWIDDLE CODES
  // W16^j as (cos, -sin), 1.0 = 65536, conjugated for the inverse.
  function automatic logic signed [35:0] twiddle(int j);
    logic signed [17:0] c, s;
    case (j)
      1:       begin c =  18'sd60547; s = -18'sd25080; end
      2:       begin c =  18'sd46341; s = -18'sd46341; end
      3:       begin c =  18'sd25080; s = -18'sd60547; end
      4:       begin c =  18'sd0;     s = -18'sd65536; end
      6:       begin c = -18'sd46341; s = -18'sd46341; end
      9:       begin c = -18'sd60547; s =  18'sd25080; end
      default: begin c =  18'sd65536; s =  18'sd0;     end
    endcase
    return INVERSE ? {c, -s} : {c, s};
  endfunction

  // CONTROL
  // in_valid delayed by 1 to DONE cycles, kept so that synthesis merges none of its bits into the
  // enable copies below
  (* keep *) logic [DONE:1] stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else        stage <= {stage[DONE-1:1], in_valid};

  // ARRIVAL
  // The input bus comes from the far side of the die, so it lands in a plain
  // register that the placer can pull towards this unit. Data and index are
  // read in the cycle of in_valid only.
  logic [16*IN_W-1:0] arrive_data;
  logic [31:0]        arrive_index;

  always_ff @(posedge clk) begin
    arrive_data  <= in_data;
    arrive_index <= in_index;
  end

  elem_t x_re [16], x_im [16];

  always_comb
    for (int e = 0; e < 16; e++) begin
      x_re[e] = elem_t'($signed(arrive_data[IN_W*e + CW +: CW]));
      x_im[e] = elem_t'($signed(arrive_data[IN_W*e +: CW]));
    end

  // INDEX
  logic [31:0] index_q, index_mid, index_late;

  // The index takes its enable from a kept flop of its own. When synthesis merged stage 1 into a
  // group load copy, the index registers, which sit by the index's far consumers, pulled that
  // copy 60 columns from its group flops (10.53 ns of route on seed 61 of run 026).
  (* keep *) logic index_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) index_take <= 1'b0;
    else        index_take <= in_valid;

  always_ff @(posedge clk) begin
    if (index_take) index_q   <= arrive_index;
    if (stage[6])  index_mid  <= index_q;
    if (stage[11]) index_late <= index_mid;
  end

  // GROUP LOAD
  // Each slot loads from a copy of stage 1 of its own, because the one stage register reached all
  // 480 group flops from the far side of the unit (9.59 ns of route on seed 63 of runs/021).
  logic [3:0] group_load;

  for (genvar slot = 0; slot < 4; slot++) begin : load_copy
    (* keep *) logic load;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) load <= 1'b0;
      else        load <= in_valid;

    assign group_load[slot] = load;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (group_load != {4{stage[1]}})
      $fatal(1, "dft16: a group load copy differs from stage 1");
`endif

  // GROUP SHIFT REGISTER
  // Slot s takes group s + 1 and the last slot group 0, so the groups leave
  // slot 0 in the order 1, 2, 3, 0. Element i of group g is x[4 i + g]. Group 0
  // never moves down, and element 0 reaches every output with weight one, so
  // the forward output rounding (+4) is added there once.
  elem_t group_re [4][4], group_im [4][4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++)
        if (group_load[s]) begin
          if (s == 3 && i == 0 && !INVERSE) begin
            group_re[s][i] <= x_re[0] + elem_t'(4);
            group_im[s][i] <= x_im[0] + elem_t'(4);
          end else begin
            group_re[s][i] <= x_re[4*i + (s + 1) % 4];
            group_im[s][i] <= x_im[4*i + (s + 1) % 4];
          end
        end else if (s < 3) begin
          group_re[s][i] <= group_re[s+1][i];
          group_im[s][i] <= group_im[s+1][i];
        end

  // STAGE 1 FIRST LEVEL
  half_t h_sum02_re, h_sum02_im, h_dif02_re, h_dif02_im;
  half_t h_sum13_re, h_sum13_im, h_dif13_re, h_dif13_im;

  always_ff @(posedge clk) begin
    h_sum02_re <= HW'(group_re[0][0]) + HW'(group_re[0][2]);
    h_sum02_im <= HW'(group_im[0][0]) + HW'(group_im[0][2]);
    h_dif02_re <= HW'(group_re[0][0]) - HW'(group_re[0][2]);
    h_dif02_im <= HW'(group_im[0][0]) - HW'(group_im[0][2]);
    h_sum13_re <= HW'(group_re[0][1]) + HW'(group_re[0][3]);
    h_sum13_im <= HW'(group_im[0][1]) + HW'(group_im[0][3]);
    h_dif13_re <= HW'(group_re[0][1]) - HW'(group_re[0][3]);
    h_dif13_im <= HW'(group_im[0][1]) - HW'(group_im[0][3]);
  end

  // STAGE 1 SECOND LEVEL
  // Rotation by -j in the forward transform and +j in the inverse.
  sum_t a_re [4], a_im [4];

  always_ff @(posedge clk) begin
    a_re[0] <= AW'(h_sum02_re + h_sum13_re);
    a_im[0] <= AW'(h_sum02_im + h_sum13_im);
    a_re[2] <= AW'(h_sum02_re - h_sum13_re);
    a_im[2] <= AW'(h_sum02_im - h_sum13_im);
    if (INVERSE) begin
      a_re[1] <= AW'(h_dif02_re - h_dif13_im);
      a_im[1] <= AW'(h_dif02_im + h_dif13_re);
      a_re[3] <= AW'(h_dif02_re + h_dif13_im);
      a_im[3] <= AW'(h_dif02_im - h_dif13_re);
    end else begin
      a_re[1] <= AW'(h_dif02_re + h_dif13_im);
      a_im[1] <= AW'(h_dif02_im - h_dif13_re);
      a_re[3] <= AW'(h_dif02_re - h_dif13_im);
      a_im[3] <= AW'(h_dif02_im + h_dif13_re);
    end
  end

  // STAGE 1 ROUNDING
  rsum_t r_re [4], r_im [4];

  if (INVERSE) begin : g_round
    // Group 0 gets +6 instead of +2, which carries the output rounding (+1)
    // into every port. Group 0 bypasses the multipliers, so the sum of 2^17 + 1
    // that this can give never reaches an operand.
    always_ff @(posedge clk)
      for (int k = 0; k < 4; k++) begin
        r_re[k] <= RW'(((AW+1)'(a_re[k]) + (stage[R+2] ? (AW+1)'(6) : (AW+1)'(2))) >>> 2);
        r_im[k] <= RW'(((AW+1)'(a_im[k]) + (stage[R+2] ? (AW+1)'(6) : (AW+1)'(2))) >>> 2);
      end
  end else begin : g_direct
    always_comb
      for (int k = 0; k < 4; k++) begin
        r_re[k] = a_re[k];
        r_im[k] = a_im[k];
      end
  end

  // TWIDDLE PRODUCTS
  // Column 0 takes no product and goes through a delay of the same length.
  twid_t p_re [4], p_im [4];
  twid_t delay_re [4], delay_im [4];

  always_ff @(posedge clk) begin
    delay_re[0] <= twid_t'(r_re[0]);
    delay_im[0] <= twid_t'(r_im[0]);
    for (int d = 1; d < 4; d++) begin
      delay_re[d] <= delay_re[d-1];
      delay_im[d] <= delay_im[d-1];
    end
  end

  assign p_re[0] = delay_re[3];
  assign p_im[0] = delay_im[3];

  for (genvar k = 1; k < 4; k++) begin : g_mul
    logic signed [17:0] t_re, t_im;

    assign {t_re, t_im} = stage[R] ? twiddle(k) : stage[R+1] ? twiddle(2 * k) : twiddle(3 * k);

    dft16_twiddle #(.INVERSE(INVERSE), .AW(RW), .MW(MW), .BW(BW)) u_twiddle (
      .clk,
      .a_re(r_re[k]), .a_im(r_im[k]),
      .t_re, .t_im,
      .b_re(p_re[k]), .b_im(p_im[k])
    );
  end

  // CORNER TURN
  // p_* holds group 1 in cycle R + 4. Group 0 takes no twiddle and is kept
  // from the stage-1 result instead.
  twid_t zero_re [4], zero_im [4];
  twid_t b_re [1:3][4], b_im [1:3][4];

  always_ff @(posedge clk) begin
    if (stage[R+3])
      for (int k = 0; k < 4; k++) begin
        zero_re[k] <= twid_t'(r_re[k]);
        zero_im[k] <= twid_t'(r_im[k]);
      end
    for (int g = 1; g < 4; g++)
      if (stage[R+3+g])
        for (int k = 0; k < 4; k++) begin
          b_re[g][k] <= p_re[k];
          b_im[g][k] <= p_im[k];
        end
  end

  // STAGE 2 FIRST LEVEL
  pair_t u_sum02_re [4], u_sum02_im [4], u_dif02_re [4], u_dif02_im [4];
  pair_t u_sum13_re [4], u_sum13_im [4], u_dif13_re [4], u_dif13_im [4];

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      u_sum02_re[k] <= UW'(zero_re[k]) + UW'(b_re[2][k]);
      u_sum02_im[k] <= UW'(zero_im[k]) + UW'(b_im[2][k]);
      u_dif02_re[k] <= UW'(zero_re[k]) - UW'(b_re[2][k]);
      u_dif02_im[k] <= UW'(zero_im[k]) - UW'(b_im[2][k]);
      u_sum13_re[k] <= UW'(b_re[1][k]) + UW'(b_re[3][k]);
      u_sum13_im[k] <= UW'(b_im[1][k]) + UW'(b_im[3][k]);
      u_dif13_re[k] <= UW'(b_re[1][k]) - UW'(b_re[3][k]);
      u_dif13_im[k] <= UW'(b_im[1][k]) - UW'(b_im[3][k]);
    end

  // STAGE 2 SECOND LEVEL
  // Output element k + 4q, where k is the stage-1 digit and q the stage-2 digit.
  full_t y_re [16], y_im [16];

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      y_re[k]      <= XW'(u_sum02_re[k]) + XW'(u_sum13_re[k]);
      y_im[k]      <= XW'(u_sum02_im[k]) + XW'(u_sum13_im[k]);
      y_re[k + 8]  <= XW'(u_sum02_re[k]) - XW'(u_sum13_re[k]);
      y_im[k + 8]  <= XW'(u_sum02_im[k]) - XW'(u_sum13_im[k]);
      if (INVERSE) begin
        y_re[k + 4]  <= XW'(u_dif02_re[k]) - XW'(u_dif13_im[k]);
        y_im[k + 4]  <= XW'(u_dif02_im[k]) + XW'(u_dif13_re[k]);
        y_re[k + 12] <= XW'(u_dif02_re[k]) + XW'(u_dif13_im[k]);
        y_im[k + 12] <= XW'(u_dif02_im[k]) - XW'(u_dif13_re[k]);
      end else begin
        y_re[k + 4]  <= XW'(u_dif02_re[k]) + XW'(u_dif13_im[k]);
        y_im[k + 4]  <= XW'(u_dif02_im[k]) - XW'(u_dif13_re[k]);
        y_re[k + 12] <= XW'(u_dif02_re[k]) - XW'(u_dif13_im[k]);
        y_im[k + 12] <= XW'(u_dif02_im[k]) + XW'(u_dif13_re[k]);
      end
    end

  // OUTPUT SATURATION
  // The rounding offset is already in the sum, so only the shift is left.
  function automatic logic [OW-1:0] saturate(full_t value);
    logic signed [XW-SHIFT-1:0] shifted;
    shifted = (XW-SHIFT)'(value >>> SHIFT);
    if (&shifted[XW-SHIFT-1:OW-1] || ~|shifted[XW-SHIFT-1:OW-1])
      return shifted[OW-1:0];
    return {shifted[XW-SHIFT-1], {(OW-1){~shifted[XW-SHIFT-1]}}};
  endfunction

  // The result holds a sample until the next, so out_data can load in every cycle and follow
  // its consumer with no enable net. Each quarter of the result loads on a kept copy of stage
  // DONE - 1 of its own.
  logic [16*OUT_W-1:0] result;
  logic [3:0]          result_take;

  for (genvar q = 0; q < 4; q++) begin : take_copy
    (* keep *) logic take;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) take <= 1'b0;
      else        take <= stage[DONE-2];

    always_ff @(posedge clk)
      if (take)
        for (int e = 4*q; e < 4*q + 4; e++)
          result[OUT_W*e +: OUT_W] <= {saturate(y_re[e]), saturate(y_im[e])};

    assign result_take[q] = take;
  end

  // OUTPUT REGISTERS
  // out_data needs no reset, because it is read only with out_valid.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= stage[DONE];
      if (stage[DONE]) out_index <= index_late;
    end

  always_ff @(posedge clk) out_data <= result;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (result_take != {4{stage[DONE-1]}} || index_take != stage[1])
      $fatal(1, "dft16: an enable copy differs from its stage");
`endif

  // A second index register lets a consumer far from the other index loads have a source of its
  // own. It has no reset, so synthesis cannot merge it with out_index.
  if (INDEX_COPY) begin : copy
    (* keep *) logic [COPY_W-1:0] index_copy;

    always_ff @(posedge clk)
      if (stage[DONE]) index_copy <= index_late[COPY_W-1:0];

    assign out_index_copy = 32'(index_copy);
  end else begin : no_copy
    assign out_index_copy = out_index;
  end

endmodule
