// Output stage
module blr_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_valid,
  input  logic        out_user,
  input  logic        out_last,
  input  logic [9:0]  norm_y,
  input  logic [9:0]  norm_cb,
  input  logic [9:0]  norm_cr,
  input  logic [9:0]  norm_key,

  output logic        m_axis_tvalid,
  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // east port registers, cleared between pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 40'd0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      m_axis_tvalid <= out_valid;
      m_axis_tdata  <= out_valid ? {norm_key, norm_cr, norm_cb, norm_y} : 40'd0;
      m_axis_tuser  <= out_valid & out_user;
      m_axis_tlast  <= out_valid & out_last;
    end
  end

endmodule
