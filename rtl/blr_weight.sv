// Depth-ordered tap weight
module blr_weight
  import blr_pkg::*;
(
  input  logic       clk,
  input  logic       tap_valid,
  input  logic [2:0] tap_dist,
  input  logic [9:0] tap_depth,
  input  logic [4:0] tap_vx,
  input  logic [4:0] tap_vy,
  input  logic [3:0] tap_coc,
  input  logic [9:0] center_depth,
  input  logic [2:0] center_extent,
  input  logic [7:0] depth_gain,
  output logic [8:0] weight
);

  function automatic logic [8:0] cone(input logic [2:0] distance, input logic [2:0] extent);
    logic [11:0] reach;
    reach = 12'(distance) * 12'(CONE_SLOPE[extent]);
    return (reach >= 12'd256) ? 9'd0 : 9'(12'd256 - reach);
  endfunction

  // Half of one velocity component, rounded up and limited to 7
  function automatic logic [2:0] half_speed(input logic [4:0] velocity);
    logic [4:0] speed;
    logic [3:0] half;
    speed = velocity[4] ? -velocity : velocity;
    half = 4'((speed + 5'd1) >> 1);
    return (half > 4'd7) ? 3'd7 : half[2:0];
  endfunction

  // find the tap's extent
  // Each term is limited to 7 before the largest is taken, which gives the same extent in fewer
  // steps than limiting the largest.

  logic [2:0] half_x;
  logic [2:0] half_y;
  logic [2:0] coc_limited;
  logic [2:0] half_larger;
  logic [2:0] tap_extent;

  assign half_x = half_speed(tap_vx);
  assign half_y = half_speed(tap_vy);
  assign coc_limited = tap_coc[3] ? 3'd7 : tap_coc[2:0];
  assign half_larger = (half_x > half_y) ? half_x : half_y;
  assign tap_extent = (coc_limited > half_larger) ? coc_limited : half_larger;

  // look up the cones at the tap's distance
  // A cone grows with the extent, so the smaller cone is the cone of the smaller extent, which is
  // chosen before the table instead of comparing two cones after it.

  logic [8:0] tap_cone;
  logic [8:0] center_cone;
  logic [2:0] common_extent;
  logic [8:0] common_cone;

  assign tap_cone = cone(tap_dist, tap_extent);
  assign center_cone = cone(tap_dist, center_extent);
  assign common_extent = (tap_extent < center_extent) ? tap_extent : center_extent;
  assign common_cone = cone(tap_dist, common_extent);

  // compare the depths

  logic [9:0] depth_ahead;
  logic [9:0] depth_behind;
  logic       nearer;
  logic       same_depth;
  logic [9:0] depth_distance;

  assign depth_ahead = tap_depth - center_depth;
  assign depth_behind = center_depth - tap_depth;
  assign nearer = tap_depth < center_depth;
  assign same_depth = tap_depth == center_depth;
  assign depth_distance = nearer ? depth_behind : depth_ahead;

  // scale the depth difference by the gain

  logic [13:0] softness;
  logic [8:0]  side_share;

  blr_booth_mul #(
    .A_WIDTH(10),
    .B_WIDTH(8),
    .DROP(4)
  ) u_depth_product (
    .a      (depth_distance),
    .b      (depth_gain),
    .product(softness)
  );

  always_comb begin
    if (same_depth) begin
      side_share = 9'd0;
    end else if (softness >= 14'd256) begin
      side_share = 9'd256;
    end else begin
      side_share = softness[8:0];
    end
  end

  // Only one of the foreground and background terms can have a non-zero
  // multiplicand, so one multiplier takes the cone of whichever side the tap is
  // on. The other side's product is still formed, from a zero multiplicand.
  logic [8:0] side_share_0;
  logic [8:0] middle_share_0;
  logic [8:0] side_cone_0;
  logic [8:0] other_cone_0;
  logic [8:0] common_cone_0;
  logic       valid_0;
  logic       center_0;

  always_ff @(posedge clk) begin
    side_share_0 <= side_share;
    middle_share_0 <= 9'd256 - side_share;
    side_cone_0 <= nearer ? tap_cone : center_cone;
    other_cone_0 <= nearer ? center_cone : tap_cone;
    common_cone_0 <= common_cone;
    valid_0 <= tap_valid;
    center_0 <= (tap_dist == 3'd0);
  end

  // form the three weight products

  logic [9:0]  side_product;
  logic [9:0]  other_product;
  logic [9:0]  middle_product;
  logic [11:0] weight_sum;

  blr_booth_mul #(
    .A_WIDTH(9),
    .B_WIDTH(9),
    .DROP(8)
  ) u_side_product (
    .a      (side_share_0),
    .b      (side_cone_0),
    .product(side_product)
  );

  // A zero multiplicand does not always give zero here, because the compensation
  // counts the multiplier's non-zero digits alone. Synthesis reduces this instance
  // to a small function of the cone.
  blr_booth_mul #(
    .A_WIDTH(9),
    .B_WIDTH(9),
    .DROP(8)
  ) u_other_product (
    .a      (9'd0),
    .b      (other_cone_0),
    .product(other_product)
  );

  blr_booth_mul #(
    .A_WIDTH(9),
    .B_WIDTH(9),
    .DROP(8)
  ) u_middle_product (
    .a      (middle_share_0),
    .b      (common_cone_0),
    .product(middle_product)
  );

  // add and clamp

  assign weight_sum = 12'(side_product) + 12'(other_product) + 12'(middle_product);

  always_ff @(posedge clk) begin
    if (!valid_0) begin
      weight <= 9'd0;
    end else if (center_0 || weight_sum >= 12'd256) begin
      weight <= 9'd256;
    end else begin
      weight <= weight_sum[8:0];
    end
  end

endmodule
