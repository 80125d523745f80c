// Return mux and lane registers
module blr_return_mux
  import blr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       active,
  input  logic [BANKS*WORD_BITS-1:0] read_data,
  input  logic [LANES-1:0]           lane_select_valid,
  input  logic [LANES*3-1:0]         lane_select_bank,
  input  logic [LANES*DIST_BITS-1:0] lane_select_dist,
  input  logic                       center_select_valid,
  input  logic [2:0]                 center_select_bank,
  input  logic                       center_lane_load,
  input  logic [WORD_BITS-1:0]       center_lane_word,
  output logic [13:0]                center_motion,
  output logic [WORD_BITS-1:0]       center_word,
  output logic                       tap_first,
  output logic [LANES-1:0]           lane_valid,
  output logic [LANES*WORD_BITS-1:0] lane_word,
  output logic [LANES*DIST_BITS-1:0] lane_dist
);

  // Route one read register to each lane, and the centre to lane 0 in a slot's first cycle
  logic [WORD_BITS-1:0] routed [LANES];
  logic [DIST_BITS-1:0] routed_dist [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      routed[j] = read_data[lane_select_bank[j*3 +: 3]*WORD_BITS +: WORD_BITS];
      routed_dist[j] = lane_select_dist[j*DIST_BITS +: DIST_BITS];
    end
    if (center_lane_load) begin
      routed[0] = center_lane_word;
      routed_dist[0] = '0;
    end
  end

  // Lane registers
  // Each lane register loads only with a tap for its lane, because the lane weighs an empty
  // position zero and never reads its word.
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_clk;

  always_comb begin
    lane_load = lane_select_valid;
    lane_load[0] = lane_select_valid[0] || center_lane_load;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_register
    logic [WORD_BITS-1:0] word;
    logic [DIST_BITS-1:0] distance;

    blr_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (active && lane_load[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );

    always_ff @(posedge lane_clk[j]) begin
      word <= routed[j];
      distance <= routed_dist[j];
    end

    assign lane_word[j*WORD_BITS +: WORD_BITS] = word;
    assign lane_dist[j*DIST_BITS +: DIST_BITS] = distance;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_first <= 1'b0;
      lane_valid <= '0;
    end else begin
      tap_first <= center_lane_load;
      lane_valid <= lane_select_valid;
      if (center_lane_load) begin
        lane_valid[0] <= 1'b1;
      end
    end
  end

  // Centre register
  logic [WORD_BITS-1:0] center_routed;

  assign center_routed = read_data[center_select_bank*WORD_BITS +: WORD_BITS];

  // Feed the motion fields to the kernel ahead of the centre register
  assign center_motion = center_routed[VX_LSB +: 14];

  logic center_clk;

  blr_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (center_select_valid),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    center_word <= center_routed;
  end

endmodule
