module gedrite_sec_reset_grid_access #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  import gedrite_sec_reset_grid_pkg::*;

  string macro;

  // the bound instance sits inside the macro, so its scope less the last name is the macro's
  initial begin
    macro = $sformatf("%m");
    for (int i = macro.len() - 1; i > 0; i--) begin
      if (macro[i] == ".") begin
        macro = macro.substr(0, i - 1);
        break;
      end
    end
  end

  always @(posedge clk) begin
    if (memory_enable)
      macro_access(macro, PORT, write_enable, read_enable, $realtime);
  end

endmodule
