# Detailed placement

source [file join [file dirname [info script]] tech.tcl]
load_stage 4_global_place

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# time at the slow corner
# Clocks are ideal until the tree is built, and wires are estimated from the placement.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/5_detail_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/5_detail_place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/5_detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_detail_place_electrical.rpt

set summary [open $reports/5_detail_place_summary.rpt w]
puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $summary "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
close $summary

report_worst_slack -max
report_tns
report_design_area
save_stage 5_detail_place
write_verilog $results/5_detail_place.v
