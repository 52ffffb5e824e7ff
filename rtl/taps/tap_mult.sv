// One complex tap multiplier: its tap table, gain interpolator, read select and partial sums.
module tap_mult #(
  parameter logic [33:0]    BASE  = '0,  // value of the never-written entries, per component
  parameter int             DELAY = 1,    // cycles from the product to the partial-sum update
  parameter bit             RAM_LINES = 1'b0   // update line of three or more stages in distributed RAM
) (
  input  logic              clk,

  // table writes from the list control
  input  logic              table_we,
  input  logic [3:0]        table_waddr,
  input  logic [23:0]       table_wdata,   // one part of the entry
  input  logic [2:0]        table_part,
  input  logic              map_we,
  input  logic [3:0]        map_waddr,
  input  logic [3:0]        local_wdata,   // {first, entry}
  input  logic [2:0]        bin_we,        // per channel
  input  logic [2:0]        bin_waddr,     // step
  input  logic [2:0]        bin_wdata,     // entry
  input  logic [11:0]       valid_flags,   // bank * 6 + slot

  // slot pipeline
  input  logic              early_bank,
  input  logic [2:0]        early_slot,
  input  logic              s0_valid,
  input  logic              s0_load,
  input  logic              s0_part,
  input  logic [10:0]       s0_count,
  input  logic [18:0]       s0_elapsed,

  // readout, from the read control of the lane
  input  logic              early_read_bank,
  input  logic [2:0]        early_read_step,
  input  logic              early_read_part,

  input  logic [16*26-1:0]  history_side,
  output logic [3*68-1:0]   partial_q
);

  // TABLE READ
  (* keep *) logic         s0_bank;
  (* keep *) logic [2:0]   s0_slot;
  logic [116:0] entry;

  // own copy of the issue address, to split its fanout
  always_ff @(posedge clk) begin
    s0_bank <= early_bank;
    s0_slot <= early_slot;
  end

  // Own copy of the slot control, so no central register reaches into a stage with logic behind it.
  (* keep *) logic        s1_valid, s1_load, s1_part;
  (* keep *) logic [10:0] s1_count;
  (* keep *) logic [18:0] s1_elapsed;
  logic        control_valid [2:6];
  logic        control_part  [2:6];
  logic        s2_load;
  logic        s2_valid, s6_valid, s6_part;

  always_ff @(posedge clk) begin
    s1_valid   <= s0_valid;
    s1_load    <= s0_load;
    s1_part    <= s0_part;
    s1_count   <= s0_count;
    s1_elapsed <= s0_elapsed;
  end

  always_ff @(posedge clk) begin
    control_valid[2] <= s1_valid;
    control_part[2]  <= s1_part;
    s2_load          <= s1_load;
    for (int k = 3; k <= 6; k++) begin
      control_valid[k] <= control_valid[k-1];
      control_part[k]  <= control_part[k-1];
    end
  end

  assign s2_valid = control_valid[2];
  assign s6_valid = control_valid[6];
  assign s6_part  = control_part[6];

  logic [3:0]   local_map;

  // The entry is written in six parts: {delay, source}, start I, start Q, step I, step Q, ramp.
  // Widths from a function, because Icarus takes no array parameters.
  function automatic int part_width(input int part);
    return part == 0 ? 15 : (part == 3 || part == 4) ? 24 : 18;
  endfunction

  function automatic int part_low(input int part);
    int low;
    low = 0;
    for (int k = 0; k < part; k++) low += part_width(k);
    return low;
  endfunction

  for (genvar part = 0; part < 6; part++) begin : table_part_ram
    localparam int WIDTH = part_width(part);
    localparam int LOW   = part_low(part);

    tap_dpram #(.WIDTH(WIDTH)) u_table (
      .clk   (clk),
      .we    (table_we && table_part == 3'(part)),
      .waddr (table_waddr),
      .wdata (table_wdata[WIDTH-1:0]),
      .raddr ({s0_bank, s0_slot}),
      .rdata (entry[LOW +: WIDTH])
    );
  end

  tap_dpram #(.WIDTH(4)) u_local (
    .clk   (clk),
    .we    (map_we),
    .waddr (map_waddr),
    .wdata (local_wdata),
    .raddr ({s0_bank, s0_slot}),
    .rdata (local_map)
  );

  logic [3:0]  s1_source;
  logic [10:0] s1_delay;
  logic [17:0] s1_start_i, s1_start_q;
  logic [23:0] s1_step_i, s1_step_q;
  logic [17:0] s1_ramp;
  logic        s1_tap;
  logic [3:0]  s1_local;

  always_ff @(posedge clk) begin
    {s1_ramp, s1_step_q, s1_step_i, s1_start_q, s1_start_i, s1_delay, s1_source} <= entry;
    s1_tap   <= s0_bank ? valid_flags[4'd6 + {1'b0, s0_slot}] : valid_flags[{1'b0, s0_slot}];
    s1_local <= local_map;
  end

  // SELECT
  (* keep *) logic [1:0][2:0] s2_pick;       // beam within the group
  (* keep *) logic [1:0]      s2_group;      // group that holds the source beam
  logic [17:0]     s2_start_i, s2_start_q;
  logic            s2_ramp_on;

  // one select copy per group
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      s2_pick[g]  <= s1_source[2:0];
      s2_group[g] <= s1_valid && s1_tap && s1_delay < s1_count && s1_source[3] == 1'(g);
    end
  end

  always_ff @(posedge clk) begin
    s2_start_i  <= s1_start_i;
    s2_start_q  <= s1_start_q;
    s2_ramp_on  <= s1_elapsed != '0 && s1_elapsed <= {1'b0, s1_ramp};
  end

  // GAIN RING
  // The six accumulators are visited in slot order, so they sit in a ring of registers that turns
  // once per cycle. The head is the accumulator of the slot in stage 2 and the updated value goes
  // to the tail. After a core reset the ring may be out of step with the slots, which does not
  // matter because every tap reloads its start gain at index 0. The ramp step is added in stage 1
  // to the next entry of the ring, which already holds the same accumulator, so stage 2 only
  // selects the new value.
  function automatic logic [33:0] ramp_gain(input logic [33:0] gain, input logic [23:0] step);
    logic [34:0] total;
    total = {gain[33], gain} + {{11{step[23]}}, step};
    if (total[34] != total[33]) return total[34] ? {1'b1, 33'd0} : {1'b0, {33{1'b1}}};
    return total[33:0];
  endfunction

  logic [67:0] ring [6];   // {Q, I}, 34 bits each
  logic [33:0] next_i, next_q;
  logic [17:0] s3_gain_i, s3_gain_q;

  initial for (int k = 0; k < 6; k++) ring[k] = '0;

  logic [33:0] ramped_i, ramped_q;

  always_ff @(posedge clk) begin
    ramped_i <= ramp_gain(ring[1][33:0], s1_step_i);
    ramped_q <= ramp_gain(ring[1][67:34], s1_step_q);
  end

  always_comb begin
    next_i = ring[0][33:0];
    next_q = ring[0][67:34];
    if (s2_valid && s2_load) begin
      next_i = {s2_start_i, 16'd0};
      next_q = {s2_start_q, 16'd0};
    end else if (s2_valid && s2_ramp_on) begin
      next_i = ramped_i;
      next_q = ramped_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) ring[k] <= ring[k+1];
    ring[5] <= {next_q, next_i};
  end

  // The tail of the ring holds the updated gain in stage 3, so it feeds the multipliers.
  assign s3_gain_i = ring[5][33:16];
  assign s3_gain_q = ring[5][67:50];

  // READ CROSSBAR
  // The 16 to 1 select is split into two registered groups of eight beams. Each bit of a group is
  // an eight-to-one select in one slice pair, so the crossbars of all multipliers, which the placer
  // gathers by the history RAMs, take a third fewer LUTs and no routing inside the select. Each
  // group gets a binary beam select and clears its register when it does not hold the source.
  logic [25:0] s3_group [2];
  logic [25:0] picked   [2];

  for (genvar g = 0; g < 2; g++) begin : group
    for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : select
      logic [7:0] column;

      for (genvar k = 0; k < 8; k++) begin : beam_bit
        assign column[k] = history_side[(g * 8 + k) * 26 + bit_index];
      end

      tap_select8 u_select (.data(column), .select(s2_pick[g]), .out(picked[g][bit_index]));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (s2_group[g]) s3_group[g] <= picked[g];
      else             s3_group[g] <= '0;
    end
  end

  logic [25:0] beam;

  assign beam = s3_group[0] | s3_group[1];

  // PRODUCTS
  // Stages 4 and 5 are the input and output registers of the MULT18X18D, so the operands go
  // straight from the crossbar and the gain registers to the block.
  logic [17:0] beam_i, beam_q;
  // A product fits 31 bits, so the top bits of the block's output are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] s5_ii, s5_qq, s5_iq, s5_qi;
  /* verilator lint_on UNUSEDSIGNAL */

  assign beam_i = 18'($signed(beam[25:13]));
  assign beam_q = 18'($signed(beam[12:0]));

  tap_product u_ii (.clk(clk), .a(s3_gain_i), .b(beam_i), .p(s5_ii));
  tap_product u_qq (.clk(clk), .a(s3_gain_q), .b(beam_q), .p(s5_qq));
  tap_product u_iq (.clk(clk), .a(s3_gain_q), .b(beam_i), .p(s5_iq));
  tap_product u_qi (.clk(clk), .a(s3_gain_i), .b(beam_q), .p(s5_qi));

  logic signed [31:0] s6_product_i, s6_product_q;

  always_ff @(posedge clk) begin
    s6_product_i <= s5_ii[31:0] - s5_qq[31:0];
    s6_product_q <= s5_iq[31:0] + s5_qi[31:0];
  end

  // LOCAL ENTRY PIPE
  // A first use reads entry 0, so the read entry is formed here and the update reads its RAM
  // straight from a register.
  logic [6:0] local_pipe [2:6];   // {tap valid, entry, read entry}

  always_ff @(posedge clk) begin
    local_pipe[2] <= {s1_tap, s1_local[2:0], s1_local[3] ? 3'd0 : s1_local[2:0]};
    for (int k = 3; k <= 6; k++) local_pipe[k] <= local_pipe[k-1];
  end

  // UPDATE DELAY
  // The lane reads its partial sums out DELAY - 1 cycles after lane 0 and updates them as much
  // later, so a readout still ends before the sample two periods later reuses its half. The
  // sample valid is folded into the tap valid, which keeps the line at 72 bits.
  localparam int LINE_W = 72;

  initial begin
    assert (DELAY >= 1) else $fatal(1, "the update needs a register of its own");
  end

  logic [LINE_W-1:0] line_in, line_out;

  assign line_in = {s6_product_q, s6_product_i, s6_valid && local_pipe[6][6], local_pipe[6][5:0], s6_part};

  if (DELAY == 1) begin : no_line
    assign line_out = line_in;
  end else if (DELAY == 2) begin : one
    logic [LINE_W-1:0] line;
    always_ff @(posedge clk) line <= line_in;
    assign line_out = line;
  end else if (!RAM_LINES || DELAY <= 3) begin : many
    logic [(DELAY-1)*LINE_W-1:0] line;
    always_ff @(posedge clk) line <= {line[(DELAY-2)*LINE_W-1:0], line_in};
    assign line_out = line[(DELAY-1)*LINE_W-1 -: LINE_W];
  end else begin : ram
    // A longer line is a distributed RAM written every cycle at a running pointer and read
    // DELAY - 2 words behind it, then a register, so the hop into the update registers stays a
    // register transfer. The pointers are never reset and keep the distance of their initial
    // values. Each third of the line has its own pointers, to split their fanout.
    localparam int SPAN  = DELAY - 2;
    localparam int PARTS = 3;

    initial begin
      assert (SPAN >= 1 && SPAN < 16) else $fatal(1, "the line RAM holds 16 words");
    end

    logic [LINE_W-1:0] line_read, line_last;

    for (genvar part = 0; part < PARTS; part++) begin : third
      (* keep *) logic [3:0] write_pointer;
      (* keep *) logic [3:0] read_pointer;

      initial begin
        write_pointer = '0;
        read_pointer  = 4'(16 - SPAN);
      end

      always_ff @(posedge clk) begin
        write_pointer <= write_pointer + 4'd1;
        read_pointer  <= read_pointer + 4'd1;
      end

      tap_dpram #(.WIDTH(LINE_W / PARTS)) u_line (
        .clk   (clk),
        .we    (1'b1),
        .waddr (write_pointer),
        .wdata (line_in[part*LINE_W/PARTS +: LINE_W/PARTS]),
        .raddr (read_pointer),
        .rdata (line_read[part*LINE_W/PARTS +: LINE_W/PARTS])
      );
    end

    always_ff @(posedge clk) line_last <= line_read;

    assign line_out = line_last;

`ifndef SYNTHESIS
    // The RAM line must give what DELAY - 1 register stages would, once every word is written.
    logic [(DELAY-1)*LINE_W-1:0] shadow;
    int unsigned                 filled;

    initial filled = 0;

    always @(posedge clk) begin
      shadow <= {shadow[(DELAY-2)*LINE_W-1:0], line_in};
      if (filled < 32) filled <= filled + 1;
      else if (line_out != shadow[(DELAY-1)*LINE_W-1 -: LINE_W])
        $fatal(1, "tap_mult: the RAM update line differs from a register line");
    end
`endif
  end

  // PARTIAL SUM UPDATE
  // The line ends in one register per component that feeds nothing but its half of the update,
  // so the hop from the line, wherever the line is placed, is a plain register transfer and the
  // read, add and write loop stays next to its RAM.
  logic [67:0] partial_new;

  for (genvar half = 0; half < 2; half++) begin : update
    (* keep *) logic [31:0] product;
    (* keep *) logic        tap, part;
    (* keep *) logic [2:0]  local_entry;
    logic [2:0]             read_entry;   // taken into the RAM's own read address register
    logic [33:0] old_sum, new_sum;

    always_ff @(posedge clk) begin
      product <= line_out[8 + half*32 +: 32];
      {tap, local_entry, read_entry, part} <= line_out[7:0];
    end

    // Entry 0 of each part is the base of every first update, so no write reaches it, whatever
    // the maps or the power-up state of the update registers hold. The gate sits on the write
    // enable, off the read, add and write loop.
    assign new_sum = old_sum + {{2{product[31]}}, product};

    tap_dpram #(.WIDTH(34), .INIT(BASE)) u_sum (
      .clk   (clk),
      .we    (tap && local_entry != '0),
      .waddr ({part, local_entry}),
      .wdata (new_sum),
      .raddr ({part, read_entry}),
      .rdata (old_sum)
    );

    assign partial_new[half*34 +: 34] = new_sum;
  end

  // The copies take every update from a stage register beside the update, then from a write
  // register of their own, so the adder drives one register and each copy can settle where its
  // registers are.
  logic [67:0] stage_data;
  logic [3:0]  stage_addr;
  logic        stage_en;

  always_ff @(posedge clk) begin
    stage_en   <= update[0].tap;
    stage_addr <= {update[0].part, update[0].local_entry};
    stage_data <= partial_new;
  end

  // READOUT
  // The bin map is read a cycle ahead, so the copy read only waits for the last update.
  logic [8:0] bin_map;      // entry of channel 2, 1, 0

  for (genvar channel = 0; channel < 3; channel++) begin : bin
    tap_dpram #(.WIDTH(3)) u_bins (
      .clk   (clk),
      .we    (bin_we[channel]),
      .waddr ({map_waddr[3], bin_waddr}),
      .wdata (bin_wdata),
      .raddr ({early_read_bank, early_read_step}),
      .rdata (bin_map[channel*3 +: 3])
    );
  end

  // Every copy takes the update two cycles late, and its read address, from registers of its
  // own, one set per component. Each half of a copy then has 17 RAM cells behind its address
  // register rather than 34.
  for (genvar channel = 0; channel < 3; channel++) begin : copy
    for (genvar half = 0; half < 2; half++) begin : part
      logic [33:0] value;
      (* keep *) logic [33:0] write_data;
      (* keep *) logic [3:0]  write_addr;
      (* keep *) logic        write_en;
      (* keep *) logic [3:0]  read_addr;   // {part, entry}

      always_ff @(posedge clk) begin
        write_en   <= stage_en;
        write_addr <= stage_addr;
        write_data <= stage_data[half*34 +: 34];
        read_addr  <= {early_read_part, bin_map[channel*3 +: 3]};
      end

      // entry 0 holds the base, as in the partial sums
      tap_dpram #(.WIDTH(34), .INIT(BASE)) u_copy (
        .clk   (clk),
        .we    (write_en && write_addr[2:0] != '0),
        .waddr (write_addr),
        .wdata (write_data),
        .raddr (read_addr),
        .rdata (value)
      );

      always_ff @(posedge clk) partial_q[channel*68 + half*34 +: 34] <= value;
    end
  end

endmodule
