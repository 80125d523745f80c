# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : [file join $root build $design kit]}]
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  puts "check_floorplan: FAIL no readable DEF given (run in openroad with DEF set to a placed DEF)"
  exit 1
}

set failures 0
proc fail {text} {
  global failures
  puts "check_floorplan: FAIL $text"
  incr failures
}
proc pass {text} {
  puts "check_floorplan: ok   $text"
}

# read the layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram_macro.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# routing layers
if {$min_signal_layer eq "Metal1" && $max_signal_layer eq "TopMetal1"} {
  pass "signal layers $min_signal_layer to $max_signal_layer"
} else {
  fail "signal layers are $min_signal_layer to $max_signal_layer, not Metal1 to TopMetal1"
}
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} {
          fail "supply pin [$bterm getName] on [$layer getName], not TopMetal1"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes == 0} {
  pass "nothing above TopMetal1, so TopMetal2 is left to the chip"
} else {
  fail "$high_shapes shapes above TopMetal1"
}

# core
# The DEF gives rows, not the core, and rows are cut at the macros, so the core is taken from the
# die and the settings' margin, within one row.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core_llx [expr {[$die xMin] + $margin}]
set core_lly [expr {[$die yMin] + $margin}]
set core_urx [expr {[$die xMax] - $margin}]
set core_ury [expr {[$die yMax] - $margin}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc near {a b} {
  global row_height
  expr {abs($a - $b) <= $row_height}
}

# macros
set macros [dict create]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set plain_flops 0
set design_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne $sram_macro} {
      fail "macro [$inst getName] is a [$master getName]"
    } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      dict set macros $bank $inst
    } else {
      fail "macro [$inst getName] belongs to no bank"
    }
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    # Fill cells are left out, so that a routed DEF reads the cells' own utilization.
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set spare [string match spare_* [$inst getName]]

    # count spare cells apart
    if {$spare} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }

    # sort flops into plain, design and spare
    if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
      incr plain_flops
    } elseif {[regexp {^sg13g2_sdfrbp} [$master getName]]} {
      if {$spare} {
        lappend spare_flops $inst
      } else {
        lappend design_flops $inst
      }
    }
  }
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  fail "banks found: [lsort -integer [dict keys $macros]], expected 0 to 7"
} else {
  set before $failures
  dict for {bank inst} [lsort -stride 2 -integer -index 0 $macros] {
    set box [$inst getBBox]
    set north [expr {$bank < 4}]
    set want [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      fail "bank $bank is [$inst getOrient], not $want"
    }
    if {$north && ![near [$box yMax] $core_ury]} {
      fail "bank $bank does not touch the north core edge"
    }
    if {!$north && ![near [$box yMin] $core_lly]} {
      fail "bank $bank does not touch the south core edge"
    }
    if {$bank % 4 != 0 && [[[dict get $macros [expr {$bank - 1}]] getBBox] xMax] > [$box xMin]} {
      fail "bank $bank is not east of bank [expr {$bank - 1}]"
    }
  }
  if {$failures == $before} {
    pass "eight banks in their rows, west to east, north R0 and south MX"
  }
}

# south pin gap
set gap_left [[[dict get $macros 5] getBBox] xMax]
set gap_right [[[dict get $macros 6] getBBox] xMin]
set gap [um [expr {$gap_right - $gap_left}]]
if {abs($gap - $south_gap) > 20.0} {
  fail "south pin gap is [format %.1f $gap] um, planned $south_gap"
} else {
  pass "south pin gap [format %.1f $gap] um"
}

# keep-outs
# Every gap between two macros of a row, but the south pin gap, needs a placement blockage, and
# no cell may stand within the halo of a macro.
set before $failures
set blockages [$block getBlockages]
foreach {west east} {0 1 1 2 2 3 4 5 6 7} {
  set left [[[dict get $macros $west] getBBox] xMax]
  set right [[[dict get $macros $east] getBBox] xMin]
  set covered 0
  foreach blockage $blockages {
    set box [$blockage getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage between banks $west and $east"
  }
}
# Before legalization cells need not sit on rows yet, and repair puts buffers where their nets
# are, so a cell then counts only when its centre lies more than a row deep in a macro. Once every
# cell sits on a row, the halos and the blockages are held free.
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $row_origins [lindex [$inst getOrigin] 1]]} {
    set legal 0
    break
  }
}
set halo [expr {$legal ? round($macro_halo * $dbu) : -$row_height}]
set keepouts {}
dict for {bank macro} $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [expr {$legal ? $blockages : {}}] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
set provisional 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]

  # Before legalization, a buffer that the repair after global placement added (source TIMING) sits
  # where the repair estimated it, between driver and loads, and the placer never saw it. Count it
  # apart and leave it to detailed placement, which the legal check of a later stage judges.
  if {!$legal && [$inst getSourceType] eq "TIMING"} {
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $keepouts {
      lassign $keepout kllx klly kurx kury
      if {$centre_x >= $kllx && $centre_x < $kurx && $centre_y >= $klly && $centre_y < $kury} {
        incr provisional
        break
      }
    }
    continue
  }
  if {$legal} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [list $x $y $x $y]
  }
  lassign $area llx lly urx ury
  foreach keepout $keepouts {
    lassign $keepout kllx klly kurx kury
    if {$urx >= $kllx && $llx < $kurx && $ury >= $klly && $lly < $kury} {
      incr intruders
      break
    }
  }
}
set scope [expr {$legal ? "inside a halo of $macro_halo um or a blockage" : "centred deep in a macro (cells not yet on rows)"}]
if {$provisional > 0} {
  puts "check_floorplan: note $provisional repair buffers centred deep in a macro, left to legalization"
}
if {$intruders > 0} {
  fail "$intruders cells $scope"
} elseif {$failures == $before} {
  pass "keep-outs: blockages in the macro gaps, no cell $scope"
}

# pins
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match s_axis_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && abs($y - $middle) < 200 * $dbu}]
    set side "west at mid-height"
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && abs($y - $middle) < 200 * $dbu}]
    set side "east at mid-height"
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x > $gap_left && $x < $gap_right}]
    set side "south in the pin gap"
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is not $side"
    }
  }
}
if {$misplaced == 0} {
  pass "pins: s_axis west, m_axis east, the rest south in the pin gap"
}

# utilization
set core_area [expr {[um [expr {$core_urx - $core_llx}]] * [um [expr {$core_ury - $core_lly}]]}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set without_spares [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures "[format %.1f $without_spares]% without spare cells; cells [format %.0f $cell_area] um2, spare cells [format %.0f $spare_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2"

# hold the band with the spare cells in
if {abs($utilization - $utilization_target) > $utilization_band} {
  fail "utilization [format %.1f $utilization]% with spare cells, outside $utilization_target +- $utilization_band% ($figures)"
} else {
  pass "utilization [format %.1f $utilization]% with spare cells ($figures)"
}

# scan
if {$plain_flops > 0 || [llength $design_flops] == 0} {
  fail "$plain_flops plain flops and [llength $design_flops] design scan flops"
} else {
  pass "every flop is a scan flop ([llength $design_flops] design, [llength $spare_flops] spare)"
}
# Follow each chain from its scan input through buffers, inverters, hold delay cells and lockup
# latches to the next scan flop, and on to the scan output of the same index.
proc next_in_chain {net seen} {
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $seen [$inst getName]]} continue
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return [list flop $inst]
      } elseif {$pin eq "D" && [string match sg13g2_dll* $master]} {
        return [list lockup $inst]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return {}
}
set lengths {}
set lockups 0
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set length 0
  set seen [dict create]
  set end ""
  set step [next_in_chain [$bterm getNet] $seen]
  while {[llength $step] > 0} {
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    dict set seen [$object getName] 1
    if {$kind eq "flop"} {
      incr length
      dict set on_chain [$object getName] $chain
    } else {
      incr lockups
    }
    set step [next_in_chain [[$object findITerm Q] getNet] $seen]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends after $length flops [expr {$end eq "" ? "without reaching a scan output" : "at $end"}]"
  }
  lappend lengths $length
}
if {[llength $lengths] != $scan_chains} {
  fail "[llength $lengths] scan chains, planned $scan_chains"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains unbalanced: $lengths"
} else {
  pass "$scan_chains scan chains of $lengths flops, lockup latches: $lockups"
}

# A spare flop is unused while a tie-low cell drives its clock; any other clock net, or none,
# counts as live, and a flop with a live clock belongs on a chain.
proc tied_low {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_tielo" && [[$load getMTerm] getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "no net" : "net [$net getName]"}
}

# find design flops off the chains
set before $failures
set off_chain {}
set chained_design 0
foreach inst $design_flops {
  if {[dict exists $on_chain [$inst getName]]} {
    incr chained_design
  } else {
    lappend off_chain "design flop [$inst getName] ([clock_net $inst])"
  }
}

# sort spare flops by clock, chain and reset
set unused 0
set in_use {}
foreach inst $spare_flops {
  set name [$inst getName]
  if {![tied_low $inst CLK]} {
    if {[dict exists $on_chain $name]} {
      lappend in_use "$name (chain [dict get $on_chain $name])"
    } else {
      lappend off_chain "spare flop $name ([clock_net $inst])"
    }
  } elseif {[dict exists $on_chain $name]} {
    fail "unused spare flop $name (clock tied low) sits on chain [dict get $on_chain $name]"
  } elseif {![tied_low $inst RESET_B]} {
    fail "unused spare flop $name (clock tied low) has its reset released"
  } else {
    incr unused
  }
}

# report flops with a live clock off the chains
foreach flop [lrange $off_chain 0 9] {
  fail "$flop has a live clock and is off the chains"
}
if {[llength $off_chain] > 10} {
  fail "[llength $off_chain] flops with a live clock are off the chains in all"
}
if {$failures == $before} {
  pass "$chained_design design flops on the chains, $unused unused spare flops off them (clock low, reset asserted), [llength $in_use] spare flops in use on the chains[expr {[llength $in_use] > 0 ? ": [join $in_use {, }]" : ""}]"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
