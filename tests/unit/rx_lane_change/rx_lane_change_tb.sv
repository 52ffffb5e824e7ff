// One-lane link checker against a lane write in every cycle around the end of a marker period.
`timescale 1ns/1ps
module rx_lane_change_tb;

  localparam int PERIOD_WORDS = 256;
  localparam int SLOTS        = 6;
  localparam int FIRST_OFFSET = -6;     // lane_change cycles from the check load of index 255
  localparam int LAST_OFFSET  = 17;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // PATTERN
  // The sent words of each lane: line 256k + j of the model file is word j of lane k. Lane 3
  // sends every bit inverted (a heavy period, 6,144 errors), lane 5 bit 0 inverted in the
  // words j = 7 mod 16 (16 errors a period), the others the pattern.
  logic [23:0] words_in [2048];
  logic [23:0] pattern [8][PERIOD_WORDS];

  initial begin
    string path;
    if (!$value$plusargs("words=%s", path)) begin
      $display("FAIL setup: no +words file");
      $finish;
    end
    $readmemh(path, words_in);
    for (int lane = 0; lane < 8; lane++)
      for (int index = 0; index < PERIOD_WORDS; index++)
        pattern[lane][index] = words_in[PERIOD_WORDS * lane + index];
  end

  function automatic logic [23:0] sent_word(input int lane, input int index);
    case (lane)
      3:       return ~pattern[lane][index];
      5:       return pattern[lane][index] ^ 24'((index % 16) == 7);
      default: return pattern[lane][index];
    endcase
  endfunction

  function automatic int period_errors(input int lane);
    int total = 0;
    for (int index = 0; index < PERIOD_WORDS; index++)
      total += $countones(sent_word(lane, index) ^ pattern[lane][index]);
    return total;
  endfunction

  // CORE TIMELINE
  // As rx_side has it: the port stream loads the buffer address in slot 0, the checker may load
  // it in slots 1 and 4, and the window counts on a registered sample start, high in slot 1.
  logic [2:0] slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) slot <= '0;
    else        slot <= (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;

  logic port_load, check_slot, period_edge;

  assign port_load   = slot == 3'd0;
  assign check_slot  = slot == 3'd1 || slot == 3'd4;
  assign period_edge = slot == 3'd1;

  // GROUP AND BUFFER
  // One entry a sample in slot 3, and the written index four cycles later, the core side of the
  // Gray crossing.
  logic [8+8*24-1:0] entries [16];
  logic [7:0]        write_index = '0;
  logic [7:0]        last_written = '0;
  logic [7:0]        written_index = '0;
  logic [3:0]        address = '0;
  logic              check_load;
  logic [3:0]        check_address;
  logic [7:0]        entry_tag;
  logic [8*24-1:0]   entry_data;

  initial
    for (int k = 0; k < 16; k++) entries[k] = '0;

  always @(posedge clk) begin
    if (slot == 3'd3) begin
      logic [8*24-1:0] data;
      for (int lane = 0; lane < 8; lane++) data[lane*24 +: 24] = sent_word(lane, int'(write_index));
      entries[write_index[3:0]] <= {write_index, data};
      last_written <= write_index;
      write_index  <= write_index + 8'd1;
    end
    if (slot == 3'd1)
      written_index <= last_written;
    if (port_load)
      address <= write_index[3:0] - 4'd8;
    else if (check_load)
      address <= check_address;
  end

  assign {entry_tag, entry_data} = entries[address];

  // REGISTER SIDE
  // A lane write sets the lane, the clear and lane_change at one edge, as rx_side does. A plain
  // clear sets the clear alone.
  logic       write_lane = 1'b0, write_clear = 1'b0;
  logic [2:0] write_value = '0;
  logic       clear, lane_change, live = 1'b0;
  logic [2:0] lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear       <= 1'b0;
      lane_change <= 1'b0;
      lane        <= '0;
    end else begin
      clear       <= write_lane || write_clear;
      lane_change <= write_lane;
      if (write_lane) lane <= write_value;
    end

  // DEVICE
  logic        locked, lost, counting, done;
  logic [31:0] words, errors;
  logic [24:0] head;

  rx_link_check u_check (
    .clk, .rst_n, .live, .written_index, .check_slot, .port_load, .check_load, .check_address,
    .entry_tag, .entry_data, .period_edge, .clear, .lane, .lane_change, .periods(16'd1),
    .locked, .lost, .counting, .done, .words, .errors, .head
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input longint got, input longint want);
    if (got == want) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL %s: got 0x%0h, expected 0x%0h at %0t", what, got, want, $time);
    end
  endtask

  // CHECK LOADS AND THE LOCK AFTER A LANE WRITE
  // The tag of the entry that each check load addresses is kept by core cycle. From the cycle
  // after a lane write until the period that starts at the first index 0 addressed after it has
  // been checked, the lock and lost-lock flags must read 0, because only a whole period of the
  // new lane can lock it.
  longint cycle = 0;
  longint load_cycle [int];     // last check load of each tag
  longint change_cycle = -1;    // cycle in which lane_change is high
  longint first_zero = -1;      // first check load of index 0 after it
  bit     watch = 1'b0;
  string  watch_name;
  int     early = 0;

  always @(posedge clk) begin
    cycle++;
    if (lane_change) begin
      change_cycle = cycle;
      first_zero   = -1;
    end
    if (check_load) begin
      load_cycle[int'(entries[check_address][199:192])] = cycle;
      if (change_cycle >= 0 && cycle > change_cycle && first_zero < 0
          && entries[check_address][199:192] == 8'd0)
        first_zero = cycle;
    end
    if (watch && change_cycle >= 0 && cycle > change_cycle
        && (first_zero < 0 || cycle <= first_zero + SLOTS * (PERIOD_WORDS - 1)) && (locked || lost)) begin
      if (early == 0)
        $display("FAIL %s: locked %0d, lost %0d, %0d cycles after lane_change", watch_name, locked, lost,
                 cycle - change_cycle);
      early++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_load(input int tag);
    longint previous;
    previous = load_cycle.exists(tag) ? load_cycle[tag] : -1;
    do begin
      @(posedge clk);
      #1;
    end while (!load_cycle.exists(tag) || load_cycle[tag] == previous);
  endtask

  // The request is high for one cycle, so lane_change is high in the cycle after it.
  task automatic pulse_lane(input int value);
    #1 write_lane = 1'b1; write_value = 3'(value);
    @(posedge clk) #1 write_lane = 1'b0;
  endtask

  task automatic pulse_clear();
    #1 write_clear = 1'b1;
    @(posedge clk) #1 write_clear = 1'b0;
  endtask

  // Selects a lane well inside a period and lets it run two whole periods.
  task automatic settle(input int value);
    wait_load(100);
    pulse_lane(value);
    wait_cycles(2 * SLOTS * PERIOD_WORDS + 200);
    check($sformatf("lane %0d locked after two periods", value), locked, period_errors(value) == 0);
  endtask

  // The window of one period that the write opened, and the lock after it.
  task automatic check_window(input string name, input int value);
    wait_cycles(2);
    for (int k = 0; k < 4 * SLOTS * PERIOD_WORDS && !done; k++) @(posedge clk);
    check({name, ", done"}, done, 1);
    check({name, ", words"}, words, PERIOD_WORDS);
    check({name, ", errors"}, errors, period_errors(value));
    check({name, ", head"}, head, {1'b1, sent_word(value, 0)});
    wait_cycles(3 * SLOTS);
    check({name, ", locked a period after index 0"}, locked, period_errors(value) == 0);
    check({name, ", lost"}, lost, 0);
  endtask

  // A lane write whose lane_change falls offset cycles after the check load of index 255.
  task automatic lane_write_at(input int from, input int to, input int offset);
    string name;
    name = $sformatf("lane %0d to %0d, lane_change at offset %0d from the check load of index 255", from, to,
                     offset);
    settle(from);
    wait_load(253);
    wait_cycles(2 * SLOTS - 2 + offset);
    watch_name = name;
    early = 0;
    watch = 1'b1;
    pulse_lane(to);
    check_window(name, to);
    watch = 1'b0;
    check({name, ", cycles with lock or lost lock before a whole period"}, early, 0);
  endtask

  // A plain clear at the same offsets keeps the lock and opens a window of exactly one period.
  task automatic clear_at(input int offset);
    string name;
    name = $sformatf("clear on lane 0 at offset %0d from the check load of index 255", offset);
    settle(0);
    wait_load(253);
    wait_cycles(2 * SLOTS - 2 + offset);
    pulse_clear();
    for (int k = 0; k < 3 * SLOTS; k++) begin
      @(posedge clk);
      check({name, ", locked kept"}, locked, 1);
    end
    check_window(name, 0);
  endtask

  // Live falls delta cycles after lane_change (negative before it), with lane 0 locked.
  task automatic live_fall_at(input int delta, input bit write);
    string name;
    name = write ? $sformatf("live falls %0d cycles after a write of lane 0", delta)
                 : "live falls with lane 0 locked and no lane write";
    settle(0);
    wait_load(100);
    if (write) begin
      fork
        begin
          wait_cycles(2 + delta);
          #2 live = 1'b0;
        end
        begin
          wait_cycles(1);
          pulse_lane(0);
        end
      join
    end else begin
      #2 live = 1'b0;
    end
    wait_cycles(SLOTS * 20);
    check({name, ", locked while not live"}, locked, 0);
    check({name, ", lost while not live"}, lost, !write);

    // Live again near index 0, so that the pointer starts at index 0 of the new run.
    do @(posedge clk); while (written_index != 8'd2);
    #2 live = 1'b1;
    wait_cycles(2 * SLOTS * PERIOD_WORDS + 200);
    check({name, ", locked a period after live returns"}, locked, 1);
    check({name, ", lost after live returns"}, lost, !write);
  endtask

  // A lane write while the group is not live clears the lost-lock flag, and the lane locks a
  // whole period after live returns.
  task automatic write_while_not_live();
    settle(0);
    #2 live = 1'b0;
    wait_cycles(SLOTS * 20);
    check("not live, lost before the write", lost, 1);
    pulse_lane(5);
    wait_cycles(2);
    check("not live, lost after a write of lane 5", lost, 0);
    check("not live, locked after a write of lane 5", locked, 0);
    do @(posedge clk); while (written_index != 8'd2);
    #2 live = 1'b1;
    wait_cycles(2 * SLOTS * PERIOD_WORDS + 200);
    check("lane 5 after live returns, locked", locked, 0);
    check("lane 5 after live returns, lost", lost, 0);
    wait_load(100);
    pulse_lane(0);
    check_window("lane 0 written after the return", 0);
  endtask

  // SEQUENCE
  initial begin
    int pairs [4][2] = '{'{0, 0}, '{0, 3}, '{0, 5}, '{3, 0}};
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(SLOTS * 20);
    live = 1'b1;

    for (int pair = 0; pair < 4; pair++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        lane_write_at(pairs[pair][0], pairs[pair][1], offset);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      clear_at(offset);
    for (int delta = -2; delta <= 2; delta++)
      live_fall_at(delta, 1'b1);
    live_fall_at(0, 1'b0);
    write_while_not_live();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(60_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
