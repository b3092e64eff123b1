module gs_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] timebase
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '0;
    end else begin
      timebase <= timebase + 32'd1;
    end
  end

endmodule
