// Receiver model for one output group, checking every word against the model.
`timescale 1ps/1ps
module output_receiver
  import korat_tb_pkg::*;
#(
  parameter int GROUP = 0
) (
  input logic       lvds_clk,
  input logic       lvds_frame,
  input logic [7:0] lvds_data
);

  localparam real EYE_MARGIN_PS = 500.0;
  localparam int  CONFIRM_WORDS = 4;

  logic [23:0] shift [9];
  real         edge_ring [24];
  int          ring_head;
  logic        sample_strobe = 0;
  real         last_edge = -1.0;
  real         last_change = 0.0;
  real         last_sample = -1.0e9;

  int     bit_count;
  int     good_words;
  bit     locked;
  bit     labelled;
  longint index;
  bit     pattern_period;                // the marker period under way carries the link pattern
  longint pattern_words;

  // Word start times of the labelled words, for the latency figure.
  real    latency_min = 1.0e18;
  real    latency_max = -1.0e18;
  longint latency_words;

  // The same by entry of resets_applied, the last mark before the word.
  real    epoch_min [int];
  real    epoch_max [int];
  longint epoch_words [int];
  bit     seen [];

  initial begin
    wait (settings_loaded);
    seen = new[samples];
  end

  // A core reset stops the forwarded clock, so the receiver lets go of the word
  // boundary and finds it again when the clock returns.
  initial begin
    wait (core_reset_applied);
    locked = 0;
    labelled = 0;
    good_words = 0;
    pattern_period = 0;
  end

  // SAMPLING
  // Data is edge aligned with the forwarded clock, so each bit is taken half a bit
  // after its edge through a transport delay that never misses the next edge.
  always @(lvds_clk) begin
    if (labelled && last_edge >= 0.0 &&
        ($realtime - last_edge < 0.9 * BIT_PS || $realtime - last_edge > 1.1 * BIT_PS))
      fail("clock", $sformatf("group %s edge spacing %0.1f ps", GROUP ? "B" : "A", $realtime - last_edge));
    last_edge = $realtime;
    edge_ring[ring_head] = $realtime;
    ring_head = (ring_head + 1) % 24;
    sample_strobe <= #(BIT_PS / 2.0) ~sample_strobe;
  end

  always @(lvds_data or lvds_frame) begin
    last_change = $realtime;
    if (labelled && $realtime - last_sample < EYE_MARGIN_PS)
      fail("eye", $sformatf("group %s data changed %0.1f ps after the sample point",
                            GROUP ? "B" : "A", $realtime - last_sample));
  end

  always @(sample_strobe) begin
    last_sample = $realtime;
    if (labelled && $realtime - last_change < EYE_MARGIN_PS)
      fail("eye", $sformatf("group %s data changed %0.1f ps before the sample point",
                            GROUP ? "B" : "A", $realtime - last_change));
    for (int lane = 0; lane < 8; lane++) shift[lane] = {shift[lane][22:0], lvds_data[lane]};
    shift[8] = {shift[8][22:0], lvds_frame};
    bit_count++;
    if (!locked) search();
    else if (bit_count == 24) word_done();
  end

  // WORD BOUNDARY SEARCH
  task automatic search();
    if (bit_count >= 24 || good_words == 0) begin
      if (shift[8] == FRAME_NORMAL || shift[8] == FRAME_MARKER) begin
        good_words++;
        bit_count = 0;
        if (good_words >= CONFIRM_WORDS) locked = 1;
      end else begin
        good_words = 0;
      end
    end
  endtask

  // WORD CHECKS
  task automatic word_done();
    real    start;
    bit     marker;
    longint nearest;

    bit_count = 0;
    start = edge_ring[ring_head];        // edge of the word's first bit
    marker = shift[8] == FRAME_MARKER;

    if (shift[8] != FRAME_NORMAL && !marker) begin
      if (labelled)
        fail("frame", $sformatf("group %s frame word %06h after index %0d", GROUP ? "B" : "A", shift[8], index - 1));
      locked = 0;
      labelled = 0;
      good_words = 0;
      return;
    end

    if (marker) begin
      nearest = longint'($floor((start - chassis_zero_ps) / SAMPLE_PS / MARKER_PERIOD + 0.5)) * MARKER_PERIOD;
      if (labelled && index != nearest)
        fail("marker", $sformatf("group %s marker on index %0d, expected on %0d", GROUP ? "B" : "A", index, nearest));
      index = nearest;
      labelled = 1;
    end else if (labelled && index % MARKER_PERIOD == 0) begin
      fail("marker", $sformatf("group %s missing marker on index %0d", GROUP ? "B" : "A", index));
    end

    if (labelled) begin
      if (index % MARKER_PERIOD == 0) start_period(start);
      if (pattern_period) check_pattern(start);
      check_word(start);
      index++;
    end else if (!before_start(start)) begin
      for (int lane = 0; lane < 8; lane++)
        if (shift[lane] != '0) begin
          fail("idle", $sformatf("group %s port %0d sent %06h before the first marker", GROUP ? "B" : "A",
                                 GROUP * 8 + lane, shift[lane]));
          break;
        end
    end
  endtask

  // Output indices -8 to -1 before the timeline starts, at index 0 or at the restart, carry
  // whatever the taps make of the samples before the start, so they need not be zeros.
  function automatic bit before_start(real start);
    longint n = longint'($floor((start - chassis_zero_ps - real'(LATENCY_CYCLES) * CORE_PS) / SAMPLE_PS + 0.5));
    return (n >= -8 && n < 0) || (core_reset != NO_RESET && n >= restart_anchor - 8 && n < restart_anchor);
  endfunction

  task automatic check_word(real start);
    real latency;
    int  choice, alternative;
    int  epoch;
    if (index < first_check || index >= samples) return;

    latency = start - chassis_time(index);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_words++;

    epoch = resets_applied.size() - 1;
    if (!epoch_words.exists(epoch)) begin
      epoch_min[epoch] = latency;
      epoch_max[epoch] = latency;
      epoch_words[epoch] = 0;
    end
    if (latency < epoch_min[epoch]) epoch_min[epoch] = latency;
    if (latency > epoch_max[epoch]) epoch_max[epoch] = latency;
    epoch_words[epoch]++;
    if (seen[index])
      fail("order", $sformatf("group %s index %0d received twice", GROUP ? "B" : "A", index));
    seen[index] = 1;

    // A first pass only records the live flags that the restart file is built from.
    if (core_reset != NO_RESET && index >= restart_anchor && restart_file.len() == 0) return;
    if (pattern_period) return;

    // The first receiver to reach an index picks the file for all sixteen ports.
    if (decided[index] >= 0) begin
      choice = decided[index];
    end else begin
      choice = expected_choice(index, 2'b00);
      if (!agrees(choice, index))
        for (int stale = 1; stale < 4; stale++) begin
          alternative = expected_choice(index, 2'(stale));
          if (alternative != choice && agrees(alternative, index)) begin
            choice = alternative;
            break;
          end
        end
      decided[index] = choice;
      note_stale(index, choice);
    end
    for (int lane = 0; lane < 8; lane++) begin
      int port = GROUP * 8 + lane;
      logic [23:0] want;
      want = expected_word(choice, index, port);
      check(shift[lane] == want, "data",
            $sformatf("port %0d index %0d expected %06h actual %06h (%s)", port, index, want, shift[lane],
                      choice_name(choice, index)));
    end
  endtask

  // LINK PATTERN
  // A period sends the pattern when its index 0 word is Word 0 on all eight lanes, and
  // TX_PATTERN must allow that mode for the period.
  task automatic start_period(real start);
    bit pattern = 1;
    for (int lane = 0; lane < 8; lane++) if (shift[lane] != link_words[lane][0]) pattern = 0;
    check(pattern_allowed(GROUP, start, pattern), "pattern",
          $sformatf("group %s period from index %0d sends %s, which TX_PATTERN does not allow", GROUP ? "B" : "A",
                    index, pattern ? "the pattern" : "data"));
    if (pattern && !pattern_period)
      $display("pattern: group %s sends the link pattern from index %0d at %0.3f us", GROUP ? "B" : "A", index,
               start / 1.0e6);
    if (!pattern && pattern_period)
      $display("pattern: group %s sends data from index %0d at %0.3f us", GROUP ? "B" : "A", index, start / 1.0e6);
    pattern_period = pattern;
  endtask

  task automatic check_pattern(real start);
    int slot = int'(index % MARKER_PERIOD);
    for (int lane = 0; lane < 8; lane++) begin
      logic [23:0] want = link_words[lane][slot];
      pattern_words++;
      if (shift[lane] == want) begin
        pass();
      end else if (shift[lane] == (want ^ 24'd1) && slot != 0 && take_pattern_error(GROUP, lane, start)) begin
        pass();
        $display("pattern: group %s lane %0d index %0d carries the written error", GROUP ? "B" : "A", lane, index);
      end else begin
        fail("pattern", $sformatf("group %s lane %0d index %0d sent %06h, pattern word %06h", GROUP ? "B" : "A",
                                  lane, index, shift[lane], want));
      end
    end
  endtask

  function automatic string choice_name(int choice, longint index);
    if (core_reset != NO_RESET && index >= restart_anchor) return "after the restart";
    case (choice)
      0: return "both live";
      1: return "A zero";
      2: return "B zero";
      default: return "both zero";
    endcase
  endfunction

  function automatic bit agrees(int choice, longint index);
    for (int lane = 0; lane < 8; lane++)
      if (shift[lane] != expected_word(choice, index, GROUP * 8 + lane)) return 0;
    return 1;
  endfunction

  // MISSING WORDS
  function automatic longint missing();
    longint count = 0;
    for (longint n = first_check; n < samples; n++) if (!seen[n] && !reset_cut(n)) count++;
    return count;
  endfunction

endmodule
