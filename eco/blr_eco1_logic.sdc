# ECO 1 logic, synthesized alone

# The block's clock less a margin for the scattered placement of the inserted cells and for their
# wires, which reach the sources only across the routed logic of the block.
create_clock -name clk -period 6.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Every input comes from a register of the block. The hold register's next value arrives late.
set register_inputs [get_ports {table_first room_* line_start line_last drop_valid drop_count[*] request ack_level link_run req_write req_addr[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $register_inputs
set_input_delay 1.0 -clock clk $register_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {read_next[*]}]
set_input_delay 4.0 -clock clk [get_ports {read_next[*]}]
set_load 0.02 [get_ports {read_next_eco[*]}]
set_output_delay 0.5 -clock clk [get_ports {read_next_eco[*]}]
