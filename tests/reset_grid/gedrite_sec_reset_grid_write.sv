module gedrite_sec_reset_grid_write (
  input logic        clk,
  input logic        memory_enable,
  input logic        write_enable,
  input logic [7:0]  address,
  input logic [63:0] data
);

  import gedrite_sec_reset_grid_pkg::*;

  int word = -1;

  // word w of the record lies in macro w, g_word[w] in the grid's scope
  initial begin
    string scope;
    scope = $sformatf("%m");
    for (int i = 0; i + 8 < scope.len(); i++) begin
      if (scope.substr(i, i + 6) == "g_word[")
        word = scope[i + 7] - "0";
    end
    if (word < 0 || word > 3)
      fault(FAULT_RUN, $sformatf("no grid word index in %s", scope));
  end

  always @(posedge clk) begin
    if (memory_enable && write_enable)
      macro_write(word, int'(address), data, $realtime);
  end

endmodule
