# Ponderosa-BLR functional mode

# speed grade
# The level blr runs clk at 10.0 ns and blr_125 at 8.0 ns, from one layout. The period comes from
# CLK_PERIOD, a Tcl or environment variable, and no default is taken, so that no tool times the
# block at a grade that it was not given.
if {[info exists ::CLK_PERIOD]} {
  set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  error "blr_func.sdc: CLK_PERIOD is not set"
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off and keep the reset synchronizers in the reset paths, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.05 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl

# pixel input, west
set pixel_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $pixel_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $pixel_inputs

# pixel output, east
set pixel_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}[at_mean_arrival clk] -max 5.0 $pixel_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $pixel_outputs

# register port, south
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 9.0 $register_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 9.0 $register_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 $register_outputs

# scan ports, idle in this mode
set_input_delay {*}[at_mean_arrival clk] -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous and reach only the reset synchronizers of the two domains in this
# mode, so each port is bounded to one clk period and loses its hold check. The zero input delay only
# makes every input timed, and the bound replaces its requirement.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0.0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Bound the register port crossings from reg_clk to clk to one clk period and drop their hold checks,
# because the request level passes a two-flop synchronizer and its address, data and write flag
# are held stable while it is high.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Bound the crossings from clk to reg_clk to one clk period and drop their hold checks, because the
# acknowledge level passes a two-flop synchronizer and the read-hold register is stable until
# the handshake ends.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
