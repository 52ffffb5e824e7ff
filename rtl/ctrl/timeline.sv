// Core slot timeline, anchored to the chassis frame-sync pulse.
module timeline
  import korat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_sync,       // pin, sampled on clk without a synchroniser

  output logic        tl_run,
  output logic [2:0]  tl_slot,
  output logic [31:0] tl_index,
  output logic        tl_sample_start,
  output logic        tl_frame_start,
  output logic [31:0] tl_frame_count,

  output logic        tx_run,            // copies for the transmit side
  output logic        tx_sample_start,
  output logic [7:0]  tx_index,

  output logic        fs_error,
  input  logic        fs_error_clear
);

  localparam int MARKER_BITS = $clog2(MARKER_PERIOD);

  if (FS_OFFSET < 2) begin : g_offset_check
    $error("timeline needs FS_OFFSET of at least 2");
  end

  // PIN SAMPLE AND EDGE
  // The two rising-edge flops reset high, so a pulse already under way when the
  // reset ends is not taken as a sync. The first sync needs a low sample first.
  // The falling-edge flop has no reset, because a reset release would otherwise
  // have half a period to reach it.
  logic fs_fall, fs_sample, fs_last;
  logic sync;

  // The pin is taken on the falling edge, half a period after the rising edge,
  // because the arrival window straddles the rising edge. Half a period later the
  // window sits inside one falling-edge capture window, which the budget needs.
  always_ff @(negedge clk) fs_fall <= frame_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_sample <= 1'b1;
      fs_last   <= 1'b1;
    end else begin
      fs_sample <= fs_fall;
      fs_last   <= fs_sample;
    end
  end

  assign sync = fs_sample && !fs_last;

  // SYNC DELAY
  // Bit k is high k + 1 cycles after the sync cycle. The frame starts
  // FS_OFFSET cycles after the sync cycle, so its checks run one cycle earlier
  // and the counters land on slot 0 together with the frame start.
  logic [FS_OFFSET-2:0] sync_delay;
  logic                 frame_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sync_delay <= '0;
    else        sync_delay <= (FS_OFFSET - 1)'({sync_delay, sync});
  end

  assign frame_due = sync_delay[FS_OFFSET-2];

  // COUNTERS
  logic period_end;
  logic frame_on_time;

  assign period_end    = tl_slot == 3'(SLOTS - 1);
  assign frame_on_time = period_end && (&tl_index[MARKER_BITS-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_run          <= 1'b0;
      tl_slot         <= '0;
      tl_index        <= '0;
      tl_sample_start <= 1'b0;
      tl_frame_start  <= 1'b0;
      tl_frame_count  <= '0;
    end else if (!tl_run) begin
      if (frame_due) begin
        tl_run          <= 1'b1;
        tl_sample_start <= 1'b1;
        tl_frame_start  <= 1'b1;
      end
    end else begin
      tl_slot         <= period_end ? '0 : tl_slot + 3'd1;
      tl_sample_start <= period_end;
      tl_frame_start  <= frame_due && frame_on_time;
      if (period_end) tl_index <= tl_index + 32'd1;
      if (frame_due && frame_on_time) tl_frame_count <= tl_frame_count + 32'd1;
    end
  end

  // TRANSMIT COPIES
  // The transmit side takes the run flag, the sample start and the low index bits from
  // registers of their own, loaded like the originals, because the shared index register
  // reached the transmit side's tag check across 37 tiles (seed 62 of runs/059).
  (* keep *) logic       copy_run, copy_sample_start;
  (* keep *) logic [7:0] copy_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_run          <= 1'b0;
      copy_sample_start <= 1'b0;
      copy_index        <= '0;
    end else if (!tl_run) begin
      if (frame_due) begin
        copy_run          <= 1'b1;
        copy_sample_start <= 1'b1;
      end
    end else begin
      copy_sample_start <= period_end;
      if (period_end) copy_index <= tl_index[7:0] + 8'd1;
    end
  end

  assign tx_run          = copy_run;
  assign tx_sample_start = copy_sample_start;
  assign tx_index        = copy_index;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (copy_run != tl_run || copy_sample_start != tl_sample_start || copy_index != tl_index[7:0])
      $fatal(1, "timeline: the transmit copies differ from the timeline");
`endif

  // FRAME-SYNC ERROR
  // A pulse that does not land on a period start with n mod M = 0 is flagged
  // and otherwise ignored. A new error wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                     fs_error <= 1'b0;
    else if (tl_run && frame_due && !frame_on_time) fs_error <= 1'b1;
    else if (fs_error_clear)                        fs_error <= 1'b0;
  end

endmodule
