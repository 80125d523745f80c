# Hold padding on the paths between the register port's registers and the clk domain
#
# Counts the cells that hold repair added (named hold*) on paths from reg_clk registers to clk
# registers and back, and reports each clock's mean register arrival at the fast corner, where
# scan shift's hold is checked. One session at the fast corner with the shift mode's constraints.
#
# LAYOUT     the database, without .odb
# PARASITICS the fast corner's SPEF
# OUT        the report

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set kit $::env(KIT)
set layout $::env(LAYOUT)
set out $::env(OUT)

read_liberty $kit/lib/sg13g2_stdcell_$fast_corner.lib
read_liberty $kit/lib/${sram_macro}_$sram_fast_corner.lib
read_db $layout.odb
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints ${design}_shift.sdc]
read_spef $::env(PARASITICS)

# registers of each clock and their pins
set registers [dict create clk {} reg_clk {}]
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "direction == input && is_clock == true"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name $clocks]
  if {![dict exists $registers $clock]} continue
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref eq $sram_macro || [string match *lgcp* $ref]} continue
  dict lappend registers $clock $cell
}
proc outputs_of {cells} {
  get_pins -of_objects $cells -filter "direction == output"
}
proc data_inputs_of {cells} {
  get_pins -of_objects $cells -filter "direction == input && is_clock == false"
}
proc names_of {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

set report [open $out w]
puts $report "# hold padding between reg_clk and clk registers in scan shift, [file tail $layout], fast corner"
foreach {from to} {reg_clk clk clk reg_clk} {
  # cells reached from the first clock's registers and reaching the second clock's
  set reached [names_of [get_fanout -from [outputs_of [dict get $registers $from]] -only_cells]]
  set feeding [names_of [get_fanin -to [data_inputs_of [dict get $registers $to]] -only_cells]]
  set on_paths {}
  dict for {name -} $reached {
    if {[dict exists $feeding $name]} {
      lappend on_paths $name
    }
  }
  set padding [lsearch -all -inline -glob $on_paths hold*]
  set delay 0.0
  set masters [dict create]
  foreach name $padding {
    dict incr masters [get_property [get_cells $name] ref_name]
  }
  puts $report [format "%-8s to %-8s cells on the paths %5d, hold padding cells %4d" $from $to [llength $on_paths] [llength $padding]]
  dict for {master count} $masters {
    puts $report [format "    %-20s %4d" $master $count]
  }
}
foreach clock {clk reg_clk} {
  set total 0.0
  set count 0
  foreach cell [dict get $registers $clock] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == true"] {
      set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      incr count
    }
  }
  puts $report [format "%-8s mean register arrival at the fast corner %.4f ns over %d registers" $clock [expr {$total / $count}] $count]
}
close $report
puts "crossing_padding: written to $out"
