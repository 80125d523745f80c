
diff --git a/design.json b/design.json
index e5536bb..ae7fc7c 100644
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/blr_normalizer.sv",
     "rtl/blr_output.sv",
     "rtl/blr_reg_front.sv",
+    "rtl/blr_frame_drops.sv",
     "rtl/blr_regs.sv",
     "rtl/blr.sv"
   ],
diff --git a/rtl/blr.sv b/rtl/blr.sv
index 47acc7b..a98dfcc 100644
--- a/rtl/blr.sv
+++ b/rtl/blr.sv
@@ -122,6 +122,13 @@ module blr
     .drop_valid      (drop_valid),
     .drop_count      (drop_count),
     .status_set      (status_set),
+    .table_first     (table_first),
+    .room_up         (pixel_room_up),
+    .room_left       (pixel_room_left),
+    .room_down       (pixel_room_down),
+    .room_right      (pixel_room_right),
+    .line_start      (line_start),
+    .line_last       (line_last),
     .ack_level       (ack_level),
     .read_data       (read_data),
     .in_width        (in_width),
@@ -246,6 +253,10 @@ module blr
   logic [9:0]                           center_depth;
   logic [2:0]                           center_extent;
   logic [7:0]                           center_gain;
+  logic [2:0]                           pixel_room_up;
+  logic [2:0]                           pixel_room_left;
+  logic signed [4:0]                    pixel_room_down;
+  logic signed [4:0]                    pixel_room_right;
 
   blr_kernel u_kernel (
     .clk                 (clk),
@@ -280,7 +291,11 @@ module blr
     .center_lane_word    (center_lane_word),
     .center_depth        (center_depth),
     .center_extent       (center_extent),
-    .center_gain         (center_gain)
+    .center_gain         (center_gain),
+    .pixel_room_up       (pixel_room_up),
+    .pixel_room_left     (pixel_room_left),
+    .pixel_room_down     (pixel_room_down),
+    .pixel_room_right    (pixel_room_right)
   );
 
   // bank scheduler
diff --git a/rtl/blr_frame_drops.sv b/rtl/blr_frame_drops.sv
new file mode 100644
index 0000000..0acfd65
--- /dev/null
+++ b/rtl/blr_frame_drops.sv
@@ -0,0 +1,151 @@
+// Drops per output frame
+module blr_frame_drops (
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              table_first,
+  input  logic [2:0]        room_up,
+  input  logic [2:0]        room_left,
+  input  logic signed [4:0] room_down,
+  input  logic signed [4:0] room_right,
+  input  logic              line_start,
+  input  logic              line_last,
+  input  logic              drop_valid,
+  input  logic [3:0]        drop_count,
+  output logic [31:0]       read_word
+);
+
+  typedef enum logic [1:0] {
+    PIXEL_OTHER  = 2'd0,
+    PIXEL_COLUMN = 2'd1,
+    PIXEL_FIRST  = 2'd2,
+    PIXEL_LAST   = 2'd3
+  } pixel_kind_t;
+
+  pixel_kind_t pixel_kind;
+  pixel_kind_t pixel_kind_late;
+  pixel_kind_t pixel_kind_now;
+  logic tail_armed;
+  logic tail_pending;
+  logic frame_closed;
+  logic [23:0] running_count;
+  logic [23:0] frame_drops;
+  logic [7:0] frame_number;
+
+  logic tail_set;
+  logic column_event;
+  logic first_event;
+  logic last_event;
+  logic [4:0] low_sum;
+  logic [9:0] middle_next;
+  logic [9:0] high_next;
+  logic middle_carry;
+  logic high_carry;
+  logic [23:0] running_sum;
+
+  // classify the pixel of the table cycle
+  // The room registers hold the pixel of the table cycle until the next pixel's table cycle, three
+  // or more cycles later. The drops of the pixel come four cycles after its table cycle, so the
+  // class passes one more register.
+  always_comb begin
+    if ((room_down == 5'sd0) && (room_right == 5'sd0)) begin
+      pixel_kind_now = PIXEL_LAST;
+    end else if ((room_up == 3'd0) && (room_left == 3'd0)) begin
+      pixel_kind_now = PIXEL_FIRST;
+    end else if (room_left == 3'd0) begin
+      pixel_kind_now = PIXEL_COLUMN;
+    end else begin
+      pixel_kind_now = PIXEL_OTHER;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pixel_kind <= PIXEL_OTHER;
+    end else if (table_first) begin
+      pixel_kind <= pixel_kind_now;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pixel_kind_late <= PIXEL_OTHER;
+    end else begin
+      pixel_kind_late <= pixel_kind;
+    end
+  end
+
+  // events in the cycle of a pixel's drops
+  assign first_event = drop_valid && (pixel_kind_late == PIXEL_FIRST);
+  assign column_event = drop_valid && (pixel_kind_late == PIXEL_COLUMN);
+  assign last_event = drop_valid && (pixel_kind_late == PIXEL_LAST) && tail_pending;
+
+  // follow the last input line of the frame
+  // The start of input line H - 1 arms the frame's last output line, which takes effect at the next
+  // pixel 0 of any output line. A line already running then, such as a late last line of the
+  // frame before, cannot close the frame. In an 8-line frame that pixel is the frame's own first
+  // pixel, which otherwise clears what the frame before left pending.
+  assign tail_set = line_start && line_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tail_armed <= 1'b0;
+    end else if (tail_set) begin
+      tail_armed <= 1'b1;
+    end else if (first_event || column_event) begin
+      tail_armed <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tail_pending <= 1'b0;
+    end else if (first_event) begin
+      tail_pending <= tail_armed;
+    end else if (column_event && tail_armed) begin
+      tail_pending <= 1'b1;
+    end else if (last_event) begin
+      tail_pending <= 1'b0;
+    end
+  end
+
+  // count the drops and close each frame once
+  // A frame closed at its last pixel is not closed again by the next frame's first pixel, whose
+  // drops then start the new count.
+  // Add the drops to the low four bits, and select each upper part, incremented or not, by its
+  // carry. A 24-bit ripple adder takes 7.5 ns at the slow corner.
+  assign low_sum = {1'b0, running_count[3:0]} + {1'b0, drop_count};
+  assign middle_next = running_count[13:4] + 10'd1;
+  assign high_next = running_count[23:14] + 10'd1;
+  assign middle_carry = low_sum[4];
+  assign high_carry = low_sum[4] && (&running_count[13:4]);
+  assign running_sum = {high_carry ? high_next : running_count[23:14],
+                        middle_carry ? middle_next : running_count[13:4],
+                        low_sum[3:0]};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running_count <= '0;
+      frame_drops <= '0;
+      frame_number <= '0;
+      frame_closed <= 1'b1;
+    end else if (last_event && !frame_closed) begin
+      running_count <= '0;
+      frame_drops <= running_sum;
+      frame_number <= frame_number + 8'd1;
+      frame_closed <= 1'b1;
+    end else if (first_event && !frame_closed) begin
+      running_count <= 24'(drop_count);
+      frame_drops <= running_count;
+      frame_number <= frame_number + 8'd1;
+      frame_closed <= 1'b0;
+    end else if (first_event) begin
+      running_count <= running_sum;
+      frame_closed <= 1'b0;
+    end else if (drop_valid) begin
+      running_count <= running_sum;
+    end
+  end
+
+  assign read_word = {frame_number, frame_drops};
+
+endmodule
diff --git a/rtl/blr_kernel.sv b/rtl/blr_kernel.sv
index 087cb14..d36f16a 100644
--- a/rtl/blr_kernel.sv
+++ b/rtl/blr_kernel.sv
@@ -34,7 +34,11 @@ module blr_kernel
   output logic [WORD_BITS-1:0]                  center_lane_word,
   output logic [9:0]                            center_depth,
   output logic [2:0]                            center_extent,
-  output logic [7:0]                            center_gain
+  output logic [7:0]                            center_gain,
+  output logic [2:0]                            pixel_room_up,
+  output logic [2:0]                            pixel_room_left,
+  output logic signed [4:0]                     pixel_room_down,
+  output logic signed [4:0]                     pixel_room_right
 );
 
   // Unit vector magnitudes by direction base, |ux| and |uy|
@@ -209,6 +213,12 @@ module blr_kernel
     end
   end
 
+  // Pass the room of the pixel to the frame drop count
+  assign pixel_room_up = room_up;
+  assign pixel_room_left = room_left;
+  assign pixel_room_down = room_down;
+  assign pixel_room_right = room_right;
+
   // Direction stage. It reads the centre mux ahead of the centre register, because a centre
   // fetch held back by the writer reaches the centre register only in S0-1.
   logic signed [4:0] motion_x;
diff --git a/rtl/blr_pkg.sv b/rtl/blr_pkg.sv
index 2c46a32..f8cac98 100644
--- a/rtl/blr_pkg.sv
+++ b/rtl/blr_pkg.sv
@@ -82,6 +82,7 @@ package blr_pkg;
   localparam logic [5:0] REG_DEPTH_GAIN = 6'h04;
   localparam logic [5:0] REG_DROPS = 6'h05;
   localparam logic [5:0] REG_STATUS = 6'h06;
+  localparam logic [5:0] REG_FRAME_DROPS = 6'h07;
 
   // STATUS bits
   localparam int STATUS_BITS = 5;
diff --git a/rtl/blr_regs.sv b/rtl/blr_regs.sv
index 1a0c984..0e7a02a 100644
--- a/rtl/blr_regs.sv
+++ b/rtl/blr_regs.sv
@@ -15,6 +15,13 @@ module blr_regs
   input  logic        drop_valid,
   input  logic [3:0]  drop_count,
   input  logic [4:0]  status_set,
+  input  logic        table_first,
+  input  logic [2:0]  room_up,
+  input  logic [2:0]  room_left,
+  input  logic signed [4:0] room_down,
+  input  logic signed [4:0] room_right,
+  input  logic        line_start,
+  input  logic        line_last,
   output logic        ack_level,
   output logic [31:0] read_data,
   output logic [8:0]  in_width,
@@ -44,6 +51,7 @@ module blr_regs
   logic [8:0] width_clamped;
   logic [10:0] lines_clamped;
   logic [32:0] drops_sum;
+  logic [31:0] frame_drops_word;
   logic [31:0] read_value;
 
   logic [1:0] frame_edges;
@@ -156,6 +164,22 @@ module blr_regs
     end
   end
 
+  // drops of the last closed output frame
+  blr_frame_drops u_frame_drops (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .table_first (table_first),
+    .room_up     (room_up),
+    .room_left   (room_left),
+    .room_down   (room_down),
+    .room_right  (room_right),
+    .line_start  (line_start),
+    .line_last   (line_last),
+    .drop_valid  (drop_valid),
+    .drop_count  (drop_count),
+    .read_word   (frame_drops_word)
+  );
+
   // select the read value
   always_comb begin
     case (req_addr)
@@ -166,6 +190,7 @@ module blr_regs
       REG_DEPTH_GAIN: read_value = {24'd0, gain};
       REG_DROPS:      read_value = drops;
       REG_STATUS:     read_value = {{(32 - STATUS_BITS){1'b0}}, status};
+      REG_FRAME_DROPS: read_value = frame_drops_word;
       default:        read_value = 32'd0;
     endcase
   end
