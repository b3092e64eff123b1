module gs_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                               clk,
  input  logic                               load,
  input  logic signed [A_WIDTH-1:0]          operand_a,
  input  logic signed [B_WIDTH-1:0]          operand_b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;
  localparam int B_LOW   = B_WIDTH / 2;

  logic signed [A_WIDTH-1:0]  a_q;
  logic signed [B_WIDTH-1:0]  b_q;
  logic signed [P_WIDTH-1:0]  low_partial_q;
  logic signed [P_WIDTH-B_LOW-1:0] high_partial_q;
  logic signed [P_WIDTH-1:0]  low_partial;
  logic signed [P_WIDTH-B_LOW-1:0] high_partial;

  // operand registers
  always_ff @(posedge clk) begin
    if (load) begin
      a_q <= operand_a;
      b_q <= operand_b;
    end
  end

  // split the multiplier operand so each stage holds half of the array
  logic signed [B_LOW:0]          b_low;
  logic signed [B_WIDTH-B_LOW-1:0] b_high;

  assign b_low        = $signed({1'b0, b_q[B_LOW-1:0]});
  assign b_high       = $signed(b_q[B_WIDTH-1:B_LOW]);
  assign low_partial  = P_WIDTH'(a_q) * P_WIDTH'(b_low);
  assign high_partial = (P_WIDTH-B_LOW)'(a_q) * (P_WIDTH-B_LOW)'(b_high);

  always_ff @(posedge clk) begin
    low_partial_q  <= low_partial;
    high_partial_q <= high_partial;
  end

  // result register
  always_ff @(posedge clk) begin
    product <= low_partial_q + (P_WIDTH'(high_partial_q) <<< B_LOW);
  end

endmodule
