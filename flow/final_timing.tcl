# Timing of the routed layout

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set layout $::env(LAYOUT)
set stage $::env(TIMING_STAGE)
read_db $layout.odb

# extract
# The kit's rules are nominal. The slow and fast corners scale every capacitance by the spread
# of the kit's other rule sets, 12% up and down.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef ${layout}_nominal.spef
set channel [open ${layout}_nominal.spef]
set nominal [read $channel]
close $channel
file delete ${layout}_nominal.spef
if {[string first "\n*C_UNIT 1 PF" $nominal] < 0} {
  error "final_timing: the extracted parasitics give no capacitance unit of 1 PF"
}
dict for {corner scale} $extraction_spread {
  set channel [open ${layout}_$corner.spef w]
  puts -nonewline $channel [regsub {\n\*C_UNIT 1 PF} $nominal "\n*C_UNIT $scale PF"]
  close $channel
}
unset nominal

# time both modes at both corners
read_spef -name slow ${layout}_slow.spef
read_spef -name fast ${layout}_fast.spef
read_modes
define_scenes {slow slow fast fast}
report_scenes $stage

# report paths, clocks and limits
foreach scene {func_slow shift_slow} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 3 > $reports/${stage}_setup_$scene.rpt
}
foreach scene {func_fast func_slow shift_fast shift_slow} {
  report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -digits 3 > $reports/${stage}_hold_$scene.rpt
}
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene > $reports/${stage}_latency_$scene.rpt
  report_clock_skew -scenes $scene > $reports/${stage}_skew_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_design_area
