// Capture rows: port samples held back to meet the outputs of the same index, selected and packed.
module cap_rows
  import korat_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    port_valid,
  input  logic [31:0]             port_index,
  input  logic [PORTS*PORT_W-1:0] port_data,
  input  logic                    out_valid,
  input  logic [31:0]             out_index,
  input  logic [PORTS*PORT_W-1:0] out_data,

  input  logic [4:0]              select [12],
  input  logic [3:0]              count,
  input  logic [31:0]             length,
  input  logic                    start,         // take the next row as row 0
  input  logic                    stop,
  output logic                    started,       // pulse with row 0
  output logic [31:0]             first_index,
  output logic                    finished,      // pulse after the last word
  output logic                    word_valid,
  output logic [63:0]             word_data
);

  localparam int TAG_W = 8;

  // STREAM REGISTERS
  logic                    port_valid_q, out_valid_q;
  logic [11:0]             port_index_q;
  logic [31:0]             out_index_q;
  logic                    unused;

  assign unused = ^port_index[31:12];
  logic [PORTS*PORT_W-1:0] port_data_q, out_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      port_valid_q <= port_valid;
      out_valid_q  <= out_valid;
    end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      port_index_q <= port_index[11:0];
      port_data_q  <= port_data;
    end
    if (out_valid) begin
      out_index_q <= out_index;
      out_data_q  <= out_data;
    end
  end

  function automatic logic [23:0] sample(logic [PORTS*PORT_W-1:0] data, logic [3:0] number);
    return data[PORT_W*number +: PORT_W];
  endfunction

  // PHASES
  // Phase j of a period handles row slots 2j and 2j + 1. The step and the
  // selects of each phase are registered a cycle ahead, and rest at phase 0
  // between periods.
  logic [5:0] port_phase, out_phase;
  logic [2:0] port_step, out_step;
  logic [3:0] port_select_low, port_select_high;
  logic [4:0] out_select_low, out_select_high;
  logic       used_low, used_high;

  function automatic logic [2:0] next_step(logic [5:0] phase);
    for (int j = 0; j < 5; j++)
      if (phase[j]) return 3'(j + 1);
    return 3'd0;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_phase[5:1] <= '0;
      out_phase[5:1]  <= '0;
    end else begin
      port_phase[5:1] <= port_phase[4:0];
      out_phase[5:1]  <= out_phase[4:0];
    end

  assign port_phase[0] = port_valid_q;
  assign out_phase[0]  = out_valid_q;

  // The selects change only while the capture is idle. Each side takes them into registers of
  // its own, so that its select registers can sit by its data: from the one set of settings by
  // the capture core, port_select_low took 8.60 ns of route to the port sample mux (seed 63 of
  // run 027).
  (* keep *) logic [3:0] port_settings [12];   // the port number only
  (* keep *) logic [4:0] out_settings [12];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) port_settings[k] <= select[k][3:0];
    out_settings  <= select;
  end

  always_ff @(posedge clk) begin
    port_step        <= next_step(port_phase);
    out_step         <= next_step(out_phase);
    port_select_low  <= port_settings[2 * next_step(port_phase)];
    port_select_high <= port_settings[2 * next_step(port_phase) + 1];
    out_select_low   <= out_settings[2 * next_step(out_phase)];
    out_select_high  <= out_settings[2 * next_step(out_phase) + 1];
    used_low         <= {next_step(out_phase), 1'b0} < count;
    used_high        <= {next_step(out_phase), 1'b1} < count;
  end

  // PORT DELAY
  // Both chosen port samples of a phase are written at {index mod 16, phase}
  // with the next index bits as a tag, and read back when the outputs of the
  // same index arrive. A wrong tag reads as zeros.
  logic                 delay_write;
  logic [6:0]           delay_write_address;
  logic [TAG_W+47:0]    delay_write_data, delay_read_data;
  (* ram_style = "block" *)
  logic [TAG_W+47:0]    delay_memory [128];

  always_ff @(posedge clk) begin
    delay_write         <= |port_phase;
    delay_write_address <= {port_index_q[3:0], port_step};
    delay_write_data    <= {port_index_q[4 +: TAG_W],
                            sample(port_data_q, port_select_high), sample(port_data_q, port_select_low)};
  end

  always_ff @(posedge clk)
    if (delay_write) delay_memory[delay_write_address] <= delay_write_data;

  always_ff @(posedge clk)
    delay_read_data <= delay_memory[{out_index_q[3:0], out_step}];

  // ROW CONTROL
  // The length changes only while the capture is idle, many cycles before a
  // row can load, so it is taken into a register by the rows and its derived
  // values are registered after that.
  logic        pending, row_take, take_now, length_set;
  logic [31:0] rows_left, length_rows, length_q;

  always_ff @(posedge clk) begin
    length_q    <= length;
    length_set  <= length_q != '0;
    length_rows <= length_q - 32'(length_q != '0);
  end

  assign take_now = out_valid_q ? (pending ? length_set : rows_left != '0) : row_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending     <= 1'b0;
      row_take    <= 1'b0;
      rows_left   <= '0;
      started     <= 1'b0;
      first_index <= '0;
    end else begin
      started <= 1'b0;
      if (stop) begin
        pending   <= 1'b0;
        row_take  <= 1'b0;
        rows_left <= '0;
      end else begin
        if (start) pending <= 1'b1;
        if (out_valid_q) begin
          row_take <= take_now;
          if (pending) begin
            pending     <= 1'b0;
            started     <= 1'b1;
            first_index <= out_index_q;
            rows_left   <= length_rows;
          end else if (rows_left != '0)
            rows_left <= rows_left - 1'b1;
        end
      end
    end

  // SELECTION
  // Output samples are taken in their phase, because the output stream may
  // change in the cycle after phase 5. Port samples come from the delay RAM
  // a cycle later, are registered once as they leave the RAM, since the RAM
  // may sit far from this logic (4.26 ns from clock to data and 5.49 ns of
  // route on seed 61 of a404dd5), and once more with their tag check. The
  // output samples wait in a stage of their own meanwhile.
  logic [1:0]       lane_valid, lane_port, wait_valid, wait_port, held_valid, held_port;
  logic [1:0][23:0] lane_sample, wait_sample, held_sample;
  logic [TAG_W-1:0] tag_expected, tag_expected_q;
  logic [TAG_W+47:0] delay_read_q;
  logic [47:0]      delay_sample;
  logic             tag_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_valid <= '0;
      wait_valid <= '0;
      held_valid <= '0;
    end else begin
      lane_valid[0] <= |out_phase && take_now && !stop && used_low;
      lane_valid[1] <= |out_phase && take_now && !stop && used_high;
      wait_valid    <= stop ? '0 : lane_valid;
      held_valid    <= stop ? '0 : wait_valid;
    end

  always_ff @(posedge clk) begin
    lane_port      <= {!out_select_high[4], !out_select_low[4]};
    lane_sample[0] <= sample(out_data_q, out_select_low[3:0]);
    lane_sample[1] <= sample(out_data_q, out_select_high[3:0]);
    tag_expected   <= out_index_q[4 +: TAG_W];

    wait_port      <= lane_port;
    wait_sample    <= lane_sample;
    delay_read_q   <= delay_read_data;
    tag_expected_q <= tag_expected;

    held_port      <= wait_port;
    held_sample    <= wait_sample;
    delay_sample   <= delay_read_q[47:0];
    tag_ok         <= delay_read_q[TAG_W+47 -: TAG_W] == tag_expected_q;
  end

  // FEED
  // After the last row, zero samples are fed until the image ends on a
  // whole group of eight.
  logic        rows_done, padding;
  logic [1:0]  feed_count, next_count;
  logic [47:0] feed_data, next_data;
  logic [2:0]  group_place;   // samples fed, mod 8

  assign rows_done = !pending && rows_left == '0 && !(|out_phase && take_now) &&
                     !lane_valid[0] && !wait_valid[0] && !held_valid[0];
  assign padding   = rows_done && group_place != '0;

  always_comb begin
    next_data = '0;
    if (held_valid[0])
      next_data[23:0]  = held_port[0] ? (tag_ok ? delay_sample[23:0] : '0) : held_sample[0];
    if (held_valid[1])
      next_data[47:24] = held_port[1] ? (tag_ok ? delay_sample[47:24] : '0) : held_sample[1];
    if (held_valid[0])
      next_count = held_valid[1] ? 2'd2 : 2'd1;
    else if (padding)
      next_count = &group_place ? 2'd1 : 2'd2;
    else
      next_count = 2'd0;
  end

  // PACKER
  // Samples go in LSB first, so sample k starts at bit 24k of the image.
  logic [63:0]  packed_bits;
  logic [2:0]   packed_bytes;
  logic [111:0] merged;
  logic [3:0]   merged_bytes;
  logic         active;

  assign merged       = {48'd0, packed_bits} | ({64'd0, feed_data} << (8 * packed_bytes));
  assign merged_bytes = {1'b0, packed_bytes} + {1'b0, feed_count, 1'b0} + {2'b00, feed_count};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      feed_count   <= '0;
      feed_data    <= '0;
      packed_bits  <= '0;
      packed_bytes <= '0;
      group_place  <= '0;
      word_valid   <= 1'b0;
      word_data    <= '0;
      active       <= 1'b0;
      finished     <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      finished   <= 1'b0;
      if (stop || start) begin
        feed_count   <= '0;
        packed_bits  <= '0;
        packed_bytes <= '0;
        group_place  <= '0;
        active       <= !stop;
      end else begin
        feed_count  <= next_count;
        feed_data   <= next_data;
        group_place <= group_place + 3'(next_count);
        if (merged_bytes[3]) begin
          word_valid   <= 1'b1;
          word_data    <= merged[63:0];
          packed_bits  <= {16'd0, merged[111:64]};
          packed_bytes <= merged_bytes[2:0];
        end else begin
          packed_bits  <= merged[63:0];
          packed_bytes <= merged_bytes[2:0];
        end
        if (active && rows_done && !padding && feed_count == '0) begin
          active   <= 1'b0;
          finished <= 1'b1;
        end
      end
    end

endmodule
