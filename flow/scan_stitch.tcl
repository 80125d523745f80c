# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the clock port behind a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

# tell whether a flop has a connected reset
# A flop without a reset has RESET_B tied high, often through buffers and inverters that repair
# added.
proc has_reset {name} {
  global block
  set net [[[$block findInst $name] findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# centre of the scan ports
set ports_x 0.0
set ports_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set ports_x [expr {$ports_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set ports_y [expr {$ports_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set ports_x [expr {$ports_x / (2 * $scan_chains)}]
set ports_y [expr {$ports_y / (2 * $scan_chains)}]

# collect the flops by clock
# Each entry is {name instance radius angle x y}: polar coordinates around the scan ports, then
# the centre in microns.
set flops [dict create]
set synchronizer_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set dx [expr {$x - $ports_x}]
  set dy [expr {$y - $ports_y}]
  set entry [list [$inst getName] $inst [expr {hypot($dx, $dy) / $dbu}] [expr {atan2($dy, $dx)}] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
  dict lappend flops [clock_source [$inst findITerm CLK]] $entry
  foreach prefix $scan_synchronizers {
    if {[string match "${prefix}.*" [$inst getName]]} {
      dict lappend synchronizer_flops $prefix [$inst getName]
    }
  }
}
foreach prefix $scan_synchronizers {
  if {![dict exists $synchronizer_flops $prefix] || [llength [dict get $synchronizer_flops $prefix]] < 2} {
    error "scan: synchronizer $prefix has no two flops"
  }
}
set synchronizers [concat {*}[dict values $synchronizer_flops]]
if {[lsort [dict keys $flops]] ne [lsort [list $scan_main_clock $scan_lockup_clock]]} {
  error "scan: flops on clocks [dict keys $flops], expected $scan_main_clock and $scan_lockup_clock"
}
set main_flops [dict get $flops $scan_main_clock]
set lockup_flops [dict get $flops $scan_lockup_clock]
set total [expr {[llength $main_flops] + [llength $lockup_flops]}]
puts "scan: [llength $main_flops] flops on $scan_main_clock, [llength $lockup_flops] on $scan_lockup_clock"

# order flops out from the ports and back
# One half of a sector, by angle, is walked outwards in bands of the radius and the other half
# inwards, turning at each band, so that a chain starts and ends at the ports.
proc out_and_back {entries} {
  global scan_band
  set entries [lsort -real -index 3 $entries]
  set half [expr {[llength $entries] / 2}]
  set order {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {1 -1} {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {int([lindex $entry 2] / $scan_band)}] $entry
    }
    set turn 0
    foreach band [lsort -integer [expr {$direction > 0 ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
      set sweep [expr {($turn % 2 == 0) == ($direction > 0) ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -real $sweep -index 3 [dict get $bands $band]]
      incr turn
    }
  }
  return $order
}

# shorten an order
# Reversing a stretch of up to scan_window flops wherever that shortens the chain takes out the
# zigzags that the bands leave. Both ends stay at the scan ports.
proc distance {a b} {
  expr {abs([lindex $a 4] - [lindex $b 4]) + abs([lindex $a 5] - [lindex $b 5])}
}
proc shorten {entries} {
  global ports_x ports_y dbu scan_window
  set port [list port NULL 0 0 [expr {$ports_x / $dbu}] [expr {$ports_y / $dbu}]]
  set path [concat [list $port] $entries [list $port]]
  set last [expr {[llength $path] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j < min($last, $i + $scan_window)} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$j + 1}]]
        set gain [expr {[distance $before [lindex $path $i]] + [distance [lindex $path $j] $after]
          - [distance $before [lindex $path $j]] - [distance [lindex $path $i] $after]}]
        if {$gain > 1e-6} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $path 1 end-1]
}

# share the flops out
# The chains differ by one flop at most. The second clock's flops open the chain whose sector
# holds them, so that one lockup latch serves.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set main_flops [lsort -real -decreasing -index 3 $main_flops]
set lockup_angle 0.0
foreach entry $lockup_flops {
  set lockup_angle [expr {$lockup_angle + [lindex $entry 3] / [llength $lockup_flops]}]
}
set lockup_sector 0
foreach entry $main_flops {
  if {[lindex $entry 3] < $lockup_angle} break
  incr lockup_sector
}
set lockup_sector [expr {min($scan_chains - 1, $lockup_sector * $scan_chains / [llength $main_flops])}]

# match the sectors, west to east, to the chains by their ports
set port_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend port_order [list $chain [$box xMin]]
}
set sector_chains [lmap entry [lsort -real -index 1 $port_order] {lindex $entry 0}]

set chains [dict create]
set first 0
for {set sector 0} {$sector < $scan_chains} {incr sector} {
  set chain [lindex $sector_chains $sector]
  set count [lindex $lengths $sector]
  if {$sector == $lockup_sector} {
    set count [expr {$count - [llength $lockup_flops]}]
  }
  set last_index [expr {$first + $count - 1}]
  set sector_flops [lrange $main_flops $first $last_index]

  # A sector of flops without a reset, such as a bank's read registers with lane registers, takes
  # the next flop by angle that has one in exchange for its own last, so that its chain can end on
  # a flop with a reset. The chains keep their lengths.
  set ends [lmap entry $sector_flops {expr {[lindex $entry 0] ni $synchronizers && [has_reset [lindex $entry 0]]}}]
  if {1 ni $ends} {
    set found -1
    for {set index [expr {$last_index + 1}]} {$index < [llength $main_flops]} {incr index} {
      set name [lindex $main_flops $index 0]
      if {$name ni $synchronizers && [has_reset $name]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      error "scan: sector $sector holds no flop with a reset and none is left to exchange"
    }
    set own [lindex $main_flops $last_index]
    lset main_flops $last_index [lindex $main_flops $found]
    lset main_flops $found $own
    set sector_flops [lrange $main_flops $first $last_index]
    puts "scan: sector $sector exchanged [lindex $own 0] for [lindex $sector_flops end 0], which has a reset"
  }
  incr first $count
  set order [shorten [out_and_back $sector_flops]]
  if {$sector == $lockup_sector} {
    set lockup_order [shorten [out_and_back $lockup_flops]]

    # Keep a synchronizer flop off the lockup latch, whose data input is live in functional mode
    # and would be a second load on the synchronizer's stage.
    set last [expr {[llength $lockup_order] - 1}]
    set plain $last
    while {$plain >= 0 && [lindex $lockup_order $plain 0] in $synchronizers} {
      incr plain -1
    }
    if {$plain < 0} {
      error "scan: every $scan_lockup_clock flop belongs to a synchronizer"
    }
    if {$plain != $last} {
      puts "scan: [lindex $lockup_order $plain 0] moved to the lockup latch in place of [lindex $lockup_order $last 0]"
      set lockup_order [concat [lrange $lockup_order 0 [expr {$plain - 1}]] \
        [lrange $lockup_order [expr {$plain + 1}] end] [list [lindex $lockup_order $plain]]]
    }
    set order [concat $lockup_order [list lockup] $order]
  }
  set names [lmap entry $order {expr {$entry eq "lockup" ? "lockup" : [lindex $entry 0]}}]

  # End the chain on a plain flop with a reset. A synchronizer flop there would carry a metastable
  # signal out of the block, and a flop without a reset would leave scan_out unknown after reset.
  set last [expr {[llength $names] - 1}]
  set plain $last
  while {[lindex $names $plain] in $synchronizers || [lindex $names $plain] eq "lockup"
         || ![has_reset [lindex $names $plain]]} {
    incr plain -1
  }
  if {$plain != $last} {
    set names [concat [lrange $names 0 [expr {$plain - 1}]] [lrange $names [expr {$plain + 1}] end] [list [lindex $names $plain]]]
  }
  dict set chains $chain $names
}

# disconnect the placeholder connections
foreach chain [dict keys $chains] {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
}

# place a new cell at a point
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitch
set buffer_master [$db findMaster $scan_port_buffer]
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster $scan_tie_cell]
set lockup_clock_net [[$block findBTerm $scan_lockup_clock] getNet]
set core_bottom [[$block getCoreArea] yMin]
set written {}
dict for {chain names} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_box [[lindex [$in_port getBPins] 0] getBBox]
  set out_box [[lindex [$out_port getBPins] 0] getBBox]

  # buffer the scan input
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_at $buffer [$in_box xMin] $core_bottom
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_head]
  [$buffer findITerm X] connect $previous

  set lines [list "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {[llength $names] - ("lockup" in $names)}]"]
  set before ""
  foreach name $names {
    if {$name eq "lockup"} {
      # The latch is open while the second clock is low, so the first clock's flop after it
      # takes data that was launched half a cycle earlier and holds through any skew between
      # the two trees.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
      lassign [centre_of [$block findInst $before]] x y
      place_at $latch $x $y
      place_at $tie $x $y
      set high [odb::dbNet_create $block scan_lockup_high_$chain]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $lockup_clock_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_q_$chain]
      [$latch findITerm Q] connect $previous
      lappend lines "lockup [$latch getName]"
      continue
    }
    set flop [$block findInst $name]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    lappend lines "flop $name"
    set before $name
  }

  # buffer the scan output
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  place_at $buffer [$out_box xMin] $core_bottom
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect [$out_port getNet]
  lappend written {*}$lines
  puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [lindex [lindex $lines 0] end] flops[expr {"lockup" in $names ? ", one lockup latch" : ""}]"
}

# write the chain list and the stitched netlist
set channel [open $results/scan_chains.txt w]
puts $channel [join $written \n]
close $channel
write_verilog $results/scan_stitched.v
puts "scan: chains written to $results/scan_chains.txt"
