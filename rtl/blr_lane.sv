// Weighting lane
module blr_lane
  import blr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,

  input  logic        tap_first,
  input  logic        tap_valid,
  input  logic [63:0] tap_word,
  input  logic [2:0]  tap_dist,
  input  logic [9:0]  center_depth,
  input  logic [2:0]  center_extent,
  input  logic [7:0]  depth_gain,

  output logic        sum_valid,
  output logic [10:0] sum_weight,
  output logic [20:0] sum_y,
  output logic [20:0] sum_cb,
  output logic [20:0] sum_cr,
  output logic [20:0] sum_key
);

  logic lane_clk;

  blr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // weigh the tap

  logic [8:0] weight;

  blr_weight u_weight (
    .clk          (lane_clk),
    .tap_valid    (tap_valid),
    .tap_dist     (tap_dist),
    .tap_depth    (tap_word[DEPTH_LSB +: 10]),
    .tap_vx       (tap_word[VX_LSB +: 5]),
    .tap_vy       (tap_word[VY_LSB +: 5]),
    .tap_coc      (tap_word[COC_LSB +: 4]),
    .center_depth (center_depth),
    .center_extent(center_extent),
    .depth_gain   (depth_gain),
    .weight       (weight)
  );

  // carry the colour and the first flag beside the weight

  logic [39:0] colour [WEIGHT_STAGES];
  logic        first [WEIGHT_STAGES];

  always_ff @(posedge lane_clk) begin
    colour[0] <= tap_word[39:0];
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      first[0] <= 1'b0;
    end else begin
      first[0] <= tap_first;
    end
  end

  for (genvar i = 1; i < WEIGHT_STAGES; i++) begin : g_delay
    always_ff @(posedge lane_clk) begin
      colour[i] <= colour[i-1];
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        first[i] <= 1'b0;
      end else begin
        first[i] <= first[i-1];
      end
    end
  end

  logic [9:0] y;
  logic [9:0] cb;
  logic [9:0] cr;
  logic [9:0] key;
  logic       start;

  assign y = colour[WEIGHT_STAGES-1][Y_LSB +: 10];
  assign cb = colour[WEIGHT_STAGES-1][CB_LSB +: 10];
  assign cr = colour[WEIGHT_STAGES-1][CR_LSB +: 10];
  assign key = colour[WEIGHT_STAGES-1][KEY_LSB +: 10];
  assign start = first[WEIGHT_STAGES-1];

  // multiply and accumulate the pixel's three taps

  always_ff @(posedge lane_clk) begin
    if (start) begin
      sum_weight <= 11'(weight);
      sum_y <= 21'(weight * y);
      sum_cb <= 21'(weight * cb);
      sum_cr <= 21'(weight * cr);
      sum_key <= 21'(weight * key);
    end else begin
      sum_weight <= sum_weight + 11'(weight);
      sum_y <= sum_y + 21'(weight * y);
      sum_cb <= sum_cb + 21'(weight * cb);
      sum_cr <= sum_cr + 21'(weight * cr);
      sum_key <= sum_key + 21'(weight * key);
    end
  end

  // flag the sum after the third tap

  logic second;
  logic third;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      third <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      second <= start;
      third <= second;
      sum_valid <= third;
    end
  end

endmodule
