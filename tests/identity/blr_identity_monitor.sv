// Port monitor for the identity run
module blr_identity_monitor (
  input logic        clk,
  input logic        reg_clk,
  input logic        m_axis_tvalid,
  input logic [39:0] m_axis_tdata,
  input logic        m_axis_tuser,
  input logic        m_axis_tlast,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [7:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int handle = 0;
  string path;
  longint clk_cycles = 0;
  longint reg_cycles = 0;

  // open the dump named by the run
  initial begin
    if (!$value$plusargs("identity_dump=%s", path)) $fatal(1, "identity monitor: no +identity_dump=FILE given");
    handle = $fopen(path, "w");
    if (handle == 0) $fatal(1, "identity monitor: cannot open %s", path);
    $fdisplay(handle, "fields clk m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata reg_ack reg_rdata scan_out");
    $fdisplay(handle, "fields reg_clk reg_ack reg_rdata");
  end

  // Sample 1 ns after each falling edge, where the bench drives nothing and no clock edge falls,
  // so that a clock gate's extra delta cycle cannot move a value between cycles.
  always @(negedge clk) begin
    #1;
    $fdisplay(handle, "clk %0d %b %b %b %h %b %h %h", clk_cycles, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
              m_axis_tdata, reg_ack, reg_rdata, scan_out);
    clk_cycles++;
  end

  always @(negedge reg_clk) begin
    #1;
    $fdisplay(handle, "reg_clk %0d %b %h", reg_cycles, reg_ack, reg_rdata);
    reg_cycles++;
  end

  // close with the cycle counts, so that a cut dump is seen
  final begin
    if (handle != 0) begin
      $fdisplay(handle, "end %0d %0d", clk_cycles, reg_cycles);
      $fclose(handle);
    end
  end

endmodule
