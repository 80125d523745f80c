// Ponderosa-BLR constants
package blr_pkg;

  // lanes and taps
  localparam int LANES = 4;
  localparam int TAPS = 3 * LANES;
  localparam int BANKS = 8;

  // line geometry
  localparam int APRON = 7;
  localparam int MAX_WIDTH = 480;
  localparam int MIN_WIDTH = 16;
  localparam int DEFAULT_LINES = 1080;
  localparam int MIN_LINES = 8;
  localparam int DEFAULT_DEPTH_GAIN = 64;
  localparam logic [31:0] BLOCK_ID = 32'h424C_5201;

  // output latency beyond the anchor line start
  localparam int LATENCY = 46;
  localparam int GRANT_OFFSET = 30;

  // pixel fields
  localparam int Y_LSB = 0;
  localparam int CB_LSB = 10;
  localparam int CR_LSB = 20;
  localparam int KEY_LSB = 30;
  localparam int DEPTH_LSB = 40;
  localparam int VX_LSB = 50;
  localparam int VY_LSB = 55;
  localparam int COC_LSB = 60;

  // bank skew, indexed by line slot mod 8
  localparam logic [2:0] BANK_SKEW [8] = '{3'd0, 3'd2, 3'd1, 3'd3, 3'd6, 3'd4, 3'd7, 3'd5};

  // direction unit vectors, Q4, indexed by direction bin
  localparam logic signed [5:0] DIR_X [8] = '{6'sd16, 6'sd15, 6'sd11, 6'sd6, 6'sd0, -6'sd6, -6'sd11, -6'sd15};
  localparam logic signed [5:0] DIR_Y [8] = '{6'sd0, 6'sd6, 6'sd11, 6'sd15, 6'sd16, 6'sd15, 6'sd11, 6'sd6};

  // cone slope by extent
  localparam logic [8:0] CONE_SLOPE [8] = '{9'd256, 9'd128, 9'd85, 9'd64, 9'd51, 9'd43, 9'd37, 9'd32};

  // tap tables for taps 1 .. TAPS-1; entry 0 is unused
  // axis 0 is the motion axis A, 1 the perpendicular B
  // sign 1 negates the offset; checker 1 takes the sign from (x + y) parity instead
  localparam int TAP_SLOTS = 15;

  localparam logic TAP_AXIS_3 [TAP_SLOTS] = '{0, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0};
  localparam logic [5:0] TAP_COEF_3 [TAP_SLOTS] = '{0, 16, 16, 16, 16, 32, 32, 32, 32, 0, 0, 0, 0, 0, 0};
  localparam logic TAP_NEG_3 [TAP_SLOTS] = '{0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0};

  localparam logic TAP_AXIS_4 [TAP_SLOTS] = '{0, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0};
  localparam logic [5:0] TAP_COEF_4 [TAP_SLOTS] = '{0, 11, 11, 16, 16, 21, 21, 32, 32, 32, 32, 16, 0, 0, 0};
  localparam logic TAP_NEG_4 [TAP_SLOTS] = '{0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0};

  localparam logic TAP_AXIS_5 [TAP_SLOTS] = '{0, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0};
  localparam logic [5:0] TAP_COEF_5 [TAP_SLOTS] = '{0, 8, 8, 11, 11, 16, 16, 21, 21, 24, 24, 32, 32, 32, 32};
  localparam logic TAP_NEG_5 [TAP_SLOTS] = '{0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};

  // selected table
  localparam logic TAP_AXIS [TAP_SLOTS] = (LANES == 3) ? TAP_AXIS_3 : (LANES == 4) ? TAP_AXIS_4 : TAP_AXIS_5;
  localparam logic [5:0] TAP_COEF [TAP_SLOTS] = (LANES == 3) ? TAP_COEF_3 : (LANES == 4) ? TAP_COEF_4 : TAP_COEF_5;
  localparam logic TAP_NEG [TAP_SLOTS] = (LANES == 3) ? TAP_NEG_3 : (LANES == 4) ? TAP_NEG_4 : TAP_NEG_5;
  localparam int CHECKER_TAP = (LANES == 4) ? 11 : 0;

  // fetch path sizes
  localparam int FETCH_TAPS = TAPS - 1;
  localparam int TAP_INDEX_BITS = 4;
  localparam int BANK_ADDR_BITS = 10;
  localparam int BANK_COUNT_BITS = 4;
  localparam int DIST_BITS = 3;
  localparam int WORD_BITS = 64;

  // line timing
  localparam int PERIOD_BITS = 16;
  localparam int FETCH_LEAD = 6;

  // register addresses
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_WIDTH = 6'h01;
  localparam logic [5:0] REG_LINES = 6'h02;
  localparam logic [5:0] REG_EDGES = 6'h03;
  localparam logic [5:0] REG_DEPTH_GAIN = 6'h04;
  localparam logic [5:0] REG_DROPS = 6'h05;
  localparam logic [5:0] REG_STATUS = 6'h06;
  localparam logic [5:0] REG_FRAME_DROPS = 6'h07;

  // STATUS bits
  localparam int STATUS_BITS = 5;
  localparam int STATUS_CADENCE = 0;
  localparam int STATUS_LINE_LENGTH = 1;
  localparam int STATUS_SHORT_FRAME = 2;
  localparam int STATUS_LONG_FRAME = 3;
  localparam int STATUS_LINE_PERIOD = 4;

  // weighting lane
  localparam int WEIGHT_STAGES = 2;

endpackage
