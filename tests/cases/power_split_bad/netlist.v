module blr (clk,
    reg_clk,
    rst_n,
    enable,
    d,
    q);
 input clk;
 input reg_clk;
 input rst_n;
 input enable;
 input d;
 output [1:0] q;

 wire clknet_0_clk;
 wire stopped_clk;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_sdfrbpq_1 \u_input.pixel_valid$_DFF_PP0_  (.Q(q[0]),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(d),
    .D(d),
    .SCE(enable));
 sg13g2_and2_1 \u_input._101_  (.X(stopped_clk),
    .A(clknet_0_clk),
    .B(enable));
 sg13g2_sdfrbpq_1 \u_input.line_open$_DFFE_PP0P_  (.Q(q[1]),
    .CLK(stopped_clk),
    .RESET_B(rst_n),
    .SCD(d),
    .D(d),
    .SCE(enable));
endmodule
