// One 2048 x 9 slice of a history read port: a write port and a read port with an output register.
module tap_history_ram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [10:0] write_addr,
  input  logic [8:0]  write_data,
  input  logic [10:0] read_addr,
  output logic [8:0]  read_data    // word at read_addr of two cycles before
);

`ifdef SYNTHESIS
  // Port B's output register (REGMODE_B OUTREG) takes the place of a fabric register after the
  // RAM. yosys maps inferred block RAMs without it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] read_out;
  /* verilator lint_on UNUSEDSIGNAL */

  DP16KD #(
    .DATA_WIDTH_A (9),
    .DATA_WIDTH_B (9),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .GSR          ("DISABLED")
  ) u_ram (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
    .DIA10(1'b0), .DIA9(1'b0), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .ADA13(write_addr[10]), .ADA12(write_addr[9]), .ADA11(write_addr[8]), .ADA10(write_addr[7]),
    .ADA9(write_addr[6]), .ADA8(write_addr[5]), .ADA7(write_addr[4]), .ADA6(write_addr[3]),
    .ADA5(write_addr[2]), .ADA4(write_addr[1]), .ADA3(write_addr[0]), .ADA2(1'b0), .ADA1(1'b0),
    .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_en), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
    .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(read_addr[10]), .ADB12(read_addr[9]), .ADB11(read_addr[8]), .ADB10(read_addr[7]),
    .ADB9(read_addr[6]), .ADB8(read_addr[5]), .ADB7(read_addr[4]), .ADB6(read_addr[3]),
    .ADB5(read_addr[2]), .ADB4(read_addr[1]), .ADB3(read_addr[0]), .ADB2(1'b0), .ADB1(1'b0),
    .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(read_out[17]), .DOB16(read_out[16]), .DOB15(read_out[15]), .DOB14(read_out[14]),
    .DOB13(read_out[13]), .DOB12(read_out[12]), .DOB11(read_out[11]), .DOB10(read_out[10]),
    .DOB9(read_out[9]), .DOB8(read_out[8]), .DOB7(read_out[7]), .DOB6(read_out[6]), .DOB5(read_out[5]),
    .DOB4(read_out[4]), .DOB3(read_out[3]), .DOB2(read_out[2]), .DOB1(read_out[1]), .DOB0(read_out[0])
  );

  assign read_data = read_out[8:0];
`else
  // A read never meets the write of the same address, because the newest sample is written
  // before its first read and the deepest tap stays 511 entries away from the write.
  (* no_rw_check *) logic [8:0] memory [2048];
  logic [8:0] read_word;

  always_ff @(posedge clk) begin
    if (write_en) memory[write_addr] <= write_data;
  end

  always_ff @(posedge clk) read_word <= memory[read_addr];

  always_ff @(posedge clk) read_data <= read_word;
`endif

endmodule
