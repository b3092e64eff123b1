`timescale 1ns/1ps

module gedrite_sec_reset_x_tb;
  import gedrite_sec_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sns_clk = 1'b0;
  logic sns_rst_n = 1'b1;
  logic pkt_valid = 1'bx;
  logic [95:0] pkt_data = 'x;
  logic pkt_ready;
  logic rd_valid;
  logic [31:0] rd_data;
  logic rd_ready = 1'bx;
  logic dfl_valid;
  logic [109:0] dfl_word;
  logic sns_valid = 1'bx;
  logic [1:0] sns_tag = 'x;
  logic [31:0] sns_data = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;
  int checked = 0;
  int unknown = 0;

  gedrite_sec dut (.*);

  initial begin
    #4.166;
    forever begin
      clk = 1'b1;
      #4.167;
      clk = 1'b0;
      #4.166;
    end
  end

  initial begin
    #3.0;
    forever begin
      sns_clk = 1'b1;
      #12.5;
      sns_clk = 1'b0;
      #12.5;
    end
  end

  // both resets at their minimum length, valids known once the logic behind them leaves reset
  initial begin
    #1.0;
    rst_n = 1'b0;
    sns_rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    sns_rst_n = 1'b1;
    pkt_valid = 1'b0;
    sns_valid = 1'b0;
  end

  // the control outputs from the second cycle of reset to 40 cycles after it
  always @(negedge clk) begin
    if ($realtime > 20.0) begin
      checked++;
      if ($isunknown({pkt_ready, rd_valid, dfl_valid, scan_out})) begin
        unknown++;
        $error("unknown control output at %0t: pkt_ready %b rd_valid %b dfl_valid %b scan_out %b", $realtime,
               pkt_ready, rd_valid, dfl_valid, scan_out);
      end
    end
    if ($realtime > 101.0 + 40 * 8.333) begin
      if (unknown == 0)
        $display("RESET X PASS %0d cycles checked", checked);
      else
        $display("RESET X FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
      $finish;
    end
  end

endmodule
