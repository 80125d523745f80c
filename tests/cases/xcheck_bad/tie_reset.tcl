#!/usr/bin/env tclsh
# Netlist with one control flop left without reset

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tie_reset.tcl NETLIST OUTPUT \[REGISTER\]"
  exit 1
}
lassign $argv source output register
if {$register eq ""} {
  set register u_reg_front.req_level
}

set handle [open $source]
set text [read $handle]
close $handle

# find the flop by its register name, escaped or not, with the suffix that synthesis adds
set name [string map {. \\. [ \\[ ] \\] $ \\$} $register]
set found [regexp -all -indices -inline "\\msg13g2_\\w+\\s+\\\\?$name\(?:\\$\\S*\)?\\s*\\(" $text]
if {[llength $found] != 1} {
  puts stderr "tie_reset.tcl: [llength $found] flops named $register in $source, expected 1"
  exit 1
}
set start [expr {[lindex $found 0 1] + 1}]
set end [string first ");" $text $start]

# tie its reset pin high
set pins [string range $text $start [expr {$end - 1}]]
set connection {\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)}
if {[regexp -all $connection $pins] != 1} {
  puts stderr "tie_reset.tcl: $register has no single RESET_B connection"
  exit 1
}
regsub $connection $pins {.RESET_B(1'b1)} pins

set handle [open $output w]
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]$pins[string range $text $end end]
close $handle
puts "tie_reset.tcl: RESET_B of $register tied high in $output"
