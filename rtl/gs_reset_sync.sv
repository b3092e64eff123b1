module gs_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // asynchronous assertion, release after two clock edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives the reset pin directly in test mode. The bypass is one kit multiplexer, so the
  // reset never passes through logic that synthesis could restructure into a glitching form.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
