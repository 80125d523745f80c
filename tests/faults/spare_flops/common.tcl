# Spare flop fault layout

# read the settings
set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source [file join $root flow settings.tcl]

# check the inputs
foreach name {KIT DEF FAULT_DEF} {
  if {![info exists ::env($name)]} {
    puts "spare_flops: FAIL $name is not set (KIT the kit views, DEF the final DEF, FAULT_DEF the DEF to write)"
    exit 1
  }
}
if {![file readable $::env(DEF)]} {
  puts "spare_flops: FAIL $::env(DEF) is not readable"
  exit 1
}

# read the layout
puts "spare_flops: reading $::env(DEF)"
read_lef $::env(KIT)/lef/sg13g2_tech.lef
read_lef $::env(KIT)/lef/sg13g2_stdcell.lef
read_lef $::env(KIT)/lef/$sram_macro.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Take the first spare flop by name whose clock and reset are both on a tie-low net, so that every
# fault starts from a flop the floorplan check passes as unused.
proc tie_low_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
proc unused_spare_flop {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    if {[tie_low_net $inst CLK] && [tie_low_net $inst RESET_B]} {
      return $inst
    }
  }
  puts "spare_flops: FAIL no unused spare flop in $::env(DEF)"
  exit 1
}

# find the nearest design scan flop
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc nearest_design_flop {spare} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {$best eq "" || [distance $spare $inst] < [distance $spare $best]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    puts "spare_flops: FAIL no design scan flop in $::env(DEF)"
    exit 1
  }
  return $best
}

# move one pin to another net
proc move_pin {inst pin net} {
  if {$net eq "NULL"} {
    puts "spare_flops: FAIL no net to move [$inst getName]/$pin to"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts "spare_flops: $::fault: [$inst getName]/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Write a new file and rename it over the old one, so that a hard-linked copy of the build keeps
# the original DEF when FAULT_DEF names the input.
proc write_fault {} {
  set out $::env(FAULT_DEF)
  file mkdir [file dirname $out]
  write_def $out.fault
  file rename -force $out.fault $out
  puts "spare_flops: $::fault: wrote $out"
}
