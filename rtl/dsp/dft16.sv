// Sixteen-point radix-4 DFT from ports to beams, or its inverse, one transform per sample period.
module dft16
  import korat_pkg::*;
#(
  parameter  bit INVERSE    = 1'b0,
  parameter  bit INDEX_COPY = 1'b0,   // build out_index_copy as a register of its own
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
  localparam int LAG   = INVERSE ? 1 : 0;     // cycle taken by the stage-1 rounding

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
  logic [10+LAG:1] stage;   // in_valid delayed by 1 to 11 cycles

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else        stage <= {stage[9+LAG:1], in_valid};

  // INPUT REGISTERS
  logic [16*IN_W-1:0] x_q;
  logic [31:0]        index_q, index_mid;

  always_ff @(posedge clk)
    if (in_valid) begin
      x_q     <= in_data;
      index_q <= in_index;
    end

  always_ff @(posedge clk)
    if (stage[5]) index_mid <= index_q;

  elem_t x_re [16], x_im [16];

  always_comb
    for (int e = 0; e < 16; e++) begin
      x_re[e] = elem_t'($signed(x_q[IN_W*e + CW +: CW]));
      x_im[e] = elem_t'($signed(x_q[IN_W*e +: CW]));
    end

  // OUTPUT ROUNDING OFFSET
  // Element 0 reaches every output with weight one, so the forward output
  // rounding (+4) is added here once instead of at all sixteen outputs.
  elem_t first_re, first_im;

  if (INVERSE) begin : g_first_inverse
    assign first_re = x_re[0];
    assign first_im = x_im[0];
  end else begin : g_first_forward
    always_ff @(posedge clk) begin
      first_re <= x_re[0] + elem_t'(4);
      first_im <= x_im[0] + elem_t'(4);
    end
  end

  // STAGE 1 GROUP SELECT
  // Groups run in the order 1, 2, 3, 0 so that the group without products is last.
  elem_t elem_re [4], elem_im [4];

  always_comb
    for (int i = 0; i < 4; i++) begin
      if (stage[1]) begin
        elem_re[i] = x_re[4*i + 1];
        elem_im[i] = x_im[4*i + 1];
      end else if (stage[2]) begin
        elem_re[i] = x_re[4*i + 2];
        elem_im[i] = x_im[4*i + 2];
      end else if (stage[3]) begin
        elem_re[i] = x_re[4*i + 3];
        elem_im[i] = x_im[4*i + 3];
      end else if (i == 0) begin
        elem_re[i] = first_re;
        elem_im[i] = first_im;
      end else begin
        elem_re[i] = x_re[4*i];
        elem_im[i] = x_im[4*i];
      end
    end

  // STAGE 1 FIRST LEVEL
  half_t h_sum02_re, h_sum02_im, h_dif02_re, h_dif02_im;
  half_t h_sum13_re, h_sum13_im, h_dif13_re, h_dif13_im;

  always_ff @(posedge clk) begin
    h_sum02_re <= HW'(elem_re[0]) + HW'(elem_re[2]);
    h_sum02_im <= HW'(elem_im[0]) + HW'(elem_im[2]);
    h_dif02_re <= HW'(elem_re[0]) - HW'(elem_re[2]);
    h_dif02_im <= HW'(elem_im[0]) - HW'(elem_im[2]);
    h_sum13_re <= HW'(elem_re[1]) + HW'(elem_re[3]);
    h_sum13_im <= HW'(elem_im[1]) + HW'(elem_im[3]);
    h_dif13_re <= HW'(elem_re[1]) - HW'(elem_re[3]);
    h_dif13_im <= HW'(elem_im[1]) - HW'(elem_im[3]);
  end

  // STAGE 1 SECOND LEVEL
  // Rotation by -j in the forward transform and +j in the inverse.
  sum_t a_re [4], a_im [4];

  always_ff @(posedge clk)
    if (|stage[5:2]) begin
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
  rsum_t           r_re [4], r_im [4];     // stage-1 result, rounded in the inverse
  logic signed [MW-1:0] m_re [1:3], m_im [1:3]; // multiplier operand
  logic            over_re [1:3], over_im [1:3];

  if (INVERSE) begin : g_round
    // Group 0 gets +6 instead of +2, which carries the output rounding (+1)
    // into every port. A sum of 2^19 - 2 or more rounds to 2^17, one past the
    // multiplier range, so it is clamped and flagged for the twiddle stage.
    always_ff @(posedge clk)
      if (|stage[6:3])
        for (int k = 0; k < 4; k++) begin
          logic signed [AW:0] biased_re, biased_im;
          logic               top_re, top_im;   // 2^19 - 2 or more
          top_re    = !a_re[k][AW-1] && &a_re[k][AW-2:1];
          top_im    = !a_im[k][AW-1] && &a_im[k][AW-2:1];
          biased_re = (AW+1)'(a_re[k]) + (stage[6] ? (AW+1)'(6) : (AW+1)'(2));
          biased_im = (AW+1)'(a_im[k]) + (stage[6] ? (AW+1)'(6) : (AW+1)'(2));
          r_re[k] <= RW'(biased_re >>> 2);
          r_im[k] <= RW'(biased_im >>> 2);
          if (k > 0) begin
            over_re[k] <= top_re;
            over_im[k] <= top_im;
            m_re[k]    <= top_re ? 18'sh1FFFF : MW'(biased_re >>> 2);
            m_im[k]    <= top_im ? 18'sh1FFFF : MW'(biased_im >>> 2);
          end
        end
  end else begin : g_direct
    always_comb
      for (int k = 0; k < 4; k++) begin
        r_re[k] = a_re[k];
        r_im[k] = a_im[k];
      end

    always_comb
      for (int k = 1; k < 4; k++) begin
        m_re[k]    = a_re[k];
        m_im[k]    = a_im[k];
        over_re[k] = 1'b0;
        over_im[k] = 1'b0;
      end
  end

  // TWIDDLE SELECT
  logic signed [17:0] t_re [1:3], t_im [1:3];

  always_ff @(posedge clk)
    for (int k = 1; k < 4; k++)
      {t_re[k], t_im[k]} <= stage[2+LAG] ? twiddle(k) : stage[3+LAG] ? twiddle(2 * k) : twiddle(3 * k);

  // TWIDDLE PRODUCTS
  twid_t p_re [1:3], p_im [1:3];

  for (genvar k = 1; k < 4; k++) begin : g_mul
    dft16_twiddle #(.INVERSE(INVERSE), .MW(MW), .BW(BW)) u_twiddle (
      .clk,
      .a_re(m_re[k]), .a_im(m_im[k]),
      .over_re(over_re[k]), .over_im(over_im[k]),
      .t_re(t_re[k]), .t_im(t_im[k]),
      .b_re(p_re[k]), .b_im(p_im[k])
    );
  end

  // CORNER TURN
  // b_* holds groups 1 to 3. Group 0 stays in r_* until stage 2 takes it.
  twid_t b_re [1:3][4], b_im [1:3][4];

  always_ff @(posedge clk)
    for (int g = 1; g < 4; g++) begin
      if (stage[2+LAG+g]) begin
        b_re[g][0] <= twid_t'(r_re[0]);
        b_im[g][0] <= twid_t'(r_im[0]);
      end
      if (stage[4+LAG+g])
        for (int k = 1; k < 4; k++) begin
          b_re[g][k] <= p_re[k];
          b_im[g][k] <= p_im[k];
        end
    end

  // STAGE 2 FIRST LEVEL
  pair_t u_sum02_re [4], u_sum02_im [4], u_dif02_re [4], u_dif02_im [4];
  pair_t u_sum13_re [4], u_sum13_im [4], u_dif13_re [4], u_dif13_im [4];

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      if (stage[7+LAG]) begin
        u_sum02_re[k] <= UW'(r_re[k]) + UW'(b_re[2][k]);
        u_sum02_im[k] <= UW'(r_im[k]) + UW'(b_im[2][k]);
        u_dif02_re[k] <= UW'(r_re[k]) - UW'(b_re[2][k]);
        u_dif02_im[k] <= UW'(r_im[k]) - UW'(b_im[2][k]);
      end
      if (stage[8+LAG]) begin
        u_sum13_re[k] <= UW'(b_re[1][k]) + UW'(b_re[3][k]);
        u_sum13_im[k] <= UW'(b_im[1][k]) + UW'(b_im[3][k]);
        u_dif13_re[k] <= UW'(b_re[1][k]) - UW'(b_re[3][k]);
        u_dif13_im[k] <= UW'(b_im[1][k]) - UW'(b_im[3][k]);
      end
    end

  // STAGE 2 SECOND LEVEL
  // Output element k + 4q, where k is the stage-1 digit and q the stage-2 digit.
  full_t y_re [16], y_im [16];

  always_ff @(posedge clk)
    if (stage[9+LAG])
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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_data  <= '0;
    end else begin
      out_valid <= stage[10+LAG];
      if (stage[10+LAG]) begin
        out_index <= index_mid;
        for (int e = 0; e < 16; e++)
          out_data[OUT_W*e +: OUT_W] <= {saturate(y_re[e]), saturate(y_im[e])};
      end
    end

  // A second index register lets a consumer far from the other index loads have a source of its
  // own. It has no reset, so synthesis cannot merge it with out_index.
  if (INDEX_COPY) begin : copy
    (* keep *) logic [31:0] index_copy;

    always_ff @(posedge clk)
      if (stage[10+LAG]) index_copy <= index_mid;

    assign out_index_copy = index_copy;
  end else begin : no_copy
    assign out_index_copy = out_index;
  end

endmodule
