# Detailed routing

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage_corners 7_global_route

# fill the rows
# Fill cells alone, because the kit's decap cells break the Metal1 spacing rule beside some cells.
# They go in ahead of routing, so the router sees their rails.
filler_placement $fill_cells
global_connect

# route
detailed_route -output_drc $reports/8_detail_route_drc.rpt -verbose 1

# count what is left
set channel [open $reports/8_detail_route_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set antenna_nets [check_antennas -report_file $reports/8_detail_route_antennas.rpt]
puts "detail_route: $drc_count router violations, $antenna_nets antenna nets"

report_design_area
save_stage 8_detail_route
