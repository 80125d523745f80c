// Output line timer
module blr_line_timer
  import blr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_start,
  input  logic [10:0] line_index,
  input  logic [3:0]  line_slot,
  input  logic        line_last,
  input  logic [PERIOD_BITS-1:0] line_period,
  input  logic [8:0]  out_width,

  output logic        ctr_req,
  output logic [8:0]  ctr_x,
  output logic [10:0] ctr_y,
  output logic [3:0]  ctr_slot,

  output logic        out_valid,
  output logic        out_user,
  output logic        out_last,

  output logic        out_frame_start,
  output logic        pipe_active,
  output logic        period_error
);

  // The line start strobe comes one cycle after T(n); the launch decision is
  // made the cycle before the first request at S0(0) - FETCH_LEAD.
  localparam int LAUNCH_DELAY = GRANT_OFFSET - FETCH_LEAD - 2;
  localparam int OUT_DELAY    = LATENCY - GRANT_OFFSET - 1 + FETCH_LEAD;
  // Keep the pipeline clocks running until 20 cycles after the last slot.
  localparam int HOLD_CYCLES  = FETCH_LEAD + 2 + 20 + 1;
  localparam int TAIL_LINES   = APRON;
  localparam int HISTORY      = TAIL_LINES - 1;
  localparam int COUNT_BITS   = PERIOD_BITS + 1;

  // anchor lines, delayed by a fixed number of cycles
  logic anchor_strobe;
  logic first_strobe;
  logic [LAUNCH_DELAY:1] anchor_stage;
  logic [LAUNCH_DELAY:1] first_stage;
  logic [3:0]  first_slot;
  logic [10:0] anchor_y;
  logic [3:0]  anchor_slot;

  assign anchor_strobe = line_start & (line_index >= 11'(APRON));
  assign first_strobe  = line_start & (line_index == 11'(APRON));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_stage <= '0;
      first_stage  <= '0;
    end else begin
      anchor_stage <= {anchor_stage[LAUNCH_DELAY-1:1], anchor_strobe};
      first_stage  <= {first_stage[LAUNCH_DELAY-1:1], first_strobe};
    end
  end

  // slot of output line 0, taken when input line 7 starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= 4'd0;
    end else if (first_strobe) begin
      first_slot <= line_slot - 4'(APRON);
    end
  end

  logic        anchor_due;
  logic        anchor_first;
  logic        anchor_soon;
  logic [10:0] anchor_launch_y;
  logic [3:0]  anchor_launch_slot;

  assign anchor_due         = anchor_stage[LAUNCH_DELAY];
  assign anchor_first       = first_stage[LAUNCH_DELAY];
  assign anchor_soon        = anchor_stage[LAUNCH_DELAY-1] | anchor_stage[LAUNCH_DELAY-2];
  assign anchor_launch_y    = anchor_first ? 11'd0 : anchor_y + 11'd1;
  assign anchor_launch_slot = anchor_first ? first_slot : anchor_slot + 4'd1;

  // gate the anchor registers to anchor lines
  logic anchor_enable;
  logic anchor_clk;

  assign anchor_enable = anchor_due | ~rst_n;

  blr_clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (anchor_enable),
    .test_enable (scan_en),
    .gated_clk   (anchor_clk)
  );

  // line and slot of the latest anchor line
  always_ff @(posedge anchor_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_y    <= 11'd0;
      anchor_slot <= 4'd0;
    end else if (anchor_due) begin
      anchor_y    <= anchor_launch_y;
      anchor_slot <= anchor_launch_slot;
    end
  end

  // periods of the latest stored lines
  logic [PERIOD_BITS-1:0] history [HISTORY];
  logic history_clk;

  blr_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (line_start) begin
      history[0] <= line_period;
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // last seven lines, each at the earlier of its replayed time and the next frame's line
  // The replay paces the lines by the periods of lines H-8 .. H-2. A line start of the next
  // frame claims the tail line of its own index when that line's replay is due later, and
  // launches it after the anchor delay, as an anchor line would be.
  logic [2:0]  tail_left;
  logic [2:0]  tail_sent;
  logic [COUNT_BITS-1:0] tail_count;
  logic [PERIOD_BITS-1:0] tail_queue [HISTORY];
  logic [10:0] tail_y;
  logic [3:0]  tail_slot;
  logic [4:0]  force_wait;
  logic [3:0]  tail_order;
  logic        tail_start;
  logic        replay_due;
  logic        replay_launch;
  logic        force_due;
  logic        claim;
  logic        tail_due;
  logic        tail_soon;

  // tail_order is 7 while the replay is at the next line to launch, and more once lines ran ahead
  assign tail_order    = {1'b0, tail_left} + {1'b0, tail_sent};
  assign tail_start    = line_start & line_last;
  assign replay_due    = (tail_left != 3'd0) & (tail_count == '0);
  assign replay_launch = replay_due & (tail_order == 4'd7) & (force_wait == 5'd0);
  assign force_due     = force_wait == 5'd1;
  assign tail_due      = replay_launch | force_due;

  assign claim = line_start & ~line_last & (tail_left != 3'd0) & (tail_sent != 3'd7)
               & (force_wait == 5'd0) & (line_index == {8'd0, tail_sent})
               & ((tail_order > 4'd7) | (tail_count > COUNT_BITS'(LAUNCH_DELAY)));

  // With a queued period of 2 the next replayed line is due two cycles after this one.
  assign tail_soon = (force_wait == 5'd2) | (force_wait == 5'd3)
                   | ((tail_left != 3'd0) & (force_wait == 5'd0) & (tail_order == 4'd7)
                   &  ((tail_count == COUNT_BITS'(1)) | (tail_count == COUNT_BITS'(2))))
                   | ((tail_left != 3'd0) & (force_wait == 5'd0) & ~claim
                   &  (tail_count == '0) & (tail_left != 3'd1) & (tail_queue[0] == PERIOD_BITS'(2))
                   &  ((tail_order == 4'd7) | (tail_order == 4'd8)));

  // gate the tail counters to the last lines of a frame
  logic tail_enable;
  logic tail_clk;

  assign tail_enable = tail_start | (tail_left != 3'd0) | (force_wait != 5'd0) | ~rst_n;

  blr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_left  <= 3'd0;
      tail_count <= '0;
    end else if (tail_start) begin
      tail_left  <= 3'(TAIL_LINES);
      tail_count <= {1'b0, history[HISTORY-1]} + COUNT_BITS'(LAUNCH_DELAY - 1);
    end else if (replay_due) begin
      tail_left  <= tail_left - 3'd1;
      tail_count <= {1'b0, tail_queue[0]} - COUNT_BITS'(1);
    end else if (tail_left != 3'd0) begin
      tail_count <= tail_count - COUNT_BITS'(1);
    end
  end

  // line and slot of the next tail line to launch, and the claimed launch
  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_sent  <= 3'd0;
      tail_y     <= 11'd0;
      tail_slot  <= 4'd0;
      force_wait <= 5'd0;
    end else if (tail_start) begin
      tail_sent  <= 3'd0;
      tail_y     <= line_index - 11'(TAIL_LINES - 1);
      tail_slot  <= line_slot - 4'(TAIL_LINES - 1);
      force_wait <= 5'd0;
    end else begin
      if (tail_due) begin
        tail_sent <= tail_sent + 3'd1;
        tail_y    <= tail_y + 11'd1;
        tail_slot <= tail_slot + 4'd1;
      end
      if (claim) begin
        force_wait <= 5'(LAUNCH_DELAY);
      end else if (force_wait != 5'd0) begin
        force_wait <= force_wait - 5'd1;
      end
    end
  end

  // queue the periods that space the remaining replayed lines
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = tail_start | replay_due;

  blr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (tail_start) begin
      for (int i = 0; i < HISTORY - 1; i++) begin
        tail_queue[i] <= history[HISTORY-2-i];
      end
      tail_queue[HISTORY-1] <= line_period;
    end else if (replay_due) begin
      for (int i = 0; i < HISTORY - 1; i++) begin
        tail_queue[i] <= tail_queue[i+1];
      end
    end
  end

  // launch of the next output line
  // An anchor line due together with a tail line belongs to the later frame and wins.
  logic        launch;
  logic        soon;
  logic [10:0] launch_y;
  logic [3:0]  launch_slot;
  logic        launch_user;

  assign launch      = anchor_due | tail_due;
  assign soon        = anchor_soon | tail_soon;
  assign launch_y    = anchor_due ? anchor_launch_y : tail_y;
  assign launch_slot = anchor_due ? anchor_launch_slot : tail_slot;
  assign launch_user = anchor_due & anchor_first;

  // slot pacing
  // A pixel is issued only when no line starts within its three slot cycles, so the
  // slots of two lines never overlap. The line losing that pixel stops and sets LINE_PERIOD.
  logic       running;
  logic [1:0] phase;
  logic       pixel_user;
  logic       pixel_last;
  logic       step;
  logic       issue;
  logic       cut;
  logic [8:0] x_next;
  logic [8:0] width_last;

  assign step       = running & (phase == 2'd2) & ~pixel_last;
  assign issue      = launch ? ~soon : step & ~soon;
  assign cut        = launch ? (running & ~pixel_last) | soon | (anchor_due & tail_due) : step & soon;
  assign x_next     = ctr_x + 9'd1;
  assign width_last = out_width - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= 2'd0;
      ctr_req <= 1'b0;
    end else begin
      ctr_req <= issue;

      if (launch) begin
        running <= ~soon;
        phase   <= 2'd0;
      end else if (step && !soon) begin
        phase   <= 2'd0;
      end else if (running && phase == 2'd2) begin
        running <= 1'b0;
      end else if (running) begin
        phase <= phase + 2'd1;
      end
    end
  end

  // gate the pixel position to launches and steps
  logic pixel_enable;
  logic pixel_clk;

  assign pixel_enable = launch | (step & ~soon) | ~rst_n;

  blr_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_enable),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctr_x      <= 9'd0;
      ctr_y      <= 11'd0;
      ctr_slot   <= 4'd0;
      pixel_user <= 1'b0;
      pixel_last <= 1'b0;
    end else if (launch) begin
      ctr_x      <= 9'd0;
      ctr_y      <= launch_y;
      ctr_slot   <= launch_slot;
      pixel_user <= launch_user;
      pixel_last <= 1'b0;
    end else if (step && !soon) begin
      ctr_x      <= x_next;
      pixel_user <= 1'b0;
      pixel_last <= x_next == width_last;
    end
  end

  // flags to the output stage
  logic [OUT_DELAY:1] valid_stage;
  logic [OUT_DELAY:1] user_stage;
  logic [OUT_DELAY:1] last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      user_stage  <= '0;
      last_stage  <= '0;
    end else begin
      valid_stage <= {valid_stage[OUT_DELAY-1:1], ctr_req};
      user_stage  <= {user_stage[OUT_DELAY-1:1], ctr_req & pixel_user};
      last_stage  <= {last_stage[OUT_DELAY-1:1], ctr_req & pixel_last};
    end
  end

  assign out_valid = valid_stage[OUT_DELAY];
  assign out_user  = user_stage[OUT_DELAY];
  assign out_last  = last_stage[OUT_DELAY];

  // output-side settings load the cycle before the first request of line 0
  assign out_frame_start = first_stage[LAUNCH_DELAY];

  // pipeline clock enable
  logic [4:0] hold;
  logic [4:0] hold_next;

  assign hold_next = issue ? 5'(HOLD_CYCLES) : (hold != 5'd0) ? hold - 5'd1 : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= 5'd0;
      pipe_active  <= 1'b0;
      period_error <= 1'b0;
    end else begin
      hold         <= hold_next;
      pipe_active  <= hold_next != 5'd0;
      period_error <= cut;
    end
  end

endmodule
