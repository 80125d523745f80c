# Candidate SRAM branches, each built on the clock tree stage's database in a session of its own
#
# Takes the flow's branch out of the clock tree stage's result, builds the candidate given by
# CANDIDATE, and reports each bank's A_CLK arrival at the slow corner on placement parasitics, with
# the flow's clock wire values or with those of Metal5 and TopMetal1 (WIRES = upper).
#
# LAYOUT     the clock tree stage's database, without .odb
# CANDIDATE  name:style:trunk:hub:column:leaf
# WIRES      flow or upper
# OUT        the report

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir sram_branch.tcl]
set kit $::env(KIT)
lassign [split $::env(CANDIDATE) :] name style trunk hub column leaf
read_liberty $kit/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty $kit/lib/${sram_macro}_$slow_corner.lib
read_db $::env(LAYOUT).odb
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints ${design}_func.sdc]
set block [ord::get_db_block]

# the clk root net: the output of the cell that the clk port drives
set root_net "NULL"
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        set root_net [$out getNet]
      }
    }
  }
}
remove_sram_branch $root_net
build_sram_branch $root_net $style [dict create trunk $trunk hub $hub column $column leaf $leaf] $sram_branch_leaf_offset

set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
switch $::env(WIRES) {
  flow { set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04 }
  upper { set_wire_rc -clock -layers {Metal5 TopMetal1} }
  default { error "unknown wires $::env(WIRES)" }
}
estimate_parasitics -placement

set report [open $::env(OUT) w]
puts $report "# candidate $name ($style: trunk $trunk, hub $hub, column $column, leaf $leaf), clock wires $::env(WIRES), slow corner"
set arrivals {}
dict for {pin place} [sram_clock_pins] {
  regexp {g_bank\\?\[([0-9]+)\\?\]} $pin -> bank
  set arrival [expr {([get_property [get_pins $pin] arrival_max_rise] + [get_property [get_pins $pin] arrival_min_rise]) / 2.0}]
  set slew [get_property [get_pins $pin] slew_max]
  lappend arrivals $arrival
  puts $report [format "bank %s A_CLK %.3f ns, slew %.3f ns" $bank $arrival $slew]
}
puts $report [format "A_CLK %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $report
