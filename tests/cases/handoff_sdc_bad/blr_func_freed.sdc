###############################################################################
# Created by write_sdc
###############################################################################
current_design blr
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.3000 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name reg_clk -period 20.0000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 0.6000 reg_clk
set_clock_uncertainty -hold 0.0500 reg_clk
set_propagated_clock [get_clocks {reg_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {rst_n}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 5.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {m_axis_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {test_mode}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_input.line_index[0]$_DFF_PN0_/CLK}] [get_ports {test_mode}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {reg_clk}] 10.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {reg_clk}]\
    -to [get_clocks {clk}] 10.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]] 10.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [get_clocks {reg_clk}]
set_false_path -hold\
    -from [get_clocks {reg_clk}]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0500 [get_ports {m_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tvalid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
