// Netlist with the withdrawn SRAM
module blr_withdrawn (
  input  clk,
  input  [10:0] addr,
  output [63:0] rdata
);

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(1'b1),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(addr),
    .A_DLY(1'b1),
    .A_DOUT(rdata)
  );

endmodule
