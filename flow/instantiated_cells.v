(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A, B, C, D,
  output Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  ALUT, BLUT, C0,
  output Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  D0, D1, SD,
  output Z
);
endmodule
