# Block abstract, constraints and pin order

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set final $::env(FINAL)
set handoff $::env(HANDOFF)
file mkdir $handoff
read_db $final/${design}_final.odb
read_modes

# abstract
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# constraints as timed, with the port budgets fixed to this layout's clock tree
# The functional constraints take the clk period from CLK_PERIOD, so each speed grade is read into
# a mode of its own and written under its level's name.
foreach {level period} {blr 10.0 blr_125 8.0} {
  set ::CLK_PERIOD $period
  set_mode func_$level
  setup_design
  write_sdc $handoff/${level}_func.sdc
}
unset ::CLK_PERIOD
write_sdc -mode shift $handoff/${design}_shift.sdc
set_mode func

# pin order
# Pins are listed by edge, south and north from west to east, west and east from south to north,
# each name as a regular expression.
set block [ord::get_db_block]
set die [$block getDieArea]
set sides [dict create N {} S {} E {} W {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    dict lappend sides S [list $x [$bterm getName]]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend sides N [list $x [$bterm getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend sides W [list $y [$bterm getName]]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend sides E [list $y [$bterm getName]]
  } else {
    error "abstract: pin [$bterm getName] lies on no edge of the die"
  }
}
set channel [open $handoff/${design}_pin_order.cfg w]
foreach side {N S E W} {
  if {[llength [dict get $sides $side]] == 0} continue
  puts $channel "#$side"
  foreach entry [lsort -integer -index 0 [dict get $sides $side]] {
    puts $channel [string map {[ \\[ ] \\]} [regsub -all {\\} [lindex $entry 1] {}]]
  }
}
close $channel
puts "abstract: LEF, constraints and pin order written to $handoff"
