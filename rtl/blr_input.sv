// Input stage
module blr_input
  import blr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [8:0]  in_width,
  input  logic [10:0] in_lines,

  output logic        pixel_valid,
  output logic [8:0]  pixel_column,
  output logic [63:0] pixel_data,

  output logic        line_start,
  output logic [10:0] line_index,
  output logic [3:0]  line_slot,
  output logic        line_last,
  output logic [PERIOD_BITS-1:0] line_period,

  output logic        sof_capture,
  output logic [STATUS_BITS-1:0] status_set
);

  localparam logic [PERIOD_BITS-1:0] PERIOD_MAX = '1;

  logic [1:0]  wake_count;
  logic [1:0]  since_beat;
  logic        started;
  logic        line_open;
  logic        frame_full;
  logic [10:0] line_count;
  logic [3:0]  next_slot;
  logic [PERIOD_BITS-1:0] period_count;
  logic [8:0]  column_limit;
  logic [10:0] period_limit;

  // state ahead of the beat
  // The port arrives late in the cycle, so every term of the registers is formed first and
  // s_axis_tvalid and s_axis_tuser only select among them.
  logic port_open;
  logic ready;
  logic frame_open;
  logic room;
  logic next_last;
  logic line_ready;
  logic overflow_ready;

  assign port_open      = wake_count == 2'd2;
  assign ready          = port_open & (since_beat != 2'd1);
  assign frame_open     = started & ~frame_full;
  assign room           = line_count < in_lines;
  assign next_last      = line_count + 11'd1 == in_lines;
  assign line_ready     = ready & frame_open & ~line_open & room;
  assign overflow_ready = ready & frame_open & ~line_open & ~room;

  // acceptance
  logic accept;
  logic reject;
  logic sof;
  logic in_frame;
  logic new_line;
  logic in_line;

  assign accept   = s_axis_tvalid & ready;
  assign reject   = s_axis_tvalid & port_open & (since_beat == 2'd1);
  assign sof      = accept & s_axis_tuser;
  assign in_frame = accept & ~s_axis_tuser & frame_open;
  assign new_line = sof | (in_frame & ~line_open);
  assign in_line  = in_frame & line_open;

  // line placement
  logic stored_start;
  logic overflow_start;

  assign stored_start   = s_axis_tvalid & (s_axis_tuser ? ready : line_ready);
  assign overflow_start = s_axis_tvalid & ~s_axis_tuser & overflow_ready;

  // column within the line
  logic [8:0] column_next;
  logic       column_room;
  logic       at_end;
  logic       beat_column_end;
  logic       store;

  assign column_next     = pixel_column + 9'd1;
  assign column_room     = pixel_column < column_limit;
  assign at_end          = pixel_column == column_limit;
  assign beat_column_end = column_next == column_limit;
  assign store           = stored_start | (in_line & column_room);

  // status conditions
  logic cadence_error;
  logic length_error;
  logic short_frame;

  assign cadence_error = reject | (in_line & (since_beat == 2'd3));
  assign length_error  = (sof & line_open)
                       | (stored_start & s_axis_tlast)
                       | (in_line & at_end)
                       | (in_line & s_axis_tlast & ~beat_column_end);
  assign short_frame   = sof & started & room;

  // The line period is checked a cycle after the line start, from the recorded start.
  logic period_short;

  assign period_short = line_start & (line_index != 11'd0) & (line_period < PERIOD_BITS'(period_limit));

  // ignore the port for four cycles after reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= 2'd0;
    end else if (!port_open) begin
      wake_count <= wake_count + 2'd1;
    end
  end

  // cycles since the last accepted beat, saturating at 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_beat <= 2'd3;
    end else if (accept) begin
      since_beat <= 2'd1;
    end else if (since_beat != 2'd3) begin
      since_beat <= since_beat + 2'd1;
    end
  end

  // frame and line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      line_open  <= 1'b0;
      frame_full <= 1'b0;
      line_count <= 11'd0;
    end else begin
      if (sof) begin
        started <= 1'b1;
      end

      if (stored_start) begin
        line_open <= ~s_axis_tlast;
      end else if (in_line && s_axis_tlast) begin
        line_open <= 1'b0;
      end

      if (sof) begin
        frame_full <= 1'b0;
        line_count <= 11'd1;
      end else if (overflow_start) begin
        frame_full <= 1'b1;
      end else if (stored_start) begin
        line_count <= line_count + 11'd1;
      end
    end
  end

  // column counter, held one past the last stored column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_column <= 9'd0;
    end else if (new_line) begin
      pixel_column <= 9'd0;
    end else if (in_line && (column_room || at_end)) begin
      pixel_column <= column_next;
    end
  end

  // line slot and line start record
  // A stored line start with TUSER set is a start of frame, so the port bit selects the index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot   <= 4'd0;
      line_slot   <= 4'd0;
      line_index  <= 11'd0;
      line_last   <= 1'b0;
      line_period <= '0;
    end else if (stored_start) begin
      next_slot   <= next_slot + 4'd1;
      line_slot   <= next_slot;
      line_index  <= s_axis_tuser ? 11'd0 : line_count;
      line_last   <= ~s_axis_tuser & next_last;
      line_period <= period_count;
    end
  end

  // cycles since the last stored line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (stored_start) begin
      period_count <= {{(PERIOD_BITS-1){1'b0}}, 1'b1};
    end else if (period_count != PERIOD_MAX) begin
      period_count <= period_count + 1'b1;
    end
  end

  // strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      line_start  <= 1'b0;
      sof_capture <= 1'b0;
      status_set  <= '0;
    end else begin
      pixel_valid   <= store;
      line_start    <= stored_start;
      sof_capture   <= sof;
      status_set[STATUS_CADENCE]     <= cadence_error;
      status_set[STATUS_LINE_LENGTH] <= length_error;
      status_set[STATUS_SHORT_FRAME] <= short_frame;
      status_set[STATUS_LONG_FRAME]  <= overflow_start;
      status_set[STATUS_LINE_PERIOD] <= period_short;
    end
  end

  // pixel word
  always_ff @(posedge clk) begin
    pixel_data <= s_axis_tdata;
  end

  // limits of the input-side width
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_limit <= 9'(MAX_WIDTH + 2 * APRON - 1);
      period_limit <= 11'(3 * MAX_WIDTH);
    end else begin
      column_limit <= in_width + 9'(2 * APRON - 1);
      period_limit <= {2'b00, in_width} + {1'b0, in_width, 1'b0};
    end
  end

endmodule
