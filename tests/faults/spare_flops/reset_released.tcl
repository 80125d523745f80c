# Spare flop reset released

# read the layout under the fault's name
set fault [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

# pick a spare and the nearest design flop
set spare [unused_spare_flop]
set design_flop [nearest_design_flop $spare]

# take the spare's reset from the design flop's reset net
move_pin $spare RESET_B [[$design_flop findITerm RESET_B] getNet]

# write the bad layout
write_fault
