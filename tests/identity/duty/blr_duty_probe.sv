// Clock gate duty probe
module blr_duty_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;

  // count cycles with the enable high at the edge
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      open_cycles <= open_cycles + 1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind blr_clock_gate blr_duty_probe u_duty_probe (
  .clk    (clk),
  .enable (enable)
);
