# Spare flop clocked off the chains

# read the layout under the fault's name
set fault [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

# pick a spare and the nearest design flop
set spare [unused_spare_flop]
set design_flop [nearest_design_flop $spare]

# clock the spare from the design flop's leaf net
move_pin $spare CLK [[$design_flop findITerm CLK] getNet]

# write the bad layout
write_fault
