`timescale 1ns/1ps

module gedrite_sec_reset_grid_tb;
  import gedrite_sec_pkg::*;
  import gedrite_sec_reset_grid_pkg::*;

  localparam real PERIOD = 8.333;
  localparam real RESET_LENGTH = 100.0;
  localparam int  SAMPLE_CYCLES = 40;
  localparam int  OFFSETS = 8;
  localparam int  SEARCH_CYCLES = 4000;
  localparam int  DRAIN_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sns_clk = 1'b0;
  logic sns_rst_n = 1'b1;
  logic pkt_valid = 1'b0;
  logic [95:0] pkt_data = '0;
  logic pkt_ready;
  logic rd_valid;
  logic [31:0] rd_data;
  logic rd_ready = 1'b1;
  logic dfl_valid;
  logic [109:0] dfl_word;
  logic sns_valid = 1'b0;
  logic [1:0] sns_tag = '0;
  logic [31:0] sns_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  gedrite_sec dut (.*);

  // macro pins
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("A_MEN"))
    u_watch_a_men (.clk(A_CLK), .pin(A_MEN));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("A_WEN"))
    u_watch_a_wen (.clk(A_CLK), .pin(A_WEN));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("A_REN"))
    u_watch_a_ren (.clk(A_CLK), .pin(A_REN));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_pin #(.WIDTH(8), .NAME("A_ADDR"))
    u_watch_a_addr (.clk(A_CLK), .pin(A_ADDR));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_pin #(.WIDTH(64), .NAME("A_DIN"))
    u_watch_a_din (.clk(A_CLK), .pin(A_DIN));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_write
    u_write_log (.clk(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .address(A_ADDR), .data(A_DIN));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist gedrite_sec_reset_grid_access #(.PORT("A"))
    u_access_a (.clk(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));

  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("A_MEN"))
    u_watch_a_men (.clk(A_CLK), .pin(A_MEN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("A_WEN"))
    u_watch_a_wen (.clk(A_CLK), .pin(A_WEN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.WIDTH(9), .NAME("A_ADDR"))
    u_watch_a_addr (.clk(A_CLK), .pin(A_ADDR));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.WIDTH(32), .NAME("A_DIN"))
    u_watch_a_din (.clk(A_CLK), .pin(A_DIN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("B_MEN"))
    u_watch_b_men (.clk(B_CLK), .pin(B_MEN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.NAME("B_REN"))
    u_watch_b_ren (.clk(B_CLK), .pin(B_REN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_pin #(.WIDTH(9), .NAME("B_ADDR"))
    u_watch_b_addr (.clk(B_CLK), .pin(B_ADDR));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_access #(.PORT("A"))
    u_access_a (.clk(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist gedrite_sec_reset_grid_access #(.PORT("B"))
    u_access_b (.clk(B_CLK), .memory_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN));

  always @(test_mode) begin
    in_test_mode = test_mode;
  end

  // clocks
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

  // sensor source, all four channels of an instant on the edges that follow it
  int samples = 0;

  initial begin
    forever begin
      #(SAMPLE_CYCLES * PERIOD);
      samples++;
    end
  end

  initial begin
    int taken = 0;
    int word = 4;
    logic [1:0] order [4] = '{2'd0, 2'd2, 2'd1, 2'd3};
    logic [31:0] position [4] = '{32'sd40000, -32'sd25000, 32'sd40100, -32'sd24900};
    forever begin
      @(negedge sns_clk);
      if (word == 4 && taken < samples) begin
        taken = samples;
        word = 0;
      end
      if (word < 4) begin
        sns_valid = 1'b1;
        sns_tag = order[word];
        sns_data = position[order[word]];
        word++;
      end else begin
        sns_valid = 1'b0;
      end
    end
  end

  // packets
  int reset_count = 0;
  int packets_sent = 0;
  int grid_writes_sent = 0;
  int shots_sent = 0;
  int recent [$];
  int hot [32];

  task automatic offer(logic [95:0] packet);
    pkt_data = packet;
    pkt_valid = 1'b1;
    do
      @(posedge clk);
    while (!pkt_ready);
    packets_sent++;
    if (packet[95:92] == OP_GRID_WRITE) begin
      grid_writes_sent++;
      grid_write_sent({22'd0, packet[91:84], packet[81:80]}, packet[63:0], reset_count);
    end
    if (packet[95:92] == OP_SHOT)
      shots_sent++;
    #1.0;
    pkt_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #1.0;
  endtask

  function automatic logic [95:0] grid_write(int key);
    logic [63:0] data;
    do
      data = {$urandom, $urandom};
    while (data_taken(data));
    recent.push_back(key);
    if (recent.size() > 4)
      void'(recent.pop_front());
    return {OP_GRID_WRITE, 8'(key / 4), 2'd0, 2'(key % 4), 16'd0, data};
  endfunction

  // Release time 0 is always due, so each shot leaves as soon as a lane and both axes allow.
  function automatic logic [95:0] shot();
    return {OP_SHOT, 8'($urandom), 16'($urandom), 16'($urandom), 12'($urandom), 8'd0, 32'd0};
  endfunction

  function automatic logic [95:0] control_write(logic [7:0] address, logic [31:0] data);
    return {OP_CTRL_WRITE, 4'd0, address, 48'd0, data};
  endfunction

  // Two in five grid writes go to a word of the last four, so that an overwritten write is often still in
  // a prefetch entry when its successor has been applied.
  function automatic int next_key();
    int choice;
    choice = $urandom_range(99);
    if (choice < 40 && recent.size() != 0)
      return recent[$urandom_range(recent.size() - 1)];
    if (choice < 65)
      return hot[$urandom_range(31)];
    return $urandom_range(GRID_WORDS - 1);
  endfunction

  function automatic int next_gap();
    int choice;
    choice = $urandom_range(99);
    if (choice < 60)
      return 0;
    if (choice < 88)
      return $urandom_range(1, 3);
    return $urandom_range(5, 40);
  endfunction

  bit traffic_on = 1'b1;
  bit traffic_idle = 1'b0;
  bit warmup_due = 1'b0;
  bit fill_done = 1'b0;

  // A warm-up of one measurement lets shots leave soon after each reset.
  task automatic run_traffic();
    int keys [GRID_WORDS];
    foreach (keys[i])
      keys[i] = i;
    keys.shuffle();
    foreach (hot[i])
      hot[i] = $urandom_range(GRID_WORDS - 1);

    offer(control_write(REG_WARMUP, 32'd1));
    foreach (keys[i]) begin
      if ($urandom_range(3) == 0)
        offer(shot());
      offer(grid_write(keys[i]));
    end
    fill_done = 1'b1;

    while (traffic_on) begin
      if (warmup_due) begin
        warmup_due = 1'b0;
        offer(control_write(REG_WARMUP, 32'd1));
      end
      idle(next_gap());
      if ($urandom_range(99) < 30)
        offer(shot());
      else
        offer(grid_write(next_key()));
    end
    traffic_idle = 1'b1;
  endtask

  int words_out = 0;

  always @(posedge clk) begin
    if (armed && dfl_valid)
      words_out++;
  end

  // records that the queue applies at the access point
  int applied_in_reset = 0;

  always @(posedge clk) begin
    if (armed && dut.u_queue.grid_write) begin
      access_point({22'd0, dut.u_queue.next_record[91:84], dut.u_queue.next_record[81:80]},
                   dut.u_queue.next_record[63:0], $realtime);
      if (!rst_n)
        applied_in_reset++;
    end
  end

  // reset instants
  real offset_ns [OFFSETS] = '{0.1, 0.3, 1.0, 2.5, 4.166, 6.0, 7.5, 8.133};
  int  hits [2][OFFSETS];
  string scenario_name [2] = '{"a grid write at the access point", "a stale write in prefetch entry 0"};

  function automatic bit write_at_access_point();
    return dut.u_queue.grid_write;
  endfunction

  // prefetch entry 0 holds a grid write whose word a later write has already changed, and the head is
  // elsewhere, so a reset of the head pointer would put that old write on the address and data pins
  function automatic bit stale_entry();
    logic [95:0] entry;
    int key;
    int index;
    entry = dut.u_queue.prefetch_record[0];
    if (dut.u_queue.prefetch_head == 3'd0 || entry[95:92] != OP_GRID_WRITE)
      return 1'b0;
    key = {22'd0, entry[91:84], entry[81:80]};
    index = find_write(key, entry[63:0]);
    return index >= 0 && last_written[key] > index;
  endfunction

  task automatic reset_once(int scenario, int offset);
    bit found = 1'b0;
    idle($urandom_range(150, 300));
    for (int c = 0; c < SEARCH_CYCLES && !found; c++) begin
      @(posedge clk);
      #0.05;
      found = (scenario == 0) ? write_at_access_point() : stale_entry();
    end
    if (!found) begin
      fault(FAULT_RUN, $sformatf("no instant with %s within %0d cycles at %0.3f ns", scenario_name[scenario],
                                 SEARCH_CYCLES, $realtime));
      return;
    end

    #(offset_ns[offset] - 0.05);
    if (dut.u_queue.grid_write)
      reset_at_access_point({22'd0, dut.u_queue.next_record[91:84], dut.u_queue.next_record[81:80]},
                            dut.u_queue.next_record[63:0]);
    rst_n = 1'b0;
    hits[scenario][offset]++;
    reset_count++;

    // a quarter of the resets at the minimum length exactly
    if ($urandom_range(3) == 0)
      #(RESET_LENGTH);
    else
      #(RESET_LENGTH + 0.1 * $urandom_range(800));
    rst_n = 1'b1;
    warmup_due = 1'b1;
  endtask

  // Faults forced for one write each, to show that the content checks catch them: old data of the same
  // word or data that no packet sent on a grid macro's data pins, its write enable held low, or a grid
  // write taken out of prefetch without its write.
  task automatic force_fault(int word, string kind, logic [63:0] data);
    case ({kind, $sformatf("%0d", word)})
      "data0":  force dut.u_queue.u_grid.g_word[0].u_ram.u_macro.A_DIN = data;
      "data1":  force dut.u_queue.u_grid.g_word[1].u_ram.u_macro.A_DIN = data;
      "data2":  force dut.u_queue.u_grid.g_word[2].u_ram.u_macro.A_DIN = data;
      "data3":  force dut.u_queue.u_grid.g_word[3].u_ram.u_macro.A_DIN = data;
      "drop0":  force dut.u_queue.u_grid.g_word[0].u_ram.u_macro.A_WEN = 1'b0;
      "drop1":  force dut.u_queue.u_grid.g_word[1].u_ram.u_macro.A_WEN = 1'b0;
      "drop2":  force dut.u_queue.u_grid.g_word[2].u_ram.u_macro.A_WEN = 1'b0;
      "drop3":  force dut.u_queue.u_grid.g_word[3].u_ram.u_macro.A_WEN = 1'b0;
      "skip0", "skip1", "skip2", "skip3": begin
        force dut.u_queue.grid_write = 1'b0;
        force dut.u_queue.prefetch_pop = 1'b1;
      end
      default: begin
        release dut.u_queue.grid_write;
        release dut.u_queue.prefetch_pop;
        release dut.u_queue.u_grid.g_word[0].u_ram.u_macro.A_DIN;
        release dut.u_queue.u_grid.g_word[1].u_ram.u_macro.A_DIN;
        release dut.u_queue.u_grid.g_word[2].u_ram.u_macro.A_DIN;
        release dut.u_queue.u_grid.g_word[3].u_ram.u_macro.A_DIN;
        release dut.u_queue.u_grid.g_word[0].u_ram.u_macro.A_WEN;
        release dut.u_queue.u_grid.g_word[1].u_ram.u_macro.A_WEN;
        release dut.u_queue.u_grid.g_word[2].u_ram.u_macro.A_WEN;
        release dut.u_queue.u_grid.g_word[3].u_ram.u_macro.A_WEN;
      end
    endcase
  endtask

  task automatic inject_faults(string kind);
    int injected = 0;
    int key;
    logic [63:0] data;
    if (!(kind inside {"stale", "foreign", "drop", "skip"})) begin
      fault(FAULT_RUN, $sformatf("no fault named %s", kind));
      return;
    end
    while (injected < 3) begin
      @(posedge clk);
      #0.05;
      if (!dut.u_queue.grid_write)
        continue;
      key = {22'd0, dut.u_queue.next_record[91:84], dut.u_queue.next_record[81:80]};
      if (kind == "stale") begin
        if (earlier_written[key] < 0)
          continue;
        force_fault(key % 4, "data", sent[earlier_written[key]].data);
      end else if (kind == "foreign") begin
        do
          data = {$urandom, $urandom};
        while (data_taken(data));
        force_fault(key % 4, "data", data);
      end else begin
        force_fault(key % 4, kind, '0);
      end
      @(posedge clk);
      #0.05;
      force_fault(0, "release", '0);
      injected++;
    end
    $display("RESET GRID injected %s faults at %0d grid writes", kind, injected);
  endtask

  // end of run
  task automatic finish_run();
    int words_checked = 0;
    string result;

    check_applied();
    for (int address = 0; address < 256; address++) begin
      words_checked += check_word(address * 4 + 0,
        dut.u_queue.u_grid.g_word[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      words_checked += check_word(address * 4 + 1,
        dut.u_queue.u_grid.g_word[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      words_checked += check_word(address * 4 + 2,
        dut.u_queue.u_grid.g_word[2].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      words_checked += check_word(address * 4 + 3,
        dut.u_queue.u_grid.g_word[3].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
    end

    for (int scenario = 0; scenario < 2; scenario++)
      for (int offset = 0; offset < OFFSETS; offset++)
        if (hits[scenario][offset] == 0)
          fault(FAULT_RUN, $sformatf("no reset %0.3f ns after an edge with %s", offset_ns[offset],
                                     scenario_name[scenario]));

    result = $sformatf("resets %0d, grid writes sent %0d, applied at the access point %0d, macro writes seen %0d",
                       reset_count, grid_writes_sent, reached_count, macro_writes);
    $display("RESET GRID %s, pin changes checked %0d (%0d between edges), words checked %0d", result, pin_changes,
             pin_changes - pin_changes_at_edge, words_checked);
    result = $sformatf("grid writes at the access point as rst_n fell %0d (%0d written)", count_at_reset(1'b0),
                       count_at_reset(1'b1));
    $display("RESET GRID packets %0d, shots %0d, deflection words %0d, %s, applied while rst_n was low %0d",
             packets_sent, shots_sent, words_out, result, applied_in_reset);
    result = "";
    foreach (changes_by_pin[group])
      result = {result, $sformatf(" %s %0d/%0d", group, changes_by_pin[group],
                                  between_by_pin.exists(group) ? between_by_pin[group] : 0)};
    $display("RESET GRID pin changes, all and between edges:%s", result);
    result = "";
    foreach (accesses_by_kind[kind])
      result = {result, $sformatf(" %s %0d", kind, accesses_by_kind[kind])};
    $display("RESET GRID macro accesses checked %0d, by port and operation:%s", accesses_checked, result);
    for (int scenario = 0; scenario < 2; scenario++) begin
      result = "";
      for (int offset = 0; offset < OFFSETS; offset++)
        result = {result, $sformatf(" %0.3f:%0d", offset_ns[offset], hits[scenario][offset])};
      $display("RESET GRID resets with %s, by ns after the edge:%s", scenario_name[scenario], result);
    end
    result = $sformatf("pin %0d, access %0d, write %0d, applied %0d, final %0d, run %0d", faults[FAULT_PIN],
                       faults[FAULT_ACCESS], faults[FAULT_WRITE], faults[FAULT_APPLIED], faults[FAULT_FINAL],
                       faults[FAULT_RUN]);
    if (fault_total == 0)
      $display("RESET GRID PASS");
    else
      $display("RESET GRID FAIL %0d faults (%s), first: %s", fault_total, result, first_fault);
    $finish;
  endtask

  int resets = 256;
  string inject;

  initial begin
    int seed = 1;
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up, both resets together
    #1.0;
    rst_n = 1'b0;
    sns_rst_n = 1'b0;
    #(RESET_LENGTH + 20.0);
    sns_rst_n = 1'b1;
    rst_n = 1'b1;
    armed = 1'b1;

    fork
      run_traffic();
    join_none
    wait (fill_done);
    if ($value$plusargs("inject=%s", inject))
      inject_faults(inject);

    for (int r = 0; r < resets; r++)
      reset_once(r % 2, (r / 2) % OFFSETS);

    idle(400);
    traffic_on = 1'b0;
    wait (traffic_idle);
    for (int c = 0; c < DRAIN_CYCLES && !(dut.u_queue.empty && !dut.u_queue.write_valid); c++)
      idle(1);
    if (!dut.u_queue.empty)
      fault(FAULT_RUN, "the queue did not drain");
    idle(10);
    finish_run();
  end

  // a run that hangs ends as a failure
  initial begin
    realtime limit;
    #1.0;
    limit = 100000.0 + resets * 10000.0;
    #(limit);
    fault(FAULT_RUN, $sformatf("run stopped at %0.0f ns", limit));
    finish_run();
  end

endmodule
