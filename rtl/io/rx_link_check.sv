// PRBS-15 link checker of one receive group, on the data lane selected from its elastic buffer.
module rx_link_check (
  input  logic             clk,              // core clock
  input  logic             rst_n,            // core reset copy of the group
  input  logic             live,
  input  logic [7:0]       written_index,    // last index written, core domain
  input  logic             check_slot,       // slots 1 and 4, three cycles apart
  input  logic             port_load,        // the port stream read takes the buffer address
  output logic             check_load,       // the checker takes the buffer address
  output logic [3:0]       check_address,
  input  logic [7:0]       entry_tag,        // asynchronous buffer read at the address
  input  logic [8*24-1:0]  entry_data,
  input  logic             period_edge,      // core sample period, timeline or local count
  input  logic             clear,
  input  logic [2:0]       lane,             // changes only with lane_change
  input  logic             lane_change,      // with clear, in the cycle the new lane is in force
  input  logic [15:0]      periods,          // 0 for no limit
  output logic             locked,
  output logic             lost,
  output logic             counting,
  output logic             done,
  output logic [31:0]      words,
  output logic [31:0]      errors,
  output logic [24:0]      head              // [24] valid
);

  localparam int BACKLOG     = 11;           // entries the checker may trail the last write
  localparam int LOSS_ERRORS = 768;
  localparam int PERIOD_BASE = 1023 - LOSS_ERRORS;   // period count start, 255

  // Lane seeds, s[0] in bit 14, lane 0 in the low bits
  localparam logic [8*15-1:0] SEEDS = {15'h3F86, 15'h701E, 15'h73E6, 15'h00FE,
                                       15'h7CC6, 15'h7F0E, 15'h00F2, 15'h7FFF};

  logic [14:0] seed;

  assign seed = SEEDS[lane*15 +: 15];

  // PATTERN STEP
  // bits[n] is s[24j + n] for the state of word j, whose first 15 bits are the state itself.
  function automatic logic [38:0] expand(input logic [14:0] state);
    logic [38:0] bits;
    for (int n = 0; n < 15; n++)
      bits[n] = state[14 - n];
    for (int n = 15; n < 39; n++)
      bits[n] = bits[n - 14] ^ bits[n - 15];
    return bits;
  endfunction

  function automatic logic [23:0] pattern_word(input logic [14:0] state);
    logic [38:0] bits;
    logic [23:0] word;
    bits = expand(state);
    for (int n = 0; n < 24; n++)
      word[23 - n] = bits[n];
    return word;
  endfunction

  function automatic logic [14:0] next_state(input logic [14:0] state);
    logic [38:0] bits;
    logic [14:0] state_out;
    bits = expand(state);
    for (int n = 0; n < 15; n++)
      state_out[14 - n] = bits[24 + n];
    return state_out;
  endfunction

  // Wrong bits of each group of three, as a 2-bit count, with the twos in the upper byte
  function automatic logic [15:0] triple_counts(input logic [23:0] wrong);
    logic [15:0] counts;
    for (int triple = 0; triple < 8; triple++) begin
      counts[triple]     = wrong[3*triple] ^ wrong[3*triple+1] ^ wrong[3*triple+2];
      counts[8 + triple] = (wrong[3*triple] & wrong[3*triple+1]) | (wrong[3*triple] & wrong[3*triple+2])
                           | (wrong[3*triple+1] & wrong[3*triple+2]);
    end
    return counts;
  endfunction

  // READ POINTER
  // The pointer trails the write index and takes every entry once. While the group is not live
  // it follows the writes, and when the group goes live it starts from index 0 of the new run,
  // which the buffer still holds because the flag rises about eight writes after the marker.
  // The pending and behind flags are registered, so they lag the pointer by a cycle. Every
  // move of the pointer therefore blocks the next cycle, which never holds a check slot.
  logic [7:0] next_tag;
  logic [7:0] distance;
  logic       pending, behind, moved;
  logic       live_last;

  assign distance      = written_index - next_tag;
  assign check_load    = check_slot && !port_load && live && pending && !moved;
  assign check_address = next_tag[3:0];

  // A reference chain runs from a word of index 0 through every later index in order. The
  // pattern state is reloaded with the seed when index 0 is read, so a word whose index
  // does not follow the one before cannot be checked and the chain waits for the next index 0.
  logic       chain;
  logic       read_valid, read_chain, read_first, read_last;
  logic [7:0] read_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_tag   <= '0;
      pending    <= 1'b0;
      behind     <= 1'b0;
      moved      <= 1'b1;
      live_last  <= 1'b0;
      read_valid <= 1'b0;
      read_chain <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      read_tag   <= '0;
    end else begin
      live_last  <= live;
      pending    <= distance <= 8'(BACKLOG);
      behind     <= distance > 8'(BACKLOG) && distance != 8'hFF;
      moved      <= check_load || !live || !live_last || (behind && !moved);
      read_valid <= check_load;
      if (check_load) begin
        next_tag   <= next_tag + 8'd1;
        read_tag   <= next_tag;
        read_chain <= chain || next_tag == 8'd0;
        read_first <= next_tag == 8'd0;
        read_last  <= next_tag == 8'hFF;
      end
      if (!live)
        next_tag <= written_index + 8'd1;
      else if (!live_last)
        next_tag <= (written_index <= 8'(BACKLOG)) ? 8'd0 : written_index + 8'd1;
      else if (behind && !moved)
        next_tag <= written_index + 8'd1;
      if (lane_change)
        read_chain <= 1'b0;
    end

  // ENTRY CAPTURE
  // The entry was written at least one group cycle and four core cycles before this capture,
  // and is overwritten no sooner than 16 - BACKLOG samples later. Only the selected lane's word
  // is taken, so everything after this stage exists once. Each bit is selected in one slice
  // pair by tap_select8, where a LUT tree took about six LUTs.
  logic [23:0] lane_word;
  logic [23:0] check_word;
  logic        check_tag_good;     // the entry holds the index addressed
  logic        entry_valid, entry_chain, entry_first, entry_last;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : lane_select
    logic [7:0] column;

    for (genvar source = 0; source < 8; source++) begin : column_bits
      assign column[source] = entry_data[source*24 + bit_index];
    end

    tap_select8 u_select (.data(column), .select(lane), .out(lane_word[bit_index]));
  end

  always_ff @(posedge clk)
    if (read_valid) begin
      check_word     <= lane_word;
      check_tag_good <= entry_tag == read_tag;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_chain <= 1'b0;
      entry_first <= 1'b0;
      entry_last  <= 1'b0;
    end else begin
      entry_valid <= read_valid;
      entry_chain <= read_chain && !lane_change;
      entry_first <= read_first;
      entry_last  <= read_last;
    end

  // WORD CHECK
  logic checked, counted;
  logic armed, window_full;
  logic zero;                      // the clear a cycle late, the counts' LSR

  assign checked = entry_valid && entry_chain && check_tag_good && live;
  assign counted = checked && !clear && ((counting && !window_full) || (armed && entry_first));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      chain <= 1'b0;
    else if (!live || (behind && !moved) || lane_change)
      chain <= 1'b0;
    else if (entry_valid)
      chain <= checked;

  // The wrong bits are counted in eight groups of three, then the groups are added.
  logic [14:0] state;
  logic [15:0] triples;            // eight 2-bit counts, twos in the upper byte
  logic [4:0]  word_errors;
  logic        stage_checked, stage_counted, stage_first, stage_last;
  logic        add_checked, add_counted, add_last;
  logic        decide;

  // The state has no reset. It is used only along a chain, which starts with the seed load.
  always_ff @(posedge clk)
    if (read_valid && read_first)
      state <= seed;
    else if (checked)
      state <= next_state(state);

  always_ff @(posedge clk) begin
    triples     <= triple_counts(check_word ^ pattern_word(state));
    word_errors <= 5'($countones(triples[7:0])) + {4'($countones(triples[15:8])), 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_checked <= 1'b0;
      stage_counted <= 1'b0;
      stage_first   <= 1'b0;
      stage_last    <= 1'b0;
      add_checked   <= 1'b0;
      add_counted   <= 1'b0;
      add_last      <= 1'b0;
      decide        <= 1'b0;
    end else begin
      stage_checked <= checked;
      stage_counted <= counted;
      stage_first   <= entry_first;
      stage_last    <= entry_last;
      add_checked   <= stage_checked && live;
      add_counted   <= stage_counted && live && !clear;
      add_last      <= stage_last;
      decide        <= add_checked && add_last && live;

      // A lane change drops every word that the checker has already addressed, because each was
      // taken on the old lane or checked against its state.
      if (lane_change) begin
        stage_checked <= 1'b0;
        add_checked   <= 1'b0;
        decide        <= 1'b0;
      end
    end

  // COUNTING WINDOW
  // The window opens at the first word of index 0 after a clear and closes after the given
  // number of 256-sample periods of the core.
  logic [23:0] elapsed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed       <= 1'b1;
      counting    <= 1'b0;
      done        <= 1'b0;
      window_full <= 1'b0;
    end else begin
      // The elapsed count clears a cycle after zero, so the old window's end is held off for
      // the clear and zero cycles, in which the word of index 0 can already open the new one.
      window_full <= !clear && !zero && periods != 16'd0 && elapsed[23:8] >= periods;
      if (checked && armed && entry_first) begin
        armed    <= 1'b0;
        counting <= 1'b1;
      end
      if (counting && window_full) begin
        counting <= 1'b0;
        done     <= 1'b1;
      end
      if (clear) begin
        armed    <= 1'b1;
        counting <= 1'b0;
        done     <= 1'b0;
      end
    end

  // COUNTS AND HEAD
  // The counts, the head and the elapsed periods have no reset. They clear through the
  // flip-flops' own set/reset input (LSR) from zero, a register that takes the clear a cycle
  // late and that the core reset sets. It is still high at the clock edge that releases the
  // reset, so every one of them reads 0 from the first cycle after a core reset. The clear
  // stops the adds and the head load a cycle before zero acts, so none is lost or kept.
  logic head_load;                 // a cycle after the check, while the word is still held

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) zero <= 1'b1;
    else        zero <= clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) head_load <= 1'b0;
    else        head_load <= counted && entry_first;

  always_ff @(posedge clk)
    if (zero)           head <= '0;
    else if (head_load) head <= {1'b1, check_word};

  // A count holds when its sum carries out, which saturates it without a compare.
  logic [24:0] elapsed_sum;
  logic [32:0] words_sum;

  assign elapsed_sum = {1'b0, elapsed} + 25'd1;
  assign words_sum   = {1'b0, words} + 33'd1;

  always_ff @(posedge clk)
    if (zero)                                             elapsed <= '0;
    else if (counting && period_edge && !elapsed_sum[24]) elapsed <= elapsed_sum[23:0];

  always_ff @(posedge clk)
    if (zero)                               words <= '0;
    else if (add_counted && !words_sum[32]) words <= words_sum[31:0];

  // The error count carries out only from 0xFFFFFFE1 or above, where bits 31 to 5 are already
  // ones. Those bits hold on the carry, and only bits 4 to 0 are forced to ones.
  logic [32:0] errors_sum;
  logic [26:0] errors_high;
  logic [4:0]  errors_low;

  assign errors_sum = {1'b0, errors_high, errors_low} + 33'(word_errors);
  assign errors     = {errors_high, errors_low};

  always_ff @(posedge clk)
    if (zero)                                errors_high <= '0;
    else if (add_counted && !errors_sum[32]) errors_high <= errors_sum[31:5];

  always_ff @(posedge clk)
    if (zero)             errors_low <= '0;
    else if (add_counted) errors_low <= errors_sum[4:0] | {5{errors_sum[32]}};

  // PERIOD ERRORS
  // The errors of the period are counted from 255. A period without an error leaves the count
  // below 256, and more than 768 errors set bit 10, after which the count holds. It therefore
  // never exceeds 1023 + 24 and fits in 11 bits, where the 6,144 errors of a whole period
  // would need 13. The start value is loaded while the word of index 0 is one stage before the
  // add, which no other word can share, because the pointer never moves in two cycles in a row.
  logic [10:0] period_errors;
  logic        period_start;

  assign period_start = stage_checked && live && stage_first;

  always_ff @(posedge clk)
    if (period_start)
      period_errors <= 11'(PERIOD_BASE);
    else if (add_checked && !period_errors[10])
      period_errors <= period_errors + 11'(word_errors);

  // LOCK
  // A whole period from index 0 to 255 without an error locks the lane, and more than 768
  // errors in one unlocks it. Leaving live unlocks it at once. A lane change unlocks it too,
  // but is no loss of lock.
  logic clean, heavy, unlocking;

  assign clean     = period_errors[10:8] == 3'd0;
  assign heavy     = period_errors[10];
  assign unlocking = !live ? locked : (decide && locked && heavy);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      locked <= 1'b0;
      lost   <= 1'b0;
    end else begin
      if (!live)
        locked <= '0;
      else if (decide)
        locked <= (locked | clean) && !heavy;
      lost <= (clear ? 1'b0 : lost) | unlocking;

      if (lane_change) begin
        locked <= 1'b0;
        lost   <= 1'b0;
      end
    end

endmodule
