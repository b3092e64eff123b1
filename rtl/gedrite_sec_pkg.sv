package gedrite_sec_pkg;

  // build size
  localparam int LANES = 3;
  localparam int SCAN_CHAINS = 9;

  // packet opcodes, pkt_data[95:92]
  localparam logic [3:0] OP_SHOT       = 4'h1;
  localparam logic [3:0] OP_GRID_WRITE = 4'h2;
  localparam logic [3:0] OP_PATH_WRITE = 4'h3;
  localparam logic [3:0] OP_CTRL_WRITE = 4'h4;
  localparam logic [3:0] OP_READ       = 4'h5;

  // shot-path registers
  localparam logic [7:0] REG_LEAD        = 8'h00;
  localparam logic [7:0] REG_STAGE_REF_X = 8'h01;
  localparam logic [7:0] REG_STAGE_REF_Y = 8'h02;
  localparam logic [7:0] REG_SETTLE_BASE = 8'h03;
  localparam logic [7:0] REG_SETTLE_MIN  = 8'h04;
  localparam logic [7:0] REG_SETTLE_MAX  = 8'h05;

  // control registers
  localparam logic [7:0] REG_KAL_R       = 8'h10;
  localparam logic [7:0] REG_KAL_Q       = 8'h11;
  localparam logic [7:0] REG_KAL_P0      = 8'h12;
  localparam logic [7:0] REG_KAL_P1      = 8'h13;
  localparam logic [7:0] REG_KAL_P2      = 8'h14;
  localparam logic [7:0] REG_WARMUP      = 8'h15;

  // status registers
  localparam logic [7:0] REG_STATUS      = 8'h20;
  localparam logic [7:0] REG_LATE_COUNT  = 8'h21;
  localparam logic [7:0] REG_DROP_COUNT  = 8'h22;
  localparam logic [7:0] REG_HOLD_COUNT  = 8'h23;
  localparam logic [7:0] REG_MISS_COUNT  = 8'h24;
  localparam logic [7:0] REG_TIMEBASE    = 8'h25;
  localparam logic [7:0] REG_QUEUE_LEVEL = 8'h26;
  localparam logic [7:0] REG_BUILD       = 8'h27;

  // reset values
  localparam logic [31:0] RESET_LEAD        = 32'd24;
  localparam logic [31:0] RESET_SETTLE_BASE = 32'd16;
  localparam logic [31:0] RESET_SETTLE_MIN  = 32'd8;
  localparam logic [31:0] RESET_SETTLE_MAX  = 32'd1023;
  localparam logic [31:0] RESET_KAL_R       = 32'h0010_0000;
  localparam logic [31:0] RESET_KAL_Q       = 32'h0000_0100;
  localparam logic [31:0] RESET_KAL_P0      = 32'h0100_0000;
  localparam logic [31:0] RESET_KAL_P1      = 32'h1000_0000;
  localparam logic [31:0] RESET_KAL_P2      = 32'h0001_0000;
  localparam logic [31:0] RESET_WARMUP      = 32'd8;

  // sample timing, core cycles
  localparam int SAMPLE_PERIOD = 40;
  localparam int PAIR_WINDOW   = 16;
  localparam int STALE_AGE     = 80;
  localparam int OUTAGE_AGE    = 160;
  localparam int MISS_FIRST    = 60;

  // fixed shot latency from release to deflection word
  localparam int SHOT_LATENCY  = 18;
  localparam int LANE_CYCLES   = 12;
  localparam int RELEASE_GAP   = 2;

  // fusion constants, Q0.16 weights and offsets in position LSB
  localparam logic signed [31:0] FUSE_OFFSET_IX = 32'sd0;
  localparam logic signed [31:0] FUSE_OFFSET_IY = 32'sd0;
  localparam logic signed [31:0] FUSE_OFFSET_EX = 32'sd1024;
  localparam logic signed [31:0] FUSE_OFFSET_EY = -32'sd2048;
  localparam int FUSE_WEIGHT_IX = 49152;
  localparam int FUSE_WEIGHT_EX = 16388;
  localparam int FUSE_WEIGHT_IY = 45875;
  localparam int FUSE_WEIGHT_EY = 19661;

  // snapshot conversion to core-cycle units, Q12
  localparam int SNAP_VELOCITY_SCALE = 26214;
  localparam int SNAP_ACCEL_SCALE    = 5243;

  // unit bundles
  typedef struct packed {
    logic [31:0] position;
    logic [23:0] velocity;
    logic [23:0] half_accel;
    logic [31:0] sample_time;
  } snapshot_t;

endpackage
