// Two-input mux cell model

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
