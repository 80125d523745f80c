# Block abstract, constraints and pin order

source [file join [file dirname [info script]] corners.tcl]
set final $::env(FINAL)
set handoff $::env(HANDOFF)
file mkdir $handoff
read_db $final/${design}_final.odb

# abstract
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# constraints of each mode and grade
# The layout stages' set-up frees scan_en and test_mode for repair, so constraints written after it
# would time scan paths that sign-off never judged. Each file is written by a fresh session that
# reads one mode's constraints alone, the functional ones at the grade's clk period.
set session [list [info nameofexecutable] -exit -no_init -no_splash -threads [thread_count] \
  [file join $flow_dir handoff_sdc.tcl]]
set grade_period $::env(CLK_PERIOD)
foreach {file mode period} [list ${design}_func func 10.0 ${design}_125_func func 8.0 ${design}_shift shift {}] {
  set ::env(HANDOFF_SDC_MODE) $mode
  set ::env(HANDOFF_SDC) $handoff/$file.sdc
  if {$period ne ""} {
    set ::env(CLK_PERIOD) $period
  }
  file delete $handoff/$file.sdc
  exec {*}$session >@ stdout 2>@ stderr
  if {![file exists $handoff/$file.sdc]} {
    error "abstract: the session for $file.sdc wrote nothing"
  }
}
set ::env(CLK_PERIOD) $grade_period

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
