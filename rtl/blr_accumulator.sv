// Cross-lane accumulator
module blr_accumulator
  import blr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                active,

  input  logic                lane_valid,
  input  logic [LANES*11-1:0] lane_weight,
  input  logic [LANES*21-1:0] lane_y,
  input  logic [LANES*21-1:0] lane_cb,
  input  logic [LANES*21-1:0] lane_cr,
  input  logic [LANES*21-1:0] lane_key,

  output logic                total_valid,
  output logic [11:0]         total_weight,
  output logic [21:0]         total_y,
  output logic [21:0]         total_cb,
  output logic [21:0]         total_cr,
  output logic [21:0]         total_key
);

  logic pipe_clk;

  blr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  // add the lanes

  logic [11:0] weight_sum;
  logic [21:0] y_sum;
  logic [21:0] cb_sum;
  logic [21:0] cr_sum;
  logic [21:0] key_sum;

  always_comb begin
    weight_sum = '0;
    y_sum = '0;
    cb_sum = '0;
    cr_sum = '0;
    key_sum = '0;
    for (int j = 0; j < LANES; j++) begin
      weight_sum = weight_sum + 12'(lane_weight[j*11 +: 11]);
      y_sum = y_sum + 22'(lane_y[j*21 +: 21]);
      cb_sum = cb_sum + 22'(lane_cb[j*21 +: 21]);
      cr_sum = cr_sum + 22'(lane_cr[j*21 +: 21]);
      key_sum = key_sum + 22'(lane_key[j*21 +: 21]);
    end
  end

  // The totals are held until the next pixel, because the normalizer reads the
  // weight sum and the colour sums over three cycles.
  always_ff @(posedge pipe_clk) begin
    if (lane_valid) begin
      total_weight <= weight_sum;
      total_y <= y_sum;
      total_cb <= cb_sum;
      total_cr <= cr_sum;
      total_key <= key_sum;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= lane_valid;
    end
  end

endmodule
