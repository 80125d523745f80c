// Clock gate cell model for the bank proof
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Latch the enable while the clock is low
  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = GATE || SCE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
