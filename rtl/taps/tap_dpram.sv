// Distributed RAM with one synchronous write port and one asynchronous read port.
module tap_dpram #(
  parameter int               WIDTH = 4,
  parameter int               DEPTH = 16,
  parameter logic [WIDTH-1:0] INIT  = '0,
  parameter bit               READ_REGISTER = 1'b0   // read address registered inside
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  // Entries that are never written must keep their initial value, because the partial sums use
  // them as the base of every first update.
  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = INIT;
  end

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  // A read address register that only feeds the RAM is taken into the RAM by synthesis, which
  // leaves a register of the same name outside driving nothing, so such a register lives here.
  if (READ_REGISTER) begin : registered
    logic [$clog2(DEPTH)-1:0] raddr_q;

    always_ff @(posedge clk) raddr_q <= raddr;

    assign rdata = mem[raddr_q];
  end else begin : direct
    assign rdata = mem[raddr];
  end

endmodule
