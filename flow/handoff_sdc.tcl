# Hand-off constraints of one mode

source [file join [file dirname [file normalize [info script]]] corners.tcl]
set mode $::env(HANDOFF_SDC_MODE)
set output $::env(HANDOFF_SDC)

# final database with its clock tree
set ::clock_tree_built 1
read_db $::env(FINAL)/${design}_final.odb

# Read the mode's constraints alone, as sign-off reads them. setup_design is not called, because it
# frees scan_en and test_mode for repair. The functional constraints take the clk period from
# CLK_PERIOD in the environment.
read_sdc [file join $flow_dir constraints ${design}_$mode.sdc]
write_sdc $output
if {$mode eq "func"} {
  puts "handoff_sdc: func constraints at clk $::env(CLK_PERIOD) ns written to $output"
} else {
  puts "handoff_sdc: $mode constraints written to $output"
}
