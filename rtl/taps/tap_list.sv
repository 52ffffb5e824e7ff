// Tap list registers: shadow entries, read-port conflict check, arm, swap and the local-entry maps.
module tap_list #(
  parameter int LANES     = 8,
  parameter int TAP_LIMIT = 96
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               map_rst_n,       // core reset copies of the stream maps, lanes 0 to 4 and 5 to 8

  input  logic                     tl_run,
  input  logic                     tl_frame_start,
  input  logic [31:0]              tl_index,
  input  logic [31:0]              tl_frame_count,

  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [15:0]              reg_addr,
  // Bits 30 to 24 are unused by every tap register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic [2:0]               reg_status,

  output logic                     shadow_busy,   // pending, or the old bank still draining
  output logic                     active,
  output logic [31:0]              swap_index,
  output logic [31:0]              swap_index_prev,
  output logic [2*LANES*12-1:0]    valid_flags,   // bank * positions + position

  output logic [2*LANES-1:0]       table_we,
  output logic [3:0]               table_waddr,
  output logic [23:0]              table_wdata,   // one part of the entry
  output logic [2:0]               table_part,    // commit word of the part
  output logic [31:0]              port_we,
  output logic [3:0]               port_waddr,
  output logic [10:0]              port_wdata,
  output logic                     map_we,
  output logic [3:0]               map_waddr,
  output logic [2*LANES*4-1:0]     local_wdata,   // stream * 4
  output logic [2*LANES*3-1:0]     bin_we,        // stream * 3 + channel
  output logic [2*LANES*3-1:0]     bin_waddr,     // stream * 3
  output logic [2*LANES*3-1:0]     bin_wdata      // stream * 3
);

  import korat_pkg::*;

  localparam int STREAMS   = 2 * LANES;
  localparam int POSITIONS = LANES * 12;
  localparam int POS_W     = $clog2(POSITIONS);
  localparam int DRAIN     = 32;   // periods the old bank stays locked after a swap

  // The guard is counted from the request cycle to slot 0 of the frame, which follows the sync cycle by FS_OFFSET.
  localparam int ARM_GUARD = 64 + FS_OFFSET - 1;

  typedef enum logic [3:0] {
    IDLE, RESPOND, READ_WAIT, READ_DONE, COMMIT_CHECK, COMMIT_CLAIM, COMMIT_WORDS, READ_FLAG
  } state_t;

  // LIST STATE, KEPT THROUGH CORE RESET
  // The valid flags sit in the stream maps, the six positions of a stream in both banks.
  // Packed, so the two counts stay in flip-flops. As an unpacked array they became a distributed
  // RAM whose read, step and write spanned the list control (the worst path of run 033).
  logic [1:0][7:0]      valid_count;
  logic                 conflict;
  logic [31:0]          swap_frame;
  logic [31:0]          swap_count;

  // The shadow bank is a register that flips with active, so no LUT of active fans out. The
  // stream maps take their bank copies from a second register, because one LUT of active reached
  // them in 8.07 to 11.01 ns (seed 65 of runs/044, seed 88 of runs/048). Both are kept, or
  // synthesis folds the two into one.
  (* keep *) logic      shadow;
  (* keep *) logic      shadow_copy;

  initial begin
    valid_count[0] = '0;
    valid_count[1] = '0;
    conflict       = 1'b0;
    swap_frame     = '0;
    swap_count     = '0;
    active         = 1'b0;
    shadow         = 1'b1;
    shadow_copy    = 1'b1;
  end

  // LANE FLAGS
  // The lanes take the flags from a register a cycle behind the stream maps. Only the shadow bank
  // is ever written, and it is not read before the swap.
  wire [2*POSITIONS-1:0] valid_now;   // bank * positions + position

  initial valid_flags = '0;

  always_ff @(posedge clk) valid_flags <= valid_now;

  // CONTROL STATE
  state_t     state;
  logic [2:0] status;
  logic       pending, drain, mapping;
  logic [6:0] arm_timer;
  logic       guard_met;     // arm_timer at the guard, the swap waits for the frame start
  logic [3:0] map_step;
  logic       map_bank;
  logic       locked;
  logic       start_clear;   // LIST_START, one cycle after its decode
  logic       start_late;    // LIST_START, two cycles after its decode: clears count and flags
  logic       arm_start;     // LIST_ARM, one cycle after its decode
  logic       arm_late;      // LIST_ARM, two cycles after its decode: starts the map build
  logic       clearing;      // map steps 0 to 5
  logic       claim_next;    // COMMIT_CLAIM, for the claim copies of the stream maps
  logic       claim_now;     // first commit word: flag, count and conflict flag change

  // Registered, so a request decode does not start at the swap state. The lock only rises on an
  // arm, which is itself a request, and the next request is several cycles behind it, so the
  // request decode never sees the lag. It ends a cycle later than the state it follows.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) locked <= 1'b0;
    else        locked <= pending || drain || mapping;

  assign shadow_busy = pending || drain;

  // Registered like the lock. The count changes at a commit or a LIST_START, the shadow bank at
  // a swap, and the next request decode is at least a cycle behind each of them.
  logic over_limit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) over_limit <= 1'b0;
    else        over_limit <= valid_count[shadow] > 8'(TAP_LIMIT);

  // REQUEST DECODE
  logic [POS_W-1:0] req_position;
  logic [2:0]       req_word;
  logic             req_fire, req_control, req_entry_ok;
  logic             do_stage, do_commit, do_read, do_start, do_arm, do_swap;

  function automatic logic [4:0] stream_of(input logic [POS_W-1:0] pos);
    logic [4:0] stream;
    stream = '0;
    for (int k = 1; k < STREAMS; k++) if (pos >= POS_W'(k * 6)) stream = 5'(k);
    return stream;
  endfunction

  function automatic logic [2:0] slot_of(input logic [POS_W-1:0] pos);
    return 3'(pos - (POS_W'(stream_of(pos)) << 2) - (POS_W'(stream_of(pos)) << 1));
  endfunction

  // The request is taken into flops next to the sequencer, with its address already decoded, so
  // the decode does not start at the register bus, which comes from across the die. This costs
  // one cycle of the sixteen that a unit has to answer.
  logic             request, request_we, request_control, request_entry_ok;
  logic [3:0]       request_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POS_W-1:0] request_position;
  logic [2:0]       request_word;
  logic [4:0]       request_stream;
  logic [2:0]       request_slot;

  // Checked here, after the request flops are declared.
`ifndef SYNTHESIS
  always @(posedge clk)
    if (request && state == IDLE && !locked && (pending || drain || mapping))
      $fatal(1, "tap_list: a request met the lock before its register");
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request <= 1'b0;
    else        request <= reg_req;
  end

  always_ff @(posedge clk) begin
    request_we       <= reg_we;
    request_wdata    <= reg_wdata;
    request_select   <= reg_addr[3:0];
    request_position <= reg_addr[POS_W+2:3];
    request_word     <= reg_addr[2:0];
    request_control  <= reg_addr[15:4] == 12'h001;
    request_entry_ok <= reg_addr[15:12] == 4'h1 && reg_addr[11:3] < 9'(POSITIONS) && reg_addr[2:0] < 3'd6;
    request_stream   <= stream_of(reg_addr[POS_W+2:3]);
    request_slot     <= slot_of(reg_addr[POS_W+2:3]);
  end

  assign req_position = request_position;
  assign req_word     = request_word;
  assign req_fire     = state == IDLE && request;
  assign req_control  = request_control;
  assign req_entry_ok = request_entry_ok;

  assign do_read   = req_fire && req_entry_ok && !request_we;
  assign do_stage  = req_fire && req_entry_ok && request_we && !locked && req_word != 3'd5;
  assign do_commit = req_fire && req_entry_ok && request_we && !locked && req_word == 3'd5;
  assign do_start  = req_fire && req_control && request_select == 4'h0 && request_we && !locked;
  assign do_arm    = req_fire && req_control && request_select == 4'h1 && request_we && !conflict && !over_limit && !locked;
  // The guard comes from a flag of its own, so the swap is one LUT from registers. It enables
  // some 130 list registers, and with the timer compare and the map flag in front it was the
  // worst path of seed 84 of runs/038, 0.42 ns short.
  assign do_swap   = guard_met && tl_run && tl_frame_start;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (guard_met != (pending && !mapping && arm_timer == 7'(ARM_GUARD)))
      $fatal(1, "tap_list: the guard flag differs from the timer");
`endif

  logic [2:0] req_status;

  always_comb begin
    req_status = ST_OK;
    if (req_control) begin
      case (request_select)
        4'h0:    req_status = !request_we ? ST_BAD_ADDRESS : locked ? ST_REFUSED : ST_OK;
        4'h1:    req_status = !request_we ? ST_BAD_ADDRESS : (conflict || over_limit || locked) ? ST_REFUSED : ST_OK;
        4'h2, 4'h3, 4'h4:
                 req_status = request_we ? ST_BAD_ADDRESS : ST_OK;
        default: req_status = ST_BAD_ADDRESS;
      endcase
    end else if (!req_entry_ok) begin
      req_status = ST_BAD_ADDRESS;
    end else if (request_we && locked) begin
      req_status = ST_REFUSED;
    end
  end

  // HELD REQUEST AND STAGED WORDS
  logic [POS_W-1:0] position;
  logic [2:0]       word;
  logic             held_bank;   // shadow bank at the request, the bank of the image read
  logic [23:0]      staged [6];
  logic [31:0]      control_data;
  logic             held_write;

  // The held bank has a reset only so that synthesis does not fold it into the image address.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        held_bank <= 1'b0;
    else if (req_fire) held_bank <= shadow;

  always_ff @(posedge clk) begin
    if (req_fire) begin
      held_write <= request_we;
      position   <= req_position;
      word       <= do_commit ? 3'd0 : req_word;
    end
    if (do_stage) staged[req_word] <= req_word == 3'd0 ? {request_wdata[31], 4'd0, request_wdata[18:0]} : request_wdata[23:0];
    if (do_commit) staged[5] <= request_wdata[23:0];
    if (state == COMMIT_WORDS) word <= word + 3'd1;

    case (request_select)
      4'h2:    control_data <= {16'd0, valid_count[shadow], 5'd0, active, conflict, pending || drain};
      4'h3:    control_data <= swap_frame;
      4'h4:    control_data <= swap_count;
      default: control_data <= '0;
    endcase
  end

  // HELD POSITION FLAG AND CLASH
  // Every stream map registers the flags of the held slot, of its own position in both banks
  // (own_flag) and, for the clash check, of a peer position that reads the new source beam
  // (peer_clash). Both are gathered here a cycle later, so the read of a flag by position and the
  // clash check start from registers beside the flags, and the gather is an OR of registers.
  // The flag of the held position then takes three cycles from the request instead of two, so
  // an entry read answers a cycle later (READ_FLAG).
  logic [1:0][STREAMS-1:0] own_flag;   // bank, stream
  logic [STREAMS-1:0]      peer_clash;
  logic [1:0]              held_flags;
  logic                    held_valid;
  logic                    clash_seen;

  always_ff @(posedge clk) begin
    held_flags <= {|own_flag[1], |own_flag[0]};
    clash_seen <= |peer_clash;
  end

  assign held_valid = held_flags[held_bank];

  // HOST IMAGE OF BOTH BANKS
  // Reads and commits are never in flight together, so the write-read collision logic is left out.
  // The write takes a cycle in a register, because the staging read and the route up to the image
  // RAMs in EBR row 22 did not fit one cycle (seed 66 of runs/044). The last word lands a cycle
  // after the commit ends, long before the host can send its next request.
  (* no_rw_check *) logic [23:0] image [2048];
  logic [10:0] image_raddr;
  logic [23:0] image_rdata;
  logic        image_we;
  logic [10:0] image_waddr;
  logic [23:0] image_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) image_we <= 1'b0;
    else        image_we <= state == COMMIT_WORDS;

  always_ff @(posedge clk) begin
    image_waddr <= {shadow, 7'(position), word};
    image_wdata <= word == 3'd0 ? {5'd0, staged[0][18:0]} : staged[word];
  end

  always_ff @(posedge clk) begin
    if (req_fire) image_raddr <= {shadow, 7'(req_position), do_commit ? 3'd0 : req_word};
    if (image_we) image[image_waddr] <= image_wdata;
    image_rdata <= image[image_raddr];
  end

  // ENTRY FIELDS

  logic [4:0]       stream;
  logic [2:0]       slot;
  logic             replica;
  logic             new_valid;
  logic [3:0]       new_source, new_destination;
  logic [10:0]      new_delay;

  always_ff @(posedge clk) begin
    if (req_fire) begin
      stream <= request_stream;
      slot   <= request_slot;
    end
  end

  assign replica         = stream[0];
  assign new_valid       = staged[0][23];
  assign new_source      = staged[0][3:0];
  assign new_destination = staged[0][7:4];
  assign new_delay       = staged[0][18:8];

  // ENTRY DECODE
  // The staged entry holds still from COMMIT_CHECK to the end of the commit, so its valid bit and
  // port write select are registered a cycle ahead of claim_now, and the stream's table write
  // select ahead of the commit words. Decoded in claim_now itself, the staging RAM read, the
  // select and the port write flops' reset made one path across the list (10.79 ns out of
  // context, runs/055), and so did the stream decode into the table write flops (12.81 ns).
  logic [31:0]        port_hit;
  logic [STREAMS-1:0] table_hit;
  (* keep *) logic    claim_valid;    // not merged with a stream map's valid copy (review row E1)

  always_ff @(posedge clk) begin
    port_hit    <= new_valid ? 32'(1) << {replica, new_source} : '0;
    table_hit   <= STREAMS'(1) << stream;
    claim_valid <= new_valid;
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      status          <= ST_OK;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      reg_status      <= ST_OK;
      pending         <= 1'b0;
      drain           <= 1'b0;
      arm_timer       <= '0;
      guard_met       <= 1'b0;
      swap_index      <= '0;
      swap_index_prev <= '0;
      mapping         <= 1'b0;
      map_step        <= '0;
      map_bank        <= 1'b0;
      start_clear     <= 1'b0;
      start_late      <= 1'b0;
      arm_start       <= 1'b0;
      arm_late        <= 1'b0;
      clearing        <= 1'b0;
      claim_next      <= 1'b0;
      claim_now       <= 1'b0;
    end else begin
      reg_ack     <= 1'b0;
      start_clear <= do_start;
      start_late  <= start_clear;
      arm_start   <= do_arm;
      arm_late    <= arm_start;
      claim_next  <= state == COMMIT_CHECK;
      claim_now   <= claim_next;

      if (pending && arm_timer != 7'(ARM_GUARD)) begin
        arm_timer <= arm_timer + 7'd1;
        guard_met <= arm_timer == 7'(ARM_GUARD - 1);
      end
      if (do_swap) begin
        guard_met       <= 1'b0;
        swap_index_prev <= swap_index;
        swap_index      <= tl_index;
        pending         <= 1'b0;
        drain           <= 1'b1;
      end
      if (drain && tl_index - swap_index >= 32'(DRAIN)) drain <= 1'b0;

      if (mapping) begin
        map_step <= map_step + 4'd1;
        if (map_step == 4'd5)  clearing <= 1'b0;
        if (map_step == 4'd13) mapping <= 1'b0;
      end
      if (do_arm) begin
        pending   <= 1'b1;
        arm_timer <= '0;
        guard_met <= 1'b0;
      end
      // The map build starts two cycles after the arm decode, from a register, because the arm
      // decode takes the conflict flag and the lock, and the map copies of every stream start
      // from copies of arm_start of their own. The swap waits for the arm guard, far longer than
      // the build.
      if (arm_late) begin
        mapping   <= 1'b1;
        map_step  <= '0;
        map_bank  <= shadow;
        clearing  <= 1'b1;
      end

      case (state)
        IDLE: if (request) begin
          status <= req_status;
          state  <= do_read ? READ_WAIT : do_commit ? COMMIT_CHECK : RESPOND;
        end

        RESPOND: begin
          reg_ack    <= 1'b1;
          reg_status <= status;
          reg_rdata  <= status == ST_OK && !held_write ? control_data : '0;
          state      <= IDLE;
        end

        READ_WAIT: state <= READ_FLAG;
        READ_FLAG: state <= READ_DONE;

        READ_DONE: begin
          reg_ack    <= 1'b1;
          reg_status <= ST_OK;
          case (word)
            3'd0:       reg_rdata <= {held_valid, 12'd0, image_rdata[18:0]};
            3'd3, 3'd4: reg_rdata <= {8'd0, image_rdata};
            default:    reg_rdata <= {14'd0, image_rdata[17:0]};
          endcase
          state <= IDLE;
        end

        COMMIT_CHECK:   state <= COMMIT_CLAIM;
        COMMIT_CLAIM:   state <= COMMIT_WORDS;

        COMMIT_WORDS: if (word == 3'd5) begin
          status <= ST_OK;
          state  <= RESPOND;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // LIST STATE UPDATES
  // A commit changes the count, the conflict flag, the valid flag, the route table and the port
  // delay write on one edge, and LIST_START clears count, conflict flag and valid flags on one
  // edge. The stream maps act from copies of claim_next and start_clear, a cycle after these
  // registers, so a core reset leaves all of them or none. Nothing reads the count or the flags
  // in between, since the commit answers at claim_now + 7 and LIST_START at start_late.
  always_ff @(posedge clk) begin
    if (start_late) begin
      valid_count[shadow] <= '0;
      conflict            <= 1'b0;
    end

    if (claim_now) begin
      if (claim_valid && clash_seen)  conflict <= 1'b1;
      if (claim_valid && !held_valid) valid_count[shadow] <= valid_count[shadow] + 8'd1;
      if (!claim_valid && held_valid) valid_count[shadow] <= valid_count[shadow] - 8'd1;
    end

    if (do_swap) begin
      active      <= ~active;
      shadow      <= active;
      shadow_copy <= active;
      swap_frame  <= tl_frame_count;
      swap_count  <= swap_count + 32'd1;
    end
  end

  // TABLE WRITES
  // Registered here, because they fan out to every multiplier and history port. The tap entry
  // goes out in six parts, one in each commit word, so the bus to the lanes is 24 bits wide. The
  // port delay write goes with the valid flag in claim_now.
  always_ff @(posedge clk) begin
    table_we    <= '0;
    port_we     <= '0;
    table_waddr <= {shadow, slot};
    port_waddr  <= {shadow, slot};
    table_part  <= word;
    port_wdata  <= new_delay;
    case (word)
      3'd0:    table_wdata <= {9'd0, new_delay, new_source};
      3'd3:    table_wdata <= staged[3];
      3'd4:    table_wdata <= staged[4];
      default: table_wdata <= {6'd0, staged[word][17:0]};
    endcase
    if (claim_now) port_we <= port_hit;
    if (state == COMMIT_WORDS) table_we <= table_hit;
  end

  // CONFLICT CHECK
  // A read port is the source beam on one replica in one slot. The new entry clashes with any other
  // valid shadow entry of the same slot and replica that reads the same beam, so a rewritten
  // position never clashes with its own old contents. Each stream map compares its own entry
  // (peer_clash), and the simulation check below repeats the compare in central form.
  logic [7:0] route [STREAMS];   // {destination, source} of the held slot

`ifndef SYNTHESIS
  logic [STREAMS-1:0] clash_expected;

  always_comb begin
    for (int k = 0; k < STREAMS; k++) begin
      clash_expected[k] = k % 2 == int'(replica) && 5'(k) != stream
                          && valid_now[int'(shadow) * POSITIONS + k * 6 + int'(slot)]
                          && route[k][3:0] == new_source;
    end
  end

  // The held flags and the clash are compared in claim_now, before the flag write, and the
  // count with the flags whenever the sequencer is idle.
  always @(posedge clk) begin
    if (shadow == active || shadow_copy != shadow)
      $fatal(1, "tap_list: the shadow register differs from the active bank");
    if (claim_next != (state == COMMIT_CLAIM) || claim_now != (state == COMMIT_WORDS && word == 3'd0))
      $fatal(1, "tap_list: the claim registers left the sequencer");
    if (state == READ_DONE || claim_now) begin
      if (held_valid != valid_now[int'(held_bank) * POSITIONS + int'(position)])
        $fatal(1, "tap_list: the flag read of the held position differs from its flag");
    end
    if (claim_now && (held_bank != shadow || peer_clash != clash_expected || clash_seen != (clash_expected != '0)))
      $fatal(1, "tap_list: the clash of the stream maps differs from the central check");
    if (claim_now && (claim_valid != new_valid || port_hit != (new_valid ? 32'(1) << {replica, new_source} : '0)))
      $fatal(1, "tap_list: the staged entry changed after the decode a cycle ahead of claim_now");
    if (state == COMMIT_WORDS && table_hit != STREAMS'(1) << stream)
      $fatal(1, "tap_list: the stream changed after the table write decode");
    if (state == IDLE && (valid_count[0] != 8'($countones(valid_now[POSITIONS-1:0]))
                          || valid_count[1] != 8'($countones(valid_now[2*POSITIONS-1:POSITIONS]))))
      $fatal(1, "tap_list: a shadow count differs from its valid flags");
  end
`endif

  // MAP BUILD
  // After an arm, steps 0 to 5 clear the bins of every stream. Slot s is then read in step s + 6,
  // looked up in step s + 7 and written in step s + 8. Local entry e (1 to 6) holds the sum of the
  // slots whose destination first appears in slot e - 1, and entry 0 stays at the base value. A
  // first use also writes its entry into the bin of its destination, which the readout of channel
  // d / 6 finds at step d % 6.
  logic [2:0] read_slot, lookup_slot, write_slot;
  logic       read_on, lookup_on, write_on;

  assign read_slot = 3'(map_step - 4'd6);
  assign read_on   = mapping && map_step >= 4'd6 && map_step < 4'd12;

  always_ff @(posedge clk) begin
    lookup_on   <= read_on;
    lookup_slot <= read_slot;
    write_on    <= lookup_on;
    write_slot  <= lookup_slot;
  end

  assign map_we    = write_on;
  assign map_waddr = {map_bank, write_slot};

  for (genvar k = 0; k < STREAMS; k++) begin : stream_map
    logic [7:0]  route_read;
    logic [5:0]  valid_map;
    logic [3:0]  own;          // destination of the looked-up slot
    logic        own_valid;
    logic [15:0] seen;         // destinations with an entry in this list
    logic [2:0]  prior;        // entry of the destination, once seen
    logic        first;
    logic [2:0]  bin_write, bin_addr, bin_entry;   // bin write of the map build, per channel

    // The streams of lanes 0 to 4 and of lanes 5 to 8 take a core reset copy each, because one
    // copy reached the farthest of the 18 stream maps in 11.85 ns (seed 62 of runs/059).
    logic stream_rst_n;

    assign stream_rst_n = map_rst_n[k / 2 < (LANES + 1) / 2 ? 0 : 1];

    // Own copy of the map step and the clear flag, kept in step with the central ones, so the
    // bin writes of a stream do not reach back across the die to the sequencer. They take the
    // stream's reset copy, released on the same edge as the sequencer's.
    // The start is a copy of arm_late of the stream's own, loaded from arm_start, so the one
    // register that reaches every stream drives a flip-flop data input in each and nothing else.
    (* keep *) logic       arm_copy;
    (* keep *) logic [3:0] step_copy;
    (* keep *) logic       clear_copy;
    (* keep *) logic       map_copy;
    logic [2:0]            step_slot;
    logic                  step_read;

    always_ff @(posedge clk or negedge stream_rst_n)
      if (!stream_rst_n) arm_copy <= 1'b0;
      else            arm_copy <= arm_start;

    always_ff @(posedge clk or negedge stream_rst_n)
      if (!stream_rst_n) begin
        step_copy  <= '0;
        clear_copy <= 1'b0;
        map_copy   <= 1'b0;
      end else if (arm_copy) begin
        step_copy  <= '0;
        clear_copy <= 1'b1;
        map_copy   <= 1'b1;
      end else if (map_copy) begin
        step_copy <= step_copy + 4'd1;
        if (step_copy == 4'd5)  clear_copy <= 1'b0;
        if (step_copy == 4'd13) map_copy <= 1'b0;
      end

`ifndef SYNTHESIS
    always @(posedge clk)
      if (arm_copy != arm_late || step_copy != map_step || clear_copy != clearing || map_copy != mapping)
        $fatal(1, "tap_list: the map step copy of stream %0d left the sequencer", k);
`endif

    assign step_slot = 3'(step_copy - 4'd6);
    assign step_read = map_copy && step_copy >= 4'd6 && step_copy < 4'd12;

    // Own copy of the lookup slot, because the central one reached the entry RAM of a stream
    // across the die (10.60 ns of route, seed 65 of run 028).
    (* keep *) logic [2:0] lookup_copy;

    always_ff @(posedge clk) lookup_copy <= step_slot;

`ifndef SYNTHESIS
    always @(posedge clk)
      if (lookup_on && lookup_copy != lookup_slot)
        $fatal(1, "tap_list: the lookup slot copy of stream %0d left the sequencer", k);
`endif

    // REQUEST COPIES
    // The route table, the valid flags and the clash compare of a stream are addressed from
    // registers of the stream. One LUT of the central map flag, bank and slot fed all the tables
    // before, 6.01 ns of route to the farthest (seed 83 of runs/038). The slot copy and the hit
    // and peer flags of the request load on the request cycle, as the central slot does.
    // The bank copy follows shadow_copy two cycles late. That never shows, because the bank copy
    // is used only in a commit, a LIST_START and a map build, and none of them comes within 32
    // periods of a swap. In a build the map bank equals the shadow bank, since a swap waits for
    // the build to end. An entry read, which may come at a swap, takes the flags of both banks.
    // The copies take the map reset copy, because the central slot and the bank bit of the table
    // and port write addresses have the same inputs and no reset, and synthesis folded them into
    // the copies of one stream, which then carried their loads across the engine. The bank copy
    // holds 0 in reset and takes the shadow bank on the second edge after it, before any request.
    // The bank bit passes a second register of each stream on its way, because the one LUT of
    // the central active flag reached the farthest copy in 11.01 ns (seed 65 of runs/044).
    (* keep *) logic       bank_early;
    (* keep *) logic       bank_copy;
    (* keep *) logic [2:0] slot_copy;
    (* keep *) logic       hit_copy;    // the request addresses a position of this stream
    (* keep *) logic       peer_copy;   // this stream reads the replica of that position

    always_ff @(posedge clk or negedge stream_rst_n)
      if (!stream_rst_n) begin
        bank_early <= 1'b0;
        bank_copy  <= 1'b0;
        slot_copy  <= '0;
        hit_copy   <= 1'b0;
        peer_copy  <= 1'b0;
      end else begin
        bank_early <= shadow_copy;
        bank_copy  <= bank_early;
        if (req_fire) begin
          slot_copy <= request_slot;
          hit_copy  <= request_stream == 5'(k);
          peer_copy <= request_stream[0] == 1'(k % 2) && request_stream != 5'(k);
        end
      end

    // Copies of the staged valid bit and source beam for the flag write and the clash compare. Word
    // 0 is staged by a request of its own, so a copy a cycle late has long settled at a commit.
    (* keep *) logic       valid_copy;
    (* keep *) logic [3:0] source_copy;

    always_ff @(posedge clk) begin
      valid_copy  <= new_valid;
      source_copy <= new_source;
    end

    // Claim and clear copies, in the cycle of claim_now and start_late, with the map reset copy so
    // that a core reset stops them with the sequencer.
    (* keep *) logic claim_copy;
    (* keep *) logic start_copy;

    always_ff @(posedge clk or negedge stream_rst_n)
      if (!stream_rst_n) begin
        claim_copy <= 1'b0;
        start_copy <= 1'b0;
      end else begin
        claim_copy <= claim_next && hit_copy;
        start_copy <= start_clear;
      end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if ((state == COMMIT_CHECK || claim_copy || start_copy) && bank_copy != shadow)
        $fatal(1, "tap_list: the bank copy of stream %0d differs from the shadow bank", k);
      if (step_read && bank_copy != map_bank)
        $fatal(1, "tap_list: the bank copy of stream %0d differs from the map bank", k);
      if ((state == COMMIT_CHECK || state == READ_WAIT)
          && (slot_copy != slot || hit_copy != (stream == 5'(k))
              || peer_copy != (replica == 1'(k % 2) && stream != 5'(k))))
        $fatal(1, "tap_list: the request copies of stream %0d left the sequencer", k);
      if (state == COMMIT_CHECK && (valid_copy != new_valid || source_copy != new_source))
        $fatal(1, "tap_list: the entry copies of stream %0d differ from the staged word", k);
      if (claim_copy != (claim_now && stream == 5'(k)) || start_copy != start_late)
        $fatal(1, "tap_list: the claim or clear copy of stream %0d left the sequencer", k);
    end
`endif

    // VALID FLAGS
    logic [11:0] flags;        // bank * 6 + slot
    logic [3:0]  held_index;   // the held slot in the bank copy
    logic        held_flag;

    initial flags = '0;

    assign held_index = bank_copy ? 4'(slot_copy) + 4'd6 : 4'(slot_copy);
    assign held_flag  = flags[held_index];

    always_ff @(posedge clk) begin
      if (start_copy) flags[(bank_copy ? 6 : 0) +: 6] <= '0;
      if (claim_copy) flags[held_index] <= valid_copy;
    end

    assign valid_now[k*6 +: 6]             = flags[5:0];
    assign valid_now[POSITIONS + k*6 +: 6] = flags[11:6];

    // read at the held slot while a commit runs, and slot by slot during the map build
    tap_dpram #(.WIDTH(8)) u_route (
      .clk   (clk),
      .we    (claim_copy),
      .waddr ({bank_copy, slot_copy}),
      .wdata ({new_destination, new_source}),
      .raddr ({bank_copy, map_copy ? step_slot : slot_copy}),
      .rdata (route_read)
    );

    assign route[k] = route_read;

    // Out-of-range slots come only with requests that are neither reads nor commits.
    always_ff @(posedge clk) begin
      own_flag[0][k] <= hit_copy && flags[4'(slot_copy)];
      own_flag[1][k] <= hit_copy && flags[4'(slot_copy) + 4'd6];
      peer_clash[k]  <= peer_copy && held_flag && route_read[3:0] == source_copy;
    end

    assign valid_map = bank_copy ? flags[11:6] : flags[5:0];

    always_ff @(posedge clk) begin
      own       <= route_read[7:4];
      own_valid <= step_read && valid_map[step_slot];
    end

    tap_dpram #(.WIDTH(3)) u_entry (
      .clk   (clk),
      .we    (first),
      .waddr (own),
      .wdata (lookup_copy + 3'd1),
      .raddr (own),
      .rdata (prior)
    );

    assign first = own_valid && !seen[own];

    always_ff @(posedge clk) begin
      if (clear_copy) seen <= '0;
      else if (first) seen[own] <= 1'b1;

      local_wdata[k*4 +: 4] <= first ? {1'b1, lookup_copy + 3'd1} : {1'b0, prior};

      if (clear_copy) begin
        bin_write <= 3'b111;
        bin_addr  <= step_copy[2:0];
        bin_entry <= '0;
      end else begin
        for (int channel = 0; channel < 3; channel++) begin
          bin_write[channel] <= first && {1'b0, own} >= 5'(channel * 6) && {1'b0, own} < 5'(channel * 6 + 6);
        end
        bin_addr  <= own >= 4'd12 ? 3'(own - 4'd12) : own >= 4'd6 ? 3'(own - 4'd6) : own[2:0];
        bin_entry <= lookup_copy + 3'd1;
      end
    end

    // The bin writes leave through one more register, because the map logic of a stream sits by
    // its route table and the bins sit in its multiplier across the die. They land a cycle after
    // the local entries, still in the bank of the build, which no arm changes before the swap.
    always_ff @(posedge clk) begin
      bin_we[k*3 +: 3]    <= bin_write;
      bin_waddr[k*3 +: 3] <= bin_addr;
      bin_wdata[k*3 +: 3] <= bin_entry;
    end
  end

endmodule
