// Tap engine driven from a command script and checked against the model's destination sums.
module tap_engine_tb #(
  parameter int LANES     = korat_pkg::LANES,
  parameter int TAP_LIMIT = korat_pkg::TAP_LIMIT
);

  localparam int SLOTS         = korat_pkg::SLOTS;
  localparam int BEAM_BITS     = korat_pkg::PORTS * korat_pkg::BEAM_W;
  localparam int DSUM_BITS     = korat_pkg::PORTS * korat_pkg::DSUM_W;
  localparam int DSUM_W        = korat_pkg::DSUM_W;
  localparam int HALF_W        = DSUM_W / 2;
  localparam int MAX_SAMPLES   = 16384;
  localparam int REPORT_LIMIT  = 20;
  localparam int ACK_LIMIT     = korat_pkg::REG_UNIT_LIMIT;   // cycles from request to ack
  localparam int SILENT_LIMIT  = 100;     // periods without dsum_valid
  localparam int LATENCY       = 6;       // beam_valid to dsum_valid, in periods
  localparam int LATENCY_LIMIT = 8;       // history write to read plus taps, in periods
  localparam int CYCLE_LIMIT   = 4000000;
  localparam int RING          = 64;

  initial begin
    if (LATENCY > LATENCY_LIMIT) $fatal(1, "engine latency %0d periods over the budget of %0d", LATENCY, LATENCY_LIMIT);
  end

  // Exit through the C library so that the summary stays the last line, which
  // $fatal would follow with messages of its own.
  import "DPI-C" function void exit(input int code);

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // UNIT UNDER TEST
  logic                 tl_run = 1'b0;
  logic [2:0]           tl_slot = '0;
  logic [31:0]          tl_index = '0;
  logic                 tl_sample_start = 1'b0;
  logic                 tl_frame_start = 1'b0;
  logic [31:0]          tl_frame_count = '0;
  logic                 beam_valid = 1'b0;
  logic [31:0]          beam_index = '0;
  logic [BEAM_BITS-1:0] beam_data = '0;
  logic                 dsum_valid;
  logic [31:0]          dsum_index;
  logic [DSUM_BITS-1:0] dsum_data;
  logic                 reg_req = 1'b0;
  logic                 reg_we = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [2:0]           reg_status;
  logic                 list_pending;

  tap_engine #(.LANES(LANES), .TAP_LIMIT(TAP_LIMIT)) u_dut (
    .clk, .rst_n, .map_rst_n({2{rst_n}}), .lane_rst_n(rst_n),
    .tl_run, .tl_slot, .tl_index, .tl_sample_start, .tl_frame_start, .tl_frame_count,
    .beam_valid, .beam_index, .beam_index_copy(beam_index[10:0]), .beam_index_ahead, .beam_data,
    .dsum_valid, .dsum_index, .dsum_data,
    .reg_req, .reg_we, .reg_addr, .reg_wdata,
    .reg_ack, .reg_rdata, .reg_status,
    .list_pending
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int mismatches = 0;
  int latency = -1;
  bit latency_reported = 1'b0;

  function automatic void finish_run();
    if (latency >= 0) $display("dsum latency %0d periods", latency);
    else              $display("dsum latency not measured");
    $display("%0d dsum words mismatched, %0d other failures", mismatches, failed - mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    exit(failed == 0 && passed > 0 ? 0 : 1);
  endfunction

  function automatic void fail(string text);
    failed++;
    if (reported < 2 * REPORT_LIMIT) $display("FAIL %s", text);
    reported++;
  endfunction

  function automatic void abort(string text);
    fail(text);
    finish_run();
  endfunction

  // VECTORS
  logic [BEAM_BITS-1:0] beam_vectors [MAX_SAMPLES];
  logic [DSUM_BITS-1:0] dsum_vectors [MAX_SAMPLES];
  int                   vector_count = 0;

  task automatic load_vectors(input string directory);
    int                   beam_file, dsum_file, beam_code, dsum_code;
    logic [BEAM_BITS-1:0] beam_value;
    logic [DSUM_BITS-1:0] dsum_value;
    beam_file = $fopen({directory, "/beams.hex"}, "r");
    dsum_file = $fopen({directory, "/dsums.hex"}, "r");
    if (beam_file == 0 || dsum_file == 0) abort({"cannot open the vectors in ", directory});
    forever begin
      beam_code = $fscanf(beam_file, "%h\n", beam_value);
      dsum_code = $fscanf(dsum_file, "%h\n", dsum_value);
      if (beam_code != 1 && dsum_code != 1) break;
      if (beam_code != 1 || dsum_code != 1) abort($sformatf("beams and dsums differ at line %0d", vector_count + 1));
      if (vector_count == MAX_SAMPLES) abort("more vectors than the testbench holds");
      beam_vectors[vector_count] = beam_value;
      dsum_vectors[vector_count] = dsum_value;
      vector_count++;
    end
    $fclose(beam_file);
    $fclose(dsum_file);
  endtask

  // SEGMENT
  // A segment is one run of the timeline, between two core resets.
  int segment_base   = 0;
  int segment_length = 0;
  int check_first    = 0;
  int check_end      = 0;
  bit segment_seen [];

  function automatic logic [BEAM_BITS-1:0] beam_vector(input logic [31:0] index);
    int signed relative = int'(index);
    if (relative < 0 || relative >= segment_length) return '0;
    return beam_vectors[segment_base + relative];
  endfunction

  function automatic void close_segment();
    int missing = 0;
    for (int index = check_first; index < check_end; index++)
      if (!segment_seen[index]) begin
        missing++;
        fail($sformatf("no dsum for index %0d", index));
      end
    if (missing > 0) $display("FAIL %0d checked indices had no dsum", missing);
  endfunction

  // TIMELINE AND BEAM STREAM
  int          frame_length = 0;
  int          beam_slot    = 2;
  int          beam_offset  = 2;
  logic        start_request = 1'b0;
  int          timeline_cycle = 0;    // cycles since the anchor, sampled with the timeline
  int          silent_periods = 0;
  int          cycle = 0;
  logic [31:0] presented_index  [RING];
  int          presented_period [RING];
  bit          presented        [RING];

  // The next timeline state is formed apart from its registers, because the engine takes the
  // index of the next beam a cycle ahead (beam_index_ahead).
  logic        next_run, next_frame_start;
  logic [2:0]  next_slot;
  logic [31:0] next_index, next_count, next_beam;
  logic        next_beam_valid;
  logic [31:0] beam_index_ahead;

  always_comb begin
    next_run         = tl_run;
    next_slot        = tl_slot;
    next_index       = tl_index;
    next_count       = tl_frame_count;
    next_frame_start = 1'b0;
    if (!tl_run) begin
      if (start_request) begin
        next_run         = 1'b1;
        next_slot        = '0;
        next_index       = '0;
        next_count       = '0;
        next_frame_start = 1'b1;
      end
    end else begin
      next_slot = tl_slot == 3'(SLOTS - 1) ? '0 : tl_slot + 3'd1;
      if (tl_slot == 3'(SLOTS - 1)) begin
        next_index       = tl_index + 32'd1;
        next_frame_start = next_index % 32'(frame_length) == 0;
        next_count       = tl_frame_count + 32'(next_frame_start);
      end
    end

    // Beams go out in slot beam_slot, index and data held until the next one.
    next_beam        = next_index - 32'(beam_offset);
    next_beam_valid  = next_run && next_slot == 3'(beam_slot);
    beam_index_ahead = next_beam_valid ? next_beam : beam_index;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_run          <= 1'b0;
      tl_slot         <= '0;
      tl_index        <= '0;
      tl_sample_start <= 1'b0;
      tl_frame_start  <= 1'b0;
      tl_frame_count  <= '0;
      beam_valid      <= 1'b0;
      timeline_cycle  <= 0;
      silent_periods  <= 0;
      presented       <= '{default: 1'b0};
    end else begin
      if (!tl_run) begin
        if (start_request) timeline_cycle <= 0;
      end else begin
        timeline_cycle <= timeline_cycle + 1;
        if (tl_slot == 3'(SLOTS - 1)) silent_periods <= silent_periods + 1;
      end

      tl_run          <= next_run;
      tl_slot         <= next_slot;
      tl_index        <= next_index;
      tl_sample_start <= next_run && next_slot == 0;
      tl_frame_start  <= next_frame_start;
      tl_frame_count  <= next_count;

      beam_valid <= next_beam_valid;
      if (next_beam_valid) begin
        beam_index <= next_beam;
        beam_data  <= beam_vector(next_beam);
        presented[next_beam % RING]        <= 1'b1;
        presented_index[next_beam % RING]  <= next_beam;
        presented_period[next_beam % RING] <= int'(next_index);
      end

      if (dsum_valid) silent_periods <= 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT) abort("time-out of the whole run");
    if (tl_run && silent_periods > SILENT_LIMIT)
      abort($sformatf("no dsum_valid for %0d periods at index %0d", SILENT_LIMIT, tl_index));
  end

  // DSUM CHECK
  bit          last_valid = 1'b0;
  logic [31:0] last_index;

  function automatic string element_text(input logic [DSUM_W-1:0] element);
    return $sformatf("I %0d Q %0d", $signed(element[DSUM_W-1:HALF_W]), $signed(element[HALF_W-1:0]));
  endfunction

  function automatic void check_dsum(input logic [31:0] index, input logic [DSUM_BITS-1:0] data);
    int signed            relative = int'(index);
    int                   ring = index % RING;
    int                   measured;
    logic [DSUM_BITS-1:0] expected;
    bit                   checked;

    // Stream order and latency
    if (last_valid && index != last_index + 32'd1)
      fail($sformatf("dsum index %0d follows %0d", relative, int'(last_index)));
    last_valid = 1'b1;
    last_index = index;
    if (!presented[ring] || presented_index[ring] != index) begin
      fail($sformatf("dsum index %0d was never presented as a beam index", relative));
    end else begin
      measured = int'(tl_index) - presented_period[ring];
      if (latency < 0) latency = measured;
      else if (measured != latency)
        fail($sformatf("dsum latency %0d periods at index %0d, %0d before", measured, relative, latency));
      if (measured != LATENCY && !latency_reported) begin
        latency_reported = 1'b1;
        fail($sformatf("dsum latency %0d periods, expected %0d", measured, LATENCY));
      end
    end

    // Indices before the anchor hold only zero beams and gated history. Indices from check_end
    // to the segment length may be cut off by a reset, and are compared if they come out.
    checked = 1'b1;
    if (relative < 0) begin
      expected = '0;
    end else if (relative >= check_first && relative < segment_length) begin
      expected = dsum_vectors[segment_base + relative];
      if (segment_seen[relative]) fail($sformatf("dsum index %0d came twice", relative));
      segment_seen[relative] = 1'b1;
    end else begin
      expected = '0;
      checked  = 1'b0;
    end
    if (!checked) return;

    for (int destination = 0; destination < korat_pkg::PORTS; destination++) begin
      logic [DSUM_W-1:0] want = expected[destination*DSUM_W +: DSUM_W];
      logic [DSUM_W-1:0] got  = data[destination*DSUM_W +: DSUM_W];
      if (want == got) begin
        passed++;
      end else begin
        failed++;
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("MISMATCH index %0d destination %0d expected %s actual %s",
                   relative, destination, element_text(want), element_text(got));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n && dsum_valid) fail("dsum_valid during reset");
    if (rst_n && dsum_valid) check_dsum(dsum_index, dsum_data);
  end

  // REGISTER BUS
  int acks_seen = 0;
  int acks_taken = 0;
  bit bank_known = 1'b0;
  bit bank_base;

  always @(posedge clk) if (reg_ack) acks_seen <= acks_seen + 1;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [31:0] mask, input logic [2:0] status, output logic [31:0] value,
                        output bit answered);
    int    waited = 0;
    string kind = write ? "write" : "read";
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : 32'hA5A5_5A5A;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack && waited < ACK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    answered = reg_ack;
    value    = reg_rdata;
    if (!answered) begin
      fail($sformatf("%s %04h at index %0d: no ack within %0d cycles", kind, address,
                     int'(tl_index), ACK_LIMIT));
      return;
    end
    acks_taken++;
    if (reg_status != status) begin
      fail($sformatf("%s %04h at index %0d: status %0d, expected %0d", kind, address,
                     int'(tl_index), reg_status, status));
    end else if (!write && status == korat_pkg::ST_OK && (reg_rdata & mask) != (data & mask)) begin
      fail($sformatf("read %04h at index %0d: %08h under mask %08h, expected %08h", address, int'(tl_index),
                     reg_rdata & mask, mask, data & mask));
    end else begin
      passed++;
    end
  endtask

  // A write whose core reset falls delay cycles after the request cycle, in the middle of the
  // commit or map build that it starts. An ack before the reset is checked like any other.
  task automatic write_reset(input logic [15:0] address, input logic [31:0] data, input logic [2:0] status,
                             input int delay, input int cycles);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    repeat (delay) begin
      @(posedge clk);
      if (reg_ack) begin
        acks_taken++;
        if (reg_status != status)
          fail($sformatf("write %04h before its reset: status %0d, expected %0d", address, reg_status, status));
        else
          passed++;
      end
    end
    core_reset(cycles);
  endtask

  // SCRIPT
  task automatic wait_index(input int index);
    if (!tl_run) abort($sformatf("WAIT_INDEX %0d with the timeline stopped", index));
    if (int'(tl_index) >= index) abort($sformatf("script is late, index %0d already reached", index));
    while (!(tl_run && int'(tl_index) == index && tl_slot == 3'd0)) @(posedge clk);
  endtask

  task automatic at_frame(input int frame, input int lead);
    int target = frame * frame_length * SLOTS - lead - 1;
    if (!tl_run) abort("AT_FRAME with the timeline stopped");
    if (timeline_cycle >= target) abort($sformatf("script is late for frame %0d", frame));
    while (timeline_cycle != target) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    if (segment_seen.size() > 0) close_segment();
    #2 rst_n = 1'b0;
    last_valid = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Every line must read back exactly as written, so a damaged script stops the run.
  function automatic string trimmed(input string text);
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return text.substr(0, last);
  endfunction

  function automatic void parsed(input int line_number, input string line, input bit good, input string canonical);
    if (!good || canonical != trimmed(line))
      abort($sformatf("script line %0d cannot be parsed: %s", line_number, trimmed(line)));
  endfunction

  initial begin
    string       directory, line, word;
    int          script_file, line_number, fields;
    bit          ended;
    int          first, second, third, fourth;
    logic [31:0] address, data, mask, value;
    bit          answered;

    if (!$value$plusargs("vectors=%s", directory)) abort("no +vectors directory");
    load_vectors(directory);
    script_file = $fopen({directory, "/script.txt"}, "r");
    if (script_file == 0) abort({"cannot open ", directory, "/script.txt"});

    // Configuration reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    line_number = 0;
    ended = 1'b0;
    while (!ended && $fgets(line, script_file) > 0) begin
      line_number++;
      word = "";
      fields = $sscanf(line, "%s", word);
      if (fields != 1 || word[0] == "#") continue;
      case (word)
        "FRAME": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2 && first > 0, $sformatf("FRAME %0d", first));
          frame_length = first;
        end
        "BEAM": begin
          fields = $sscanf(line, "%s %d %d", word, first, second);
          parsed(line_number, line, fields == 3 && first >= 0 && first < SLOTS && second >= 0,
                 $sformatf("BEAM %0d %0d", first, second));
          beam_slot   = first;
          beam_offset = second;
        end
        "SEGMENT": begin
          fields = $sscanf(line, "%s %d %d %d %d", word, first, second, third, fourth);
          parsed(line_number, line,
                 fields == 5 && first >= 0 && first + second <= vector_count && third >= 0 &&
                 third < fourth && fourth <= second,
                 $sformatf("SEGMENT %0d %0d %0d %0d", first, second, third, fourth));
          segment_base   = first;
          segment_length = second;
          check_first    = third;
          check_end      = fourth;
          segment_seen   = new[segment_length];
        end
        "START": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2 && first >= 0, $sformatf("START %0d", first));
          if (frame_length == 0 || segment_seen.size() == 0) abort("START before FRAME and SEGMENT");
          repeat (first) @(posedge clk);
          start_request <= 1'b1;
          @(posedge clk);
          start_request <= 1'b0;
          @(posedge clk);
        end
        "RESET": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2 && first > 0, $sformatf("RESET %0d", first));
          core_reset(first);
        end
        "W": begin
          fields = $sscanf(line, "%s %h %h %d", word, address, data, first);
          parsed(line_number, line, fields == 4 && address < 32'h10000,
                 $sformatf("W %04h %08h %0d", address[15:0], data, first));
          access(1'b1, address[15:0], data, '0, 3'(first), value, answered);
          @(posedge clk);
        end
        "R": begin
          fields = $sscanf(line, "%s %h %h %h %d", word, address, data, mask, first);
          parsed(line_number, line, fields == 5 && address < 32'h10000,
                 $sformatf("R %04h %08h %08h %0d", address[15:0], data, mask, first));
          access(1'b0, address[15:0], data, mask, 3'(first), value, answered);
          @(posedge clk);
        end
        "W_RESET": begin
          fields = $sscanf(line, "%s %h %h %d %d %d", word, address, data, first, second, third);
          parsed(line_number, line, fields == 6 && address < 32'h10000 && second >= 0 && third > 0,
                 $sformatf("W_RESET %04h %08h %0d %0d %0d", address[15:0], data, first, second, third));
          write_reset(address[15:0], data, 3'(first), second, third);
        end
        "BANK": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2 && first >= 0, $sformatf("BANK %0d", first));
          access(1'b0, 16'h0012, '0, '0, korat_pkg::ST_OK, value, answered);
          if (answered && !bank_known) begin
            bank_known = 1'b1;
            bank_base  = value[2] ^ first[0];
          end else if (answered && value[2] != (bank_base ^ first[0])) begin
            fail($sformatf("active bank %0d after %0d swaps, expected %0d", value[2], first, bank_base ^ first[0]));
          end else if (answered) begin
            passed++;
          end
          @(posedge clk);
        end
        "PENDING": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2 && (first == 0 || first == 1), $sformatf("PENDING %0d", first));
          if (list_pending != first[0])
            fail($sformatf("list_pending %0d, expected %0d at index %0d", list_pending, first, int'(tl_index)));
          else
            passed++;
        end
        "WAIT_INDEX": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2, $sformatf("WAIT_INDEX %0d", first));
          wait_index(first);
        end
        "WAIT_CYCLES": begin
          fields = $sscanf(line, "%s %d", word, first);
          parsed(line_number, line, fields == 2 && first >= 0, $sformatf("WAIT_CYCLES %0d", first));
          repeat (first) @(posedge clk);
        end
        "AT_FRAME": begin
          fields = $sscanf(line, "%s %d %d", word, first, second);
          parsed(line_number, line, fields == 3 && second > 0, $sformatf("AT_FRAME %0d %0d", first, second));
          at_frame(first, second);
        end
        "END": begin
          parsed(line_number, line, 1'b1, "END");
          ended = 1'b1;
        end
        default: abort($sformatf("script line %0d: unknown command %s", line_number, word));
      endcase
    end
    $fclose(script_file);
    if (!ended) abort("script has no END");

    close_segment();
    repeat (2) @(posedge clk);
    if (acks_seen != acks_taken) fail($sformatf("%0d acks for %0d requests", acks_seen, acks_taken));
    finish_run();
  end

endmodule
