`timescale 1ns/1ps

module gedrite_sec_power_tb;

  localparam int CHAINS = 9;

  logic clk = 1'b0;
  logic sns_clk = 1'b0;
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

  real period_ns = 40.0;
  string phase = "shift";
  string dump = "activity.vcd";
  int seed = 1;
  int load_cycles = 0;
  int window_cycles = 100;
  int patterns = 8;
  int longest = 0;
  int unknown = 0;

  // one shift period, both clocks in phase from the tester's one source
  task automatic shift_cycle();
    foreach (scan_in[c])
      scan_in[c] = 1'($urandom);
    #(period_ns / 2);
    clk = 1'b1;
    sns_clk = 1'b1;
    #(period_ns / 2);
    clk = 1'b0;
    sns_clk = 1'b0;
  endtask

  // one capture period on one clock, clk for chains 0 to 7 or sns_clk for chain 8
  task automatic capture_cycle(bit sensor);
    #0.001;
    scan_en = 1'b0;
    drive_inputs();
    #(period_ns / 2 - 0.001);
    if (sensor)
      sns_clk = 1'b1;
    else
      clk = 1'b1;
    #(period_ns / 2);
    clk = 1'b0;
    sns_clk = 1'b0;
  endtask

  // the tester's values on the functional inputs, held while it shifts
  task automatic drive_inputs();
    pkt_valid = 1'($urandom);
    rd_ready = 1'($urandom);
    sns_valid = 1'($urandom);
    sns_tag = 2'($urandom);
    sns_data = $urandom;
    for (int word = 0; word < 3; word++)
      pkt_data[32*word +: 32] = $urandom;
  endtask

  // Scan shift writes random words into both memories, so every word and read register starts random to
  // keep unknown read data out of the activity.
  task automatic fill_memories();
    dut.\u_queue.g_bank[0].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = $urandom;
    dut.\u_queue.g_bank[0].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = $urandom;
    dut.\u_queue.g_bank[1].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = $urandom;
    dut.\u_queue.g_bank[1].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = $urandom;
    dut.\u_queue.g_bank[2].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = $urandom;
    dut.\u_queue.g_bank[2].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = $urandom;
    dut.\u_queue.u_grid.g_word[0].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    dut.\u_queue.u_grid.g_word[1].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    dut.\u_queue.u_grid.g_word[2].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    dut.\u_queue.u_grid.g_word[3].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    for (int address = 0; address < 512; address++) begin
      dut.\u_queue.g_bank[0].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
      dut.\u_queue.g_bank[1].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
      dut.\u_queue.g_bank[2].u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
    end
    for (int address = 0; address < 256; address++) begin
      dut.\u_queue.u_grid.g_word[0].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
      dut.\u_queue.u_grid.g_word[1].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
      dut.\u_queue.u_grid.g_word[2].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
      dut.\u_queue.u_grid.g_word[3].u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
    end
  endtask

  task automatic count_unknown();
    unknown += $countbits({scan_out, dfl_word, dfl_valid, rd_data, rd_valid, pkt_ready}, 1'bx, 1'bz);
  endtask

  initial begin
    int chains;
    chains = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase=%s", phase));
    void'($value$plusargs("dump=%s", dump));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("patterns=%d", patterns));
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "the layout reports %0d scan chains, the block has %0d", chains, CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      length = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length) || length < 1)
        $fatal(1, "no length for scan chain %0d", c);
      if (length > longest)
        longest = length;
    end

    // A load is longer than the longest chain, so that no flop keeps its unknown start value.
    load_cycles = longest + 8;
    void'($urandom(seed));
    fill_memories();
    drive_inputs();
    $dumpfile(dump);

    if (phase == "shift") begin
      repeat (load_cycles)
        shift_cycle();
      $dumpvars(1, dut);
      repeat (window_cycles) begin
        shift_cycle();
        count_unknown();
      end
      // The changes of a time step are dumped at its end, so the dump stops 1 ps after the last edge.
      #0.001;
      $dumpoff;
      $display("POWER ACTIVITY shift: %0d cycles of %0.1f ns after a load of %0d, %0d unknown output bits",
               window_cycles, period_ns, load_cycles, unknown);
    end else if (phase == "capture_clk" || phase == "capture_sns_clk") begin
      // Each pattern follows a full random load and captures on clk, then on sns_clk. Only the capture
      // periods of the named clock are dumped.
      bit dumped;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        repeat (load_cycles)
          shift_cycle();
        for (int sensor = 0; sensor < 2; sensor++) begin
          dumped = sensor == (phase == "capture_sns_clk");
          if (dumped && pattern == 0)
            $dumpvars(1, dut);
          else if (dumped)
            $dumpon;
          capture_cycle(1'(sensor));
          if (dumped) begin
            count_unknown();
            #0.001;
            $dumpoff;
          end
        end
        scan_en = 1'b1;
      end
      $display("POWER ACTIVITY %s: %0d captures of %0.1f ns after loads of %0d, %0d unknown output bits",
               phase, patterns, period_ns, load_cycles, unknown);
    end else begin
      $fatal(1, "unknown phase %s", phase);
    end
    if (unknown > 0)
      $error("%0d output bits were unknown in the dumped cycles", unknown);
    $finish;
  end

endmodule
