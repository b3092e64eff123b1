module sg13g2_or2_1 (
  output logic X,
  input  logic A,
  input  logic B
);

  assign X = A | B;

endmodule
