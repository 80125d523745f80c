// Centre fetch and kernel builder
module blr_kernel
  import blr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  ctr_req,
  input  logic [8:0]                            ctr_x,
  input  logic [10:0]                           ctr_y,
  input  logic [3:0]                            ctr_slot,
  input  logic [8:0]                            out_width,
  input  logic [10:0]                           out_lines,
  input  logic                                  edge_left,
  input  logic                                  edge_right,
  input  logic [7:0]                            depth_gain,
  input  logic                                  wr_next_valid,
  input  logic [2:0]                            wr_next_bank,
  output logic [BANKS-1:0]                      center_busy,
  output logic                                  fetch_valid,
  output logic [2:0]                            fetch_bank,
  output logic [BANK_ADDR_BITS-1:0]             fetch_addr,
  output logic                                  center_select_valid,
  output logic [2:0]                            center_select_bank,
  input  logic [13:0]                           center_motion,
  input  logic [WORD_BITS-1:0]                  center_word,
  output logic                                  table_first,
  output logic [FETCH_TAPS-1:0]                 tap_fetch,
  output logic [FETCH_TAPS*BANKS-1:0]           tap_bank,
  output logic [FETCH_TAPS*BANK_ADDR_BITS-1:0]  tap_addr,
  output logic [FETCH_TAPS*DIST_BITS-1:0]       tap_dist,
  output logic [BANKS*BANK_COUNT_BITS-1:0]      bank_count,
  output logic [BANKS*TAP_INDEX_BITS-1:0]       bank_first,
  output logic                                  center_lane_load,
  output logic [WORD_BITS-1:0]                  center_lane_word,
  output logic [9:0]                            center_depth,
  output logic [2:0]                            center_extent,
  output logic [7:0]                            center_gain,
  output logic [2:0]                            pixel_room_up,
  output logic [2:0]                            pixel_room_left,
  output logic signed [4:0]                     pixel_room_down,
  output logic signed [4:0]                     pixel_room_right
);

  // Unit vector magnitudes by direction base, |ux| and |uy|
  localparam int UNIT_X [5] = '{16, 15, 11, 6, 0};
  localparam int UNIT_Y [5] = '{0, 6, 11, 15, 16};

  // Rounded tap component (coef * length * unit + 256) >> 9 for constant coef and unit
  function automatic logic [2:0] scaled(input int coef, input int unit, input logic [2:0] length);
    return 3'((coef * unit * int'(length) + 256) >>> 9);
  endfunction

  // Request strobes, index n is high in cycle S0-6+n
  logic [9:1] request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= {request[8:1], ctr_req};
    end
  end

  // Locate the centre pixel
  logic [8:0] center_column;
  logic [2:0] center_bank_new;
  logic [BANK_ADDR_BITS-1:0] center_addr_new;
  logic center_conflict;

  assign center_column = ctr_x + 9'(APRON);
  assign center_bank_new = center_column[2:0] + BANK_SKEW[ctr_slot[2:0]];
  assign center_addr_new = {ctr_slot, center_column[8:3]};
  assign center_conflict = wr_next_valid && (wr_next_bank == center_bank_new);

  // Hold the centre fetch one cycle when the writer takes its bank
  logic hold_valid;
  logic [2:0] hold_bank;
  logic [BANK_ADDR_BITS-1:0] hold_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= ctr_req && center_conflict;
    end
  end

  // Gate the centre fetch and pixel registers to requests and held fetches
  logic center_enable;
  logic center_clk;

  assign center_enable = ctr_req | hold_valid;

  blr_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (center_enable),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (ctr_req) begin
      hold_bank <= center_bank_new;
      hold_addr <= center_addr_new;
    end
  end

  // Issue the centre fetch
  logic fetch_now;

  assign fetch_now = ctr_req && !center_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_now || hold_valid;
    end
  end

  always_ff @(posedge center_clk) begin
    if (hold_valid) begin
      fetch_bank <= hold_bank;
      fetch_addr <= hold_addr;
    end else if (ctr_req) begin
      fetch_bank <= center_bank_new;
      fetch_addr <= center_addr_new;
    end
  end

  // Mark the centre bank busy on every request. When the fetch is held, the writer takes that
  // bank in the same cycle, so the mark changes nothing and the conflict test stays off this path.
  always_comb begin
    center_busy = '0;
    if (ctr_req) begin
      center_busy[center_bank_new] = 1'b1;
    end
    if (hold_valid) begin
      center_busy[hold_bank] = 1'b1;
    end
  end

  // Follow the centre word to its read register
  logic select_next_valid;
  logic [2:0] select_next_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_next_valid <= 1'b0;
      center_select_valid <= 1'b0;
    end else begin
      select_next_valid <= fetch_valid;
      center_select_valid <= select_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_next_bank <= fetch_bank;
    center_select_bank <= select_next_bank;
  end

  // Capture the pixel position and its settings
  // The settings are taken with the request, because the output-side copy can change for the
  // next frame while the last pixels of the previous frame are still in the kernel and lanes.
  logic [8:0] pixel_x;
  logic [10:0] pixel_y;
  logic [3:0] pixel_slot;
  logic [8:0] pixel_width;
  logic [10:0] pixel_lines;
  logic pixel_edge_left;
  logic pixel_edge_right;
  logic [7:0] pixel_gain;

  always_ff @(posedge center_clk) begin
    if (ctr_req) begin
      pixel_x <= ctr_x;
      pixel_y <= ctr_y;
      pixel_slot <= ctr_slot;
      pixel_width <= out_width;
      pixel_lines <= out_lines;
      pixel_edge_left <= edge_left;
      pixel_edge_right <= edge_right;
      pixel_gain <= depth_gain;
    end
  end

  // Measure the room around the pixel, clamped to the kernel reach
  logic signed [12:0] lines_below;
  logic signed [10:0] columns_right;
  logic [8:0] pixel_column;

  assign lines_below = $signed({2'b00, pixel_lines}) - 13'sd1 - $signed({2'b00, pixel_y});
  assign columns_right = $signed({2'b00, pixel_width}) - 11'sd1 - $signed({2'b00, pixel_x});
  assign pixel_column = pixel_x + 9'(APRON);

  // Register the geometry for the tap stage
  logic [2:0] room_up;
  logic signed [4:0] room_down;
  logic [2:0] room_left;
  logic signed [4:0] room_right;
  logic left_closed;
  logic right_closed;
  logic [3:0] center_slot;
  logic [2:0] column_low;
  logic [5:0] word_below;
  logic [5:0] word_here;
  logic [5:0] word_above;
  logic checker_odd;
  logic [7:0] stage_gain;
  logic geometry_clk;

  blr_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (request[3]),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (request[3]) begin
      room_up <= (pixel_y > 11'd7) ? 3'd7 : pixel_y[2:0];
      room_down <= (lines_below > 13'sd7) ? 5'sd7 : (lines_below < -13'sd8) ? -5'sd8 : 5'(lines_below);
      room_left <= (pixel_x > 9'd7) ? 3'd7 : pixel_x[2:0];
      room_right <= (columns_right > 11'sd7) ? 5'sd7 : (columns_right < -11'sd8) ? -5'sd8 : 5'(columns_right);
      left_closed <= pixel_edge_left;
      right_closed <= pixel_edge_right;
      stage_gain <= pixel_gain;
      center_slot <= pixel_slot;
      column_low <= pixel_column[2:0];
      word_below <= pixel_column[8:3] - 6'd1;
      word_here <= pixel_column[8:3];
      word_above <= pixel_column[8:3] + 6'd1;
      checker_odd <= pixel_x[0] ^ pixel_y[0];
    end
  end

  // Pass the room of the pixel to the frame drop count
  assign pixel_room_up = room_up;
  assign pixel_room_left = room_left;
  assign pixel_room_down = room_down;
  assign pixel_room_right = room_right;

  // Direction stage. It reads the centre mux ahead of the centre register, because a centre
  // fetch held back by the writer reaches the centre register only in S0-1.
  logic signed [4:0] motion_x;
  logic signed [4:0] motion_y;
  logic [3:0] motion_coc;
  logic [4:0] abs_x;
  logic [4:0] abs_y;
  logic [4:0] base_new;
  logic flip_new;
  logic [2:0] reach_new [5];

  assign motion_x = center_motion[4:0];
  assign motion_y = center_motion[9:5];
  assign motion_coc = center_motion[13:10];
  assign abs_x = motion_x[4] ? 5'(-motion_x) : 5'(motion_x);
  assign abs_y = motion_y[4] ? 5'(-motion_y) : 5'(motion_y);

  // Sort the motion into five direction bases
  logic [7:0] ax_wide;
  logic [7:0] ay_wide;
  logic base0;
  logic base1;
  logic base2;
  logic base3;

  assign ax_wide = {3'd0, abs_x};
  assign ay_wide = {3'd0, abs_y};
  assign base0 = 8'd5 * ay_wide <= ax_wide;
  assign base1 = 8'd3 * ay_wide <= 8'd2 * ax_wide;
  assign base2 = 8'd2 * ay_wide <= 8'd3 * ax_wide;
  assign base3 = ay_wide <= 8'd5 * ax_wide;

  always_comb begin
    base_new = '0;
    if (base0) begin
      base_new[0] = 1'b1;
    end else if (base1) begin
      base_new[1] = 1'b1;
    end else if (base2) begin
      base_new[2] = 1'b1;
    end else if (base3) begin
      base_new[3] = 1'b1;
    end else begin
      base_new[4] = 1'b1;
    end
  end

  assign flip_new = !base0 && base3 && (motion_x[4] != motion_y[4]);

  // Project the motion on every base direction, half length saturated at 7
  always_comb begin
    for (int base = 0; base < 5; base++) begin
      logic [4:0] half;
      half = 5'((10'(UNIT_X[base]) * {5'd0, abs_x} + 10'(UNIT_Y[base]) * {5'd0, abs_y} + 10'd16) >> 5);
      reach_new[base] = (half > 5'd7) ? 3'd7 : half[2:0];
    end
  end

  logic [4:0] base;
  logic flip;
  logic [2:0] reach [5];
  logic [2:0] coc_limited;
  logic direction_clk;

  blr_clock_gate u_direction_gate (
    .clk         (clk),
    .enable      (center_select_valid),
    .test_enable (scan_en),
    .gated_clk   (direction_clk)
  );

  always_ff @(posedge direction_clk) begin
    if (center_select_valid) begin
      base <= base_new;
      flip <= flip_new;
      reach <= reach_new;
      coc_limited <= motion_coc[3] ? 3'd7 : motion_coc[2:0];
    end
  end

  // Semi-axes
  // length_a is the longer of the reach and the limited circle of confusion. The sizes along the
  // motion are formed for both and picked by their compare, which then runs beside the size tables.
  logic [2:0] reach_selected;
  logic reach_longer;
  logic negative_ax;
  logic negative_bx;

  always_comb begin
    reach_selected = '0;
    for (int index = 0; index < 5; index++) begin
      reach_selected |= base[index] ? reach[index] : 3'd0;
    end
  end

  assign reach_longer = reach_selected > coc_limited;
  assign negative_ax = flip;
  assign negative_bx = !flip && (base[1] || base[2] || base[3]);

  // Tap offsets
  logic signed [3:0] offset_x [FETCH_TAPS];
  logic signed [3:0] offset_y [FETCH_TAPS];
  logic [2:0] size_x [FETCH_TAPS];
  logic [2:0] size_y [FETCH_TAPS];
  logic negative_x [FETCH_TAPS];
  logic negative_y [FETCH_TAPS];

  for (genvar p = 0; p < FETCH_TAPS; p++) begin : g_offset
    localparam int TAP = p + 1;
    localparam int COEF = int'(TAP_COEF[TAP]);
    localparam bit AXIS_B = TAP_AXIS[TAP];

    logic tap_negative;
    logic [2:0] reach_x;
    logic [2:0] reach_y;
    logic [2:0] circle_x;
    logic [2:0] circle_y;

    assign tap_negative = (TAP == CHECKER_TAP) ? checker_odd : TAP_NEG[TAP];
    assign negative_x[p] = tap_negative ^ (AXIS_B ? negative_bx : negative_ax);
    assign negative_y[p] = tap_negative;

    // Size the tap for either length
    always_comb begin
      reach_x = '0;
      reach_y = '0;
      circle_x = '0;
      circle_y = '0;
      for (int index = 0; index < 5; index++) begin
        if (base[index]) begin
          reach_x |= scaled(COEF, AXIS_B ? UNIT_Y[index] : UNIT_X[index], reach_selected);
          reach_y |= scaled(COEF, AXIS_B ? UNIT_X[index] : UNIT_Y[index], reach_selected);
          circle_x |= scaled(COEF, AXIS_B ? UNIT_Y[index] : UNIT_X[index], coc_limited);
          circle_y |= scaled(COEF, AXIS_B ? UNIT_X[index] : UNIT_Y[index], coc_limited);
        end
      end
    end

    // Take length_b, the circle of confusion, across the motion
    assign size_x[p] = (!AXIS_B && reach_longer) ? reach_x : circle_x;
    assign size_y[p] = (!AXIS_B && reach_longer) ? reach_y : circle_y;

    assign offset_x[p] = negative_x[p] ? -$signed({1'b0, size_x[p]}) : $signed({1'b0, size_x[p]});
    assign offset_y[p] = negative_y[p] ? -$signed({1'b0, size_y[p]}) : $signed({1'b0, size_y[p]});
  end

  // Bounds of the offsets, and the bank of the centre column on each line below and above
  // The signs of the offsets come from the direction registers, so the tests and the bank below
  // take the sizes and do not wait for the negated offsets.
  logic signed [5:0] line_low;
  logic signed [5:0] line_high;
  logic signed [5:0] column_low_bound;
  logic signed [5:0] column_high_bound;
  logic [2:0] bank_below [8];
  logic [2:0] bank_above [8];

  assign line_low = -$signed({3'b000, room_up});
  assign line_high = 6'(room_down);
  assign column_low_bound = left_closed ? -$signed({3'b000, room_left}) : -6'sd8;
  assign column_high_bound = right_closed ? 6'(room_right) : 6'sd7;

  always_comb begin
    for (int lines = 0; lines < 8; lines++) begin
      bank_below[lines] = column_low + BANK_SKEW[3'(center_slot[2:0] + 3'(lines))];
    end
    for (int lines = 0; lines < 8; lines++) begin
      bank_above[lines] = bank_below[(8 - lines) % 8];
    end
  end

  // Test low <= offset <= high on the size and sign of the offset
  function automatic logic offset_within(input logic negative, input logic [2:0] size,
                                         input logic signed [5:0] low, input logic signed [5:0] high);
    logic signed [5:0] magnitude;
    magnitude = $signed({3'b000, size});
    if (negative) begin
      return (magnitude <= -low) && (magnitude >= -high);
    end
    return (magnitude >= low) && (magnitude <= high);
  endfunction

  // Compare two offsets on their sizes and signs. Offsets of opposite signs meet only at zero.
  function automatic logic same_offset(input logic negative_a, input logic [2:0] size_a,
                                       input logic negative_b, input logic [2:0] size_b);
    if (negative_a == negative_b) begin
      return size_a == size_b;
    end
    return (size_a == 3'd0) && (size_b == 3'd0);
  endfunction

  // Tap tests, bank, address and distance
  logic [FETCH_TAPS-1:0] fetch_new;
  logic [BANKS-1:0] bank_new [FETCH_TAPS];
  logic [BANK_ADDR_BITS-1:0] addr_new [FETCH_TAPS];
  logic [DIST_BITS-1:0] dist_new [FETCH_TAPS];

  for (genvar p = 0; p < FETCH_TAPS; p++) begin : g_test
    logic duplicate;
    logic line_ok;
    logic column_ok;
    logic [2:0] row_bank;
    logic [2:0] bank;
    logic [3:0] slot;
    logic signed [4:0] column_sum;
    logic [5:0] word;

    // Drop repeats of the centre or of an earlier tap
    always_comb begin
      duplicate = (size_x[p] == 3'd0) && (size_y[p] == 3'd0);
      for (int q = 0; q < p; q++) begin
        duplicate |= same_offset(negative_x[p], size_x[p], negative_x[q], size_x[q])
                  && same_offset(negative_y[p], size_y[p], negative_y[q], size_y[q]);
      end
    end

    // Keep taps inside the frame and the picture
    assign line_ok = offset_within(negative_y[p], size_y[p], line_low, line_high);
    assign column_ok = offset_within(negative_x[p], size_x[p], column_low_bound, column_high_bound);
    assign fetch_new[p] = !duplicate && line_ok && column_ok;

    // Map the tap onto its bank, the bank of its line moved by the column offset
    assign row_bank = negative_y[p] ? bank_above[size_y[p]] : bank_below[size_y[p]];
    assign bank = negative_x[p] ? row_bank - size_x[p] : row_bank + size_x[p];

    always_comb begin
      bank_new[p] = '0;
      bank_new[p][bank] = 1'b1;
    end

    // Step to the neighbouring word when the offset crosses a word boundary
    assign slot = center_slot + 4'(offset_y[p]);
    assign column_sum = $signed({2'b00, column_low}) + 5'(offset_x[p]);

    always_comb begin
      if (column_sum < 0) begin
        word = word_below;
      end else if (column_sum > 5'sd7) begin
        word = word_above;
      end else begin
        word = word_here;
      end
    end

    assign addr_new[p] = {slot, word};
    assign dist_new[p] = (size_x[p] > size_y[p]) ? size_x[p] : size_y[p];
  end

  // Count fetched taps per bank and find the lowest
  // The count is written as a sum of single bits, which synthesis builds as an adder tree, because
  // a chain of conditional increments put one stage per tap after the last tap test.
  logic [BANK_COUNT_BITS-1:0] count_new [BANKS];
  logic [TAP_INDEX_BITS-1:0] first_new [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count_new[b] = '0;
      for (int p = 0; p < FETCH_TAPS; p++) begin
        count_new[b] = count_new[b] + BANK_COUNT_BITS'(fetch_new[p] && bank_new[p][b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_new[b] = '0;
      for (int p = FETCH_TAPS - 1; p >= 0; p--) begin
        if (fetch_new[p] && bank_new[p][b]) begin
          first_new[b] = TAP_INDEX_BITS'(p);
        end
      end
    end
  end

  // Load the tap table for the scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_first <= 1'b0;
    end else begin
      table_first <= request[5];
    end
  end

  // Load the fetch mask, counts and first taps every cycle, because the scheduler reads them in S0 alone
  always_ff @(posedge clk) begin
    tap_fetch <= fetch_new;
    for (int b = 0; b < BANKS; b++) begin
      bank_count[b*BANK_COUNT_BITS +: BANK_COUNT_BITS] <= count_new[b];
      bank_first[b*TAP_INDEX_BITS +: TAP_INDEX_BITS] <= first_new[b];
    end
  end

  // Gate the tap banks to the table load
  logic table_clk;

  blr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (request[5]),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (request[5]) begin
      for (int p = 0; p < FETCH_TAPS; p++) begin
        tap_bank[p*BANKS +: BANKS] <= bank_new[p];
      end
    end
  end

  // Load addresses and distances a cycle later, so they stay valid up to the last grant's macro
  // cycle in S0+3. The stage inputs hold until the next pixel loads them at the end of S0.
  // The centre word for lane 0 loads in the same cycle and shares their gate.
  logic tap_clk;

  blr_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (request[6]),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (request[6]) begin
      for (int p = 0; p < FETCH_TAPS; p++) begin
        tap_addr[p*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= addr_new[p];
        tap_dist[p*DIST_BITS +: DIST_BITS] <= dist_new[p];
      end
    end
  end

  // Carry the centre word and the gain to lane 0
  logic [7:0] lane_gain;

  always_ff @(posedge tap_clk) begin
    if (request[6]) begin
      center_lane_word <= center_word;
      lane_gain <= stage_gain;
    end
  end

  assign center_lane_load = request[9];

  // Form the centre depth and extent for the lanes
  logic signed [4:0] lane_vx;
  logic signed [4:0] lane_vy;
  logic [4:0] lane_abs_x;
  logic [4:0] lane_abs_y;
  logic [4:0] lane_speed;
  logic [3:0] lane_half;
  logic [3:0] lane_coc;
  logic [3:0] lane_extent;

  assign lane_vx = center_lane_word[VX_LSB +: 5];
  assign lane_vy = center_lane_word[VY_LSB +: 5];
  assign lane_coc = center_lane_word[COC_LSB +: 4];
  assign lane_abs_x = lane_vx[4] ? 5'(-lane_vx) : 5'(lane_vx);
  assign lane_abs_y = lane_vy[4] ? 5'(-lane_vy) : 5'(lane_vy);
  assign lane_speed = (lane_abs_x > lane_abs_y) ? lane_abs_x : lane_abs_y;
  assign lane_half = 4'((6'(lane_speed) + 6'd1) >> 1);
  assign lane_extent = (lane_coc > lane_half) ? lane_coc : lane_half;

  // Gate the lane centre registers to the lane load
  logic center_lane_clk;

  blr_clock_gate u_center_lane_gate (
    .clk         (clk),
    .enable      (request[9]),
    .test_enable (scan_en),
    .gated_clk   (center_lane_clk)
  );

  always_ff @(posedge center_lane_clk) begin
    if (request[9]) begin
      center_depth <= center_lane_word[DEPTH_LSB +: 10];
      center_extent <= (lane_extent > 4'd7) ? 3'd7 : lane_extent[2:0];
      center_gain <= lane_gain;
    end
  end

endmodule
