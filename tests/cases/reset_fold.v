// Small reset styles for the reset inverter fold tests.

module reset_async_low (
  input            clk,
  input            rst_n,
  input      [3:0] d,
  output reg [7:0] q
);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      q <= 8'd0;
    else
      q <= q + {4'd0, d};

endmodule

module reset_sync_low (
  input            clk,
  input            rst_n,
  input      [3:0] d,
  output reg [7:0] q
);

  always @(posedge clk)
    if (!rst_n)
      q <= 8'd0;
    else
      q <= q + {4'd0, d};

endmodule

module reset_async_high (
  input            clk,
  input            rst,
  input      [3:0] d,
  output reg [7:0] q
);

  always @(posedge clk or posedge rst)
    if (rst)
      q <= 8'd0;
    else
      q <= q + {4'd0, d};

endmodule

// The inverted reset is also registered as data, so its inverter has a load
// besides the LSR pins.
module reset_shared_low (
  input        clk,
  input        rst_n,
  input  [3:0] d,
  output [7:0] q
);

  reg [3:0] count;
  reg       seen;    // reset level at the last edge

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= 4'd0;
    else
      count <= count + d;

  always @(posedge clk)
    seen <= ~rst_n;

  assign q = {seen, rst_n ^ d[0], 2'b00, count};

endmodule
