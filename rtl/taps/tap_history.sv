// Beam history, two read replicas per beam, addressed through the read-port delay tables.
module tap_history (
  input  logic                clk,

  // beam write, once per sample
  input  logic                write_en,
  input  logic [10:0]         write_addr,
  input  logic [16*26-1:0]    write_data,

  // read issue of the next cycle
  input  logic                early_bank,
  input  logic [2:0]          early_slot,
  input  logic [10:0]         early_index,

  // read-port table write
  input  logic [31:0]         port_we,
  input  logic [3:0]          port_waddr,
  input  logic [10:0]         port_wdata,

  // replica outputs, port = replica * 16 + beam, registered three times (copy * 32 + port)
  output logic [3*32*26-1:0]  history_q
);

  // PORT GROUPS
  // The read issue and the table writes pass one register per group of four neighbouring ports,
  // which writes and reads the delay tables of its ports, and each port registers its own
  // history address, so no register reaches across the die into the table RAMs.
  localparam int GROUP_PORTS = 4;

  logic                   group_write [32 / GROUP_PORTS];
  logic [10:0]            group_waddr_history [32 / GROUP_PORTS];
  logic                   group_bank  [32 / GROUP_PORTS];
  logic [2:0]             group_slot  [32 / GROUP_PORTS];
  logic [10:0]            group_index [32 / GROUP_PORTS];
  logic [GROUP_PORTS-1:0] group_we    [32 / GROUP_PORTS];
  logic [3:0]             group_waddr [32 / GROUP_PORTS];
  logic [10:0]            group_wdata [32 / GROUP_PORTS];

  for (genvar group = 0; group < 32 / GROUP_PORTS; group++) begin : port_group
    (* keep *) logic        write;
    (* keep *) logic [10:0] write_index;
    // The bank and the slot address the delay tables of the group's four ports. They start at 0,
    // as every flip-flop without a reset does after configuration, and the stated initial value
    // keeps synthesis from taking them into the table read ports as a register of each port.
    (* keep *) logic        bank;
    (* keep *) logic [2:0]  slot;
    (* keep *) logic [10:0] index;
    (* keep *) logic [3:0]  waddr;
    (* keep *) logic [10:0] wdata;
    logic [GROUP_PORTS-1:0] we;

    initial begin
      bank = 1'b0;
      slot = 3'd0;
    end

    always_ff @(posedge clk) begin
      write       <= write_en;
      write_index <= write_addr;
      bank  <= early_bank;
      slot  <= early_slot;
      index <= early_index;
      we    <= port_we[group*GROUP_PORTS +: GROUP_PORTS];
      waddr <= port_waddr;
      wdata <= port_wdata;
    end

    assign group_write[group] = write;
    assign group_waddr_history[group] = write_index;
    assign group_bank[group]  = bank;
    assign group_slot[group]  = slot;
    assign group_index[group] = index;
    assign group_we[group]    = we;
    assign group_waddr[group] = waddr;
    assign group_wdata[group] = wdata;
  end

  for (genvar port = 0; port < 32; port++) begin : read_port
    localparam int BEAM  = port % 16;
    localparam int GROUP = port / GROUP_PORTS;

    logic [10:0] delay;
    (* keep *) logic [10:0] read_addr;
    logic [25:0] read_data;
    // A read never meets the write of the same address, because the newest sample is written
    // before its first read and the deepest tap stays 511 entries away from the write.
    (* no_rw_check *) logic [25:0] replica [2048];

    // The write passes the port group register and a data register of the port, so one register
    // does not drive all 32 block RAMs. It lands a cycle after beam_valid, at the latest in slot 0
    // of the next period, a cycle before slot 0 presents its first read address. Synthesis merges
    // the data registers of the two replicas of a beam. Kept per port (c4e45cd), they took 416
    // more flip-flops for no less wire (runs/032).
    logic [25:0] write_data_q;

    always_ff @(posedge clk) write_data_q <= write_data[BEAM*26 +: 26];

    // The delay table is written and read from the group registers, and the port register holds
    // the history address itself, so the block RAM's address pins see a register and a route
    // only. Write and read are both a cycle ahead of the lanes' tables, so a commit reaches the
    // port and the lanes for the same sample.
    tap_dpram #(.WIDTH(11)) u_delay (
      .clk   (clk),
      .we    (group_we[GROUP][port % GROUP_PORTS]),
      .waddr (group_waddr[GROUP]),
      .wdata (group_wdata[GROUP]),
      .raddr ({group_bank[GROUP], group_slot[GROUP]}),
      .rdata (delay)
    );

    always_ff @(posedge clk) read_addr <= group_index[GROUP] - delay;

    // DP16KD pair of ports: A writes, B reads every slot
    always_ff @(posedge clk) begin
      if (group_write[GROUP]) replica[group_waddr_history[GROUP]] <= write_data_q;
    end

    always_ff @(posedge clk) read_data <= replica[read_addr];

    // Three output copies of one register stage, for lanes 0 to 2, 3 to 5 and 6 to 8, so the
    // crossbars of a side form three piles, each by its own lanes. All three are kept, because
    // opt_merge would otherwise fold them into one.
    (* keep *) logic [25:0] near_q;
    (* keep *) logic [25:0] middle_q;
    (* keep *) logic [25:0] far_q;

    always_ff @(posedge clk) begin
      near_q   <= read_data;
      middle_q <= read_data;
      far_q    <= read_data;
    end

    assign history_q[port*26 +: 26]        = near_q;
    assign history_q[(32 + port)*26 +: 26] = middle_q;
    assign history_q[(64 + port)*26 +: 26] = far_q;
  end

endmodule
