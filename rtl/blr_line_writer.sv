// Line writer
module blr_line_writer
  import blr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pixel_valid,
  input  logic [8:0]  pixel_column,
  input  logic [3:0]  pixel_slot,
  input  logic [63:0] pixel_data,

  output logic        wr_next_valid,
  output logic [2:0]  wr_next_bank,
  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data
);

  // bank of the pixel in the input register
  assign wr_next_valid = pixel_valid;
  assign wr_next_bank  = pixel_column[2:0] + BANK_SKEW[pixel_slot[2:0]];

  // write register, one cycle behind the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_bank  <= 3'd0;
      wr_addr  <= 10'd0;
    end else begin
      wr_valid <= pixel_valid;
      wr_bank  <= wr_next_bank;
      wr_addr  <= {pixel_slot, pixel_column[8:3]};
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= pixel_data;
  end

endmodule
