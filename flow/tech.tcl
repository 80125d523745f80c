# Technology for the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set kit $::env(KIT)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# timing views at the slow corner
read_liberty $kit/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty $kit/lib/${sram_macro}_$slow_corner.lib

# set up a loaded design
proc setup_design {} {
  global flow_dir design

  read_sdc [file join $flow_dir constraints ${design}_func.sdc]

  # Free the test inputs, which the functional mode holds at 0, so that repair sees the scan enable
  # tree and the scan paths. Sign-off times each mode with its own case analysis.
  # They get the functional mode's budget for idle scan ports, 2 ns after the clock, which asks
  # more of the scan enable tree than the shift mode's 10 ns at 40 ns.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival clk] -max 2.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_en test_mode}]

  # Take the kit flow's wire values, correlated with extraction on several IHP designs, because
  # the LEF's plate and edge capacitance leaves out the neighbours and reads about half as much.
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
  set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
  set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
  set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04

  # Keep scan flops, latches, clock gates and three-state cells out of repair.
  set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
}

# read the stage before
proc load_stage {name} {
  global results min_signal_layer max_signal_layer
  read_db $results/$name.odb
  setup_design
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# write this stage
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "stage $name written to $results"
}
