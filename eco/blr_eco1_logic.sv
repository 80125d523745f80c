// ECO 1 logic in the routed block
module blr_eco1_logic
  import blr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              table_first,
  input  logic [2:0]        room_up,
  input  logic [2:0]        room_left,
  input  logic signed [4:0] room_down,
  input  logic signed [4:0] room_right,
  input  logic              line_start,
  input  logic              line_last,
  input  logic              drop_valid,
  input  logic [3:0]        drop_count,
  input  logic              request,
  input  logic              ack_level,
  input  logic              link_run,
  input  logic              req_write,
  input  logic [5:0]        req_addr,
  input  logic [31:0]       read_next,
  output logic [31:0]       read_next_eco
);

  logic [31:0] read_word;
  logic read_frame_drops;

  blr_frame_drops u_frame_drops (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_first (table_first),
    .room_up     (room_up),
    .room_left   (room_left),
    .room_down   (room_down),
    .room_right  (room_right),
    .line_start  (line_start),
    .line_last   (line_last),
    .drop_valid  (drop_valid),
    .drop_count  (drop_count),
    .read_word   (read_word)
  );

  // add the 0x07 word to the next value of the read-hold register
  // The routed netlist merges the hold register's load enable into the gates of its read mux, so
  // the word is gated with the same enable, a read access of the register port, and ORed in at
  // the hold register's D pin. With the enable low the term is 0 and the register keeps its value.
  assign read_frame_drops = request && !ack_level && link_run && !req_write && (req_addr == REG_FRAME_DROPS);
  assign read_next_eco = read_next | (read_frame_drops ? read_word : 32'd0);

endmodule
