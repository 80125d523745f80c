// Reset start monitor binding
// The monitor is bound into the testbench, outside the part that starts from random values.
bind blr_tb blr_reset_start_monitor u_reset_start_monitor (
  .rst_n      (rst_n),
  .sync_stage (dut.u_rst_sync.stage[1]),
  .core_rst_n (dut.core_rst_n),
  .drop_valid (dut.drop_valid)
);
