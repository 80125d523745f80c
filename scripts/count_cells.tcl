#!/usr/bin/env tclsh
# Cell count by unit

if {[llength $argv] < 3} {
  puts stderr "usage: count_cells.tcl NETLIST REPORT LIBERTY.."
  exit 2
}
set netlist [lindex $argv 0]
set report [lindex $argv 1]
set libraries [lrange $argv 2 end]

proc value_of {entry key fallback} {
  if {[dict exists $entry $key]} {
    return [dict get $entry $key]
  }
  return $fallback
}

set units {u_input u_writer u_timer u_kernel u_scheduler g_bank* u_return g_lane* u_accumulator u_normalizer u_output u_reg_front u_regs}

# read cell areas
set area [dict create]
foreach library $libraries {
  set channel [open $library r]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set area $cell $value
      set cell ""
    }
  }
  close $channel
}
puts "count_cells: [dict size $area] cells in the libraries"

# read the instances
# The flat netlist keeps each unit's path as the start of its instance names (g_lane[2].u_lane._123_).
set channel [open $netlist r]
set text [read $channel]
close $channel
set counts [dict create]
set missing [dict create]
set keywords {module endmodule input output inout wire assign reg}
foreach {match cell instance} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
  if {$cell in $keywords} continue
  if {![dict exists $area $cell]} {
    dict incr missing $cell
    continue
  }
  set name [string trimleft $instance \\]
  set head [lindex [split $name .] 0]
  regsub {\[.*} $head "" base
  set unit top
  foreach pattern $units {
    if {[string match $pattern $base]} {
      set unit $pattern
      break
    }
  }
  if {$unit eq "top" && [string match u_* $head] && [string first . $name] > 0} {
    set unit $head
  }
  set kind logic
  if {[regexp {^sg13g2_s?dfrbp} $cell]} {
    set kind register
  } elseif {[regexp {^RM_IHPSG13_} $cell]} {
    set kind macro
  } elseif {[regexp {^sg13g2_(buf|inv|tie)} $cell]} {
    set kind buffer
  }
  dict update counts $unit entry {
    dict incr entry cells
    dict incr entry $kind
    dict set entry area [expr {[value_of $entry area 0.0] + [dict get $area $cell]}]
  }
}
if {[dict size $missing] > 0} {
  puts stderr "count_cells: cells without a Liberty area: [dict keys $missing]"
  exit 1
}
if {[dict size $counts] == 0} {
  puts stderr "count_cells: no cell found in $netlist"
  exit 1
}

# write the table
set order {}
foreach unit $units {
  if {[dict exists $counts $unit]} {
    lappend order $unit
  }
}
foreach unit [lsort [dict keys $counts]] {
  if {$unit ni $order && $unit ne "top"} {
    lappend order $unit
  }
}
if {[dict exists $counts top]} {
  lappend order top
}

set channel [open $report w]
set format "%-16s %8s %10s %8s %8s %14s"
puts $channel [format $format unit cells registers buffers macros "area (um2)"]
set totals [dict create]
foreach unit $order {
  set entry [dict get $counts $unit]
  foreach key {cells register buffer macro} {
    dict incr totals $key [value_of $entry $key 0]
  }
  dict set totals area [expr {[value_of $totals area 0.0] + [dict get $entry area]}]
  puts $channel [format $format $unit [dict get $entry cells] [value_of $entry register 0] \
    [value_of $entry buffer 0] [value_of $entry macro 0] [format %.1f [dict get $entry area]]]
}
puts $channel [format $format total [dict get $totals cells] [dict get $totals register] \
  [dict get $totals buffer] [dict get $totals macro] [format %.1f [dict get $totals area]]]
close $channel

set channel [open $report r]
puts -nonewline [read $channel]
close $channel
puts "count_cells: wrote $report"
