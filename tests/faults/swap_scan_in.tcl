#!/usr/bin/env tclsh
# Crossed scan inputs
#
# Deliberate test bug, kept to show that the scan shift simulation catches it: the stitched
# netlist's buffers on scan_in[0] and scan_in[1] trade their inputs, so chains 0 and 1 shift
# in each other's data while the chain list is unchanged. Run it from the root of a scratch
# copy of the project and its build, never on the real build, because it rewrites
# build/blr/layout/scan_stitched.v in place.

set netlist build/blr/layout/scan_stitched.v

# read the netlist
if {![file isfile $netlist]} {
  puts "swap_scan_in: $netlist is missing"
  exit 1
}
set handle [open $netlist]
set text [read $handle]
close $handle

# cross the inputs of the first two scan_in buffers
set pattern {(\n\s*\w+\s+scan_in_buffer_(\d+)\s*\(\s*\.A\s*\(\s*)scan_in\[(\d)\]}
set found 0
foreach {whole - buffer bit} [regexp -all -inline $pattern $text] {
  if {$buffer eq $bit && ($bit eq "0" || $bit eq "1")} {
    incr found
  }
}
if {$found != 2} {
  puts "swap_scan_in: expected scan_in_buffer_0 on scan_in\[0\] and scan_in_buffer_1 on scan_in\[1\] in $netlist"
  exit 1
}
set text [regsub -all {(\n\s*\w+\s+scan_in_buffer_0\s*\(\s*\.A\s*\(\s*)scan_in\[0\]} $text {\1scan_in[@1]}]
set text [regsub -all {(\n\s*\w+\s+scan_in_buffer_1\s*\(\s*\.A\s*\(\s*)scan_in\[1\]} $text {\1scan_in[0]}]
set text [string map {scan_in[@1] scan_in[1]} $text]

# Write a new file and rename it over the old one, so that a hard-linked copy of the build
# keeps the original netlist.
set handle [open $netlist.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.fault $netlist
puts "swap_scan_in: scan_in_buffer_0 now reads scan_in\[1\] and scan_in_buffer_1 reads scan_in\[0\] in $netlist"
