// Reset start monitor
module blr_reset_start_monitor (
  input logic rst_n,
  input logic sync_stage,
  input logic core_rst_n,
  input logic drop_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  bit released = 1'b0;
  int falls = 0;

  // Sample 1 ns in, after the start values are drawn and before the first clk edge at 5 ns.
  initial begin
    #1;
    $display("reset start: u_rst_sync.stage[1] %b, drop_valid %b", sync_stage, drop_valid);
  end

  // Count falls of the synchronized reset up to the first release, leaving out the one at time
  // zero, where the monitor's port leaves X and the block itself sees no edge.
  always @(negedge core_rst_n) begin
    if (!released && $time > 0) falls++;
  end

  always @(posedge rst_n) begin
    if (!released) $display("reset start: core_rst_n fell %0d times before rst_n rose", falls);
    released = 1'b1;
  end

endmodule
