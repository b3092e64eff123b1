`timescale 1ns/1ps

module gedrite_sec_scan_tb;

  localparam int CHAINS = 9;

  logic clk = 1'b0;
  logic sns_clk;
  logic rst_n = 1'b1;
  logic sns_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic pkt_valid = 1'b0;
  logic [95:0] pkt_data = '0;
  logic pkt_ready;
  logic rd_valid;
  logic [31:0] rd_data;
  logic rd_ready = 1'b0;
  logic dfl_valid;
  logic [109:0] dfl_word;
  logic sns_valid = 1'b0;
  logic [1:0] sns_tag = '0;
  logic [31:0] sns_data = '0;

  gedrite_sec dut (.*);

  // the tester drives both clocks from one source while it shifts
  assign sns_clk = clk;

  real period_ns = 40.0;
  int length [CHAINS];
  string clock_name [CHAINS];
  int measured [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int zero_run [CHAINS];
  int walk_at [CHAINS];
  bit pattern [CHAINS][];
  bit chain_failed [CHAINS];
  int longest = 0;
  int span;
  int total;
  int failed = 0;

  // chain lengths and clocks from the layout, one plusarg each
  initial begin
    int chains = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("the layout reports %0d scan chains, the block has %0d", chains, CHAINS);
      failed++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      clock_name[c] = "?";
      chain_failed[c] = 1'b0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("no length for scan chain %0d", c);
        chain_failed[c] = 1'b1;
      end
      void'($value$plusargs($sformatf("chain_clock%0d=%%s", c), clock_name[c]));
      if (length[c] > longest)
        longest = length[c];
    end

    // Every chain gets an alternating pattern, a walking one and a pseudo-random part, each longer than the
    // longest chain. Phase, position and seed differ between chains, so a crossed chain is seen too.
    span = longest + 16;
    total = 3 * span + longest;
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] lfsr;
      pattern[c] = new[total];
      walk_at[c] = span + 8 + c;
      lfsr = 16'hace1 ^ 16'(c * 16'h1357);
      for (int k = 0; k < total; k++) begin
        if (k < span) begin
          pattern[c][k] = (k + c) % 2;
        end else if (k < 2 * span) begin
          pattern[c][k] = (k == walk_at[c]);
        end else begin
          pattern[c][k] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
      measured[c] = -1;
      checked[c] = 0;
      wrong[c] = 0;
      zero_run[c] = 0;
    end

    // shift
    // The outputs are strobed before each rising edge, so the bit seen in cycle k entered in cycle
    // k - length.
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle - length[c] < 3 * span) begin
          checked[c]++;
          if (scan_out[c] !== pattern[c][cycle-length[c]]) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("scan chain %0d: cycle %0d out %b, expected %b", c, cycle, scan_out[c],
                       pattern[c][cycle-length[c]]);
          end
        end
        if (scan_out[c] === 1'b1 && zero_run[c] >= 8 && measured[c] < 0 && cycle > walk_at[c])
          measured[c] = cycle - walk_at[c];
        zero_run[c] = (scan_out[c] === 1'b0) ? zero_run[c] + 1 : 0;
        scan_in[c] = pattern[c][cycle];
      end
      #(period_ns / 2);
      clk = 1'b1;
      #(period_ns / 2);
      clk = 1'b0;
    end

    // one line a chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d on %s: %0d flops in the layout, %0d measured, %0d of %0d bits wrong", c,
               clock_name[c], length[c], measured[c], wrong[c], checked[c]);
      if (wrong[c] > 0 || measured[c] != length[c] || checked[c] != 3 * span)
        chain_failed[c] = 1'b1;
      if (chain_failed[c]) begin
        $error("scan chain %0d fails", c);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", CHAINS, total);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
