// ----------------------------------------------------------------------------
// cells.v  Kit cells of the RTL as plain logic for proofs
// ----------------------------------------------------------------------------

(* keep_hierarchy *)
module sg13g2_dfrbp_1 (
  output reg  Q,
  output wire Q_N,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B
);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_16 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule
