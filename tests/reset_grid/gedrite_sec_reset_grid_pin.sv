module gedrite_sec_reset_grid_pin #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] pin
);

  import gedrite_sec_reset_grid_pkg::*;

  realtime          last_edge = -1.0;
  realtime          change_time;
  bit               at_edge;
  logic [WIDTH-1:0] settled;
  string            macro;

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
    last_edge = $realtime;
  end

  // The value is compared 1 ps after the first event of an instant, so a pin that passes through other
  // values while the logic settles counts once, and one that returns to its old value not at all.
  always begin
    @(pin);
    change_time = $realtime;
    at_edge = change_time == last_edge && clk;
    #0.001;
    if (pin != settled)
      pin_change(macro, NAME, change_time, at_edge);
    settled = pin;
  end

endmodule
