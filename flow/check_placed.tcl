# Checks of the placed design

source [file join [file dirname [info script]] tech.tcl]
load_stage 4_global_place

set failures 0
proc fail {text} {
  global failures
  puts "check_placed: FAIL $text"
  incr failures
}

# constraints that match nothing
# Every object pattern of both modes' constraints must find something in the netlist.
set checked 0
foreach mode {func shift} {
  set channel [open [file join $flow_dir constraints ${design}_$mode.sdc] r]
  set text [read $channel]
  close $channel
  foreach {match kind patterns} [regexp -all -inline {\[get_(ports|clocks|pins|cells|nets)\s+(\{[^\}]*\}|[^\]\s]+)\]} $text] {
    foreach pattern [string trim $patterns "{}"] {
      incr checked
      if {[llength [get_$kind -quiet $pattern]] == 0} {
        fail "$mode: get_$kind $pattern matches nothing"
      }
    }
  }
}
puts "check_placed: $checked object patterns of the constraints checked"

# unconstrained endpoints and other gaps in the constraints
with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup reports gaps in the constraints"
} else {
  puts "check_placed: check_setup is clean"
}

# legal macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# connected supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/check_placed_$net.rpt} message]} {
    fail "supply $net: $message"
  }
}
puts "check_placed: $open_pins unconnected supply pins"

if {$failures > 0} {
  error "check_placed: $failures failures"
}
puts "check_placed: PASS"
