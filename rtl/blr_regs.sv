// Register file
module blr_regs
  import blr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_side_rst_n,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        sof_capture,
  input  logic        out_frame_start,
  input  logic        drop_valid,
  input  logic [3:0]  drop_count,
  input  logic [4:0]  status_set,
  input  logic        table_first,
  input  logic [2:0]  room_up,
  input  logic [2:0]  room_left,
  input  logic signed [4:0] room_down,
  input  logic signed [4:0] room_right,
  input  logic        line_start,
  input  logic        line_last,
  output logic        ack_level,
  output logic [31:0] read_data,
  output logic [8:0]  in_width,
  output logic [10:0] in_lines,
  output logic [8:0]  out_width,
  output logic [10:0] out_lines,
  output logic        edge_left,
  output logic        edge_right,
  output logic [7:0]  depth_gain
);

  logic request;
  logic link_run;
  logic start;
  logic write_start;
  logic settings_write;
  logic settings_enable;
  logic settings_clk;

  logic [8:0] width;
  logic [10:0] lines;
  logic [1:0] edges;
  logic [7:0] gain;
  logic [31:0] drops;
  logic [STATUS_BITS-1:0] status;

  logic [8:0] width_clamped;
  logic [10:0] lines_clamped;
  logic [32:0] drops_sum;
  logic [31:0] frame_drops_word;
  logic [31:0] read_value;

  logic [1:0] frame_edges;
  logic [7:0] frame_gain;

  // synchronize the request level
  blr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (request)
  );

  // The reg_clk reset arrives with an asynchronous assertion. Pass it through two
  // more flops and use it only as a synchronous clear, so a write already enabled
  // completes and no later one starts.
  blr_sync u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_side_rst_n),
    .q     (link_run)
  );

  // start one access per request level
  // ack_idle is the complement of ack_level but clears with it in reset. Every term of start then
  // only falls when rst_n is asserted, so the read gate sees no glitch and read_data holds while
  // the reg_clk side may still take it.
  logic ack_next;
  logic ack_idle;

  assign start = request & ack_idle & link_run;
  assign write_start = start & req_write;
  assign ack_next = link_run & (start | (ack_level & request));

  // acknowledge level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
      ack_idle <= 1'b0;
    end else begin
      ack_level <= ack_next;
      ack_idle <= ~ack_next;
    end
  end

  // clamp written geometry
  always_comb begin
    if (req_wdata[8:0] > 9'(MAX_WIDTH)) begin
      width_clamped = 9'(MAX_WIDTH);
    end else if (req_wdata[8:0] < 9'(MIN_WIDTH)) begin
      width_clamped = 9'(MIN_WIDTH);
    end else begin
      width_clamped = req_wdata[8:0];
    end
  end

  assign lines_clamped = (req_wdata[10:0] < 11'(MIN_LINES)) ? 11'(MIN_LINES) : req_wdata[10:0];

  // gate the live settings clock to write accesses
  assign settings_write = write_start & (req_addr >= REG_WIDTH) & (req_addr <= REG_DEPTH_GAIN);

  // Also open the gate during reset. A reset held from time zero has no edge in a
  // two-state simulation, so the settings would otherwise miss their reset values.
  assign settings_enable = settings_write | ~rst_n;

  blr_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // live settings
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 9'(MAX_WIDTH);
      lines <= 11'(DEFAULT_LINES);
      edges <= 2'b00;
      gain <= 8'(DEFAULT_DEPTH_GAIN);
    end else begin
      if (req_addr == REG_WIDTH) begin
        width <= width_clamped;
      end
      if (req_addr == REG_LINES) begin
        lines <= lines_clamped;
      end
      if (req_addr == REG_EDGES) begin
        edges <= req_wdata[1:0];
      end
      if (req_addr == REG_DEPTH_GAIN) begin
        gain <= req_wdata[7:0];
      end
    end
  end

  // count dropped taps, saturating
  assign drops_sum = {1'b0, drops} + {29'd0, drop_count};

  // gate the drop counter to drops and writes
  logic drops_write;
  logic drops_enable;
  logic drops_clk;

  assign drops_write = write_start & (req_addr == REG_DROPS);
  assign drops_enable = drop_valid | drops_write | ~rst_n;

  blr_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (drops_enable),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  // A drop in the cycle of the clearing write is counted after the clear.
  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (write_start && req_addr == REG_DROPS) begin
      drops <= drop_valid ? {28'd0, drop_count} : 32'd0;
    end else if (drop_valid) begin
      drops <= drops_sum[32] ? '1 : drops_sum[31:0];
    end
  end

  // Keep status sticky and clear it by writing ones. An event in the cycle of
  // the clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write_start && req_addr == REG_STATUS) begin
      status <= (status & ~req_wdata[STATUS_BITS-1:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // drops of the last closed output frame
  blr_frame_drops u_frame_drops (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .table_first (table_first),
    .room_up     (room_up),
    .room_left   (room_left),
    .room_down   (room_down),
    .room_right  (room_right),
    .line_start  (line_start),
    .line_last   (line_last),
    .drop_valid  (drop_valid),
    .drop_count  (drop_count),
    .read_word   (frame_drops_word)
  );

  // select the read value
  always_comb begin
    case (req_addr)
      REG_ID:         read_value = BLOCK_ID;
      REG_WIDTH:      read_value = {23'd0, width};
      REG_LINES:      read_value = {21'd0, lines};
      REG_EDGES:      read_value = {30'd0, edges};
      REG_DEPTH_GAIN: read_value = {24'd0, gain};
      REG_DROPS:      read_value = drops;
      REG_STATUS:     read_value = {{(32 - STATUS_BITS){1'b0}}, status};
      REG_FRAME_DROPS: read_value = frame_drops_word;
      default:        read_value = 32'd0;
    endcase
  end

  // hold the read value for the reg_clk side
  logic read_enable;
  logic read_clk;

  assign read_enable = start & ~req_write;

  blr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (start && !req_write) begin
      read_data <= read_value;
    end
  end

  // capture the frame set at the input start of frame
  logic input_side_enable;
  logic input_side_clk;

  assign input_side_enable = sof_capture | ~rst_n;

  blr_clock_gate u_input_side_gate (
    .clk         (clk),
    .enable      (input_side_enable),
    .test_enable (scan_en),
    .gated_clk   (input_side_clk)
  );

  always_ff @(posedge input_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_width <= 9'(MAX_WIDTH);
      in_lines <= 11'(DEFAULT_LINES);
      frame_edges <= 2'b00;
      frame_gain <= 8'(DEFAULT_DEPTH_GAIN);
    end else if (sof_capture) begin
      in_width <= width;
      in_lines <= lines;
      frame_edges <= edges;
      frame_gain <= gain;
    end
  end

  // Load the output side from the frame set, not from the live settings, so a
  // write during the first seven lines of a frame cannot split it.
  logic output_side_enable;
  logic output_side_clk;

  assign output_side_enable = out_frame_start | ~rst_n;

  blr_clock_gate u_output_side_gate (
    .clk         (clk),
    .enable      (output_side_enable),
    .test_enable (scan_en),
    .gated_clk   (output_side_clk)
  );

  always_ff @(posedge output_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_width <= 9'(MAX_WIDTH);
      out_lines <= 11'(DEFAULT_LINES);
      edge_left <= 1'b0;
      edge_right <= 1'b0;
      depth_gain <= 8'(DEFAULT_DEPTH_GAIN);
    end else if (out_frame_start) begin
      out_width <= in_width;
      out_lines <= in_lines;
      edge_left <= frame_edges[0];
      edge_right <= frame_edges[1];
      depth_gain <= frame_gain;
    end
  end

endmodule
