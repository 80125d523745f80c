// Ponderosa-BLR top level
module blr
  import blr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout, so the scan ports have no RTL function.
  assign scan_out = 8'd0;

  // reset synchronizers
  logic core_rst_n;
  logic port_rst_n;
  logic clk_side_rst_n;
  logic reg_side_rst_n;

  blr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  blr_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  blr_reset_sync u_clk_rst_to_reg (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_side_rst_n)
  );

  blr_reset_sync u_reg_rst_to_clk (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_side_rst_n)
  );

  // register port
  logic        req_level;
  logic        req_write;
  logic [5:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] read_data;

  logic        sof_capture;
  logic        out_frame_start;
  logic        drop_valid;
  logic [3:0]  drop_count;
  logic [STATUS_BITS-1:0] status_set;
  logic [8:0]  in_width;
  logic [10:0] in_lines;
  logic [8:0]  out_width;
  logic [10:0] out_lines;
  logic        edge_left;
  logic        edge_right;
  logic [7:0]  depth_gain;

  blr_reg_front u_reg_front (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .clk_side_rst_n (clk_side_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .ack_level      (ack_level),
    .read_data      (read_data),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata)
  );

  blr_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_side_rst_n  (reg_side_rst_n),
    .req_level       (req_level),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .sof_capture     (sof_capture),
    .out_frame_start (out_frame_start),
    .drop_valid      (drop_valid),
    .drop_count      (drop_count),
    .status_set      (status_set),
    .table_first     (table_first),
    .room_up         (pixel_room_up),
    .room_left       (pixel_room_left),
    .room_down       (pixel_room_down),
    .room_right      (pixel_room_right),
    .line_start      (line_start),
    .line_last       (line_last),
    .ack_level       (ack_level),
    .read_data       (read_data),
    .in_width        (in_width),
    .in_lines        (in_lines),
    .out_width       (out_width),
    .out_lines       (out_lines),
    .edge_left       (edge_left),
    .edge_right      (edge_right),
    .depth_gain      (depth_gain)
  );

  // input stage and line writer
  logic        pixel_valid;
  logic [8:0]  pixel_column;
  logic [63:0] pixel_data;
  logic        line_start;
  logic [10:0] line_index;
  logic [3:0]  line_slot;
  logic        line_last;
  logic [PERIOD_BITS-1:0] line_period;
  logic [STATUS_BITS-1:0] input_status;

  blr_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .in_width      (in_width),
    .in_lines      (in_lines),
    .pixel_valid   (pixel_valid),
    .pixel_column  (pixel_column),
    .pixel_data    (pixel_data),
    .line_start    (line_start),
    .line_index    (line_index),
    .line_slot     (line_slot),
    .line_last     (line_last),
    .line_period   (line_period),
    .sof_capture   (sof_capture),
    .status_set    (input_status)
  );

  logic        wr_next_valid;
  logic [2:0]  wr_next_bank;
  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;

  blr_line_writer u_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pixel_valid   (pixel_valid),
    .pixel_column  (pixel_column),
    .pixel_slot    (line_slot),
    .pixel_data    (pixel_data),
    .wr_next_valid (wr_next_valid),
    .wr_next_bank  (wr_next_bank),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  // line timer
  logic        ctr_req;
  logic [8:0]  ctr_x;
  logic [10:0] ctr_y;
  logic [3:0]  ctr_slot;
  logic        out_valid;
  logic        out_user;
  logic        out_last;
  logic        pipe_active;
  logic        period_error;

  blr_line_timer u_timer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .line_start      (line_start),
    .line_index      (line_index),
    .line_slot       (line_slot),
    .line_last       (line_last),
    .line_period     (line_period),
    .out_width       (out_width),
    .ctr_req         (ctr_req),
    .ctr_x           (ctr_x),
    .ctr_y           (ctr_y),
    .ctr_slot        (ctr_slot),
    .out_valid       (out_valid),
    .out_user        (out_user),
    .out_last        (out_last),
    .out_frame_start (out_frame_start),
    .pipe_active     (pipe_active),
    .period_error    (period_error)
  );

  // merge the status events of both sides
  always_comb begin
    status_set = input_status;
    status_set[STATUS_LINE_PERIOD] = input_status[STATUS_LINE_PERIOD] | period_error;
  end

  // kernel builder and centre fetch
  logic [BANKS-1:0]                     center_busy;
  logic                                 fetch_valid;
  logic [2:0]                           fetch_bank;
  logic [BANK_ADDR_BITS-1:0]            fetch_addr;
  logic                                 center_select_valid;
  logic [2:0]                           center_select_bank;
  logic [13:0]                          center_motion;
  logic [WORD_BITS-1:0]                 center_word;
  logic                                 table_first;
  logic [FETCH_TAPS-1:0]                tap_fetch;
  logic [FETCH_TAPS*BANKS-1:0]          tap_bank;
  logic [FETCH_TAPS*BANK_ADDR_BITS-1:0] tap_addr;
  logic [FETCH_TAPS*DIST_BITS-1:0]      tap_dist;
  logic [BANKS*BANK_COUNT_BITS-1:0]     bank_count;
  logic [BANKS*TAP_INDEX_BITS-1:0]      bank_first;
  logic                                 center_lane_load;
  logic [WORD_BITS-1:0]                 center_lane_word;
  logic [9:0]                           center_depth;
  logic [2:0]                           center_extent;
  logic [7:0]                           center_gain;
  logic [2:0]                           pixel_room_up;
  logic [2:0]                           pixel_room_left;
  logic signed [4:0]                    pixel_room_down;
  logic signed [4:0]                    pixel_room_right;

  blr_kernel u_kernel (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ctr_req             (ctr_req),
    .ctr_x               (ctr_x),
    .ctr_y               (ctr_y),
    .ctr_slot            (ctr_slot),
    .out_width           (out_width),
    .out_lines           (out_lines),
    .edge_left           (edge_left),
    .edge_right          (edge_right),
    .depth_gain          (depth_gain),
    .wr_next_valid       (wr_next_valid),
    .wr_next_bank        (wr_next_bank),
    .center_busy         (center_busy),
    .fetch_valid         (fetch_valid),
    .fetch_bank          (fetch_bank),
    .fetch_addr          (fetch_addr),
    .center_select_valid (center_select_valid),
    .center_select_bank  (center_select_bank),
    .center_motion       (center_motion),
    .center_word         (center_word),
    .table_first         (table_first),
    .tap_fetch           (tap_fetch),
    .tap_bank            (tap_bank),
    .tap_addr            (tap_addr),
    .tap_dist            (tap_dist),
    .bank_count          (bank_count),
    .bank_first          (bank_first),
    .center_lane_load    (center_lane_load),
    .center_lane_word    (center_lane_word),
    .center_depth        (center_depth),
    .center_extent       (center_extent),
    .center_gain         (center_gain),
    .pixel_room_up       (pixel_room_up),
    .pixel_room_left     (pixel_room_left),
    .pixel_room_down     (pixel_room_down),
    .pixel_room_right    (pixel_room_right)
  );

  // bank scheduler
  logic [BANKS-1:0]                     grant_valid;
  logic [BANKS*TAP_INDEX_BITS-1:0]      grant_tap;
  logic [FETCH_TAPS*BANK_ADDR_BITS-1:0] grant_addr;
  logic [LANES-1:0]                     lane_select_valid;
  logic [LANES*3-1:0]                   lane_select_bank;
  logic [LANES*DIST_BITS-1:0]           lane_select_dist;

  blr_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .table_first       (table_first),
    .tap_fetch         (tap_fetch),
    .tap_bank          (tap_bank),
    .tap_addr          (tap_addr),
    .tap_dist          (tap_dist),
    .bank_count        (bank_count),
    .bank_first        (bank_first),
    .wr_next_valid     (wr_next_valid),
    .wr_next_bank      (wr_next_bank),
    .center_busy       (center_busy),
    .grant_valid       (grant_valid),
    .grant_tap         (grant_tap),
    .grant_addr        (grant_addr),
    .lane_select_valid (lane_select_valid),
    .lane_select_bank  (lane_select_bank),
    .lane_select_dist  (lane_select_dist),
    .drop_valid        (drop_valid),
    .drop_count        (drop_count)
  );

  // line buffer banks
  logic [BANKS*WORD_BITS-1:0] read_data_bus;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    blr_bank #(
      .BANK (i)
    ) u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .wr_valid    (wr_valid),
      .wr_bank     (wr_bank),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .fetch_valid (fetch_valid),
      .fetch_bank  (fetch_bank),
      .fetch_addr  (fetch_addr),
      .grant_valid (grant_valid[i]),
      .grant_tap   (grant_tap[i*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
      .grant_addr  (grant_addr),
      .read_data   (read_data_bus[i*WORD_BITS +: WORD_BITS])
    );
  end

  // return mux to the lanes
  logic                       tap_first;
  logic [LANES-1:0]           lane_valid;
  logic [LANES*WORD_BITS-1:0] lane_word;
  logic [LANES*DIST_BITS-1:0] lane_dist;

  blr_return_mux u_return (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .active              (pipe_active),
    .read_data           (read_data_bus),
    .lane_select_valid   (lane_select_valid),
    .lane_select_bank    (lane_select_bank),
    .lane_select_dist    (lane_select_dist),
    .center_select_valid (center_select_valid),
    .center_select_bank  (center_select_bank),
    .center_lane_load    (center_lane_load),
    .center_lane_word    (center_lane_word),
    .center_motion       (center_motion),
    .center_word         (center_word),
    .tap_first           (tap_first),
    .lane_valid          (lane_valid),
    .lane_word           (lane_word),
    .lane_dist           (lane_dist)
  );

  // weighting lanes
  // Lane 0's valid alone marks the lane sums, so the other lanes' valids stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*11-1:0] sum_weight;
  logic [LANES*21-1:0] sum_y;
  logic [LANES*21-1:0] sum_cb;
  logic [LANES*21-1:0] sum_cr;
  logic [LANES*21-1:0] sum_key;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    blr_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .active        (pipe_active),
      .tap_first     (tap_first),
      .tap_valid     (lane_valid[j]),
      .tap_word      (lane_word[j*WORD_BITS +: WORD_BITS]),
      .tap_dist      (lane_dist[j*DIST_BITS +: DIST_BITS]),
      .center_depth  (center_depth),
      .center_extent (center_extent),
      .depth_gain    (center_gain),
      .sum_valid     (sum_valid[j]),
      .sum_weight    (sum_weight[j*11 +: 11]),
      .sum_y         (sum_y[j*21 +: 21]),
      .sum_cb        (sum_cb[j*21 +: 21]),
      .sum_cr        (sum_cr[j*21 +: 21]),
      .sum_key       (sum_key[j*21 +: 21])
    );
  end

  // accumulator and normalizer
  logic        total_valid;
  logic [11:0] total_weight;
  logic [21:0] total_y;
  logic [21:0] total_cb;
  logic [21:0] total_cr;
  logic [21:0] total_key;

  blr_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .active       (pipe_active),
    .lane_valid   (sum_valid[0]),
    .lane_weight  (sum_weight),
    .lane_y       (sum_y),
    .lane_cb      (sum_cb),
    .lane_cr      (sum_cr),
    .lane_key     (sum_key),
    .total_valid  (total_valid),
    .total_weight (total_weight),
    .total_y      (total_y),
    .total_cb     (total_cb),
    .total_cr     (total_cr),
    .total_key    (total_key)
  );

  // The output flags come from the line timer, so the normalizer's valid is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       norm_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] norm_y;
  logic [9:0] norm_cb;
  logic [9:0] norm_cr;
  logic [9:0] norm_key;

  blr_normalizer u_normalizer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .active       (pipe_active),
    .total_valid  (total_valid),
    .total_weight (total_weight),
    .total_y      (total_y),
    .total_cb     (total_cb),
    .total_cr     (total_cr),
    .total_key    (total_key),
    .norm_valid   (norm_valid),
    .norm_y       (norm_y),
    .norm_cb      (norm_cb),
    .norm_cr      (norm_cr),
    .norm_key     (norm_key)
  );

  // east port
  blr_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .out_valid     (out_valid),
    .out_user      (out_user),
    .out_last      (out_last),
    .norm_y        (norm_y),
    .norm_cb       (norm_cb),
    .norm_cr       (norm_cr),
    .norm_key      (norm_key),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
