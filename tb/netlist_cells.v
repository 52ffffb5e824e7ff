// ECP5 block RAM and pad models for the netlist smoke test, in the modes that synthesis uses.
`timescale 1ps/1ps

// BLOCK RAM
// DATA_WIDTH 9 on both ports is true dual port with address bits 13 to 3, and 36 is
// pseudo dual port with writes on A (byte enables on ADA3 to ADA0), reads on B and
// the word split over DIA/DIB and DOA/DOB. Outputs are not registered (NOREG).
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED"
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire        wide = DATA_WIDTH_A == 36;
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  reg  [17:0] doa = 18'd0;
  reg  [17:0] dob = 18'd0;
  reg  [35:0] wide_out = 36'd0;
  wire [17:0] doa_pins = wide ? wide_out[17:0] : doa;
  wire [17:0] dob_pins = wide ? wide_out[35:18] : dob;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa_pins;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob_pins;

  // 2,048 words of 9 bits, seen as 512 words of 36 bits in the wide mode
  reg [8:0] memory [0:2047];
  integer k;
  initial for (k = 0; k < 2048; k = k + 1) memory[k] = 9'd0;

  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  initial begin
    if (!((DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: mode not covered (width %0d/%0d)", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  always @(posedge CLKA) begin
    if (RSTA) doa <= 18'd0;
    else if (CEA && select_a) begin
      if (wide) begin
        if (WEA && ada[0]) memory[{ada[13:5], 2'd0}] <= dia[8:0];
        if (WEA && ada[1]) memory[{ada[13:5], 2'd1}] <= dia[17:9];
        if (WEA && ada[2]) memory[{ada[13:5], 2'd2}] <= dib[8:0];
        if (WEA && ada[3]) memory[{ada[13:5], 2'd3}] <= dib[17:9];
      end else begin
        if (WEA) memory[ada[13:3]] <= dia[8:0];
        doa <= {9'd0, memory[ada[13:3]]};
      end
    end
  end

  always @(posedge CLKB) begin
    if (RSTB) begin
      dob <= 18'd0;
      wide_out <= 36'd0;
    end else if (CEB && select_b) begin
      if (wide) begin
        wide_out <= {memory[{adb[13:5], 2'd3}], memory[{adb[13:5], 2'd2}],
                     memory[{adb[13:5], 2'd1}], memory[{adb[13:5], 2'd0}]};
      end else begin
        if (WEB) memory[adb[13:3]] <= dib[8:0];
        dob <= {9'd0, memory[adb[13:3]]};
      end
    end
  end

endmodule

// PAD
// The yosys library maps BB to TRELLIS_IO and models neither. T high releases the pad,
// and an unconnected T drives it, as on the part.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  assign B = (DIR != "INPUT" && T !== 1'b1) ? I : 1'bz;
  assign O = B;

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO model: direction %s is not covered", DIR);

endmodule
