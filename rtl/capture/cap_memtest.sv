// Memory test of the SDRAM rank: PRBS-31 words written over a range, read back and checked.
module cap_memtest (
  input  logic        clk,             // sdram_clk
  input  logic        rst_n,           // SDRAM domain reset

  // CORE HANDSHAKE
  input  logic        req,             // unsynchronized level, held for the whole test
  output logic        ack,             // test finished, held until the request drops
  input  logic [1:0]  passes,          // handshake fields, held while req is up
  input  logic [22:0] base,
  input  logic [23:0] length,
  input  logic [30:0] seed,

  // CONTROLLER
  output logic        test_write,
  output logic        test_read,
  output logic        test_load,
  output logic        test_cancel,
  output logic [63:0] test_word,
  input  logic        test_take,
  input  logic        check_valid,
  input  logic [63:0] check_data,

  // RESULTS, read by the core while they are static
  input  logic [1:0]  result_index,    // word address bits 1 and 0, core domain
  output logic [31:0] result_group [3]
);

  // PATTERN
  // Word i holds s[64i] to s[64i+63], s[n] = s[n-28] xor s[n-31], s[64i] in bit 0.
  function automatic logic [63:0] first_word(logic [30:0] head);
    logic [63:0] bits;
    bits[30:0] = head;
    for (int n = 31; n < 64; n++) bits[n] = bits[n - 28] ^ bits[n - 31];
    return bits;
  endfunction

  function automatic logic [63:0] next_word(logic [63:0] word);
    logic [127:0] bits;
    bits[63:0] = word;
    for (int n = 64; n < 128; n++) bits[n] = bits[n - 28] ^ bits[n - 31];
    return bits[127:64];
  endfunction

  // REQUEST
  // A request that is still up when the SDRAM reset ends is not a new one.
  logic req_sync, req_taken;

  cap_sync #(.INIT(1'b1)) u_req (.clk, .rst_n, .d(req), .q(req_sync));

  // SEQUENCE
  typedef enum logic [2:0] {IDLE, WRITE_LOAD, WRITING, READ_LOAD, READING, DRAIN, FINISH} state_t;

  localparam int DRAIN_CYCLES = 15;   // longer than the read return

  state_t      state;
  logic [23:0] words_left;              // of the pass that runs
  logic        last_word;
  logic [3:0]  drain_timer;
  logic        read_only, write_only;
  logic [22:0] check_address;
  logic        clear;

  assign read_only  = passes == 2'd2;
  assign write_only = passes == 2'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      req_taken   <= 1'b1;
      ack         <= 1'b0;
      test_write  <= 1'b0;
      test_read   <= 1'b0;
      test_load   <= 1'b0;
      test_cancel <= 1'b0;
      clear       <= 1'b0;
      words_left  <= '0;
      last_word   <= 1'b0;
      drain_timer <= '0;
    end else begin
      test_load   <= 1'b0;
      test_cancel <= 1'b0;
      clear       <= 1'b0;
      if (!req_sync) begin
        req_taken <= 1'b0;
        ack       <= 1'b0;
      end

      case (state)
        IDLE:
          if (req_sync && !req_taken) begin
            req_taken <= 1'b1;
            clear     <= 1'b1;
            state     <= state_t'(read_only ? READ_LOAD : WRITE_LOAD);
          end
        WRITE_LOAD: begin
          test_write <= 1'b1;
          test_load  <= 1'b1;
          words_left <= length;
          last_word  <= length == 24'd1;
          state      <= WRITING;
        end
        WRITING:
          if (test_take) begin
            words_left <= words_left - 1'b1;
            last_word  <= words_left == 24'd2;
            if (last_word) begin
              test_write <= 1'b0;
              state      <= state_t'(write_only ? FINISH : READ_LOAD);
            end
          end
        READ_LOAD: begin
          test_read <= 1'b1;
          test_load <= 1'b1;
          words_left <= length;
          last_word  <= length == 24'd1;
          state      <= READING;
        end
        READING:
          if (check_valid && last_word) begin
            drain_timer <= 4'd3;
            state       <= DRAIN;
          end else if (check_valid) begin
            words_left <= words_left - 1'b1;
            last_word  <= words_left == 24'd2;
          end
        DRAIN: begin
          drain_timer <= drain_timer - 1'b1;
          if (drain_timer == '0) begin
            test_read <= 1'b0;
            state     <= FINISH;
          end
        end
        default:
          if (!req_taken) state <= IDLE;
          else            ack   <= 1'b1;
      endcase

      // A dropped request stops the test at the next word. Reads in flight
      // are held back from the offload FIFO until they have returned.
      if (!req_sync && state != IDLE && state != FINISH && state != DRAIN) begin
        test_cancel <= 1'b1;
        test_write  <= 1'b0;
        test_read   <= test_read;
        drain_timer <= 4'(DRAIN_CYCLES);
        state       <= state_t'(test_read ? DRAIN : FINISH);
      end
    end

  // CHECK
  // Returned words are registered first, then compared with the pattern. The
  // failing lines take the compare straight into their flip-flops. The device
  // flags are registered, so that the first failing word is still in the word
  // register when its flags are, and the counts add them in a third stage.
  logic        read_valid, word_valid;
  logic [63:0] read_data, word_data;
  logic [22:0] word_address;
  logic [3:0]  device_wrong;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= check_valid && state == READING;
      word_valid <= read_valid;
    end

  always_ff @(posedge clk) begin
    read_data <= check_data;

    if (clear)           check_address <= base;
    else if (read_valid) check_address <= check_address + 1'b1;

    for (int d = 0; d < 4; d++)
      device_wrong[d] <= read_valid && read_data[16 * d +: 16] != test_word[16 * d +: 16];
    word_data    <= read_data;
    word_address <= check_address;
  end

  // PATTERN WORDS
  // One register serves the write pass and then the checker, which restarts
  // it at the read pass. The controller takes each word at its WRITE, so the
  // last word is no longer needed when the read pass loads.
  always_ff @(posedge clk)
    if (clear || state == READ_LOAD)  test_word <= first_word(seed);
    else if (test_take || read_valid) test_word <= next_word(test_word);

  // RESULTS
  // The results have no reset. They clear through the flip-flops' own
  // set/reset input at the start of a test, and the core hides them after an
  // SDRAM reset, so they never change while the core may read them.

  // Each clear copy is a register of its own, because yosys merges the bits
  // of one register that have the same input, keep or not.
  logic [2:0] clear_copy;   // failing lines, the word counts, the first failing word

  for (genvar c = 0; c < 3; c++) begin : clear_group
    (* keep *) logic copy;

    assign clear_copy[c] = copy;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) copy <= 1'b0;
      else        copy <= state == IDLE && req_sync && !req_taken;
  end

  logic [23:0] words;
  logic [31:0] device_errors [4];
  logic [63:0] fail_bits;
  logic        first_valid;
  logic [22:0] first_address;
  logic [63:0] first_data;

  // A failing line is one LUT of its own bit, the pattern bit, the read
  // flag and itself into D. A set on the clock enable would give each
  // flip-flop a CE of its own, and the slice's two flip-flops share one.
  always_ff @(posedge clk)
    if (clear_copy[0]) fail_bits <= '0;
    else               fail_bits <= fail_bits | {64{read_valid}} & (read_data ^ test_word);

  // A test checks at most 2^23 words, so the word and device counts fit in
  // 24 bits and never reach the saturation of their 32-bit registers.
  for (genvar d = 0; d < 4; d++) begin : device_count
    logic [23:0] count;

    assign device_errors[d] = {8'd0, count};

    always_ff @(posedge clk)
      if (clear_copy[1]) count <= '0;
      else               count <= count + 24'(device_wrong[d]);
  end

  always_ff @(posedge clk)
    if (clear_copy[1]) words <= '0;
    else               words <= words + 24'(word_valid);

  always_ff @(posedge clk)
    if (clear_copy[2]) begin
      first_valid   <= 1'b0;
      first_address <= '0;
      first_data    <= '0;
    end else if (device_wrong != '0 && !first_valid) begin
      first_valid   <= 1'b1;
      first_address <= word_address;
      first_data    <= word_data;
    end

  // RESULT READ
  // One word of each group by index bits 1 and 0. The core registers each
  // group and chooses between them a cycle later.
  always_comb begin
    case (result_index)
      2'd2:    result_group[0] = {8'd0, words};
      2'd3:    result_group[0] = {first_valid, 8'd0, first_address};
      2'd0:    result_group[0] = first_data[31:0];
      default: result_group[0] = first_data[63:32];
    endcase
    result_group[1] = device_errors[result_index];
    result_group[2] = {16'd0, fail_bits[16 * result_index +: 16]};
  end

endmodule
