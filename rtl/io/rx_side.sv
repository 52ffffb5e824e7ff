// Both receive groups, from the LVDS pins to the core port stream and the RX registers.
module rx_side
  import korat_pkg::*;
(
  input  logic                  rx_a_clk,
  input  logic                  rx_a_frame,
  input  logic [7:0]            rx_a_data,
  input  logic                  rx_b_clk,
  input  logic                  rx_b_frame,
  input  logic [7:0]            rx_b_data,
  input  logic                  clk,              // core clock
  input  logic                  rst_n,            // core reset
  input  logic [1:0]            group_rst_n,      // core reset copies of the groups
  input  logic                  tl_run,
  input  logic                  tl_sample_start,
  input  logic [31:0]           tl_index,
  output logic                  port_valid,
  output logic [31:0]           port_index,
  output logic [PORTS*PORT_W-1:0] port_data,
  output logic [1:0]            port_live,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic [2:0]            reg_status
);

  localparam int GROUPS       = 2;
  localparam int LIVE_PERIODS = 8;
  localparam int MARGIN_LOW   = 2;
  localparam int MARGIN_HIGH  = 14;
  localparam int EDGE_REACH   = 38;    // RX_EDGE_REACH after configuration, from the link timing budget

  // PINS
  logic [GROUPS-1:0]   pin_clk;
  logic [GROUPS-1:0]   pin_frame;
  logic [7:0]          pin_data [GROUPS];

  assign pin_clk   = {rx_b_clk, rx_a_clk};
  assign pin_frame = {rx_b_frame, rx_a_frame};
  assign pin_data[0] = rx_a_data;
  assign pin_data[1] = rx_b_data;

  // PERIOD BOUNDARY
  // The live flags need period boundaries before the timeline runs, so a
  // local count takes over while it is stopped.
  logic [2:0] free_slot;
  logic       period_edge;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      free_slot <= '0;
    else if (tl_run && tl_sample_start)
      free_slot <= 3'd1;
    else
      free_slot <= (free_slot == 3'(SLOTS - 1)) ? 3'd0 : free_slot + 3'd1;

  assign period_edge = tl_run ? tl_sample_start : (free_slot == 3'd0);

  // CHECKER SLOTS
  // The link checkers take the buffer address in slots 1 and 4, after the port stream read of
  // slot 1 and three cycles apart, and count their windows on a registered period edge.
  logic check_slot;
  logic window_edge;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_slot  <= 1'b0;
      window_edge <= 1'b0;
    end else begin
      check_slot  <= (free_slot == 3'd0) || (free_slot == 3'd3);
      window_edge <= period_edge;
    end

  // REGISTER DECODE
  // The request is registered here before it is decoded, and the answer leaves a cycle later.
  logic        request, request_we;
  logic [15:0] request_wdata;
  logic        request_wide;        // a bit above 6 is set
  logic        lane_refused;        // a bit above 2 is set
  logic        reg_in_range;
  logic        reg_group;
  logic [5:0]  reg_offset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) request <= 1'b0;
    else        request <= reg_req;

  always_ff @(posedge clk)
    if (reg_req) begin
      request_we    <= reg_we;
      request_wdata <= reg_wdata[15:0];
      request_wide  <= reg_wdata[31:7] != '0;
      reg_in_range  <= reg_addr[15:7] == 9'h040;
      reg_group     <= reg_addr[6];
      reg_offset    <= reg_addr[5:0];
    end

  assign lane_refused = request_wide || request_wdata[6:3] != '0;

  // TRIM REGISTERS
  // Trims have no reset, so they survive every reset of every domain.
  logic [7:0] trim_value [GROUPS][8];

  initial
    for (int group = 0; group < GROUPS; group++)
      for (int lane = 0; lane < 8; lane++)
        trim_value[group][lane] = '0;

  always_ff @(posedge clk)
    if (request && request_we && reg_in_range && reg_offset[5:3] == 3'd0)
      trim_value[reg_group][reg_offset[2:0]] <= request_wdata[7:0];

  // BRING-UP SETTINGS
  // The reach and the window length have no reset either. A reach above 127 is refused.
  logic [6:0]        edge_reach [GROUPS];
  logic [15:0]       prbs_periods [GROUPS];
  logic [GROUPS-1:0] prbs_clear;
  logic [GROUPS-1:0] lane_write;
  logic [2:0]        prbs_lane [GROUPS];

  initial
    for (int group = 0; group < GROUPS; group++) begin
      edge_reach[group]   = 7'(EDGE_REACH);
      prbs_periods[group] = '0;
    end

  always_ff @(posedge clk) begin
    if (request && request_we && reg_in_range && reg_offset == 6'h16 && !request_wide)
      edge_reach[reg_group] <= request_wdata[6:0];
    if (request && request_we && reg_in_range && reg_offset == 6'h1B)
      prbs_periods[reg_group] <= request_wdata;
  end

  // The clear leaves its decode through a register, because the decode and the checker's
  // clear of its counts did not fit one cycle. A lane write is a clear as well, and the lane
  // register takes the new value at the same edge, so the checker reads the new lane from the
  // cycle of its clear.
  always_comb
    for (int group = 0; group < GROUPS; group++)
      lane_write[group] = request && request_we && reg_in_range && reg_group == 1'(group)
                          && reg_offset == 6'h1C && !lane_refused;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      prbs_clear <= '0;
    else
      for (int group = 0; group < GROUPS; group++)
        prbs_clear[group] <= (request && request_we && reg_in_range && reg_group == 1'(group)
                              && reg_offset == 6'h18) || lane_write[group];

  // READ STAGE
  logic [31:0]       read_index;
  logic              read_go, read_go_late;
  logic [GROUPS-1:0] read_live;
  logic [GROUPS-1:0] tag_hit;
  logic [GROUPS-1:0] margin_warning;
  logic [8*24-1:0]   read_raw [GROUPS];
  logic [7:0]        read_tag [GROUPS];
  logic [8*24-1:0]   read_data [GROUPS];
  logic [7:0]        written_index [GROUPS];
  logic [7:0]        read_low [GROUPS];
  logic [3:0]        buffer_address [GROUPS];
  logic [GROUPS-1:0] check_load;
  logic [3:0]        check_address [GROUPS];
  logic [GROUPS-1:0] live;
  logic              live_clear;

  // The live flags feed the status lights and the testbench probe only, and the placer takes them
  // towards the lights, far from this unit's reset copy. They are cleared from a register of that
  // reset, the cycle after it asserts, instead of by the reset itself.
  always_ff @(posedge clk)
    if (live_clear)        port_live <= '0;
    else if (read_go_late) port_live <= read_live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_index   <= '0;
      read_go      <= 1'b0;
      read_go_late <= 1'b0;
      read_live    <= '0;
      tag_hit      <= '0;
      port_valid   <= 1'b0;
      live_clear   <= 1'b1;
    end else begin
      live_clear   <= 1'b0;
      read_go      <= tl_run && tl_sample_start;
      read_go_late <= read_go;
      port_valid   <= read_go_late;
      if (tl_run && tl_sample_start) begin
        read_index <= tl_index - 32'(EBUF_OFFSET);
        read_live  <= live;
      end
      if (read_go)
        for (int group = 0; group < GROUPS; group++)
          tag_hit[group] <= (read_tag[group] == read_low[group]);
    end

  // Each group takes the low byte of the read index from a register of its own, loaded with
  // read_index from the timeline, so the buffer address, tag check and margin check start by the
  // group. From the one read index, placed by the timeline, the margin check took 7.12 ns of
  // route to group 1 (seed 67 of run 027).
  for (genvar group = 0; group < GROUPS; group++) begin : read_copy
    logic reset_n;

    assign reset_n = group_rst_n[group];

    (* keep *) logic [7:0] low;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n)                       low <= '0;
      else if (tl_run && tl_sample_start) low <= tl_index[7:0] - 8'(EBUF_OFFSET);

    assign read_low[group] = low;

    // The buffer read address is a register of its own, so that the link checker can take it in
    // its slots without a select between the address register and the buffer. In the port
    // stream read cycle it always equals the low bits of the read index.
    logic [3:0] address;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n)                       address <= '0;
      else if (tl_run && tl_sample_start) address <= tl_index[3:0] - 4'(EBUF_OFFSET);
      else if (check_load[group])         address <= check_address[group];

    assign buffer_address[group] = address;
  end

  // The port word and index are taken only with port_valid, so they need no reset. Their 400
  // flops lie along the path to the DFT, and a reset release to them reached across the die
  // from the unit's reset copy.
  always_ff @(posedge clk)
    if (read_go_late) begin
      port_index <= read_index;
      for (int group = 0; group < GROUPS; group++)
        port_data[group*8*PORT_W +: 8*PORT_W] <= (read_live[group] && tag_hit[group])
                                                 ? read_raw[group] : '0;
    end

  always_ff @(posedge clk)
    if (read_go)
      for (int group = 0; group < GROUPS; group++)
        read_raw[group] <= read_data[group];

  // Distance from the read index to the last write, in samples
  function automatic logic outside_margin(input logic [7:0] written, input logic [7:0] reading);
    logic [7:0] distance;
    distance = written - reading;
    return (distance < 8'(MARGIN_LOW)) || (distance > 8'(MARGIN_HIGH));
  endfunction

  always_comb
    for (int group = 0; group < GROUPS; group++)
      margin_warning[group] = outside_margin(written_index[group], read_low[group]);

  // GROUPS
  logic [GROUPS-1:0] present;
  logic [GROUPS-1:0] aligned_sync;
  logic [GROUPS-1:0] failed_sync;
  logic [GROUPS-1:0] group_run;
  logic [GROUPS-1:0] realign;
  logic [GROUPS-1:0] error_event;
  logic [11:0]       status_sync [GROUPS];
  logic [31:0]       tag_misses [GROUPS];
  logic [31:0]       align_errors [GROUPS];
  logic [31:0]       relocks [GROUPS];
  logic [31:0]       slips [GROUPS];
  logic [31:0]       eye_words [GROUPS];
  logic [31:0]       lane_words [GROUPS][8];
  logic [31:0]       prbs_status [GROUPS];
  logic [31:0]       prbs_words [GROUPS];
  logic [31:0]       prbs_errors [GROUPS];
  logic [24:0]       prbs_head [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic reset_n;

    assign reset_n = group_rst_n[group];

    logic             eclk_stop, divider_reset, group_release;
    logic             group_clk;
    logic             write_enable;
    logic [7:0]       write_index;
    logic [8*24-1:0]  write_data;
    logic             aligned, failed;
    logic [6:0]       frame_delay;
    logic [1:0]       bit_slip;
    logic [2:0]       word_select;
    logic [6:0]       eye_first, eye_last, eye_centre;
    logic [1:0]       eye_edges;
    logic [8*7-1:0]   lane_delay;
    logic [7:0]       lane_clamped;
    logic             sweep_toggle;
    logic [8*8+7-1:0] trim_snapshot;     // eight trims and the edge reach on top

    assign realign[group] = request && request_we && reg_in_range && reg_group == 1'(group)
                            && reg_offset == 6'h14;

    clock_monitor u_monitor (
      .mon_clk (pin_clk[group]),
      .clk     (clk),
      .rst_n   (reset_n),
      .present (present[group])
    );

    rx_restart u_restart (
      .clk           (clk),
      .rst_n         (reset_n),
      .present       (present[group]),
      .failed        (failed_sync[group]),
      .realign       (realign[group]),
      .eclk_stop     (eclk_stop),
      .divider_reset (divider_reset),
      .group_run     (group_run[group]),
      .group_release (group_release),
      .error_event   (error_event[group])
    );

    // Trim crossing. The snapshot follows the registers only while the
    // group is held in reset and is frozen while it runs. The group reads
    // it thousands of cycles after its reset is released, so every bit is
    // long settled and no synchroniser is needed. A trim written while the
    // group runs takes effect at the next alignment.
    always_ff @(posedge clk)
      if (!group_run[group]) begin
        for (int lane = 0; lane < 8; lane++)
          trim_snapshot[lane*8 +: 8] <= trim_value[group][lane];
        trim_snapshot[64 +: 7] <= edge_reach[group];
      end

    rx_group #(
      .BRIDGE (group == 1)
    ) u_group (
      .pin_clk       (pin_clk[group]),
      .pin_frame     (pin_frame[group]),
      .pin_data      (pin_data[group]),
      .eclk_stop     (eclk_stop),
      .divider_reset (divider_reset),
      .group_run     (group_release),
      .trim          (trim_snapshot[63:0]),
      .edge_reach    (trim_snapshot[64 +: 7]),
      .group_clk     (group_clk),
      .write_enable  (write_enable),
      .write_index   (write_index),
      .write_data    (write_data),
      .aligned       (aligned),
      .failed        (failed),
      .frame_delay   (frame_delay),
      .bit_slip      (bit_slip),
      .word_select   (word_select),
      .eye_first     (eye_first),
      .eye_last      (eye_last),
      .eye_centre    (eye_centre),
      .eye_edges     (eye_edges),
      .lane_delay    (lane_delay),
      .lane_clamped  (lane_clamped),
      .sweep_toggle  (sweep_toggle)
    );

    elastic_buffer u_buffer (
      .write_clk     (group_clk),
      .write_enable  (write_enable),
      .write_index   (write_index),
      .write_data    (write_data),
      .clk           (clk),
      .rst_n         (reset_n),
      .read_address  (buffer_address[group]),
      .read_tag      (read_tag[group]),
      .read_data     (read_data[group]),
      .written_index (written_index[group])
    );

    // Status crossing. Aligned and failed are levels. The alignment
    // settings are quasi-static once aligned and are for reading only.
    (* async_reg = "true" *) logic [13:0] status_meta;
    (* async_reg = "true" *) logic [13:0] status_hold;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        status_meta <= '0;
        status_hold <= '0;
      end else begin
        status_meta <= {failed, aligned, word_select, bit_slip, frame_delay};
        status_hold <= status_meta;
      end

    assign failed_sync[group]  = status_hold[13];
    assign aligned_sync[group] = status_hold[12];
    assign status_sync[group]  = status_hold[11:0];

    // LIVE FLAG
    logic [7:0] index_last;
    logic [3:0] quiet_periods;
    logic [3:0] advances;
    logic       advance, stalled, healthy;
    logic       live_flag;

    assign advance = (written_index[group] != index_last);
    assign stalled = (quiet_periods >= 4'(LIVE_PERIODS));
    assign healthy = present[group] && aligned_sync[group] && !failed_sync[group]
                     && group_run[group] && !stalled;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        index_last    <= '0;
        quiet_periods <= '0;
        advances      <= '0;
        live_flag     <= 1'b0;
      end else begin
        index_last <= written_index[group];

        if (advance)
          quiet_periods <= '0;
        else if (period_edge && quiet_periods != 4'hF)
          quiet_periods <= quiet_periods + 4'd1;

        if (!healthy)
          advances <= '0;
        else if (advance && advances != 4'(LIVE_PERIODS))
          advances <= advances + 4'd1;

        if (!healthy)
          live_flag <= 1'b0;
        else if (period_edge && advances == 4'(LIVE_PERIODS))
          live_flag <= 1'b1;
      end

    assign live[group] = live_flag;

    // COUNTERS
    logic        live_last;
    logic        slip_event;
    logic [31:0] tag_miss_count, align_error_count, relock_count, slip_count;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        live_last           <= 1'b0;
        tag_miss_count    <= '0;
        align_error_count <= '0;
        relock_count      <= '0;
        slip_count        <= '0;
      end else begin
        live_last <= live[group];
        if (read_go_late && read_live[group] && !tag_hit[group])
          tag_miss_count <= tag_miss_count + 32'd1;
        if (error_event[group])
          align_error_count <= align_error_count + 32'd1;
        if (live[group] && !live_last)
          relock_count <= relock_count + 32'd1;
        if (slip_event)
          slip_count <= slip_count + 32'd1;
      end

    // The margin check compares the central read index with this group's write index, so the
    // slip it finds is registered before it reaches the counter, and counted a cycle later.
    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) slip_event <= 1'b0;
      else          slip_event <= read_go && read_live[group] && margin_warning[group];

    assign tag_misses[group]   = tag_miss_count;
    assign align_errors[group] = align_error_count;
    assign relocks[group]      = relock_count;
    assign slips[group]        = slip_count;

    // EYE COPY
    // The group flips its sweep toggle once the lanes of a sweep are loaded, and its eye fields
    // stay put from the lane loading to the next sweep. The core takes them at the toggle, and
    // only while the group runs, so the toggle edge of a group reset is never taken.
    (* async_reg = "true" *) logic sweep_meta;
    (* async_reg = "true" *) logic sweep_sync;
    logic           sweep_last;
    logic [3:0]     sweeps;
    logic [6:0]     first_copy, last_copy, centre_copy;
    logic [1:0]     edges_copy;
    logic [8*7-1:0] delay_copy;
    logic [7:0]     clamped_copy;
    logic           current;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        sweep_meta   <= 1'b0;
        sweep_sync   <= 1'b0;
        sweep_last   <= 1'b0;
        sweeps       <= '0;
        first_copy   <= '0;
        last_copy    <= '0;
        centre_copy  <= '0;
        edges_copy   <= '0;
        delay_copy   <= '0;
        clamped_copy <= '0;
      end else begin
        sweep_meta <= sweep_toggle;
        sweep_sync <= sweep_meta;
        sweep_last <= sweep_sync;
        if (!group_run[group])
          sweeps <= '0;
        else if (sweep_sync != sweep_last) begin
          if (sweeps != 4'd15)
            sweeps <= sweeps + 4'd1;
          first_copy   <= eye_first;
          last_copy    <= eye_last;
          centre_copy  <= eye_centre;
          edges_copy   <= eye_edges;
          delay_copy   <= lane_delay;
          clamped_copy <= lane_clamped;
        end
      end

    assign current          = sweeps != 4'd0;
    assign eye_words[group] = {current, 1'b0, sweeps, edges_copy, 1'b0, centre_copy, 1'b0, last_copy,
                               1'b0, first_copy};

    for (genvar lane = 0; lane < 8; lane++) begin : lane_word
      assign lane_words[group][lane] = {current, 22'd0, clamped_copy[lane], 1'b0,
                                        delay_copy[lane*7 +: 7]};
    end

    // LINK CHECKER
    // The lane register sits with the checker, whose entry capture it selects.
    logic [2:0] lane;
    logic       changing;

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        lane     <= '0;
        changing <= 1'b0;
      end else begin
        changing <= lane_write[group];
        if (lane_write[group])
          lane <= request_wdata[2:0];
      end

    assign prbs_lane[group] = lane;

    logic prbs_locked, prbs_lost;
    logic prbs_counting, prbs_done;

    rx_link_check u_check (
      .clk           (clk),
      .rst_n         (reset_n),
      .live          (live[group]),
      .written_index (written_index[group]),
      .check_slot    (check_slot),
      .port_load     (tl_run && tl_sample_start),
      .check_load    (check_load[group]),
      .check_address (check_address[group]),
      .entry_tag     (read_tag[group]),
      .entry_data    (read_data[group]),
      .period_edge   (window_edge),
      .clear         (prbs_clear[group]),
      .lane          (lane),
      .lane_change   (changing),
      .periods       (prbs_periods[group]),
      .locked        (prbs_locked),
      .lost          (prbs_lost),
      .counting      (prbs_counting),
      .done          (prbs_done),
      .words         (prbs_words[group]),
      .errors        (prbs_errors[group]),
      .head          (prbs_head[group])
    );

    assign prbs_status[group] = {14'd0, prbs_done, prbs_counting, 7'd0, prbs_lost, 7'd0, prbs_locked};
  end

  // REGISTER ACCESS
  // Each group's word is read into a register of its own first, and the answer takes the addressed
  // one a cycle later, because one mux over both groups reached across the die.
  logic        answer_valid, answer_group;
  logic [2:0]  answer_status;
  logic [31:0] answer_word [GROUPS];

  function automatic logic [2:0] access_status(input logic [5:0] offset, input logic write,
                                               input logic wide, input logic lane_wide);
    if (offset[5:3] == 3'd0 || offset == 6'h1B)
      return ST_OK;
    if (offset == 6'h16)
      return (write && wide) ? ST_REFUSED : ST_OK;
    if (offset == 6'h1C)
      return (write && lane_wide) ? ST_REFUSED : ST_OK;
    if (offset == 6'h14 || offset == 6'h18)
      return write ? ST_OK : ST_BAD_ADDRESS;
    if (offset[5:3] == 3'd1 || offset == 6'h10 || offset == 6'h11 || offset == 6'h12
        || offset == 6'h13 || offset == 6'h15 || offset == 6'h17 || offset == 6'h19
        || offset == 6'h1A || offset == 6'h20 || offset == 6'h28)
      return write ? ST_BAD_ADDRESS : ST_OK;
    return ST_BAD_ADDRESS;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer_valid  <= 1'b0;
      answer_group  <= 1'b0;
      answer_status <= ST_OK;
    end else begin
      answer_valid  <= request;
      answer_group  <= reg_group;
      answer_status <= ST_OK;
      if (request)
        answer_status <= reg_in_range ? access_status(reg_offset, request_we, request_wide,
                                                      lane_refused)
                                      : ST_BAD_ADDRESS;
    end

  // Each group decodes the read from a copy of the request of its own, taken from the register
  // slice in the same cycle as the central request, because one offset register reached the
  // answer words of both groups across the die.
  for (genvar group = 0; group < GROUPS; group++) begin : answer
    logic reset_n;

    assign reset_n = group_rst_n[group];

    // The lane registers and the group registers have an offset copy each. In release 2.2 the
    // lane counts of the link checkers lay far from the group's other registers, and one copy
    // placed between them took 5.54 ns of route to the lane select (seed 65 of runs/045).
    (* keep *) logic       copy_read;
    (* keep *) logic [5:0] copy_offset;      // group registers
    (* keep *) logic [5:0] lane_offset;      // lane registers

    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) copy_read <= 1'b0;
      else        copy_read <= reg_req && !reg_we && reg_addr[15:7] == 9'h040;

    always_ff @(posedge clk)
      if (reg_req) begin
        copy_offset <= reg_addr[5:0];
        lane_offset <= reg_addr[5:0];
      end

`ifndef SYNTHESIS
    always @(posedge clk)
      if (copy_read != (request && reg_in_range && !request_we)
          || (copy_read && (copy_offset != reg_offset || lane_offset != reg_offset)))
        $fatal(1, "rx_side: the request copy of group %0d differs from the request", group);
`endif

    // Lane registers and the rest are selected apart and joined, the unselected word being zero.
    // The answer keeps the latency of release 2.1, because the top-level scenarios time their
    // host lines from the answers.
    logic [31:0] lane_part, other_part;

    always_comb begin
      lane_part  = '0;
      other_part = '0;
      case (lane_offset[5:3])
        3'd0: lane_part = {24'd0, trim_value[group][lane_offset[2:0]]};
        3'd1: lane_part = lane_words[group][lane_offset[2:0]];
        default: ;
      endcase
      case (copy_offset)
        6'h10: other_part = {9'd0, status_sync[group][11:9], 2'd0,
                             status_sync[group][8:7], 1'b0, status_sync[group][6:0],
                             5'd0, live[group], aligned_sync[group], present[group]};
        6'h11: other_part = tag_misses[group];
        6'h12: other_part = align_errors[group];
        6'h13: other_part = relocks[group];
        6'h15: other_part = slips[group];
        6'h16: other_part = {25'd0, edge_reach[group]};
        6'h17: other_part = eye_words[group];
        6'h19: other_part = prbs_status[group];
        6'h1A: other_part = prbs_words[group];
        6'h1B: other_part = {16'd0, prbs_periods[group]};
        6'h1C: other_part = {29'd0, prbs_lane[group]};
        6'h20: other_part = prbs_errors[group];
        6'h28: other_part = {prbs_head[group][24], 7'd0, prbs_head[group][23:0]};
        default: ;
      endcase
    end

    always_ff @(posedge clk)
      answer_word[group] <= copy_read ? (lane_part | other_part) : '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= ST_OK;
    end else begin
      reg_ack    <= answer_valid;
      reg_rdata  <= answer_valid ? answer_word[answer_group] : '0;
      reg_status <= answer_valid ? answer_status : ST_OK;
    end

endmodule
