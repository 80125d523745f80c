# Scan flop replacement

source [file join [file dirname [info script]] tech.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap every flop for its scan twin
# The scan flop has two more pins, so each flop is rebuilt under its own name. SCE goes to scan_en,
# and SCD to the flop's own Q until the chains are stitched after global placement, which loads Q
# as a chain will.
set swapped 0
set flops [list]
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $pins Q]} {
    set net [odb::dbNet_create $block ${name}_q]
    [$scan_flop findITerm Q] connect $net
    dict set pins Q $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins Q]
  odb::dbInst_destroy $inst
  incr swapped
}

# check that no plain flop is left
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_masters $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdfrbp} $master]} {
    incr scan
  }
}
puts "scan: $swapped flops swapped, $scan scan flops, $plain plain flops left"
if {$plain > 0 || $scan == 0} {
  error "scan replacement left $plain plain flops"
}

report_design_area
save_stage 2_scan
