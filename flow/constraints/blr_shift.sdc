# Ponderosa-BLR scan shift mode

# clocks
# Both clocks come from one tester edge at 25 MHz, so paths between them are timed as synchronous.
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 -waveform {0.0 20.0} [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift on and bypass the reset synchronizers, so that the chains shift and the
# tester drives every reset pin from the reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.05 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl

# register port and its reset, on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 10.0 $register_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 10.0 $register_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 $register_outputs

# every other port, on clk
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 10.0 $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_inputs

set core_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 10.0 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $core_outputs
