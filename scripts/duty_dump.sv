// Activity dump for the duty report
module duty_dump;

  string path;

  // open the dump at time zero
  initial begin
    if (!$value$plusargs("dump=%s", path)) begin
      path = "duty.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, blr_tb.dut);
  end

endmodule

bind blr_tb duty_dump u_duty_dump ();
