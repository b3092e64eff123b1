module gedrite_sec
  import gedrite_sec_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sns_clk,
  input  logic                   sns_rst_n,

  // shot stream
  input  logic                   pkt_valid,
  input  logic [95:0]            pkt_data,
  output logic                   pkt_ready,

  // read port
  output logic                   rd_valid,
  output logic [31:0]            rd_data,
  input  logic                   rd_ready,

  // deflection word
  output logic                   dfl_valid,
  output logic [109:0]           dfl_word,

  // sensor link
  input  logic                   sns_valid,
  input  logic [1:0]             sns_tag,
  input  logic [31:0]            sns_data,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
