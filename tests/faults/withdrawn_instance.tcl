#!/usr/bin/env tclsh
# Withdrawn macro in the netlist
#
# Deliberate test bug, kept to show that the withdrawn-macro check catches it: bank 0's macro in
# the synthesized netlist becomes an instance of the withdrawn 2048x64 shape. Run it from the
# root of a scratch copy of the project and its build, never on the real build, because it
# rewrites build/blr/synth/blr_synth.v in place.

set netlist build/blr/synth/blr_synth.v
set instance {\g_bank[0].u_bank.u_sram.u_macro }
set kept RM_IHPSG13_1P_1024x64_c2_bm_bist
set withdrawn RM_IHPSG13_1P_2048x64_c2_bm_bist

# read the netlist
if {![file isfile $netlist]} {
  puts "withdrawn_instance: $netlist is missing"
  exit 1
}
set handle [open $netlist]
set text [read $handle]
close $handle

# retarget bank 0's macro
set old "$kept $instance"
set at [string first $old $text]
if {$at < 0} {
  puts "withdrawn_instance: no $kept instance named [string trim $instance] in $netlist"
  exit 1
}
set text [string replace $text $at [expr {$at + [string length $kept] - 1}] $withdrawn]

# Write a new file and rename it over the old one, so that a hard-linked copy of the build
# keeps the original netlist.
set handle [open $netlist.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.fault $netlist
puts "withdrawn_instance: [string trim $instance] in $netlist is now a $withdrawn"
