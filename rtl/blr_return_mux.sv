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

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      routed[j] = read_data[lane_select_bank[j*3 +: 3]*WORD_BITS +: WORD_BITS];
    end
    if (center_lane_load) begin
      routed[0] = center_lane_word;
    end
  end

  // Lane registers
  logic lane_clk;

  blr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_word[j*WORD_BITS +: WORD_BITS] <= routed[j];
    end
    lane_dist <= lane_select_dist;
    if (center_lane_load) begin
      lane_dist[DIST_BITS-1:0] <= '0;
    end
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

  always_ff @(posedge clk) begin
    if (center_select_valid) begin
      center_word <= center_routed;
    end
  end

endmodule
