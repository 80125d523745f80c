// Drops per output frame
module blr_frame_drops (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              table_first,
  input  logic [2:0]        room_up,
  input  logic [2:0]        room_left,
  input  logic signed [4:0] room_down,
  input  logic signed [4:0] room_right,
  input  logic              line_start,
  input  logic              line_last,
  input  logic              drop_valid,
  input  logic [3:0]        drop_count,
  output logic [31:0]       read_word
);

  typedef enum logic [1:0] {
    PIXEL_OTHER  = 2'd0,
    PIXEL_COLUMN = 2'd1,
    PIXEL_FIRST  = 2'd2,
    PIXEL_LAST   = 2'd3
  } pixel_kind_t;

  pixel_kind_t pixel_kind;
  pixel_kind_t pixel_kind_late;
  pixel_kind_t pixel_kind_now;
  logic tail_armed;
  logic tail_pending;
  logic frame_closed;
  logic [23:0] running_count;
  logic [23:0] frame_drops;
  logic [7:0] frame_number;

  logic tail_set;
  logic column_event;
  logic first_event;
  logic last_event;
  logic [4:0] low_sum;
  logic [9:0] middle_next;
  logic [9:0] high_next;
  logic middle_carry;
  logic high_carry;
  logic [23:0] running_sum;

  // classify the pixel of the table cycle
  // The room registers hold the pixel of the table cycle until the next pixel's table cycle, three
  // or more cycles later. The drops of the pixel come four cycles after its table cycle, so the
  // class passes one more register.
  always_comb begin
    if ((room_down == 5'sd0) && (room_right == 5'sd0)) begin
      pixel_kind_now = PIXEL_LAST;
    end else if ((room_up == 3'd0) && (room_left == 3'd0)) begin
      pixel_kind_now = PIXEL_FIRST;
    end else if (room_left == 3'd0) begin
      pixel_kind_now = PIXEL_COLUMN;
    end else begin
      pixel_kind_now = PIXEL_OTHER;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_kind <= PIXEL_OTHER;
    end else if (table_first) begin
      pixel_kind <= pixel_kind_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_kind_late <= PIXEL_OTHER;
    end else begin
      pixel_kind_late <= pixel_kind;
    end
  end

  // events in the cycle of a pixel's drops
  assign first_event = drop_valid && (pixel_kind_late == PIXEL_FIRST);
  assign column_event = drop_valid && (pixel_kind_late == PIXEL_COLUMN);
  assign last_event = drop_valid && (pixel_kind_late == PIXEL_LAST) && tail_pending;

  // follow the last input line of the frame
  // The start of input line H - 1 arms the frame's last output line, which takes effect at the next
  // pixel 0 of an output line launched after it. The arm waits the 11 cycles from a launch to the
  // drops of its pixel 0, so a line launched before it, such as a late last line of the frame
  // before, cannot take it. In an 8-line frame that pixel is the frame's own first pixel, which
  // otherwise clears what the frame before left pending.
  localparam int ARM_DELAY = 11;

  logic [ARM_DELAY:1] arm_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_stage <= '0;
    end else begin
      arm_stage <= {arm_stage[ARM_DELAY-1:1], line_start & line_last};
    end
  end

  assign tail_set = arm_stage[ARM_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_armed <= 1'b0;
    end else if (tail_set) begin
      tail_armed <= 1'b1;
    end else if (first_event || column_event) begin
      tail_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (first_event) begin
      tail_pending <= tail_armed;
    end else if (column_event && tail_armed) begin
      tail_pending <= 1'b1;
    end else if (last_event) begin
      tail_pending <= 1'b0;
    end
  end

  // count the drops and close each frame once
  // A frame closed at its last pixel is not closed again by the next frame's first pixel, whose
  // drops then start the new count.
  // Add the drops to the low four bits, and select each upper part, incremented or not, by its
  // carry. A 24-bit ripple adder takes 7.5 ns at the slow corner.
  assign low_sum = {1'b0, running_count[3:0]} + {1'b0, drop_count};
  assign middle_next = running_count[13:4] + 10'd1;
  assign high_next = running_count[23:14] + 10'd1;
  assign middle_carry = low_sum[4];
  assign high_carry = low_sum[4] && (&running_count[13:4]);
  assign running_sum = {high_carry ? high_next : running_count[23:14],
                        middle_carry ? middle_next : running_count[13:4],
                        low_sum[3:0]};

  // gate the running count to drop cycles
  logic count_enable;
  logic count_clk;

  assign count_enable = drop_valid | ~rst_n;

  blr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_count <= '0;
      frame_closed <= 1'b1;
    end else if (last_event && !frame_closed) begin
      running_count <= '0;
      frame_closed <= 1'b1;
    end else if (first_event && !frame_closed) begin
      running_count <= 24'(drop_count);
      frame_closed <= 1'b0;
    end else if (first_event) begin
      running_count <= running_sum;
      frame_closed <= 1'b0;
    end else if (drop_valid) begin
      running_count <= running_sum;
    end
  end

  // gate the closed frame's record to closing events
  logic frame_enable;
  logic frame_clk;

  assign frame_enable = ((last_event | first_event) & ~frame_closed) | ~rst_n;

  blr_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_drops <= '0;
      frame_number <= '0;
    end else if (last_event && !frame_closed) begin
      frame_drops <= running_sum;
      frame_number <= frame_number + 8'd1;
    end else if (first_event && !frame_closed) begin
      frame_drops <= running_count;
      frame_number <= frame_number + 8'd1;
    end
  end

  assign read_word = {frame_number, frame_drops};

endmodule
