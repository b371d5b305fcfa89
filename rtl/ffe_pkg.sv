package ffe_pkg;

  // sizing
  localparam int TAPS = 11;
  localparam int PRE = 2;
  localparam int POST = TAPS - PRE - 1;
  localparam int WIN = TAPS + 3;
  localparam int GROUP = (TAPS + 4) / 5;
  localparam int LANES = 32;
  localparam int TILES = 8;

  // widths
  localparam int SAMPLE_W = 7;
  localparam int TAP_W = 8;
  localparam int INTEG_W = 14;
  localparam int PROD_W = 15;
  localparam int SUM_W = 18;
  localparam int ERR_W = 19;
  localparam int CFG_W = 18;
  localparam int STEP_W = 4;

  // tile configuration addresses
  localparam logic [3:0] CFG_TH0 = 4'd0;
  localparam logic [3:0] CFG_LVL0 = 4'd3;
  localparam logic [3:0] CFG_ENABLE = 4'd7;
  localparam logic [3:0] CFG_STEP = 4'd8;
  localparam logic [3:0] CFG_RBSEL = 4'd9;
  localparam logic [3:0] CFG_FREEZE = 4'd10;

  // reset values
  localparam logic signed [CFG_W-1:0] TH0_RESET = -18'sd2048;
  localparam logic signed [CFG_W-1:0] TH1_RESET = 18'sd0;
  localparam logic signed [CFG_W-1:0] TH2_RESET = 18'sd2048;
  localparam logic signed [CFG_W-1:0] LVL0_RESET = -18'sd3072;
  localparam logic signed [CFG_W-1:0] LVL1_RESET = -18'sd1024;
  localparam logic signed [CFG_W-1:0] LVL2_RESET = 18'sd1024;
  localparam logic signed [CFG_W-1:0] LVL3_RESET = 18'sd3072;
  localparam logic [STEP_W-1:0] STEP_RESET = 4'd6;
  localparam logic signed [INTEG_W-1:0] MAIN_INTEG_RESET = 14'sd4096;

endpackage
