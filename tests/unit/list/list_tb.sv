// Tap list control alone, with each request raised in the cycle after the previous answer.
module list_tb;

  import korat_pkg::*;

  localparam int LANES     = 9;
  localparam int TAP_LIMIT = 104;
  localparam int STREAMS   = 2 * LANES;
  localparam int POSITIONS = 12 * LANES;
  localparam int DRAIN     = 32;

  localparam logic [15:0] LIST_START  = 16'h0010;
  localparam logic [15:0] LIST_ARM    = 16'h0011;
  localparam logic [15:0] LIST_STATUS = 16'h0012;

  // The arm guard, and a few cycles for the arm answer, before the bench raises a frame start.
  localparam int ARM_GUARD_WAIT = 64 + FS_OFFSET + 8;

  // Exit through the C library so that the summary stays the last line.
  import "DPI-C" function void exit(input int code);

  // CLOCK, RESET AND TIMELINE
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        tl_run         = 1'b0;
  logic        tl_frame_start = 1'b0;
  logic [31:0] tl_index       = '0;
  logic [31:0] tl_frame_count = '0;
  int          slot_count     = 0;

  always @(posedge clk) begin
    if (tl_run) begin
      slot_count <= slot_count == SLOTS - 1 ? 0 : slot_count + 1;
      if (slot_count == SLOTS - 1) tl_index <= tl_index + 32'd1;
    end
    if (tl_frame_start) tl_frame_count <= tl_frame_count + 32'd1;
  end

  // UNIT UNDER TEST
  logic                     reg_req = 1'b0;
  logic                     reg_we = 1'b0;
  logic [15:0]              reg_addr = '0;
  logic [31:0]              reg_wdata = '0;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic [2:0]               reg_status;
  logic                     shadow_busy, active;
  logic [31:0]              swap_index, swap_index_prev;
  logic [2*POSITIONS-1:0]   valid_flags;
  logic [STREAMS-1:0]       table_we;
  logic [3:0]               table_waddr;
  logic [23:0]              table_wdata;
  logic [2:0]               table_part;
  logic [31:0]              port_we;
  logic [3:0]               port_waddr;
  logic [10:0]              port_wdata;
  logic                     map_we;
  logic [3:0]               map_waddr;
  logic [STREAMS*4-1:0]     local_wdata;
  logic [STREAMS*3-1:0]     bin_we, bin_waddr, bin_wdata;

  tap_list #(.LANES(LANES), .TAP_LIMIT(TAP_LIMIT)) u_list (
    .clk, .rst_n, .map_rst_n({2{rst_n}}),
    .tl_run, .tl_frame_start, .tl_index, .tl_frame_count,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .shadow_busy, .active, .swap_index, .swap_index_prev, .valid_flags,
    .table_we, .table_waddr, .table_wdata, .table_part,
    .port_we, .port_waddr, .port_wdata,
    .map_we, .map_waddr, .local_wdata, .bin_we, .bin_waddr, .bin_wdata
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int checks = 0;
  int flip   = -1;   // check number whose expected value is inverted, to prove the bench

  function automatic void finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    exit(failed == 0 && passed > 0 ? 0 : 1);
  endfunction

  function automatic void check(input bit good, input string text);
    if (checks == flip) good = !good;
    checks++;
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("FAIL %s", text);
    end
  endfunction

  // ENTRIES
  // Host words of an entry: word 0 as written, words 1 to 5 in their own widths.
  typedef struct {
    logic [31:0] words [6];
  } entry_t;

  function automatic entry_t make_entry(input bit valid, input int source, input int destination, input int delay,
                                        input int seed);
    entry_t entry;
    entry.words[0] = {valid, 12'd0, 11'(delay), 4'(destination), 4'(source)};
    entry.words[1] = 32'(18'(seed * 7919 + 1));
    entry.words[2] = 32'(18'(seed * 104729 + 2));
    entry.words[3] = 32'(24'(seed * 1299709 + 3));
    entry.words[4] = 32'(24'(seed * 15485863 + 4));
    entry.words[5] = 32'(18'(seed * 32452843 + 5));
    return entry;
  endfunction

  function automatic logic [31:0] word_mask(input int word);
    case (word)
      0:       return 32'h8007FFFF;
      3, 4:    return 32'h00FFFFFF;
      default: return 32'h0003FFFF;
    endcase
  endfunction

  function automatic int position(input int stream, input int slot);
    return stream * 6 + slot;
  endfunction

  // MODEL
  // What the host may expect of the shadow bank, kept by the bench from its own accesses.
  entry_t stored    [2][POSITIONS];
  bit     flag      [2][POSITIONS];
  int     count     [2];
  bit     conflict  = 1'b0;
  bit     active_model = 1'b0;
  entry_t staged;

  function automatic int shadow_bank();
    return active_model ? 0 : 1;
  endfunction

  function automatic bit clashes(input int bank, input int target, input logic [3:0] source);
    for (int other = 0; other < POSITIONS; other++)
      if (other / 6 != target / 6 && other % 6 == target % 6 && (other / 6) % 2 == (target / 6) % 2
          && flag[bank][other] && stored[bank][other].words[0][3:0] == source)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_commit(input int target);
    int bank = shadow_bank();
    bit valid = staged.words[0][31];
    if (valid && clashes(bank, target, staged.words[0][3:0])) conflict = 1'b1;
    if (valid && !flag[bank][target]) count[bank]++;
    if (!valid && flag[bank][target]) count[bank]--;
    flag[bank][target]   = valid;
    stored[bank][target] = staged;
  endfunction

  function automatic void model_start();
    int bank = shadow_bank();
    for (int p = 0; p < POSITIONS; p++) flag[bank][p] = 1'b0;
    count[bank] = 0;
    conflict    = 1'b0;
  endfunction

  // TIMING
  // The bench changes the inputs and reads the outputs just after a rising edge, and the monitor
  // takes each cycle's values at the falling edge, so neither races the unit's registers. Cycle
  // k runs from rising edge k to rising edge k + 1.
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // OUTPUT MONITOR
  int cycle_request = -1;   // last cycle with reg_req high
  int cycle_frame   = -1;   // last cycle with tl_frame_start high
  int cycle_flipped = -1;   // first cycle with the present active bank
  bit active_seen   = 1'b0;
  int watch_stream  = -1;   // stream whose table parts are recorded
  bit part_seen [6];
  int port_writes   = 0;

  task automatic clear_outputs(input int stream);
    for (int word = 0; word < 6; word++) part_seen[word] = 1'b0;
    port_writes  = 0;
    watch_stream = stream;
  endtask

  always @(negedge clk) begin
    if (active !== active_seen) begin
      active_seen   = active;
      cycle_flipped = cycle;
    end
    if (reg_req)        cycle_request = cycle;
    if (tl_frame_start) cycle_frame = cycle;
    if (watch_stream >= 0 && table_we[watch_stream]) part_seen[table_part] = 1'b1;
    if (port_we != '0) port_writes += $countones(port_we);
  end

  // REGISTER PORT
  // The request is high in one cycle and the answer is read in the cycle in which ack is high.
  // The task returns a cycle later, so the next request is high in the cycle after the answer,
  // the earliest that one outstanding request allows.
  int latency;
  int fastest [4] = '{99, 99, 99, 99};   // control register, staged word, entry read, commit
  int slowest [4] = '{0, 0, 0, 0};

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    int    waited = 0;
    bit    answered;
    string kind_text = write ? "write" : "read";
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'hA5A5_5A5A;
    tick();
    reg_req = 1'b0;
    waited  = 1;
    while (!reg_ack && waited <= REG_UNIT_LIMIT) begin
      tick();
      waited++;
    end
    latency  = waited;
    answered = reg_ack;
    if (answered) begin
      int kind = address[15:12] != 4'h1 ? 0 : !write ? 2 : address[2:0] == 3'd5 ? 3 : 1;
      if (latency < fastest[kind]) fastest[kind] = latency;
      if (latency > slowest[kind]) slowest[kind] = latency;
    end
    status  = reg_status;
    value   = reg_rdata;
    tick();
    check(answered && latency <= REG_UNIT_LIMIT,
          $sformatf("%s %04h: no answer within %0d cycles", kind_text, address, REG_UNIT_LIMIT));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [2:0] expected);
    logic [2:0]  status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    check(status == expected, $sformatf("write %04h: status %0d, expected %0d", address, status, expected));
  endtask

  task automatic read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                      input string text);
    logic [2:0]  status;
    logic [31:0] value;
    access(1'b0, address, '0, status, value);
    check(status == ST_OK && (value & mask) == (expected & mask),
          $sformatf("%s: read %04h gave %08h status %0d, expected %08h under %08h", text, address, value,
                    status, expected & mask, mask));
  endtask

  function automatic logic [15:0] tap_address(input int target, input int word);
    return 16'h1000 + 16'(8 * target + word);
  endfunction

  task automatic stage(input entry_t entry, input int target);
    for (int word = 0; word < 5; word++) write(tap_address(target, word), entry.words[word], ST_OK);
    staged = entry;
  endtask

  task automatic commit(input int target);
    write(tap_address(target, 5), staged.words[5], ST_OK);
    model_commit(target);
  endtask

  task automatic list_start();
    write(LIST_START, '0, ST_OK);
    model_start();
  endtask

  // LIST_STATUS against the model, and the flags that the unit gives the lanes, in both banks.
  task automatic flags_check(input int skip, input string text);
    int wrong = 0;
    for (int side = 0; side < 2; side++)
      for (int p = 0; p < POSITIONS; p++)
        if (side * POSITIONS + p != skip && valid_flags[side * POSITIONS + p] != flag[side][p]) wrong++;
    check(wrong == 0, $sformatf("%s: %0d valid flags differ from the model", text, wrong));
  endtask

  task automatic status(input bit pending, input string text);
    int bank = shadow_bank();
    read(LIST_STATUS, {16'd0, 8'(count[bank]), 5'd0, active_model, conflict, pending}, 32'h0000FF07, text);
    flags_check(-1, text);
  endtask

  task automatic entry_check(input int bank_of, input int target, input string text);
    for (int word = 0; word < 6; word++) begin
      logic [31:0] expected = stored[bank_of][target].words[word];
      if (word == 0) expected[31] = flag[bank_of][target];
      read(tap_address(target, word), expected, word_mask(word), $sformatf("%s, word %0d", text, word));
    end
  endtask

  // ARM AND SWAP
  // The bench raises tl_frame_start itself, so the swap falls in a cycle of its choice.
  task automatic frame_start();
    tl_frame_start = 1'b1;
    tick();
    tl_frame_start = 1'b0;
  endtask

  task automatic swap_and_drain(input string text);
    tick(ARM_GUARD_WAIT);
    frame_start();
    active_model = !active_model;
    check(active == active_model, $sformatf("%s: active bank %0d after the frame start", text, active));
    status(1'b1, {text, ", draining"});
    write(LIST_START, '0, ST_REFUSED);
    write(tap_address(0, 1), 32'h1, ST_REFUSED);
    while (tl_index - swap_index <= 32'(DRAIN)) tick();
    tick(2);
    status(1'b0, {text, ", drained"});
  endtask

  // SEQUENCES
  task automatic back_to_back();
    entry_t first = make_entry(1'b1, 3, 5, 100, 1);
    entry_t other = make_entry(1'b1, 7, 2, 9, 2);
    entry_t freed = make_entry(1'b0, 3, 9, 33, 3);
    int     a = position(2, 4);
    int     b = position(4, 4);
    int     c = position(3, 4);
    int     d = position(6, 4);

    list_start();
    status(1'b0, "after LIST_START");
    stage(first, a);
    commit(a);
    commit(b);
    status(1'b0, "commits at two positions of one replica and slot, one beam");
    entry_check(shadow_bank(), a, "first of two commits");
    entry_check(shadow_bank(), b, "second of two commits");
    commit(c);
    status(1'b0, "the same beam on the other replica");

    list_start();
    commit(a);
    status(1'b0, "commit straight after LIST_START");
    entry_check(shadow_bank(), b, "position cleared by LIST_START");
    commit(b);
    status(1'b0, "clash straight after LIST_START");
    list_start();
    status(1'b0, "LIST_STATUS straight after LIST_START");

    commit(a);
    commit(a);
    status(1'b0, "valid over valid at one position");
    stage(freed, a);
    commit(a);
    commit(a);
    status(1'b0, "invalid over valid, then invalid over invalid");
    entry_check(shadow_bank(), a, "invalid entry");
    stage(other, d);
    commit(d);
    commit(a);
    status(1'b0, "two positions of one replica and slot, second one freed before");
    entry_check(shadow_bank(), a, "entry read straight after its commit");
  endtask

  task automatic limit_and_arm();
    entry_t entry;
    int     last = TAP_LIMIT;

    // Source stream / 2 never repeats within a replica and slot.
    list_start();
    for (int target = 0; target <= TAP_LIMIT; target++) begin
      entry = make_entry(1'b1, (target / 6) / 2, target % 16, target, target);
      write(tap_address(target, 0), entry.words[0], ST_OK);
      staged.words[0] = entry.words[0];
      commit(target);
    end
    status(1'b0, "one entry over the tap limit");
    write(LIST_ARM, '0, ST_REFUSED);
    entry = make_entry(1'b0, 0, 0, 0, 0);
    write(tap_address(last, 0), entry.words[0], ST_OK);
    staged.words[0] = entry.words[0];
    commit(last);
    write(LIST_ARM, '0, ST_OK);
    status(1'b1, "arm straight after the commit down to the limit");
    swap_and_drain("limit");

    list_start();
    stage(make_entry(1'b1, 11, 1, 1, 40), position(0, 2));
    commit(position(0, 2));
    commit(position(8, 2));
    write(LIST_ARM, '0, ST_REFUSED);
    status(1'b0, "conflict");
    list_start();
    write(LIST_ARM, '0, ST_OK);
    status(1'b1, "arm straight after LIST_START clears the conflict");
    swap_and_drain("empty list");

    entry = make_entry(1'b1, (last / 6) / 2, 4, 4, 41);
    write(tap_address(last, 0), entry.words[0], ST_OK);
    staged.words[0] = entry.words[0];
    commit(last);
    status(1'b0, "over the limit again");
    write(LIST_ARM, '0, ST_REFUSED);
    list_start();
    write(LIST_ARM, '0, ST_OK);
    status(1'b1, "arm straight after LIST_START clears the count");
    swap_and_drain("second empty list");
  endtask

  // A read of word 0 decoded at each offset from the swap cycle must give the flag and the fields
  // of one bank. The offset is the read decode cycle minus the swap cycle.
  task automatic read_at_swap();
    entry_t kept  = make_entry(1'b1, 5, 6, 700, 50);
    entry_t freed = make_entry(1'b0, 9, 12, 1200, 51);
    int     target = position(13, 3);
    int     bank_of [2];

    list_start();
    stage(kept, target);
    commit(target);
    bank_of[0] = shadow_bank();
    write(LIST_ARM, '0, ST_OK);
    swap_and_drain("read at a swap, first list");
    list_start();
    stage(freed, target);
    commit(target);
    bank_of[1] = shadow_bank();

    for (int offset = -4; offset <= 4; offset++) begin
      logic [2:0]  answer_status;
      logic [31:0] value;
      int          request_wait = offset > 1 ? offset - 1 : 0;
      int          start_wait = offset > 1 ? 0 : 1 - offset;
      int          old_shadow;
      bit          one_bank;

      old_shadow = shadow_bank();
      write(LIST_ARM, '0, ST_OK);
      tick(ARM_GUARD_WAIT);
      fork
        begin
          tick(start_wait);
          frame_start();
        end
        begin
          tick(request_wait);
          access(1'b0, tap_address(target, 0), '0, answer_status, value);
        end
      join
      tick(2);
      active_model = !active_model;

      // The request is decoded in the cycle after its req, and the swap falls in the cycle of the
      // frame start, so the new bank shows a cycle later.
      check(cycle_request + 1 - cycle_frame == offset && cycle_flipped == cycle_frame + 1,
            $sformatf("read at swap offset %0d: decode %0d cycles after the frame start, bank flipped %0d after it",
                      offset, cycle_request + 1 - cycle_frame, cycle_flipped - cycle_frame));
      one_bank = 1'b0;
      for (int side = 0; side < 2; side++) begin
        logic [31:0] expected = stored[bank_of[side]][target].words[0];
        expected[31] = flag[bank_of[side]][target];
        if ((value & word_mask(0)) == (expected & word_mask(0))) begin
          one_bank = 1'b1;
          $display("read at swap offset %0d: answer %08h from bank %0d (%s shadow bank)", offset, value,
                   bank_of[side], bank_of[side] == old_shadow ? "old" : "new");
        end
      end
      check(answer_status == ST_OK && one_bank,
            $sformatf("read at swap offset %0d: %08h is neither bank's word 0 with its own flag", offset, value));
      while (tl_index - swap_index <= 32'(DRAIN)) tick();
      tick(2);
    end
  endtask

  // A commit that meets a core reset, which falls delay cycles after the decode cycle. Flag, count,
  // conflict flag, route table and port delay write must change together or not at all, no image
  // word may be newer than its table part, and only the last part out may be newer than its image
  // word. Kind 0 makes a valid entry that clashes, kind 1 frees an entry and kind 2 rewrites a
  // valid entry with another beam.
  task automatic reset_in_commit(input int kind, input int delay);
    int          bank = shadow_bank();
    int          held = position(2, 1);
    int          target = position(6, 1);
    int          probe = position(10, 1);
    entry_t      old_entry, new_entry;
    logic [2:0]  status_seen;
    logic [31:0] value;
    bit          flag_new, count_new, conflict_new, port_new, route_new;
    int          count_before, newest;
    string       text = $sformatf("reset %0d cycles into commit kind %0d", delay, kind);

    list_start();
    stage(make_entry(1'b1, 4, 1, 10, 60), held);
    commit(held);
    old_entry = make_entry(kind != 0, 8, 2, 20, 61 + kind);
    new_entry = make_entry(kind != 1, kind == 0 ? 4 : 12, 3, 30, 70 + 3 * delay + kind);
    stage(old_entry, target);
    commit(target);
    count_before = count[bank];
    stage(new_entry, target);
    clear_outputs(target / 6);

    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = tap_address(target, 5);
    reg_wdata = new_entry.words[5];
    tick();
    reg_req = 1'b0;
    tick(delay);
    rst_n = 1'b0;
    tick(2);
    rst_n = 1'b1;
    port_new = port_writes != 0;
    watch_stream = -1;

    // The first access after the reset is LIST_STATUS, raised in the cycle in which the reset ends.
    access(1'b0, LIST_STATUS, '0, status_seen, value);
    check(status_seen == ST_OK, {text, ": LIST_STATUS after the reset"});
    count_new    = 8'(value[15:8]) != 8'(count_before);
    conflict_new = value[1];
    check(value[2] == active_model, {text, ": active bank changed"});
    check($countones(valid_flags[bank * POSITIONS +: POSITIONS]) == int'(value[15:8]),
          {text, ": count differs from the shadow flags"});
    flags_check(bank * POSITIONS + target, {text, ", other positions"});

    access(1'b0, tap_address(target, 0), '0, status_seen, value);
    flag_new = value[31] != old_entry.words[0][31];
    newest   = -1;
    for (int word = 0; word < 6; word++) if (part_seen[word]) newest = word;
    for (int word = 0; word < 6; word++) begin
      logic [31:0] fields = word_mask(word) & ~32'h80000000;
      bit          is_new;
      if (word > 0) access(1'b0, tap_address(target, word), '0, status_seen, value);
      is_new = (value & fields) == (new_entry.words[word] & fields);
      check(is_new || (value & fields) == (old_entry.words[word] & fields),
            $sformatf("%s: image word %0d is neither the old nor the new word", text, word));
      check(!is_new || part_seen[word], $sformatf("%s: image word %0d is newer than its table part", text, word));
      check(is_new || !part_seen[word] || word == newest,
            $sformatf("%s: table part %0d is newer than its image word and not the last part out", text, word));
      if (part_seen[word] && !is_new)
        $display("%s: table part %0d landed and image word %0d kept the old word", text, word, word);
    end

    // The probe clashes with the target's old beam, so it finds the old route only.
    if (kind == 2) begin
      stage(make_entry(1'b1, 8, 4, 40, 80), probe);
      write(tap_address(probe, 5), staged.words[5], ST_OK);
      access(1'b0, LIST_STATUS, '0, status_seen, value);
      route_new = !value[1];
      check(route_new == port_new, $sformatf("%s: route table %s, port delay write %s", text,
                                             route_new ? "new" : "old", port_new ? "seen" : "not seen"));
      check(!count_new && !flag_new, {text, ": flag or count changed on a valid rewrite"});
    end else begin
      check(flag_new == count_new, $sformatf("%s: flag %s, count %s", text, flag_new ? "new" : "old",
                                             count_new ? "new" : "old"));
      check(kind == 1 || flag_new == port_new, $sformatf("%s: flag %s, port delay write %s", text,
                                                         flag_new ? "new" : "old", port_new ? "seen" : "not seen"));
      check(kind == 1 || flag_new == conflict_new, $sformatf("%s: flag %s, conflict flag %0d", text,
                                                             flag_new ? "new" : "old", conflict_new));
    end
    begin
      string outcome = (kind == 2 ? port_new : flag_new) ? "performed" : "dropped";
      string part = part_seen[0] ? "with" : "without";
      $display("%s: %s, %s table part 0", text, outcome, part);
    end

    // The whole entry again, which must leave the same state whatever the reset left.
    list_start();
    stage(make_entry(1'b1, 4, 1, 10, 60), held);
    commit(held);
    stage(new_entry, target);
    commit(target);
    status(1'b0, {text, ", committed again"});
    entry_check(bank, target, {text, ", committed again"});
  endtask

  // The first access after a reset with the shadow in bank 1, where the bank copies of the stream
  // maps hold 0 until the second edge after the reset.
  task automatic first_after_reset(input bit start_first);
    int    target = position(17, 5);
    string text = start_first ? "LIST_START first after a reset" : "commit first after a reset";

    list_start();
    stage(make_entry(1'b1, 2, 2, 2, 90), target);
    commit(target);
    stage(make_entry(1'b0, 2, 2, 2, 91), target);
    rst_n = 1'b0;
    tick(2);
    rst_n = 1'b1;
    // The staged words have no reset, so word 5 alone commits the entry staged before the reset.
    if (start_first) list_start();
    else             commit(target);
    status(1'b0, text);
    entry_check(shadow_bank(), target, text);
  endtask

  initial begin
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    for (int bank = 0; bank < 2; bank++) begin
      count[bank] = 0;
      for (int p = 0; p < POSITIONS; p++) begin
        flag[bank][p] = 1'b0;
        for (int word = 0; word < 6; word++) stored[bank][p].words[word] = '0;
      end
    end

    tick(4);
    rst_n = 1'b1;
    tick();
    tl_run = 1'b1;
    tick(3);

    active_model = active;
    status(1'b0, "after configuration");
    back_to_back();
    limit_and_arm();
    read_at_swap();
    if (shadow_bank() != 1) begin
      write(LIST_ARM, '0, ST_OK);
      swap_and_drain("shadow in bank 1");
    end
    first_after_reset(1'b1);
    first_after_reset(1'b0);
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= 11; delay++)
        reset_in_commit(kind, delay);

    tick(4);
    $display("answer cycles at the unit port: control register %0d to %0d, staged word %0d to %0d, entry read %0d to %0d, commit %0d to %0d",
             fastest[0], slowest[0], fastest[1], slowest[1], fastest[2], slowest[2], fastest[3], slowest[3]);
    finish_run();
  end

  initial begin
    #50ms;
    check(1'b0, "time-out of the whole run");
    finish_run();
  end

endmodule
