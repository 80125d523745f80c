`verilator_config
// Leave the cell and SRAM models out of the dump, which they would only enlarge.
tracing_off -file "*/sg13g2_stdcell.v"
tracing_off -file "*/RM_IHPSG13_1P_*.v"
