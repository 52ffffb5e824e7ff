// Eight-to-one select of one bit with an enable, built for the packer of nextpnr-ecp5.
module tap_select8 (
  input  logic [7:0] data,
  input  logic [2:0] select,
  input  logic       enable,
  output logic       out
);

`ifdef SYNTHESIS
  // Each half is a four-to-one select of two LUT4 and a PFUMX in one slice. The last step is a
  // LUT4 rather than an L6MUX21, because nextpnr 0.11 packs a flop only with the F output of a
  // LUT, so the register that takes this bit then shares the LUT's slice and is placed with it.
  logic [3:0] pair;
  logic [1:0] half;

  for (genvar k = 0; k < 4; k++) begin : lut
    // Z = C ? B : A
    LUT4 #(.INIT(16'hCACA)) u_lut (
      .A(data[2*k]), .B(data[2*k + 1]), .C(select[0]), .D(1'b0), .Z(pair[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : five
    PFUMX u_mux (.ALUT(pair[2*k + 1]), .BLUT(pair[2*k]), .C0(select[1]), .Z(half[k]));
  end

  // Z = D ? (C ? B : A) : 0
  LUT4 #(.INIT(16'hCA00)) u_last (
    .A(half[0]), .B(half[1]), .C(select[2]), .D(enable), .Z(out)
  );
`else
  assign out = enable && data[select];
`endif

endmodule
