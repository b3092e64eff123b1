`timescale 1ns/1ps

module gedrite_sec_tb;
  import gedrite_sec_tb_pkg::*;

  // build parameters, everything else is taken from the specification
  localparam int LANES = gedrite_sec_pkg::LANES;
  localparam int SCAN_CHAINS = gedrite_sec_pkg::SCAN_CHAINS;
  localparam int SHOT_LATENCY = 18;
  localparam int LANE_CYCLES = 12;
  localparam int RELEASE_GAP = 2;
  localparam int STATE_AGE_LIMIT = 80;
  localparam logic [3:0] OP_SHOT = 4'h1;
  localparam logic [3:0] OP_GRID_WRITE = 4'h2;
  localparam logic [3:0] OP_PATH_WRITE = 4'h3;
  localparam logic [3:0] OP_READ = 4'h5;

  localparam int PACKET_CAPACITY = 16384;
  localparam int SENSOR_CAPACITY = 16384;
  localparam int RESET_CAPACITY = 512;
  localparam int READY_CAPACITY = 1024;
  localparam int SNAPSHOT_CAPACITY = 4096;
  localparam int READ_CAPACITY = 1024;
  localparam int ERROR_LIMIT = 20;

  // snapshot search: newest candidates tried, sample time window around the nominal read
  localparam int CANDIDATES = 4;
  localparam int NOMINAL_READ = 6;
  localparam int TIME_SEARCH = 3;
  localparam int UPDATE_LIMIT = 40;

  // config words
  localparam int CFG_MAGIC = 0;
  localparam int CFG_PACKETS = 1;
  localparam int CFG_WORDS = 2;
  localparam int CFG_RESETS = 3;
  localparam int CFG_READY = 4;
  localparam int CFG_SNAPSHOTS_X = 5;
  localparam int CFG_SNAPSHOTS_Y = 6;
  localparam int CFG_PHASE_PS = 7;
  localparam int CFG_END_CYCLE = 8;
  localparam int CFG_LANES = 9;
  localparam int CFG_RATE_START = 10;
  localparam int CFG_RATE_LENGTH = 11;
  localparam int CFG_KALMAN_START = 12;
  localparam int CFG_KALMAN_END = 13;
  localparam int CFG_FLAGS = 14;
  localparam int CFG_PERIOD_PS = 15;
  localparam int CFG_RESET_LEVELS = 16;
  localparam int CFG_LOAD_CYCLE = 17;
  localparam int CFG_LOAD_VALUE = 18;
  localparam logic [31:0] MAGIC = 32'h4753_4543;

  localparam logic [31:0] FLAG_QUEUE_FULL = 32'h1;

  // packet line flags
  localparam logic [3:0] CHECK_EXACT = 4'd1;
  localparam logic [3:0] CHECK_RANGE = 4'd2;
  localparam logic [3:0] CHECK_MASK = 4'd3;
  localparam logic [3:0] CHECK_TIMEBASE = 4'd4;
  localparam logic [3:0] CHECK_LATE = 4'd5;
  localparam logic [3:0] CHECK_BUILD = 4'd6;
  localparam int SHOT_READY_SURE = 4;
  localparam int SHOT_STALE_EDGE = 5;

  // ports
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

  // run files
  string test_name = "";
  string case_dir = "";
  logic [31:0] run_config [64];
  logic [223:0] packet_line [PACKET_CAPACITY];
  logic [79:0] sensor_line [SENSOR_CAPACITY];
  logic [63:0] reset_line [RESET_CAPACITY];
  logic [63:0] ready_line [READY_CAPACITY];
  logic [127:0] snapshot_line_x [SNAPSHOT_CAPACITY];
  logic [127:0] snapshot_line_y [SNAPSHOT_CAPACITY];
  int packet_count = 0;
  int sensor_count = 0;
  int reset_count = 0;
  int ready_count = 0;
  int snapshot_count [2] = '{0, 0};
  int end_cycle = 0;
  longint period_ps = 8333;
  longint sns_phase_ps = 3000;
  bit verbose = 0;
  bit loaded = 0;

  // timebase
  int cycle = -1;
  longint zero_cycle = 0;
  bit armed = 0;
  bit in_reset = 0;

  // The wrap run needs the timebase near 2^32. The load is made by a module bound into this bench from
  // outside its file list, so the bench itself never reaches inside the design.
  event timebase_load;
  logic [31:0] timebase_load_value = '0;
  bit timebase_loaded = 0;

  // errors
  int error_count = 0;
  string first_error = "";

  // packet driver
  int packet_index = 0;
  int ready_index = 0;

  // sensor driver
  int sensor_index = 0;
  int sensor_edge = 0;
  int sensor_driven = -1;
  int sensor_cycle [SENSOR_CAPACITY];

  // stream-order images
  logic [255:0] grid_image [256];
  logic [31:0] path_lead = 32'd24;
  logic [31:0] path_stage_ref_x = 32'd0;
  logic [31:0] path_stage_ref_y = 32'd0;
  logic [31:0] path_settle_base = 32'd16;
  logic [31:0] path_settle_min = 32'd8;
  logic [31:0] path_settle_max = 32'd1023;

  // accepted shots, in stream order
  int shot_tail = 0;
  int shot_head = 0;
  logic [95:0] shot_packet [PACKET_CAPACITY];
  logic [255:0] shot_grid [PACKET_CAPACITY];
  logic [31:0] shot_lead [PACKET_CAPACITY];
  logic [31:0] shot_ref_x [PACKET_CAPACITY];
  logic [31:0] shot_ref_y [PACKET_CAPACITY];
  logic [31:0] shot_base [PACKET_CAPACITY];
  logic [31:0] shot_min [PACKET_CAPACITY];
  logic [31:0] shot_max [PACKET_CAPACITY];
  logic [31:0] shot_flags [PACKET_CAPACITY];
  logic [31:0] shot_low [PACKET_CAPACITY];
  logic [31:0] shot_high [PACKET_CAPACITY];
  int shot_line [PACKET_CAPACITY];
  longint shot_accept [PACKET_CAPACITY];
  longint shot_write_chain [PACKET_CAPACITY];
  int shot_writes [PACKET_CAPACITY];
  longint write_chain = 0;
  int writes_pending = 0;

  // release history since rst_n
  longint lane_last [8];
  bit lane_used [8];
  int next_lane = 0;
  longint last_release = 0;
  bit released_any = 0;
  longint prev_main_x = 0;
  longint prev_main_y = 0;
  int late_count = 0;
  int late_cycle [PACKET_CAPACITY];
  int late_pending = 0;
  logic [31:0] late_data [READ_CAPACITY];
  logic [31:0] late_offset [READ_CAPACITY];
  longint late_from [READ_CAPACITY];
  longint late_until [READ_CAPACITY];
  int late_line [READ_CAPACITY];
  int shots_exact = 0;
  int shots_bounded = 0;
  int stale_checked = 0;
  int stale_unchecked = 0;
  int words_seen = 0;

  // queue occupancy bound
  int records_accepted = 0;
  int records_left = 0;
  bit queue_stall_seen = 0;

  // reads, in stream order
  int read_tail = 0;
  int read_head = 0;
  logic [7:0] read_address [READ_CAPACITY];
  logic [31:0] read_flags [READ_CAPACITY];
  logic [31:0] read_low [READ_CAPACITY];
  logic [31:0] read_high [READ_CAPACITY];
  longint read_accept [READ_CAPACITY];
  int read_line [READ_CAPACITY];
  int read_valid_cycle = -1;
  int read_wait = 0;
  int read_wait_taken = 0;
  int read_busy_cycle = 0;
  int reads_checked = 0;

  // previous cycle outputs
  bit prev_rd_waiting = 0;
  logic [31:0] prev_rd_data = '0;
  logic [109:0] prev_dfl_word = '0;

  // snapshots
  longint snap_position [2][SNAPSHOT_CAPACITY];
  longint snap_vc [2][SNAPSHOT_CAPACITY];
  longint snap_ah [2][SNAPSHOT_CAPACITY];
  int snap_word [2][SNAPSHOT_CAPACITY];
  bit snap_locked [2][SNAPSHOT_CAPACITY];
  logic [31:0] snap_time [2][SNAPSHOT_CAPACITY];
  longint snap_first_use [2][SNAPSHOT_CAPACITY];
  int snap_floor [2] = '{0, 0};

  // figures
  int lanes_read = -1;
  int rate_words = 0;
  longint latency_max = -1;
  longint kalman_max = -1;
  int kalman_missing = 0;

  function automatic string axis_name(int axis);
    return axis == 0 ? "X" : "Y";
  endfunction

  function automatic longint timebase();
    return longint'(cycle) - zero_cycle;
  endfunction

  // a 32-bit time read as the count nearest to a reference, so that times past 2^32 keep counting up
  function automatic longint linear_time(logic [31:0] value, longint reference);
    return reference + longint'(signed'(value - 32'(reference)));
  endfunction

  task automatic error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d T %0d: %s", cycle, timebase(), message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endtask

  task automatic abort(string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // run files
  task automatic load_file(string name, output bit found);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
  endtask

  task automatic load_run();
    bit found;
    real period_ns;
    real phase_ns;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    case_dir = {"tests/cases/", test_name};
    verbose = $test$plusargs("verbose");

    foreach (run_config[i])
      run_config[i] = '0;
    load_file("config.hex", found);
    if (!found)
      abort({"missing ", case_dir, "/config.hex"});
    $readmemh({case_dir, "/config.hex"}, run_config);
    if (run_config[CFG_MAGIC] !== MAGIC)
      abort({"unreadable ", case_dir, "/config.hex"});

    packet_count = run_config[CFG_PACKETS];
    sensor_count = run_config[CFG_WORDS];
    reset_count = run_config[CFG_RESETS];
    ready_count = run_config[CFG_READY];
    snapshot_count[0] = run_config[CFG_SNAPSHOTS_X];
    snapshot_count[1] = run_config[CFG_SNAPSHOTS_Y];
    end_cycle = run_config[CFG_END_CYCLE];
    if (packet_count > PACKET_CAPACITY || sensor_count > SENSOR_CAPACITY || reset_count > RESET_CAPACITY
        || ready_count > READY_CAPACITY || snapshot_count[0] > SNAPSHOT_CAPACITY
        || snapshot_count[1] > SNAPSHOT_CAPACITY)
      abort("run files larger than the bench's tables");

    // every listed file must be there, even when empty
    foreach (packet_line[i])
      packet_line[i] = '0;
    foreach (sensor_line[i])
      sensor_line[i] = '0;
    foreach (reset_line[i])
      reset_line[i] = '0;
    foreach (ready_line[i])
      ready_line[i] = '0;
    foreach (snapshot_line_x[i])
      snapshot_line_x[i] = '0;
    foreach (snapshot_line_y[i])
      snapshot_line_y[i] = '0;
    load_file("packets.hex", found);
    if (!found)
      abort("missing packets.hex");
    if (packet_count > 0)
      $readmemh({case_dir, "/packets.hex"}, packet_line, 0, packet_count - 1);
    load_file("sensor.hex", found);
    if (!found)
      abort("missing sensor.hex");
    if (sensor_count > 0)
      $readmemh({case_dir, "/sensor.hex"}, sensor_line, 0, sensor_count - 1);
    load_file("resets.hex", found);
    if (!found)
      abort("missing resets.hex");
    if (reset_count > 0)
      $readmemh({case_dir, "/resets.hex"}, reset_line, 0, reset_count - 1);
    load_file("ready.hex", found);
    if (!found)
      abort("missing ready.hex");
    if (ready_count > 0)
      $readmemh({case_dir, "/ready.hex"}, ready_line, 0, ready_count - 1);
    load_file("snapshots_x.hex", found);
    if (!found)
      abort("missing snapshots_x.hex");
    if (snapshot_count[0] > 0)
      $readmemh({case_dir, "/snapshots_x.hex"}, snapshot_line_x, 0, snapshot_count[0] - 1);
    load_file("snapshots_y.hex", found);
    if (!found)
      abort("missing snapshots_y.hex");
    if (snapshot_count[1] > 0)
      $readmemh({case_dir, "/snapshots_y.hex"}, snapshot_line_y, 0, snapshot_count[1] - 1);

    // the lane pattern of the stimulus belongs to one build
    if (run_config[CFG_LANES] != LANES)
      abort($sformatf("cases were generated for LANES = %0d, the build has %0d", run_config[CFG_LANES], LANES));

    // clocks
    period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = longint'(period_ns * 1000.0);
    else
      period_ps = 8333;
    if (period_ps != longint'(run_config[CFG_PERIOD_PS]))
      $display("NOTE clock period %0d ps, cases were timed for %0d ps", period_ps, run_config[CFG_PERIOD_PS]);
    sns_phase_ps = longint'(run_config[CFG_PHASE_PS]);
    if ($value$plusargs("sns_phase_ns=%f", phase_ns))
      sns_phase_ps = longint'(phase_ns * 1000.0);

    foreach (sensor_cycle[i])
      sensor_cycle[i] = -1;
    foreach (grid_image[i])
      grid_image[i] = '0;
    for (int axis = 0; axis < 2; axis++) begin
      for (int i = 0; i < snapshot_count[axis]; i++) begin
        logic [127:0] line;
        line = axis == 0 ? snapshot_line_x[i] : snapshot_line_y[i];
        snap_word[axis][i] = int'(line[127:96]);
        snap_position[axis][i] = longint'(signed'(line[95:64]));
        snap_vc[axis][i] = longint'(signed'(line[63:40]));
        snap_ah[axis][i] = longint'(signed'(line[39:16]));
        snap_locked[axis][i] = 0;
        snap_time[axis][i] = '0;
        snap_first_use[axis][i] = -1;
      end
    end
    foreach (lane_last[i]) begin
      lane_last[i] = 0;
      lane_used[i] = 0;
    end
    loaded = 1;
    $display("RUN %s: %0d packets, %0d sensor words, %0d reset edges, %0d cycles, clk %0d ps, sns_clk phase %0d ps",
             test_name, packet_count, sensor_count, reset_count, end_cycle, period_ps, sns_phase_ps);
  endtask

  // clocks, edges on whole picoseconds
  task automatic run_clk();
    longint low_ps;
    low_ps = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_sns_clk();
    #(real'(sns_phase_ps) / 1000.0);
    forever begin
      sns_clk = 1'b1;
      #12.5;
      sns_clk = 1'b0;
      #12.5;
    end
  endtask

  // a reset held from the start still gets an edge, so that asynchronous resets act before the first clock
  task automatic run_resets();
    #0.5;
    rst_n = run_config[CFG_RESET_LEVELS][0];
    sns_rst_n = run_config[CFG_RESET_LEVELS][1];
    for (int i = 0; i < reset_count; i++) begin
      longint at_ps;
      longint now_ps;
      at_ps = longint'(reset_line[i][63:16]);
      now_ps = longint'($realtime * 1000.0);
      if (at_ps > now_ps)
        #(real'(at_ps - now_ps) / 1000.0);
      case (reset_line[i][15:8])
        8'd0: rst_n = reset_line[i][0];
        8'd1: sns_rst_n = reset_line[i][0];
        8'd2: test_mode = reset_line[i][0];
        default: abort($sformatf("resets.hex line %0d names no reset or test_mode", i));
      endcase

      // test_mode is raised only inside a reset, where the bypass switches between two low inputs
      if (test_mode && rst_n && sns_rst_n)
        abort($sformatf("resets.hex line %0d has test_mode high outside a reset", i));
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // T = 0 in the cycle that begins at the second rising clk edge after rst_n rises
  always @(posedge rst_n)
    zero_cycle = cycle + 2;

  // sensor link, driven on the falling sns_clk edge before the edge that takes the word
  function automatic logic [31:0] idle_data(int edge_index);
    return 32'hA5C3_0000 ^ (32'(edge_index) * 32'h9E37_79B9);
  endfunction

  task automatic drive_sensor(int edge_index);
    while (sensor_index < sensor_count && int'(sensor_line[sensor_index][79:48]) < edge_index) begin
      error($sformatf("sensor word %0d for edge %0d is out of order", sensor_index, sensor_line[sensor_index][79:48]));
      sensor_index++;
    end
    if (sensor_index < sensor_count && int'(sensor_line[sensor_index][79:48]) == edge_index) begin
      sns_valid = 1'b1;
      sns_tag = sensor_line[sensor_index][33:32];
      sns_data = sensor_line[sensor_index][31:0];
      sensor_driven = sensor_index;
      sensor_index++;
    end else begin
      sns_valid = 1'b0;
      sns_tag = 2'(edge_index);
      sns_data = idle_data(edge_index);
      sensor_driven = -1;
    end
  endtask

  task automatic run_sensor();
    drive_sensor(0);
    forever begin
      @(posedge sns_clk);
      if (sensor_driven >= 0)
        sensor_cycle[sensor_driven] = cycle;
      sensor_edge++;
      @(negedge sns_clk);
      drive_sensor(sensor_edge);
    end
  endtask

  // stream-order state
  task automatic path_write(logic [7:0] address, logic [31:0] data);
    case (address)
      8'h00: path_lead = {16'd0, data[15:0]};
      8'h01: path_stage_ref_x = data;
      8'h02: path_stage_ref_y = data;
      8'h03: path_settle_base = {22'd0, data[9:0]};
      8'h04: path_settle_min = {22'd0, data[9:0]};
      8'h05: path_settle_max = {22'd0, data[9:0]};
      default: ;
    endcase
  endtask

  task automatic clear_core_state();
    path_lead = 32'd24;
    path_stage_ref_x = 32'd0;
    path_stage_ref_y = 32'd0;
    path_settle_base = 32'd16;
    path_settle_min = 32'd8;
    path_settle_max = 32'd1023;
    shot_head = shot_tail;
    read_head = read_tail;
    read_valid_cycle = -1;
    read_wait = 0;
    read_wait_taken = 0;
    write_chain = 0;
    writes_pending = 0;
    foreach (lane_used[i])
      lane_used[i] = 0;
    next_lane = 0;
    released_any = 0;
    prev_main_x = 0;
    prev_main_y = 0;
    late_count = 0;
    late_pending = 0;
    records_accepted = 0;
    records_left = 0;
  endtask

  task automatic accept_packet(int line);
    logic [95:0] packet;
    logic [31:0] flags;
    longint now;
    packet = packet_line[line][95:0];
    flags = packet_line[line][191:160];
    now = timebase();
    case (packet[95:92])
      OP_SHOT: begin
        shot_packet[shot_tail] = packet;
        shot_grid[shot_tail] = grid_image[packet[91:84]];
        shot_lead[shot_tail] = path_lead;
        shot_ref_x[shot_tail] = path_stage_ref_x;
        shot_ref_y[shot_tail] = path_stage_ref_y;
        shot_base[shot_tail] = path_settle_base;
        shot_min[shot_tail] = path_settle_min;
        shot_max[shot_tail] = path_settle_max;
        shot_flags[shot_tail] = flags;
        shot_low[shot_tail] = packet_line[line][159:128];
        shot_high[shot_tail] = packet_line[line][127:96];
        shot_line[shot_tail] = line;
        shot_accept[shot_tail] = now;
        shot_write_chain[shot_tail] = write_chain;
        shot_writes[shot_tail] = writes_pending;
        shot_tail++;
        write_chain = 0;
        writes_pending = 0;
        records_accepted++;
      end
      OP_GRID_WRITE, OP_PATH_WRITE: begin
        if (packet[95:92] == OP_GRID_WRITE)
          case (packet[81:80])
            2'd0: grid_image[packet[91:84]][63:0] = packet[63:0];
            2'd1: grid_image[packet[91:84]][127:64] = packet[63:0];
            2'd2: grid_image[packet[91:84]][191:128] = packet[63:0];
            default: grid_image[packet[91:84]][255:192] = packet[63:0];
          endcase
        else
          path_write(packet[87:80], packet[31:0]);
        // latest head cycle of this write if it waits behind no shot
        write_chain = (writes_pending == 0 || now + 17 > write_chain + 1) ? now + 17 : write_chain + 1;
        writes_pending++;
        records_accepted++;
      end
      OP_READ: begin
        if (read_tail - read_head >= READ_CAPACITY)
          abort("too many reads outstanding");
        read_address[read_tail % READ_CAPACITY] = packet[87:80];
        read_flags[read_tail % READ_CAPACITY] = flags;
        read_low[read_tail % READ_CAPACITY] = packet_line[line][159:128];
        read_high[read_tail % READ_CAPACITY] = packet_line[line][127:96];
        read_accept[read_tail % READ_CAPACITY] = longint'(cycle);
        read_line[read_tail % READ_CAPACITY] = line;
        read_tail++;
      end
      default: ;
    endcase
    if (verbose)
      $display("cycle %0d T %0d: accepted packet %0d %h", cycle, now, line, packet);
  endtask

  // read responses
  task automatic check_read(logic [31:0] data);
    int slot;
    logic [31:0] flags;
    logic [31:0] low;
    logic [31:0] high;
    string what;
    slot = read_head % READ_CAPACITY;
    flags = read_flags[slot];
    low = read_low[slot];
    high = read_high[slot];
    what = $sformatf("read of 0x%02h (packet %0d) returned 0x%08h", read_address[slot], read_line[slot], data);
    case (flags[3:0])
      CHECK_EXACT:
        if (data !== low)
          error($sformatf("%s, expected 0x%08h", what, low));
      CHECK_RANGE:
        if (data < low || data > high)
          error($sformatf("%s, expected 0x%08h to 0x%08h", what, low, high));
      CHECK_MASK:
        if ((data & high) !== (low & high))
          error($sformatf("%s, expected 0x%08h under mask 0x%08h", what, low, high));
      CHECK_TIMEBASE: begin
        longint earliest;
        longint latest;
        logic [31:0] offset;
        earliest = read_accept[slot] - zero_cycle;
        latest = longint'(read_valid_cycle) - zero_cycle;
        offset = data - 32'(earliest);
        if (longint'(offset) > latest - earliest)
          error($sformatf("%s, expected the timebase between 0x%08h and 0x%08h", what, 32'(earliest), 32'(latest)));
      end
      CHECK_LATE: begin
        // judged once every shot released before the response is known
        late_data[late_pending] = data;
        late_offset[late_pending] = low;
        late_from[late_pending] = read_accept[slot];
        late_until[late_pending] = longint'(read_valid_cycle);
        late_line[late_pending] = read_line[slot];
        late_pending++;
      end
      CHECK_BUILD: begin
        lanes_read = int'(data[7:0]);
        if (data[31:8] !== 24'h4753_01 || data[7:0] !== 8'(LANES))
          error($sformatf("%s, expected 0x475301%02h", what, LANES));
      end
      default: ;
    endcase
    if (verbose)
      $display("cycle %0d: read 0x%02h = 0x%08h", cycle, read_address[slot], data);
    read_head++;
    reads_checked++;
  endtask

  task automatic check_late(bit at_end);
    int kept;
    kept = 0;
    for (int i = 0; i < late_pending; i++) begin
      if (at_end || longint'(cycle) > late_until[i] + SHOT_LATENCY + 2) begin
        int low;
        int high;
        low = 0;
        high = 0;
        for (int k = 0; k < late_count; k++) begin
          low += (longint'(late_cycle[k]) < late_from[i]);
          high += (longint'(late_cycle[k]) <= late_until[i]);
        end
        if (late_data[i] < 32'(low) + late_offset[i] || late_data[i] > 32'(high) + late_offset[i])
          error($sformatf("LATE_COUNT read (packet %0d) returned %0d, expected %0d to %0d", late_line[i],
                          late_data[i], low + late_offset[i], high + late_offset[i]));
      end else begin
        late_data[kept] = late_data[i];
        late_offset[kept] = late_offset[i];
        late_from[kept] = late_from[i];
        late_until[kept] = late_until[i];
        late_line[kept] = late_line[i];
        kept++;
      end
    end
    late_pending = kept;
  endtask

  // snapshot search, one axis
  function automatic longint axis_main(int axis, int shot, int index, logic [31:0] sample_time,
                                       logic [31:0] release_time);
    longint corr;
    corr = predict(snap_position[axis][index], snap_vc[axis][index], snap_ah[axis][index], sample_time,
                   release_time, shot_lead[shot][15:0], axis == 0 ? shot_ref_x[shot] : shot_ref_y[shot]);
    if (axis == 0)
      return main_x(shot_grid[shot], shot_packet[shot][83:68], shot_packet[shot][67:52], corr);
    return main_y(shot_grid[shot], shot_packet[shot][83:68], shot_packet[shot][67:52], corr);
  endfunction

  task automatic match_axis(int axis, int shot, longint released, longint observed);
    int newest;
    int oldest;
    int matched_index;
    int matched_count;
    int time_count;
    logic [31:0] matched_time;
    longint release_cycle;
    longint expected;

    release_cycle = released + zero_cycle;

    // newest snapshot whose first word reached the port before the release
    newest = snap_floor[axis] - 1;
    while (newest + 1 < snapshot_count[axis] && sensor_cycle[snap_word[axis][newest + 1]] >= 0
           && longint'(sensor_cycle[snap_word[axis][newest + 1]]) < release_cycle)
      newest++;
    oldest = newest - CANDIDATES + 1;
    if (oldest < snap_floor[axis])
      oldest = snap_floor[axis];

    // a measurement whose first word reached the port 40 cycles before the release must be in use
    while (oldest < newest && longint'(sensor_cycle[snap_word[axis][oldest + 1]]) + UPDATE_LIMIT <= release_cycle)
      oldest++;
    if (newest < oldest) begin
      error($sformatf("shot %0d: no snapshot of axis %s before its release at T %0d", shot, axis_name(axis), released));
      return;
    end

    matched_index = -1;
    matched_count = 0;
    time_count = 0;
    matched_time = '0;
    for (int index = newest; index >= oldest; index--) begin
      longint nominal;
      int hits;
      logic [31:0] hit_time;
      hits = 0;
      hit_time = '0;
      nominal = longint'(sensor_cycle[snap_word[axis][index]]) - zero_cycle + NOMINAL_READ;
      if (snap_locked[axis][index]) begin
        if (axis_main(axis, shot, index, snap_time[axis][index], 32'(released)) == observed) begin
          hits = 1;
          hit_time = snap_time[axis][index];
        end
      end else begin
        for (longint t = nominal - TIME_SEARCH; t <= nominal + TIME_SEARCH; t++)
          if (axis_main(axis, shot, index, 32'(t), 32'(released)) == observed) begin
            hits++;
            hit_time = 32'(t);
          end
      end
      if (hits > 0) begin
        if (matched_count == 0) begin
          matched_index = index;
          time_count = hits;
          matched_time = hit_time;
        end
        matched_count++;
      end
    end

    if (matched_count == 0) begin
      longint nominal;
      nominal = longint'(sensor_cycle[snap_word[axis][newest]]) - zero_cycle + NOMINAL_READ;
      expected = axis_main(axis, shot, newest,
                           snap_locked[axis][newest] ? snap_time[axis][newest] : 32'(nominal), 32'(released));
      error($sformatf("shot %0d (packet %0d) released at T %0d: main %s %0d matches no snapshot %0d to %0d (newest gives %0d)",
                      shot, shot_line[shot], released, axis_name(axis), observed, oldest, newest, expected));
      return;
    end

    // only an unambiguous match moves the floor, locks a sample time or counts as first use
    if (matched_count == 1) begin
      snap_floor[axis] = matched_index;
      if (time_count == 1 && !snap_locked[axis][matched_index]) begin
        snap_locked[axis][matched_index] = 1;
        snap_time[axis][matched_index] = matched_time;
      end
      if (snap_first_use[axis][matched_index] < 0)
        snap_first_use[axis][matched_index] = release_cycle;
    end
  endtask

  // deflection words
  task automatic expected_release(int shot, output longint low, output longint high);
    longint due;
    longint head_latest;
    int lane;
    due = linear_time(shot_packet[shot][31:0] - shot_lead[shot], shot_accept[shot]);
    low = due;
    lane = next_lane;
    if (lane_used[lane] && lane_last[lane] + LANE_CYCLES > low)
      low = lane_last[lane] + LANE_CYCLES;
    if (released_any && last_release + RELEASE_GAP > low)
      low = last_release + RELEASE_GAP;
    high = low;
    if (shot_accept[shot] + 1 > low)
      low = shot_accept[shot] + 1;

    // a shot is at the head at most 16 cycles after acceptance, and each record ahead takes a cycle
    head_latest = shot_accept[shot] + 17;
    if (shot_writes[shot] > 0 && shot_write_chain[shot] + 1 > head_latest)
      head_latest = shot_write_chain[shot] + 1;
    if (released_any && last_release + 1 + shot_writes[shot] > head_latest)
      head_latest = last_release + 1 + shot_writes[shot];
    if (head_latest > high)
      high = head_latest;
    if (low > high)
      high = low;
  endtask

  task automatic check_deflection(logic [109:0] word);
    int shot;
    longint released;
    longint low;
    longint high;
    logic [31:0] flags;
    longint observed_x;
    longint observed_y;
    longint expected_shape_x;
    longint expected_shape_y;
    longint expected_settle;
    logic [15:0] u;
    logic [15:0] v;

    words_seen++;
    if (shot_head >= shot_tail) begin
      error($sformatf("deflection word %h with no shot outstanding", word));
      return;
    end
    shot = shot_head;
    shot_head++;
    records_left += 1 + shot_writes[shot];
    flags = shot_flags[shot];
    released = longint'(cycle) - zero_cycle - SHOT_LATENCY;
    expected_release(shot, low, high);

    // release cycle
    if (flags[SHOT_READY_SURE]) begin
      shots_exact += (low == high);
      shots_bounded += (low != high);
      if (released < low || released > high)
        error($sformatf("shot %0d (packet %0d): word at T %0d, so released at T %0d, expected %0d to %0d",
                        shot, shot_line[shot], released + SHOT_LATENCY, released, low, high));
      else if (low == high && longint'(cycle) - (low + zero_cycle) > latency_max)
        latency_max = longint'(cycle) - (low + zero_cycle);
    end else begin
      longint window_low;
      longint window_high;
      shots_bounded++;
      if (flags[SHOT_STALE_EDGE])
        check_stale_edge(shot, released, low);
      window_low = linear_time(shot_low[shot], low);
      window_high = linear_time(shot_high[shot], low);
      if (released < low || released < window_low
          || (shot_high[shot] != 32'hFFFF_FFFF && released > window_high))
        error($sformatf("shot %0d (packet %0d): released at T %0d, expected from %0d and within %0d to %0d",
                        shot, shot_line[shot], released, low, window_low, window_high));
    end
    if (32'(released) != shot_packet[shot][31:0] - shot_lead[shot]) begin
      late_cycle[late_count] = int'(released + zero_cycle);
      late_count++;
    end
    lane_last[next_lane] = released;
    lane_used[next_lane] = 1;
    next_lane = (next_lane + 1) % LANES;
    last_release = released;
    released_any = 1;

    // fields that do not depend on the stage state
    u = shot_packet[shot][83:68];
    v = shot_packet[shot][67:52];
    expected_shape_x = shape_x(shot_grid[shot], u, v);
    expected_shape_y = shape_y(shot_grid[shot], u, v);
    if (word[11:0] !== shot_packet[shot][51:40])
      error($sformatf("shot %0d: shape code %h, expected %h", shot, word[11:0], shot_packet[shot][51:40]));
    if (longint'(signed'(word[61:42])) != expected_shape_x || longint'(signed'(word[41:22])) != expected_shape_y)
      error($sformatf("shot %0d: shape deflection %0d %0d, expected %0d %0d", shot,
                      longint'(signed'(word[61:42])), longint'(signed'(word[41:22])), expected_shape_x,
                      expected_shape_y));

    // main fields against the candidate snapshots
    observed_x = word_main_x(word);
    observed_y = word_main_y(word);
    match_axis(0, shot, released, observed_x);
    match_axis(1, shot, released, observed_y);

    // settle from the main fields as sent
    expected_settle = settle(prev_main_x, prev_main_y, observed_x, observed_y, shot_grid[shot],
                             longint'(shot_base[shot]), longint'(shot_min[shot]), longint'(shot_max[shot]));
    if (longint'(word[21:12]) != expected_settle)
      error($sformatf("shot %0d: settling delay %0d, expected %0d", shot, word[21:12], expected_settle));
    prev_main_x = observed_x;
    prev_main_y = observed_y;

    if (verbose)
      $display("cycle %0d: shot %0d released T %0d word %h", cycle, shot, released, word);
  endtask

  // a shot due near the cycle in which the state of an axis reaches an age of 80 cycles
  task automatic check_stale_edge(int shot, longint released, longint low);
    longint age_limit;
    age_limit = longint'(1) << 40;
    for (int axis = 0; axis < 2; axis++) begin
      int index;
      longint sample_time;
      index = -1;
      for (int i = 0; i < snapshot_count[axis]; i++)
        if (sensor_cycle[snap_word[axis][i]] >= 0
            && longint'(sensor_cycle[snap_word[axis][i]]) + UPDATE_LIMIT <= low + zero_cycle)
          index = i;
      if (index < 0 || !snap_locked[axis][index] || (index + 1 < snapshot_count[axis]
          && sensor_cycle[snap_word[axis][index + 1]] >= 0
          && longint'(sensor_cycle[snap_word[axis][index + 1]]) <= low + zero_cycle - 8)) begin
        stale_unchecked++;
        return;
      end
      sample_time = linear_time(snap_time[axis][index], low);
      if (sample_time + STATE_AGE_LIMIT < age_limit)
        age_limit = sample_time + STATE_AGE_LIMIT;
    end
    stale_checked++;
    if (low < age_limit && released != low)
      error($sformatf("shot %0d: released at T %0d, but both axes were ready at T %0d (state age 80 at T %0d)",
                      shot, released, low, age_limit));
    if (low >= age_limit && released <= low)
      error($sformatf("shot %0d: released at T %0d with a state of age %0d", shot, released, released - age_limit + STATE_AGE_LIMIT));
  endtask

  // a word that is overdue is missing
  task automatic check_overdue();
    longint low;
    longint high;
    longint limit;
    int shot;
    if (shot_head >= shot_tail)
      return;
    shot = shot_head;
    if (shot_flags[shot][SHOT_READY_SURE]) begin
      expected_release(shot, low, high);
      limit = high;
    end else begin
      if (shot_high[shot] == 32'hFFFF_FFFF)
        return;
      limit = linear_time(shot_high[shot], shot_accept[shot]);
    end
    if (timebase() > limit + SHOT_LATENCY) begin
      error($sformatf("shot %0d (packet %0d): no word by T %0d", shot, shot_line[shot], limit + SHOT_LATENCY));
      shot_head++;
      records_left += 1 + shot_writes[shot];
    end
  endtask

  // clk domain, sampled and driven on the falling edge
  task automatic clk_step();
    bit waiting;

    if (verbose)
      $display("cycle %0d: rst_n %b pkt %b/%b rd %b/%b %h dfl %b", cycle, rst_n, pkt_valid, pkt_ready, rd_valid,
               rd_ready, rd_data, dfl_valid);

    // timebase load
    if (run_config[CFG_LOAD_CYCLE] != 0) begin
      if (cycle == int'(run_config[CFG_LOAD_CYCLE])) begin
        timebase_load_value = run_config[CFG_LOAD_VALUE];
        zero_cycle = longint'(cycle) - longint'(run_config[CFG_LOAD_VALUE]);
        -> timebase_load;
      end else if (cycle == int'(run_config[CFG_LOAD_CYCLE]) + 1) begin
        if (!timebase_loaded)
          abort("this build has no timebase load, so the run cannot reach the wrap");
        else
          $display("NOTE timebase loaded with 0x%08h in cycle %0d", timebase_load_value, cycle - 1);
      end
    end

    // resets
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        clear_core_state();
      end
      armed = 1;
      if (pkt_ready !== 1'b0 || rd_valid !== 1'b0 || dfl_valid !== 1'b0)
        error($sformatf("in reset: pkt_ready %b rd_valid %b dfl_valid %b", pkt_ready, rd_valid, dfl_valid));
      if (dfl_word !== '0 || rd_data !== '0)
        error("in reset: dfl_word or rd_data not 0");
    end else if (in_reset) begin
      in_reset = 0;
      // snapshots of words taken before the release are gone
      for (int axis = 0; axis < 2; axis++)
        while (snap_floor[axis] < snapshot_count[axis] && sensor_cycle[snap_word[axis][snap_floor[axis]]] >= 0
               && sensor_cycle[snap_word[axis][snap_floor[axis]]] < zero_cycle)
          snap_floor[axis]++;
    end

    if (armed && rst_n) begin
      // deflection port
      if (dfl_valid === 1'b1) begin
        check_deflection(dfl_word);
        if (run_config[CFG_RATE_LENGTH] != 0 && cycle >= int'(run_config[CFG_RATE_START])
            && cycle < int'(run_config[CFG_RATE_START] + run_config[CFG_RATE_LENGTH]))
          rate_words++;
      end else if (dfl_valid !== 1'b0) begin
        error("dfl_valid unknown");
      end else if (dfl_word !== prev_dfl_word) begin
        error("dfl_word changed while dfl_valid is low");
      end
      check_overdue();
      check_late(0);

      // read port
      if (prev_rd_waiting && (rd_valid !== 1'b1 || rd_data !== prev_rd_data))
        error("read response dropped or changed before it was taken");
      if (rd_valid === 1'b1) begin
        if (read_head >= read_tail)
          error($sformatf("read response 0x%08h with no read outstanding", rd_data));
        else if (read_valid_cycle < 0) begin
          read_valid_cycle = cycle;
          if (longint'(cycle) < read_accept[read_head % READ_CAPACITY] + 2)
            error("read response in the cycle after its packet was taken");
        end
      end else if (rd_valid !== 1'b0) begin
        error("rd_valid unknown");
      end else if (rd_data !== prev_rd_data) begin
        error("rd_data changed while rd_valid is low");
      end
    end

    // inputs for the rising edge that ends this cycle
    if (packet_index < packet_count && int'(packet_line[packet_index][223:192]) <= cycle) begin
      pkt_valid = 1'b1;
      pkt_data = packet_line[packet_index][95:0];
    end else begin
      pkt_valid = 1'b0;
      pkt_data = {3{32'h5A5A_F00D ^ 32'(cycle)}};
    end
    while (ready_index < ready_count && int'(ready_line[ready_index][63:32]) <= cycle) begin
      rd_ready = ready_line[ready_index][0];
      ready_index++;
    end

    // read handshake on that edge
    waiting = 0;
    if (armed && rst_n && rd_valid === 1'b1 && read_head < read_tail) begin
      if (rd_ready) begin
        check_read(rd_data);
        read_valid_cycle = -1;
      end else
        waiting = 1;
    end
    read_wait = waiting ? read_wait + 1 : 0;
    if (read_head != read_tail)
      read_busy_cycle = cycle;
    if (!waiting)
      read_wait_taken = 0;

    // packet handshake on that edge
    if (rst_n && pkt_valid && pkt_ready === 1'b1) begin
      // a waiting response stops the stream within two cycles
      if (read_wait >= 2) begin
        read_wait_taken++;
        if (read_wait_taken > 2)
          error($sformatf("packet taken %0d cycles into a waiting read response", read_wait - 1));
      end
      accept_packet(packet_index);
      packet_index++;
    end else if (armed && rst_n && pkt_valid && cycle > read_busy_cycle + 8 && !queue_stall_seen
                 && (run_config[CFG_FLAGS] & FLAG_QUEUE_FULL)) begin
      queue_stall_seen = 1;
      $display("NOTE stream stopped with %0d records in the queue", records_accepted - records_left);
      if (records_accepted - records_left < 500)
        error($sformatf("stream stopped with only %0d records in the queue", records_accepted - records_left));
    end

    prev_rd_waiting = waiting;
    prev_rd_data = rd_data;
    prev_dfl_word = dfl_word;
    if (!rst_n) begin
      prev_rd_waiting = 0;
      prev_rd_data = '0;
      prev_dfl_word = '0;
    end
  endtask

  // end of run
  task automatic finish_run();
    if (packet_index != packet_count)
      error($sformatf("only %0d of %0d packets were taken", packet_index, packet_count));
    if (read_head != read_tail)
      error($sformatf("%0d read responses missing", read_tail - read_head));
    if (shot_head != shot_tail)
      error($sformatf("%0d deflection words missing, first for packet %0d", shot_tail - shot_head,
                      shot_line[shot_head]));
    check_late(1);
    if (sensor_index != sensor_count)
      error($sformatf("only %0d of %0d sensor words were sent", sensor_index, sensor_count));
    if ((run_config[CFG_FLAGS] & FLAG_QUEUE_FULL) && !queue_stall_seen)
      error("the queue never filled");

    // kalman figure over the measurements in the window
    if (run_config[CFG_KALMAN_END] != 0) begin
      for (int axis = 0; axis < 2; axis++)
        for (int i = 0; i < snapshot_count[axis]; i++) begin
          int port_cycle;
          port_cycle = sensor_cycle[snap_word[axis][i]];
          if (port_cycle >= int'(run_config[CFG_KALMAN_START]) && port_cycle < int'(run_config[CFG_KALMAN_END])) begin
            if (snap_first_use[axis][i] < 0)
              kalman_missing++;
            else if (snap_first_use[axis][i] - port_cycle > kalman_max)
              kalman_max = snap_first_use[axis][i] - port_cycle;
          end
        end
      if (kalman_missing > 0)
        error($sformatf("%0d measurements in the Kalman window were never seen in a correction", kalman_missing));
    end

    $display("SUMMARY %0d words (%0d release cycles exact, %0d bounded), %0d reads, %0d errors",
             words_seen, shots_exact, shots_bounded, reads_checked, error_count);
    if (stale_checked + stale_unchecked > 0) begin
      $display("SUMMARY %0d of %0d shots at the state age limit checked", stale_checked, stale_checked + stale_unchecked);
      if (stale_unchecked > 0)
        error("a shot at the state age limit could not be checked, its sample time is not known");
    end
    if (lanes_read >= 0)
      $display("FIGURE lanes %0d", lanes_read);
    if (run_config[CFG_RATE_LENGTH] != 0)
      $display("FIGURE shot_rate_mshot_s %0.3f",
               real'(rate_words) * 1.0e6 / (real'(run_config[CFG_RATE_LENGTH]) * real'(period_ps)));
    if (latency_max >= 0)
      $display("FIGURE shot_latency_cycles %0d", latency_max);
    if (run_config[CFG_KALMAN_END] != 0 && kalman_max >= 0)
      $display("FIGURE kalman_update_cycles %0d", kalman_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    load_run();
    fork
      run_clk();
      run_sns_clk();
      run_resets();
      run_sensor();
    join_none
    forever begin
      @(negedge clk);
      clk_step();
      if (cycle >= end_cycle)
        finish_run();
    end
  end

  // watchdog, in case the clock loop itself stalls
  initial begin
    #1;
    wait (loaded);
    #(real'(end_cycle + 200) * real'(period_ps) / 1000.0);
    abort("watchdog: the run did not end");
  end

endmodule
