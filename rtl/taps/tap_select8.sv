// Eight-to-one select of one bit, built for one ECP5 slice pair.
module tap_select8 (
  input  logic [7:0] data,
  input  logic [2:0] select,
  output logic       out
);

`ifdef SYNTHESIS
  // Four LUTs select within pairs, two PFUMX and one L6MUX21 finish the select. The packer keeps
  // the seven in one slice pair, so only the data, the select and the output take general routing.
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

  L6MUX21 u_six (.D0(half[0]), .D1(half[1]), .SD(select[2]), .Z(out));
`else
  assign out = data[select];
`endif

endmodule
