#!/usr/bin/env tclsh
# Timing model with one arc shifted

if {[llength $argv] < 2 || [llength $argv] > 5} {
  puts stderr "usage: shift_arc.tcl MODEL.lib OUTPUT.lib \[PIN\] \[TIMING_TYPE\] \[SHIFT_NS\]"
  exit 1
}
lassign $argv source output pin timing_type shift
if {$pin eq ""} {
  set pin {s_axis_tdata[5]}
}
if {$timing_type eq ""} {
  set timing_type setup_rising
}
if {$shift eq ""} {
  set shift 0.1
}

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# find the pin's timing group of that type
set pin_depth -1
set group_start -1
set group_depth -1
set group_matches 0
set target {}
set depth 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {$pin_depth < 0 && [string trim $line] eq "pin(\"$pin\") \{"} {
    set pin_depth $depth
  } elseif {$pin_depth >= 0 && $group_start < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group_start $i
    set group_depth $depth
    set group_matches 0
  }
  if {$group_start >= 0 && [regexp "timing_type\\s*:\\s*$timing_type\\s*;" $line]} {
    set group_matches 1
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group_start >= 0 && $depth == $group_depth} {
    if {$group_matches} {
      set target [list $group_start $i]
      break
    }
    set group_start -1
  }
  if {$pin_depth >= 0 && $depth == $pin_depth} {
    break
  }
}
if {![llength $target]} {
  puts stderr "shift_arc.tcl: $source has no $timing_type group on pin $pin"
  exit 1
}

# add the shift to every table value of the group
set values 0
lassign $target first last
for {set i $first} {$i <= $last} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s*values\s*\(} $line]} {
    set values 1
  }
  if {!$values} continue
  if {[regexp {"([^"]*)"} $line -> numbers]} {
    set shifted [join [lmap number [split $numbers ,] {format %.5f [expr {$number + $shift}]}] ,]
    lset lines $i [string map [list "\"$numbers\"" "\"$shifted\""] $line]
  }
  if {[regexp {\)\s*;} $line]} {
    set values 0
  }
}
puts "shift_arc.tcl: $timing_type of pin $pin moved by $shift ns in lines [expr {$first + 1}] to [expr {$last + 1}]"

set handle [open $output w]
puts -nonewline $handle [join $lines \n]
close $handle
