# Timing model of one corner

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set kit $::env(KIT)
set final $::env(FINAL)
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff

# read this corner's views alone
# With several corners loaded, a model takes the slow corner's clock-to-output delays.
set views [dict create \
  slow [list sg13g2_stdcell_$slow_corner ${sram_macro}_$slow_corner] \
  typical [list sg13g2_stdcell_$typical_corner ${sram_macro}_$typical_corner] \
  fast [list sg13g2_stdcell_$fast_corner ${sram_macro}_$sram_fast_corner]]
foreach library [dict get $views $corner] {
  read_liberty $kit/lib/$library.lib
}
read_db $final/${design}_final.odb
read_spef $final/${design}_final_$corner.spef

# read the constraints of the 125 MHz grade without driving cells
# One set of models serves both grades, because the port arcs do not depend on the clk period: the
# models written at 8.0 and at 10.0 ns are the same. A driving cell on the clock port would be
# counted into every arc of the model.
set ::CLK_PERIOD 8.0
set channel [open [file join $flow_dir constraints ${design}_func.sdc]]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
set model_sdc $handoff/${design}_func_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "handoff: timing model of the $corner corner written to $handoff/${design}_$corner.lib"
