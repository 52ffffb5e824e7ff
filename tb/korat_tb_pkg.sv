// Settings, stimulus files and check counters shared by the testbench models.
`timescale 1ps/1ps
package korat_tb_pkg;

  // CHASSIS TIMING
  localparam real SAMPLE_PS = 1.0e12 / 15.36e6;
  localparam real REF_PS    = SAMPLE_PS / 2.0;
  localparam real CORE_PS   = SAMPLE_PS / 6.0;
  localparam real BIT_PS    = SAMPLE_PS / 24.0;
  localparam real USB_PS    = 1.0e12 / 60.0e6;

  localparam int PORTS         = 16;
  localparam int MARKER_PERIOD = 256;
  localparam int LATENCY_LIMIT = 122;    // samples in 8 us
  localparam int LATENCY_CYCLES = 154;   // pin latency, 6 x LATENCY + TX_OFFSET + FS_OFFSET + 1
  localparam real LOSS_BOUND_PS   = 2.0e6;
  localparam real RETURN_BOUND_PS = 1.0e9;
  localparam int  STALE_SAMPLES   = 2;    // the receive path holds at most 2 samples
  localparam int  RESET_CUT       = 30;   // output indices before a core reset that it may cut, LATENCY + 6

  localparam logic [23:0] FRAME_NORMAL = 24'hFFF000;
  localparam logic [23:0] FRAME_MARKER = 24'hFF0000;

  // HOST_REALIGN and CABLE_STOP come from host lines while the run goes on.
  typedef enum int {CLOCK_STOP, SWALLOWED_EDGE, DIVIDER_SLIP, HOST_REALIGN, CABLE_STOP} event_kind_t;
  typedef enum int {NO_RESET, RESET_PIN, RESET_PLL, RESET_CORE_PLL, RESET_REF_STOP} core_reset_t;

  typedef struct {
    int          group;
    event_kind_t kind;
    longint      index;
    longint      samples;
    real         edge_ps;                // last clock edge before the event
    real         return_ps;              // first clock edge after a stop
  } board_event_t;

  // SCENARIO
  longint samples;
  longint frame;
  longint first_check;
  longint preroll;
  longint tail = 64;
  real    reset_ps = 2.0e6;
  real    delay_ps[2];
  real    wander_ps[2];
  longint wander_period[2] = '{4096, 4096};
  real    skew_ps[2][10];                // lanes 0 to 7, 8 frame, 9 clock
  real    narrow_ps[2][9];               // random bits at the start of every bit, lanes 0 to 8
  real    usb_stall = 0.0;
  int     seed = 1;
  int     window = 16;
  string  files;
  string  host_script;
  board_event_t events[$];

  // CORE RESET IN MID-RUN
  core_reset_t core_reset = NO_RESET;
  longint      core_reset_index;
  real         core_reset_hold_ps = 1.0e6;   // reset pin low or chassis reference stopped
  real         core_reset_start_ps;    // stimulus applied
  real         core_reset_end_ps;      // stimulus removed
  longint      restart_anchor;         // chassis index of the sync that restarts the timeline
  string       restart_file;           // expected words from the anchor on, empty in a first pass
  string       restart_flags;          // live flags that restart_file was built from
  string       live_out;               // applied live flags are written here
  bit          core_reset_applied;

  // CABLE
  // A cable from a transmit group to a receive group in place of that group's board.
  int  cable_from = -1;
  int  cable_to = -1;
  real cable_delay_ps;

  // LINK PATTERN
  // Pattern words from the model, and the TX_PATTERN and TX_PATTERN_ERROR writes of the
  // host with the times at which each was sent and answered.
  localparam real PATTERN_MARGIN_PS = 1.0e6;   // a write has taken effect this long after its answer
  localparam real ERROR_WINDOW_PS   = 0.5e6;   // the inverted word leaves within this of the answer

  typedef struct {
    logic [1:0] groups;
    real        sent_ps;
    real        answered_ps;
  } pattern_write_t;

  typedef struct {
    int  group;
    int  lane;
    real sent_ps;
    real answered_ps;
    bit  seen;
  } pattern_error_t;

  string          link_file;
  logic [23:0]    link_words [8][256];
  pattern_write_t pattern_writes[$];
  pattern_error_t pattern_errors[$];

  // RESETS AND RELOCKS APPLIED
  // The receivers measure the latency separately after each of them.
  typedef struct {
    string name;
    real   at_ps;
  } reset_mark_t;

  reset_mark_t resets_applied[$];

  // STIMULUS AND EXPECTED WORDS
  logic [383:0] input_words[];
  logic [383:0] expected_live[];
  logic [383:0] expected_a0[];
  logic [383:0] expected_b0[];
  logic [383:0] restart_words[];         // from the restart anchor on, line n - anchor
  int           decided[];               // file chosen for each output index, -1 before the first word

  // LIVE FLAGS APPLIED BY THE CORE
  logic [1:0] applied_live[];
  bit         applied_seen[];
  real        applied_time[];

  bit  settings_loaded;
  bit  host_done;
  real chassis_zero_ps;

  // CHECK COUNTERS
  longint passed;
  longint failed;
  int     printed[string];

  function automatic real chassis_time(longint index);
    return chassis_zero_ps + real'(index) * SAMPLE_PS;
  endfunction

  function automatic void note_reset(string name);
    resets_applied.push_back('{name, $realtime});
  endfunction

  function automatic real end_time();
    return chassis_time(samples + tail);
  endfunction

  function automatic void pass();
    passed++;
  endfunction

  // Every failure counts, and each kind prints in full only 20 times to keep logs short.
  function automatic void fail(string kind, string message);
    failed++;
    if (!printed.exists(kind)) printed[kind] = 0;
    printed[kind]++;
    if (printed[kind] <= 20)
      $display("FAIL %s at %0.3f us: %s", kind, $realtime / 1.0e6, message);
    else if (printed[kind] == 21)
      $display("FAIL %s: further failures of this kind are counted only", kind);
  endfunction

  function automatic void check(bit ok, string kind, string message);
    if (ok) pass();
    else fail(kind, message);
  endfunction

  // The board sends no usable word of its group on these input indices.
  function automatic bit in_event_window(int group, longint index);
    foreach (events[k]) begin
      if (events[k].group != group || events[k].kind inside {HOST_REALIGN, CABLE_STOP}) continue;
      if (events[k].kind == CLOCK_STOP) begin
        if (index >= events[k].index && index < events[k].index + events[k].samples) return 1;
      end else if (index == events[k].index) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // STALE BUFFER ENTRIES
  // When a clock stops, the last samples before it are still in the receive path and
  // never reach the buffer, so the core reads their entries with old tags as zeros
  // while the flag is still live. Only the STALE_SAMPLES before a clock stop may do
  // this, and only as an unbroken run that ends at the stop.
  function automatic int stale_event(int group, longint index);
    foreach (events[k])
      if (events[k].group == group && events[k].kind == CLOCK_STOP &&
          index >= events[k].index - STALE_SAMPLES && index < events[k].index) return k;
    return -1;
  endfunction

  // Per clock stop, the first index read with stale zeros and how many were.
  longint stale_first[];
  longint stale_count[];

  function automatic void note_stale(longint index, int choice);
    if (stale_first.size() != events.size()) begin
      stale_first = new[events.size()](stale_first);
      stale_count = new[events.size()](stale_count);
    end
    for (int group = 0; group < 2; group++) begin
      int k = stale_event(group, index);
      bit zero = choice == 3 || choice == (group ? 2 : 1);
      if (k < 0 || !applied_seen[index] || !applied_live[index][group]) continue;
      if (zero) begin
        if (stale_count[k] == 0) stale_first[k] = index;
        stale_count[k]++;
      end else if (stale_count[k] > 0) begin
        fail("stale", $sformatf("group %s index %0d read as data after stale zeros from index %0d, stop at index %0d",
                                group ? "B" : "A", index, stale_first[k], events[k].index));
      end
    end
  endfunction

  // Expected file for an output index: 0 both live, 1 A zero, 2 B zero, 3 all zero.
  // Inside an event window the group reads zeros whatever its flag says, because the
  // loss bound lets the flag lag the stop while the stale buffer entries miss their tags.
  // With stale set, a group also reads zeros where stale_event allows it.
  function automatic int expected_choice(longint index, bit [1:0] stale);
    bit a_zero, b_zero;
    if ((events.size() == 0 && cable_to < 0) || (core_reset != NO_RESET && index >= restart_anchor)) return 0;
    if (index < 0 || index >= samples || !applied_seen[index]) begin
      if (stale == 0) fail("live", $sformatf("no live flags were applied to index %0d", index));
      return 0;
    end
    a_zero = cable_to == 0 || !applied_live[index][0] || in_event_window(0, index) ||
             (stale[0] && stale_event(0, index) >= 0);
    b_zero = cable_to == 1 || !applied_live[index][1] || in_event_window(1, index) ||
             (stale[1] && stale_event(1, index) >= 0);
    return a_zero && b_zero ? 3 : a_zero ? 1 : b_zero ? 2 : 0;
  endfunction

  function automatic logic [23:0] expected_word(int choice, longint index, int port);
    if (core_reset != NO_RESET && index >= restart_anchor) return restart_words[index - restart_anchor][24 * port +: 24];
    case (choice)
      0: return expected_live[index][24 * port +: 24];
      1: return expected_a0[index][24 * port +: 24];
      2: return expected_b0[index][24 * port +: 24];
      default: return '0;
    endcase
  endfunction

  // Output indices that a core reset may cut, from shortly before it to the restart.
  function automatic bit reset_cut(longint index);
    return core_reset != NO_RESET && index >= core_reset_index - RESET_CUT && index < restart_anchor;
  endfunction

  // SDRAM DEVICE OPTIONS
  // A read window of its own puts valid data from valid_from_ps to valid_to_ps after
  // the edge before the one that takes them, and their inverse elsewhere in the
  // drive. A stuck line holds one DQ bit of one device at a level on reads and writes.
  localparam real SDRAM_PS = REF_PS * 3.0 / 13.0;
  localparam real DQ_STEP_PS = SDRAM_PS / 32.0;   // FPHASE step of CLKOS

  bit     sdram_window;
  real    sdram_valid_from_ps;
  real    sdram_valid_to_ps;
  bit     sdram_stuck;
  int     sdram_stuck_device;
  int     sdram_stuck_bit;
  logic   sdram_stuck_level;

  // TRACE CAPTURE
  localparam int STREAMS       = 32;
  localparam int CAPTURE_LIMIT = 12;

  typedef struct {
    longint t0;                          // chassis index of row 0
    longint core_t0;                     // CAP_START_INDEX
    int     count;
    int     select [CAPTURE_LIMIT];
    longint length;
    bit     complete;                    // done, so the whole image is in the rank
  } capture_t;

  function automatic longint capture_words(capture_t image);
    return 3 * ((image.length * image.count + 7) / 8);
  endfunction

  // Stream sample at a chassis index as the capture unit sees it. Inputs read as
  // zeros where the core applied no live flag, and outputs after a core reset are
  // known only once the runner has written the restart file.
  function automatic bit capture_sample(longint index, int stream, output logic [23:0] value);
    value = '0;
    if (index < 0 || index >= samples) return 0;
    if (stream < PORTS) begin
      if (applied_seen[index] && applied_live[index][stream / 8] && !in_event_window(stream / 8, index) &&
          cable_to != stream / 8)
        value = input_words[index][24 * stream +: 24];
      return 1;
    end
    if (core_reset != NO_RESET && index >= restart_anchor) begin
      if (restart_words.size() == 0) return 0;
      value = restart_words[index - restart_anchor][24 * (stream - PORTS) +: 24];
      return 1;
    end
    value = expected_word(events.size() == 0 && cable_to < 0 ? 0 : expected_choice(index, 0), index, stream - PORTS);
    return 1;
  endfunction

  // Word of the packed image: sample k = r * count + i at bit 24 (k mod 8) of group
  // k / 8, and group g in words 3g to 3g + 2, padded with zero samples.
  function automatic bit capture_word(capture_t image, longint address, output logic [63:0] word);
    logic [191:0] group_bits = '0;
    bit           known = 1;
    longint       total = image.length * image.count;
    word = '0;
    if (address < 0 || address >= capture_words(image)) return 0;
    for (int place = 0; place < 8; place++) begin
      longint      k = address / 3 * 8 + place;
      logic [23:0] value = '0;
      if (k < total) begin
        if (!capture_sample(image.t0 + k / image.count, image.select[k % image.count], value)) known = 0;
        group_bits[24 * place +: 24] = value;
      end
    end
    word = group_bits[64 * (address % 3) +: 64];
    return known;
  endfunction

  // FILE READING
  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Reads one 96-digit word per line and fails on a missing file, a bad line or a short file.
  // Target 0 is the input words, 1 to 3 the expected files in choice order and 4 the
  // restart file.
  function automatic bit read_words(string path, longint count, int target);
    int    handle;
    string line;
    longint row = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail("file", $sformatf("cannot open %s", path));
      return 0;
    end
    case (target)
      0: input_words = new[count];
      1: expected_live = new[count];
      2: expected_a0 = new[count];
      3: expected_b0 = new[count];
      default: restart_words = new[count];
    endcase
    while (!$feof(handle)) begin
      logic [383:0] value = '0;
      int digits = 0;
      bit bad = 0;
      if ($fgets(line, handle) == 0) break;
      foreach (line[k]) begin
        int digit = hex_digit(line[k]);
        if (line[k] == "\n" || line[k] == "\r") continue;
        if (digit < 0) bad = 1;
        else begin
          value = {value[379:0], 4'(digit)};
          digits++;
        end
      end
      if (digits == 0 && !bad) continue;
      if (bad || digits != 96) begin
        fail("file", $sformatf("%s line %0d is not a 96-digit hex word", path, row + 1));
        $fclose(handle);
        return 0;
      end
      if (row < count)
        case (target)
          0: input_words[row] = value;
          1: expected_live[row] = value;
          2: expected_a0[row] = value;
          3: expected_b0[row] = value;
          default: restart_words[row] = value;
        endcase
      row++;
    end
    $fclose(handle);
    if (row != count) begin
      fail("file", $sformatf("%s has %0d lines, expected %0d", path, row, count));
      return 0;
    end
    return 1;
  endfunction

  // Link pattern words, one line per index 0 to 255 with the words of lanes 0 to 7.
  function automatic bit read_link_words(string path);
    int    handle, fields;
    string line;
    int    row = 0;
    logic [31:0] word [8];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail("file", $sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5],
                       word[6], word[7]);
      if (fields != 8 || row >= 256) begin
        fail("file", $sformatf("%s line %0d is not eight pattern words", path, row + 1));
        $fclose(handle);
        return 0;
      end
      for (int lane = 0; lane < 8; lane++) link_words[lane][row] = word[lane][23:0];
      row++;
    end
    $fclose(handle);
    if (row != 256) begin
      fail("file", $sformatf("%s has %0d lines, expected 256", path, row));
      return 0;
    end
    return 1;
  endfunction

  // PATTERN PERIODS
  // A marker period whose index 0 word starts at start_ps may send the pattern if the last
  // TX_PATTERN write answered before it, less the margin, set the group's bit, and may send
  // either if a write was in flight. A core reset clears TX_PATTERN.
  function automatic bit pattern_allowed(int group, real start_ps, bit pattern);
    bit settled = 0, either = 0, other = 0;
    foreach (pattern_writes[k]) begin
      if (core_reset_applied && start_ps > core_reset_start_ps && pattern_writes[k].answered_ps < core_reset_start_ps)
        continue;
      if (pattern_writes[k].answered_ps + PATTERN_MARGIN_PS <= start_ps) begin
        settled = pattern_writes[k].groups[group];
        either = 0;
      end else if (pattern_writes[k].sent_ps <= start_ps) begin
        either = 1;
        other = pattern_writes[k].groups[group];
      end
    end
    return pattern == settled || (either && pattern == other);
  endfunction

  // A pattern word with bit 0 inverted must answer a TX_PATTERN_ERROR of its lane, and only
  // the first word after the write may carry it.
  function automatic bit take_pattern_error(int group, int lane, real start_ps);
    foreach (pattern_errors[k])
      if (pattern_errors[k].group == group && pattern_errors[k].lane == lane && !pattern_errors[k].seen &&
          start_ps >= pattern_errors[k].sent_ps && start_ps <= pattern_errors[k].answered_ps + ERROR_WINDOW_PS) begin
        pattern_errors[k].seen = 1;
        return 1;
      end
    return 0;
  endfunction

  // Drops that host lines cause are judged like board events, from the time of the line.
  function automatic int host_event(int group, event_kind_t kind);
    board_event_t item;
    item.group = group;
    item.kind = kind;
    item.index = longint'($floor(($realtime - chassis_zero_ps) / SAMPLE_PS));
    item.samples = 0;
    item.edge_ps = $realtime;
    item.return_ps = 0.0;
    events.push_back(item);
    return events.size() - 1;
  endfunction

  function automatic int group_number(string name);
    if (name == "a") return 0;
    if (name == "b") return 1;
    return -1;
  endfunction

  // The runner writes one setting per line, and a line that does not parse stops the run.
  function automatic bit read_bench(string path);
    int    handle;
    string line, key, group_name, kind_name;
    int    line_number = 0;
    bit    have_samples = 0, have_frame = 0, have_first = 0, have_preroll = 0, have_files = 0, have_link = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail("file", $sformatf("cannot open bench settings %s", path));
      return 0;
    end
    while ($fgets(line, handle) != 0) begin
      longint value, count;
      real    number;
      int     lane, group, fields;
      line_number++;
      if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") continue;
      fields = 0;
      case (key)
        "samples":     begin fields = $sscanf(line, "%s %d", key, samples);     have_samples = fields == 2; end
        "frame":       begin fields = $sscanf(line, "%s %d", key, frame);       have_frame = fields == 2; end
        "first_check": begin fields = $sscanf(line, "%s %d", key, first_check); have_first = fields == 2; end
        "preroll":     begin fields = $sscanf(line, "%s %d", key, preroll);     have_preroll = fields == 2; end
        "tail":        fields = $sscanf(line, "%s %d", key, tail);
        "reset_ps":    fields = $sscanf(line, "%s %f", key, reset_ps);
        "usb_stall":   fields = $sscanf(line, "%s %f", key, usb_stall);
        "seed":        fields = $sscanf(line, "%s %d", key, seed);
        "window":      fields = $sscanf(line, "%s %d", key, window);
        "files":       begin fields = $sscanf(line, "%s %s", key, files); have_files = fields == 2; end
        "host":        fields = $sscanf(line, "%s %s", key, host_script);
        "core_reset": begin
          fields = $sscanf(line, "%s %s %d", key, kind_name, core_reset_index);
          core_reset = kind_name == "pin" ? RESET_PIN : kind_name == "pll" ? RESET_PLL :
                       kind_name == "core_pll" ? RESET_CORE_PLL : kind_name == "ref_stop" ? RESET_REF_STOP :
                       NO_RESET;
          if (core_reset == NO_RESET || fields != 3) fields = 0;
        end
        "core_reset_hold_ps": begin
          fields = $sscanf(line, "%s %f", key, core_reset_hold_ps);
          if (core_reset_hold_ps <= 0.0) fields = 0;
        end
        "restart":     fields = $sscanf(line, "%s %d", key, restart_anchor);
        "restart_file":  fields = $sscanf(line, "%s %s", key, restart_file);
        "restart_flags": fields = $sscanf(line, "%s %s", key, restart_flags);
        "live_out":    fields = $sscanf(line, "%s %s", key, live_out);
        "sdram_window": begin
          fields = $sscanf(line, "%s %f %f", key, sdram_valid_from_ps, sdram_valid_to_ps);
          sdram_window = fields == 3;
          if (sdram_valid_from_ps < 1800.0 || sdram_valid_to_ps <= sdram_valid_from_ps ||
              sdram_valid_to_ps > SDRAM_PS + 1800.0) fields = 0;
        end
        "sdram_stuck": begin
          int level;
          fields = $sscanf(line, "%s %d %d %d", key, sdram_stuck_device, sdram_stuck_bit, level);
          sdram_stuck = fields == 4;
          sdram_stuck_level = level[0];
          if (sdram_stuck_device < 0 || sdram_stuck_device > 3 || sdram_stuck_bit < 0 || sdram_stuck_bit > 15 ||
              level < 0 || level > 1) fields = 0;
        end
        "delay_ps", "wander_ps", "wander_period": begin
          fields = $sscanf(line, "%s %s %f", key, group_name, number);
          group = group_number(group_name);
          if (group < 0) fields = 0;
          else if (key == "delay_ps") delay_ps[group] = number;
          else if (key == "wander_ps") wander_ps[group] = number;
          else wander_period[group] = longint'(number);
        end
        "narrow_ps": begin
          fields = $sscanf(line, "%s %s %d %f", key, group_name, lane, number);
          group = group_number(group_name);
          if (group < 0 || lane < 0 || lane > 8 || number < 0.0 || number >= BIT_PS) fields = 0;
          else narrow_ps[group][lane] = number;
          fields = fields == 4 ? 2 : 0;
        end
        "cable": begin
          string to_name;
          fields = $sscanf(line, "%s %s %s %f", key, group_name, to_name, number);
          cable_from = group_number(group_name);
          cable_to = group_number(to_name);
          cable_delay_ps = number;
          fields = fields == 4 && cable_from >= 0 && cable_to >= 0 && number >= 0.0 ? 2 : 0;
        end
        "link_words":  begin fields = $sscanf(line, "%s %s", key, link_file); have_link = fields == 2; end
        "skew_ps": begin
          fields = $sscanf(line, "%s %s %d %f", key, group_name, lane, number);
          group = group_number(group_name);
          if (group < 0 || lane < 0 || lane > 9) fields = 0;
          else skew_ps[group][lane] = number;
          fields = fields == 4 ? 2 : 0;
        end
        "event": begin
          board_event_t item;
          fields = $sscanf(line, "%s %s %s %d %d", key, group_name, kind_name, value, count);
          item.group = group_number(group_name);
          item.index = value;
          item.samples = count;
          case (kind_name)
            "clock_stop":     item.kind = CLOCK_STOP;
            "swallowed_edge": item.kind = SWALLOWED_EDGE;
            "divider_slip":   item.kind = DIVIDER_SLIP;
            default:          fields = 0;
          endcase
          if (item.group < 0 || fields != 5) fields = 0;
          else begin
            events.push_back(item);
            fields = 2;
          end
        end
        default: fields = 0;
      endcase
      if (fields < 2) begin
        fail("file", $sformatf("%s line %0d does not parse: %s", path, line_number, line));
        $fclose(handle);
        return 0;
      end
    end
    $fclose(handle);
    if (!(have_samples && have_frame && have_first && have_preroll && have_files && have_link) ||
        host_script.len() == 0) begin
      fail("file", $sformatf("%s lacks samples, frame, first_check, preroll, files, link_words or host", path));
      return 0;
    end
    if (cable_to >= 0)
      for (int lane = 0; lane < 10; lane++)
        if (cable_delay_ps + skew_ps[cable_to][lane] < 0.0) begin
          fail("file", $sformatf("%s: cable lane %0d has a negative delay", path, lane));
          return 0;
        end
    if (frame <= 0 || frame % MARKER_PERIOD != 0 || samples <= 0 || first_check < 0 || first_check > samples) begin
      fail("file", $sformatf("%s has an illegal frame, sample count or first check", path));
      return 0;
    end
    if (core_reset != NO_RESET && !(restart_anchor > core_reset_index && restart_anchor < samples &&
                                    restart_anchor % frame == 0)) begin
      fail("file", $sformatf("%s has a core reset without a usable restart line", path));
      return 0;
    end
    return 1;
  endfunction

endpackage
