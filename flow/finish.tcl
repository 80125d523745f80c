# Routed database

source [file join [file dirname [info script]] tech.tcl]
set ::clock_tree_built 1
load_stage 8_detail_route

# connect every supply pin
global_connect

# check the layout
check_placement
drt::check_drc -output_file $reports/9_finish_drc.rpt
set channel [open $reports/9_finish_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set antenna_nets [check_antennas -report_file $reports/9_finish_antennas.rpt]
puts "finish: $drc_count routing rule violations, $antenna_nets antenna nets"
if {$drc_count > 0 || $antenna_nets > 0} {
  error "finish: the routed layout has faults"
}

# write the database, the DEF and the netlist
# The DEF is written from the routed database, ahead of any extraction, which would drop the
# router's patches.
report_design_area
save_stage 9_finish
write_verilog -remove_cells $fill_cells $results/9_finish.v
