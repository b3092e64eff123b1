`timescale 1ns/1ps

module gedrite_sec_capture_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real CLK_PERIOD = 8.333;
  localparam real SNS_CLK_PERIOD = 25.0;

  localparam int MAX_CHAINS = 9;
  localparam int MAX_LENGTH = 1300;
  localparam int MAX_GATES = 80;

  typedef enum int {CLK_CAPTURE, SNS_CAPTURE, RESET_CLK_CAPTURE, SNS_RESET_SNS_CAPTURE, RESET_ALONE,
                    SNS_RESET_ALONE, CLK_IN_SNS_RESET, SNS_CLK_IN_RESET, CLK_IN_RESET} kind_t;
  localparam int KINDS = 9;
  localparam string KIND_NAME [KINDS] = '{"clk", "sns_clk", "rst_n then clk", "sns_rst_n then sns_clk",
                                          "rst_n alone", "sns_rst_n alone", "clk in sns_rst_n",
                                          "sns_clk in rst_n", "clk in rst_n"};

  logic clk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b1;
  logic sns_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;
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

  // the reference has no scan path and its own clocks
  logic reference_clk = 1'b0;
  logic reference_sns_clk = 1'b0;
  logic [MAX_CHAINS-1:0] reference_scan_out;
  logic reference_pkt_ready;
  logic reference_rd_valid;
  logic [31:0] reference_rd_data;
  logic reference_dfl_valid;
  logic [109:0] reference_dfl_word;

  gedrite_sec dut (.*);

  gedrite_sec_reference reference (
    .clk       (reference_clk),
    .sns_clk   (reference_sns_clk),
    .rst_n     (rst_n),
    .sns_rst_n (sns_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b1),
    .scan_in   ('0),
    .scan_out  (reference_scan_out),
    .pkt_valid (pkt_valid),
    .pkt_data  (pkt_data),
    .pkt_ready (reference_pkt_ready),
    .rd_valid  (reference_rd_valid),
    .rd_data   (reference_rd_data),
    .rd_ready  (rd_ready),
    .dfl_valid (reference_dfl_valid),
    .dfl_word  (reference_dfl_word),
    .sns_valid (sns_valid),
    .sns_tag   (sns_tag),
    .sns_data  (sns_data)
  );

  // design tables, filled by the generated include
  bit load_inverted [MAX_CHAINS][MAX_LENGTH];
  bit unload_inverted [MAX_CHAINS][MAX_LENGTH];
  string flop_name [MAX_CHAINS][MAX_LENGTH];
  bit masked [MAX_CHAINS][MAX_LENGTH];
  bit taken [MAX_CHAINS][MAX_LENGTH];
  int never_value [MAX_CHAINS][MAX_LENGTH];
  int gate_of [MAX_CHAINS][MAX_LENGTH];
  string gate_name [MAX_GATES];
  int gate_clock [MAX_GATES];

  // pattern state
  logic load [MAX_CHAINS][MAX_LENGTH];
  logic padding [MAX_CHAINS][MAX_LENGTH];
  logic expected [MAX_CHAINS][MAX_LENGTH];
  logic loaded [MAX_CHAINS][MAX_LENGTH];
  logic gate_enable [MAX_GATES];
  logic enable_at_capture [MAX_GATES];
  logic unload_enable [MAX_GATES];
  bit pulsed [2];
  bit unload_pulsed [2];
  bit unload_clock_only;
  logic next_pkt_valid;
  logic [95:0] next_pkt_data;
  logic next_rd_ready;
  logic next_sns_valid;
  logic [1:0] next_sns_tag;
  logic [31:0] next_sns_data;

  // results
  bit seen_x [MAX_CHAINS][MAX_LENGTH];
  bit seen_open [2][MAX_CHAINS][MAX_LENGTH];
  bit seen_value [2][MAX_CHAINS][MAX_LENGTH];
  bit reset_copy_cleared [2];
  int gate_open_count [MAX_GATES];
  int gate_closed_count [MAX_GATES];
  int gate_rise [MAX_GATES];
  int gate_fall [MAX_GATES];
  int gate_unknown [MAX_GATES];
  int gate_held [MAX_GATES];
  bit gate_masked [MAX_GATES];
  bit changed_closed [MAX_GATES];
  int kind_count [KINDS];
  int targeted_count = 0;
  longint bits_compared = 0;
  int mismatches = 0;
  int unknowns = 0;
  int reported = 0;
  bit have_unload = 1'b0;
  int unload_kind;
  int pattern_count = 0;

  `include "capture_design.svh"

  int seed = 1;
  int random_per_clock = 64;
  int reset_per_kind = 8;

  function automatic logic biased(int ones_in_eight);
    return ($urandom % 8) < ones_in_eight;
  endfunction

  // Each pattern comes from its own draw seed and bias, which the log records, so any pattern can be
  // drawn again without the rest of the run.
  function automatic void draw_pattern(int draw_seed, int ones_in_eight);
    void'($urandom(draw_seed));
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LONGEST; p++) begin
        load[c][p] = (p < LENGTH[c]) ? biased(ones_in_eight) : 1'b0;
        padding[c][p] = $urandom % 2;
      end
    next_pkt_valid = $urandom % 2;
    next_pkt_data = {$urandom, $urandom, $urandom};
    next_rd_ready = $urandom % 2;
    next_sns_valid = $urandom % 2;
    next_sns_tag = $urandom % 4;
    next_sns_data = $urandom;
  endfunction

  function automatic int pattern_seed(int index);
    return seed * 7919 + index * 104729 + 1;
  endfunction

  task automatic apply_inputs();
    pkt_valid = next_pkt_valid;
    pkt_data = next_pkt_data;
    rd_ready = next_rd_ready;
    sns_valid = next_sns_valid;
    sns_tag = next_sns_tag;
    sns_data = next_sns_data;
  endtask

  task automatic pulse(input bit core, input bit sensor);
    #(SHIFT_PERIOD / 2);
    clk = core;
    sns_clk = sensor;
    reference_clk = core;
    reference_sns_clk = sensor;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
    sns_clk = 1'b0;
    reference_clk = 1'b0;
    reference_sns_clk = 1'b0;
  endtask

  task automatic reset_pulse(input bit core);
    #(SHIFT_PERIOD / 2);
    if (core)
      rst_n = 1'b0;
    else
      sns_rst_n = 1'b0;
    #(SHIFT_PERIOD / 2);
    rst_n = 1'b1;
    sns_rst_n = 1'b1;
    #(SHIFT_PERIOD / 2);
  endtask

  // capture on both netlists, from both clocks low and scan_en low
  task automatic capture_event(input kind_t kind);
    pulsed = '{1'b0, 1'b0};
    if (kind == RESET_CLK_CAPTURE || kind == RESET_ALONE)
      reset_pulse(1'b1);
    if (kind == SNS_RESET_SNS_CAPTURE || kind == SNS_RESET_ALONE)
      reset_pulse(1'b0);
    #1;
    read_gates();
    enable_at_capture = gate_enable;
    if (kind == CLK_CAPTURE || kind == RESET_CLK_CAPTURE) begin
      pulsed[0] = 1'b1;
      pulse(1'b1, 1'b0);
    end
    if (kind == SNS_CAPTURE || kind == SNS_RESET_SNS_CAPTURE) begin
      pulsed[1] = 1'b1;
      pulse(1'b0, 1'b1);
    end

    // one clock pulses while the other domain's reset is held, so its copy takes the asserted level
    if (kind == CLK_IN_SNS_RESET || kind == SNS_CLK_IN_RESET) begin
      #(SHIFT_PERIOD / 2);
      if (kind == CLK_IN_SNS_RESET)
        sns_rst_n = 1'b0;
      else
        rst_n = 1'b0;
      pulsed[kind == SNS_CLK_IN_RESET] = 1'b1;
      pulse(kind == CLK_IN_SNS_RESET, kind == SNS_CLK_IN_RESET);
      #(SHIFT_PERIOD / 2);
      rst_n = 1'b1;
      sns_rst_n = 1'b1;
    end

    // clk pulses while rst_n is held, so the stages of the queue's reset copy take the asserted level
    if (kind == CLK_IN_RESET) begin
      #(SHIFT_PERIOD / 2);
      rst_n = 1'b0;
      pulsed[0] = 1'b1;
      pulse(1'b1, 1'b0);
      #(SHIFT_PERIOD / 2);
      rst_n = 1'b1;
    end
    #(SHIFT_PERIOD / 2);
  endtask

  function automatic void report(string text);
    if (reported++ < 30)
      $display("%s", text);
  endfunction

  function automatic void compare(int c, int position, logic value);
    int gate = gate_of[c][position];
    bits_compared++;
    if (value !== expected[c][position]) begin
      mismatches++;
      report($sformatf("pattern %0d (%s): %s (chain %0d position %0d) unloaded %b, expected %b, loaded %b",
                       pattern_count - 1, KIND_NAME[unload_kind], flop_name[c][position], c, position, value,
                       expected[c][position], loaded[c][position]));
    end
    for (int r = 0; r < 2; r++)
      if (unload_kind == CLK_IN_SNS_RESET + r && c == RESET_COPY_CHAIN[r] && position == RESET_COPY_POSITION[r]
          && loaded[c][position] === 1'b1 && value === 1'b0)
        reset_copy_cleared[r] = 1'b1;
    if ($isunknown(value)) begin
      seen_x[c][position] = 1'b1;
      if (!masked[c][position]) begin
        unknowns++;
        report($sformatf("pattern %0d (%s): %s (chain %0d position %0d) unloaded %b and is not masked",
                         pattern_count - 1, KIND_NAME[unload_kind], flop_name[c][position], c, position, value));
      end
    end else if (unload_pulsed[CHAIN_CLOCK[c]]) begin
      if (gate >= 0 && unload_clock_only && unload_enable[gate] === 1'b1)
        seen_open[value][c][position] = 1'b1;
      if (taken[c][position] && (unload_clock_only || unload_kind == CLK_IN_RESET))
        seen_value[value][c][position] = 1'b1;
    end

    // what the flops behind a gate did with the gate open and closed
    if (gate >= 0 && unload_clock_only && unload_pulsed[gate_clock[gate]]) begin
      if (unload_enable[gate] === 1'b1) begin
        gate_rise[gate] += (loaded[c][position] === 1'b0 && value === 1'b1);
        gate_fall[gate] += (loaded[c][position] === 1'b1 && value === 1'b0);
        gate_unknown[gate] += $isunknown(value);
      end else if (value !== loaded[c][position]) begin
        changed_closed[gate] = 1'b1;
      end
    end
  endfunction

  // Shift the load in and the last capture out together. After the captured bits, each chain shorter
  // than the longest puts out the start of the new load, which is checked too.
  task automatic shift();
    changed_closed = '{default: 1'b0};
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int length = LENGTH[c];
        int position = LONGEST - 1 - cycle;
        if (have_unload) begin
          if (cycle < length) begin
            compare(c, length - 1 - cycle, scan_out[c] ^ unload_inverted[c][length - 1 - cycle]);
          end else begin
            logic want = padding[c][LONGEST - 1 - (cycle - length)] ^ load_inverted[c][length - 1]
                         ^ unload_inverted[c][length - 1];
            bits_compared++;
            if (scan_out[c] !== want) begin
              mismatches++;
              report($sformatf("chain %0d: shift cycle %0d put out %b, the new load %b", c, cycle, scan_out[c],
                               want));
            end
          end
        end
        scan_in[c] = (position < length) ? load[c][position] ^ load_inverted[c][position] : padding[c][position];
      end
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      sns_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      sns_clk = 1'b0;
    end
    if (have_unload)
      for (int g = 0; g < GATES; g++)
        gate_held[g] += unload_clock_only && unload_pulsed[gate_clock[g]] && unload_enable[g] === 1'b0 && !changed_closed[g];
  endtask

  task automatic run_pattern(input kind_t kind, input int draw_seed, input int ones_in_eight, input string why,
                             input bit draw = 1'b1);
    if (draw)
      draw_pattern(draw_seed, ones_in_eight);
    apply_inputs();
    shift();
    #(SHIFT_PERIOD);
    set_reference();
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    capture_event(kind);
    read_reference();
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    $display("pattern %0d: %s, draw seed %0d, ones %0d in 8, %s", pattern_count, KIND_NAME[kind], draw_seed,
             ones_in_eight, why);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LONGEST; p++)
        loaded[c][p] = load[c][p];
    unload_enable = enable_at_capture;
    unload_pulsed = pulsed;
    unload_clock_only = kind == CLK_CAPTURE || kind == SNS_CAPTURE;
    unload_kind = kind;
    for (int g = 0; g < GATES; g++)
      if (unload_clock_only && pulsed[gate_clock[g]]) begin
        if (enable_at_capture[g] === 1'b1)
          gate_open_count[g]++;
        else if (enable_at_capture[g] === 1'b0)
          gate_closed_count[g]++;
      end
    have_unload = 1'b1;
    kind_count[kind]++;
    pattern_count++;
  endtask

  task automatic clocks_running(input int core_cycles, input bit traffic);
    real stop = $realtime + core_cycles * CLK_PERIOD;
    fork
      while ($realtime + CLK_PERIOD <= stop) begin
        #(CLK_PERIOD / 2);
        clk = 1'b1;
        #(CLK_PERIOD / 2);
        clk = 1'b0;
        if (traffic && rst_n) begin
          pkt_valid = $urandom % 2;
          pkt_data = {$urandom, $urandom, $urandom};
          rd_ready = $urandom % 2;
        end
      end
      begin
        #3.0;
        while ($realtime + SNS_CLK_PERIOD <= stop) begin
          sns_clk = 1'b1;
          #(SNS_CLK_PERIOD / 2);
          sns_clk = 1'b0;
          if (traffic && sns_rst_n) begin
            sns_valid = $urandom % 2;
            sns_tag = $urandom % 4;
            sns_data = $urandom;
          end
          #(SNS_CLK_PERIOD / 2);
        end
      end
    join
    #(SHIFT_PERIOD);
  endtask

  // summary
  int x_flops = 0;
  int x_masked = 0;
  int gates_covered = 0;
  int flops_behind = 0;
  int flops_both = 0;
  int flops_constant = 0;
  int flops_constant_held = 0;
  int taken_both = 0;
  int ready_seen = 0;
  int exit_wrong = 0;
  bit kinds_short;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_per_clock=%d", random_per_clock));
    void'($value$plusargs("reset_per_kind=%d", reset_per_kind));
    void'($urandom(seed));
    if (CHAINS > MAX_CHAINS || LONGEST > MAX_LENGTH || GATES > MAX_GATES) begin
      $display("CAPTURE FAIL the design exceeds the testbench's tables");
      $finish;
    end
    for (int c = 0; c < MAX_CHAINS; c++)
      for (int p = 0; p < MAX_LENGTH; p++) begin
        gate_of[c][p] = -1;
        never_value[c][p] = -1;
      end
    describe_design();
    for (int g = 0; g < GATES; g++)
      gate_masked[g] = 1'b1;
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++)
        if (gate_of[c][p] >= 0 && !masked[c][p])
          gate_masked[gate_of[c][p]] = 1'b0;
    $display("capture: seed %0d, %0d chains, longest %0d, %0d gates on scan_en, %0d masked flops, %0d taken spares",
             seed, CHAINS, LONGEST, GATES, MASKED, TAKEN);

    // running state
    rst_n = 1'b0;
    sns_rst_n = 1'b0;
    clocks_running(20, 1'b0);
    rst_n = 1'b1;
    sns_rst_n = 1'b1;
    clocks_running(200, 1'b1);

    // entering test
    fork
      clocks_running(12, 1'b0);
      begin
        #(CLK_PERIOD * 2);
        rst_n = 1'b0;
        sns_rst_n = 1'b0;
      end
    join
    test_mode = 1'b1;
    #(SHIFT_PERIOD);
    rst_n = 1'b1;
    sns_rst_n = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    // random patterns
    for (int k = 0; k < 2 * random_per_clock + 7 * reset_per_kind; k++) begin
      kind_t kind;
      int draw_seed = pattern_seed(pattern_count);
      if (k < 2 * random_per_clock)
        kind = kind_t'(k % 2);
      else
        kind = kind_t'(2 + (k - 2 * random_per_clock) % 7);
      draw_pattern(draw_seed, 4);

      // the reset copy starts at 1, so that its capture of 0 is seen
      if (kind == CLK_IN_SNS_RESET || kind == SNS_CLK_IN_RESET)
        load[RESET_COPY_CHAIN[kind - CLK_IN_SNS_RESET]][RESET_COPY_POSITION[kind - CLK_IN_SNS_RESET]] = 1'b1;
      run_pattern(kind, draw_seed, 4, "random", 1'b0);
    end

    // targeted loads where the random ones left a gate or a taken spare short
    for (int index = 0; index < TARGETS; index++) begin
      int gate;
      int chain;
      int position;
      int clock;
      int what;
      bit short_of;
      describe_target(index, gate, chain, position, clock, what);
      case (what)
        0: short_of = gate_open_count[gate] == 0;
        1: short_of = gate_closed_count[gate] == 0;
        2: short_of = gate_rise[gate] == 0;
        3: short_of = gate_fall[gate] == 0;
        4, 5: short_of = !seen_value[what - 4][chain][position];
        6: short_of = flops_short(index);
        default: short_of = 1'b0;
      endcase
      if (short_of) begin
        kind_t kind = clock ? SNS_CAPTURE : CLK_CAPTURE;
        int draw_seed = pattern_seed(pattern_count);
        draw_pattern(draw_seed, 4);
        apply_target(index);
        run_pattern(kind, draw_seed, 4, $sformatf("targeted load %0d", index), 1'b0);
        targeted_count++;
      end
    end

    // last unload
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LONGEST; p++) begin
        load[c][p] = 1'b0;
        padding[c][p] = 1'b0;
      end
    shift();
    have_unload = 1'b0;

    // leaving test
    rst_n = 1'b0;
    sns_rst_n = 1'b0;
    #(SHIFT_PERIOD);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    test_mode = 1'b0;
    pkt_valid = 1'b0;
    rd_ready = 1'b0;
    sns_valid = 1'b0;
    #(SHIFT_PERIOD);
    fork
      clocks_running(60, 1'b0);
      begin
        #100.0;
        rst_n = 1'b1;
        sns_rst_n = 1'b1;
      end
      begin
        #100.0;
        repeat (40) begin
          @(posedge clk);
          #1;
          ready_seen += (pkt_ready === 1'b1);
          if (rd_data !== '0 || dfl_valid !== 1'b0 || rd_valid !== 1'b0 || $isunknown(pkt_ready)) begin
            exit_wrong++;
            report($sformatf("after test: pkt_ready %b rd_valid %b dfl_valid %b rd_data %h", pkt_ready, rd_valid,
                             dfl_valid, rd_data));
          end
        end
      end
    join

    // results
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++) begin
        x_flops += seen_x[c][p];
        x_masked += seen_x[c][p] && masked[c][p];
        if (masked[c][p] && !seen_x[c][p])
          report($sformatf("%s is masked but never captured an unknown", flop_name[c][p]));
        if (gate_of[c][p] >= 0 && !masked[c][p]) begin
          int never = never_value[c][p];
          flops_behind++;
          if (never >= 0) begin
            flops_constant++;
            if (seen_open[!never][c][p] && !seen_open[never][c][p])
              flops_constant_held++;
            else
              $display("capture flop: %s behind %s can never capture %0d and captured%s%s with the gate open",
                       flop_name[c][p], gate_name[gate_of[c][p]], never, seen_open[0][c][p] ? " 0" : "",
                       seen_open[1][c][p] ? " 1" : "");
          end else if (seen_open[0][c][p] && seen_open[1][c][p]) begin
            flops_both++;
          end else begin
            $display("capture flop: %s behind %s captured%s%s with the gate open", flop_name[c][p],
                     gate_name[gate_of[c][p]], seen_open[0][c][p] ? " 0" : "", seen_open[1][c][p] ? " 1" : "");
          end
        end
        if (taken[c][p]) begin
          taken_both += seen_value[0][c][p] && seen_value[1][c][p];
          $display("capture: taken spare %s captured%s%s", flop_name[c][p], seen_value[0][c][p] ? " 0" : "",
                   seen_value[1][c][p] ? " 1" : "");
        end
      end
    // A gate is covered when it was open in a capture of its clock and flops behind it rose and fell (or
    // took the unknown SRAM data), and was closed in another and every flop behind it held its load.
    for (int g = 0; g < GATES; g++) begin
      bit complete = gate_open_count[g] > 0 && gate_held[g] > 0
                     && (gate_masked[g] ? gate_unknown[g] > 0 : gate_rise[g] > 0 && gate_fall[g] > 0);
      gates_covered += complete;
      $display("capture gate: %s on %s open in %0d captures (%0d flops rose, %0d fell, %0d unknown), closed in %0d (all held in %0d)%s",
               gate_name[g], gate_clock[g] ? "sns_clk" : "clk", gate_open_count[g], gate_rise[g], gate_fall[g],
               gate_unknown[g], gate_closed_count[g], gate_held[g], complete ? "" : ", not covered");
    end
    for (int r = 0; r < 2; r++)
      $display("capture: %s captured %s in a capture of %s", flop_name[RESET_COPY_CHAIN[r]][RESET_COPY_POSITION[r]],
               reset_copy_cleared[r] ? "0" : "never 0", KIND_NAME[CLK_IN_SNS_RESET + r]);
    kinds_short = kind_count[CLK_CAPTURE] < 64 || kind_count[SNS_CAPTURE] < 64;
    for (int k = RESET_CLK_CAPTURE; k < KINDS; k++)
      kinds_short |= kind_count[k] < 8;
    if (ready_seen == 0) begin
      exit_wrong++;
      report("after test: pkt_ready never rose");
    end

    $display("capture: patterns %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d of them targeted",
             kind_count[0], KIND_NAME[0], kind_count[1], KIND_NAME[1], kind_count[2], KIND_NAME[2], kind_count[3],
             KIND_NAME[3], kind_count[4], KIND_NAME[4], kind_count[5], KIND_NAME[5], kind_count[6], KIND_NAME[6],
             kind_count[7], KIND_NAME[7], kind_count[8], KIND_NAME[8], targeted_count);
    $display("capture: %0d bits compared, %0d mismatches, %0d unknown bits outside the mask list", bits_compared,
             mismatches, unknowns);
    $display("capture: %0d flops captured an unknown, %0d of the %0d masked", x_flops, x_masked, MASKED);
    $display("capture: %0d of %0d gates covered, %0d of %0d flops behind them captured both values, %0d of %0d that can take one value only captured it, %0d of %0d taken spares",
             gates_covered, GATES, flops_both, flops_behind - flops_constant, flops_constant_held, flops_constant,
             taken_both, TAKEN);
    $display("capture: %0d cycles after test checked, pkt_ready high in %0d", 40, ready_seen);

    if (mismatches == 0 && unknowns == 0 && x_flops == MASKED && x_masked == MASKED && gates_covered == GATES
        && flops_both + flops_constant_held == flops_behind && taken_both == TAKEN && reset_copy_cleared[0]
        && reset_copy_cleared[1] && !kinds_short && exit_wrong == 0)
      $display("CAPTURE PASS %0d patterns, %0d bits, %0d masked flops unknown, %0d gates, %0d flops with both values and %0d with one, seed %0d",
               pattern_count, bits_compared, x_masked, gates_covered, flops_both, flops_constant_held, seed);
    else
      $display("CAPTURE FAIL %0d mismatches, %0d unknown outside the mask, %0d of %0d masked unknown, %0d of %0d gates, %0d of %0d flops with both values, %0d of %0d with one, %0d of %0d taken spares, %0d of 2 reset copies cleared, %0d exit faults%s",
               mismatches, unknowns, x_masked, MASKED, gates_covered, GATES, flops_both, flops_behind - flops_constant,
               flops_constant_held, flops_constant, taken_both, TAKEN, int'(reset_copy_cleared[0]) + int'(reset_copy_cleared[1]),
               exit_wrong, kinds_short ? ", too few patterns" : "");
    $finish;
  end

endmodule
