# ECO 1: per-frame drop count on the routed release 1.0 layout

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set start $::env(ECO_START)
set final $::env(FINAL)
file mkdir $final
read_db $start/${design}_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# time on release 1.0's extracted parasitics
read_spef -name slow $start/${design}_final_slow.spef
read_spef -name fast $start/${design}_final_fast.spef
read_modes
define_scenes {slow slow fast fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
report_scenes eco1_before

# note every cell and net as routed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# find registers by their RTL names
# Database names escape the brackets, and a register's name ends in a '$' suffix of synthesis.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$} $name -> base]} {
    dict set registers $base $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: register $name is not in the database"
  }
  dict get $::registers $name
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# sources of the new logic
# Each input of the synthesized change is the output of one register of release 1.0.
set sources {
  table_first   u_kernel.table_first
  room_up       u_kernel.room_up
  room_left     u_kernel.room_left
  room_down     u_kernel.room_down
  room_right    u_kernel.room_right
  line_start    u_input.line_start
  line_last     u_input.line_last
  drop_valid    u_scheduler.drop_valid
  drop_count    u_scheduler.drop_count
  request       u_regs.u_req_sync.q
  ack_level     u_regs.ack_level
  link_run      u_regs.u_link_sync.q
  req_write     u_reg_front.req_write
  req_addr      u_reg_front.req_addr
}
set hold_register u_regs.read_data
# The hold register has no reset, so the reset comes from the acknowledge level, which shares rst_n
# with the new flops in the RTL.
set reset_register u_regs.ack_level
set reference_flop [register $hold_register\[0\]]

# read the cells of the change
source $::env(ECO_CELLS)
set eco_buffer sg13g2_buf_2
set eco_leaf_buffer sg13g2_buf_4
set eco_branch_buffer sg13g2_buf_4
set fill_clear_tile 10.0
set fill_clear_reach 60.0
set eco_padding 2
set buffer_master [$db findMaster $eco_buffer]
set leaf_master [$db findMaster $eco_leaf_buffer]
set branch_master [$db findMaster $eco_branch_buffer]

# reset and scan enable of the new flops, each through a buffer of its own
proc add_buffer {name input} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm X] connect $output
  return $output
}
set reset_net [add_buffer eco1_reset_buffer [pin_net [register $reset_register] RESET_B]]
set scan_enable_net [add_buffer eco1_scan_enable_buffer [pin_net $reference_flop SCE]]

# nets of the ports
set port_nets [dict create]
set loads_of_next [dict create]
foreach {port direction} $eco_ports {
  if {$port eq "clk"} continue
  if {$port eq "rst_n"} {
    dict set port_nets $port $reset_net
    continue
  }
  if {[regexp {^read_next\[(\d+)\]$} $port -> bit]} {
    dict set port_nets $port [pin_net [register $hold_register\[$bit\]] D]
    continue
  }
  if {[regexp {^read_next_eco\[(\d+)\]$} $port -> bit]} {
    set net [odb::dbNet_create $block eco1_read_next_$bit]
    dict set port_nets $port $net
    dict set loads_of_next $bit $net
    continue
  }
  regexp {^([^\[]+)(.*)$} $port -> base index
  if {![dict exists $sources $base]} {
    error "eco1: no source for port $port"
  }
  dict set port_nets $port [pin_net [register [dict get $sources $base]$index] Q]
}

# create the cells
set new_cells {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set name [string map {[ \\[ ] \\]} $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin target} $pins {
    lassign $target kind value
    if {$kind eq "port" && $value eq "clk"} continue
    if {$kind eq "port"} {
      set net [dict get $port_nets $value]
    } elseif {$kind eq "net"} {
      set value [string map {[ \\[ ] \\]} $value]
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
    } else {
      error "eco1: $name/$pin is tied to a constant"
    }
    [$inst findITerm $pin] connect $net
  }
  if {[$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    lappend new_flops $inst
  }
}

# hand the hold register's D pins to the new logic
dict for {bit net} $loads_of_next {
  set iterm [[register $hold_register\[$bit\]] findITerm D]
  $iterm disconnect
  $iterm connect $net
}
puts "eco1: [llength $new_cells] cells and [llength $new_flops] flops of the change created"

# place the new cells
# Each new cell starts at the mean of the pins it joins, and the mean is taken again for a few
# rounds, so the new cells settle between their sources and the hold register.
set new_names [dict create]
foreach inst [concat $new_cells [$block findInst eco1_reset_buffer] [$block findInst eco1_scan_enable_buffer]] {
  dict set new_names [$inst getName] 1
}
lassign [$reference_flop getLocation] reference_x reference_y
set position [dict create]
dict for {name unused} $new_names {
  dict set position $name [list $reference_x $reference_y]
}
for {set round 0} {$round < 40} {incr round} {
  dict for {name unused} $new_names {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# clock the new flops through a branch and leaves of their own
# Every leaf near the register file already drives eight sinks, the kit's fanout limit. The new
# flops get a branch buffer on the nearest free output of the level above the branches, so that
# they sit as deep in the tree as the flops around them, and leaves of eight flops at most.
set flop_order [lsort -real -index 1 [lmap inst $new_flops {
  lassign [dict get $position [$inst getName]] x y
  list $inst $x $y
}]]
set sum_x 0.0
set sum_y 0.0
foreach item $flop_order {
  set sum_x [expr {$sum_x + [lindex $item 1]}]
  set sum_y [expr {$sum_y + [lindex $item 2]}]
}
set flops_x [expr {$sum_x / [llength $flop_order]}]
set flops_y [expr {$sum_y / [llength $flop_order]}]
set trunk ""
set trunk_distance 1e18
foreach net [$block getNets] {
  if {![regexp {^clknet_4_\d+_0_clk$} [$net getName]]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks >= $cts_cluster_size} continue
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$distance < $trunk_distance} {
    set trunk $net
    set trunk_distance $distance
  }
}
if {$trunk eq ""} {
  error "eco1: no net above the branches of the clock tree has a free output"
}
set branch [odb::dbInst_create $block $branch_master eco1_clkbuf_branch]
set branch_net [odb::dbNet_create $block eco1_clknet_branch]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $trunk
[$branch findITerm X] connect $branch_net
dict set new_names [$branch getName] 1
dict set position [$branch getName] [list $flops_x $flops_y]
puts [format "eco1: branch on %s, %.0f um from its driver" [$trunk getName] [expr {$trunk_distance / $dbu}]]

set groups {}
set group_count [expr {([llength $flop_order] + $cts_cluster_size - 1) / $cts_cluster_size}]
set columns [expr {max(1, int(round(sqrt($group_count / 2.0))))}]
set per_column [expr {([llength $flop_order] + $columns - 1) / $columns}]
for {set column 0} {$column < $columns} {incr column} {
  set slice [lsort -real -index 2 [lrange $flop_order [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  for {set first 0} {$first < [llength $slice]} {incr first $cts_cluster_size} {
    lappend groups [lrange $slice $first [expr {$first + $cts_cluster_size - 1}]]
  }
}
if {[llength $groups] > $cts_cluster_size} {
  error "eco1: [llength $groups] leaves are more than one branch drives"
}
set leaf_index 0
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set leaf [odb::dbInst_create $block $leaf_master eco1_clkbuf_leaf_$leaf_index]
  set leaf_net [odb::dbNet_create $block eco1_clknet_leaf_$leaf_index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch_net
  [$leaf findITerm X] connect $leaf_net
  foreach item $group {
    [[lindex $item 0] findITerm CLK] connect $leaf_net
  }
  dict set new_names [$leaf getName] 1
  dict set position [$leaf getName] [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  puts "eco1: leaf $leaf_index with [llength $group] flops"
  incr leaf_index
}

# clear the fill around the new cells and legalize them, every other cell held in place
# Fill is taken out only in tiles within reach of a new cell's start, and filled again after routing.
set tile [expr {int($fill_clear_tile * $dbu)}]
set reach [expr {int($fill_clear_reach * $dbu)}]
set cleared_tiles [dict create]
dict for {name xy} $position {
  lassign $xy x y
  for {set tx [expr {int(($x - $reach) / $tile)}]} {$tx <= int(($x + $reach) / $tile)} {incr tx} {
    for {set ty [expr {int(($y - $reach) / $tile)}]} {$ty <= int(($y + $reach) / $tile)} {incr ty} {
      dict set cleared_tiles $tx,$ty 1
    }
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  lassign [inst_xy $inst] x y
  if {[dict exists $cleared_tiles [expr {$x / $tile}],[expr {$y / $tile}]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill cells removed in [dict size $cleared_tiles] tiles of $fill_clear_tile um"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
dict for {name xy} $position {
  set inst [$block findInst $name]
  $inst setLocation {*}[lmap value $xy {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}
# A site of padding on both sides keeps the new cells' Metal2 pin access apart from their
# neighbours', so the router's repair pass need not tear up neighbouring nets.
set_placement_padding -global -left $eco_padding -right $eco_padding
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# stitch the new flops into the chains
# Each chain takes 7 or 8 new flops between two neighbouring flops of the main clock, at the place
# where it passes nearest, so the chains stay balanced within one flop.
set chains {}
set channel [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out count]} {
    lappend chains [dict create index $index in $scan_in out $scan_out count $count elements {}]
  } elseif {[regexp {^(flop|lockup) (\S+)$} $line -> kind name]} {
    set chain [lindex $chains end]
    dict lappend chain elements [list $kind $name]
    lset chains end $chain
  } elseif {[string trim $line] ne ""} {
    error "eco1: cannot read the chain line '$line'"
  }
}
close $channel
set total [llength $new_flops]
foreach chain $chains {
  incr total [dict get $chain count]
}
set shortest [expr {$total / [llength $chains]}]
set longer [expr {$total % [llength $chains]}]
set order [lsort -integer -decreasing -index 1 [lmap chain $chains {list [dict get $chain index] [dict get $chain count]}]]
set targets [dict create]
foreach item $order {
  lassign $item index count
  set target [expr {$longer > 0 ? $shortest + 1 : $shortest}]
  if {$longer > 0} {
    incr longer -1
  }
  dict set targets $index [expr {$target - $count}]
}
# the clock port that a clock net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[dict exists $::clock_roots [$net getName]]} {
    return [dict get $::clock_roots [$net getName]]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::clock_roots [$net getName] $root
  return $root
}
set clock_roots [dict create]
proc main_clock_flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: chain cell $name is not in the database"
  }
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [clock_root $net] eq $::scan_main_clock}
}
set free_flops [lmap inst $new_flops {list $inst {*}[inst_xy $inst]}]
set new_chains {}
set stitched 0
foreach chain [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $chains] {
  set index [dict get $chain index]
  set take [dict get $targets $index]
  set elements [dict get $chain elements]
  # the free flops nearest to the chain's closest pair of main clock flops
  set best_pair -1
  set best_distance 1e18
  for {set i 0} {$i < [llength $elements] - 1} {incr i} {
    lassign [lindex $elements $i] kind_a name_a
    lassign [lindex $elements [expr {$i + 1}]] kind_b name_b
    if {$kind_a ne "flop" || $kind_b ne "flop"} continue
    if {![main_clock_flop $name_a] || ![main_clock_flop $name_b]} continue
    lassign [inst_xy [$block findInst $name_a]] xa ya
    lassign [inst_xy [$block findInst $name_b]] xb yb
    set distance 0
    set nearest [lrange [lsort -real [lmap item $free_flops {
      lassign $item inst x y
      expr {abs($x - $xa) + abs($y - $ya) + abs($x - $xb) + abs($y - $yb)}
    }]] 0 [expr {$take - 1}]]
    foreach value $nearest {
      set distance [expr {$distance + $value}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_pair $i
    }
  }
  if {$best_pair < 0} {
    error "eco1: chain $index has no pair of main clock flops"
  }
  set previous [$block findInst [lindex $elements $best_pair 1]]
  set next [$block findInst [lindex $elements [expr {$best_pair + 1}] 1]]
  lassign [inst_xy $previous] xa ya
  lassign [inst_xy $next] xb yb
  set ranked [lsort -real -index 3 [lmap item $free_flops {
    lassign $item inst x y
    list $inst $x $y [expr {abs($x - $xa) + abs($y - $ya) + abs($x - $xb) + abs($y - $yb)}]
  }]]
  set taken [lrange $ranked 0 [expr {$take - 1}]]
  set free_flops [lmap item [lrange $ranked $take end] {lrange $item 0 2}]
  # order the taken flops from the previous flop by nearest neighbour
  set path {}
  set x $xa
  set y $ya
  while {[llength $taken] > 0} {
    set taken [lsort -real -index 3 [lmap item $taken {
      lassign $item inst fx fy
      list $inst $fx $fy [expr {abs($fx - $x) + abs($fy - $y)}]
    }]]
    lassign [lindex $taken 0] inst x y
    lappend path $inst
    set taken [lrange $taken 1 end]
  }
  # rewire: the net into the next flop's SCD feeds the first new flop, and the last one feeds the next flop
  set next_scd [$next findITerm SCD]
  set chain_net [$next_scd getNet]
  $next_scd disconnect
  foreach inst $path {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $chain_net
    set chain_net [[$inst findITerm Q] getNet]
  }
  $next_scd connect $chain_net
  set inserted [lmap inst $path {list flop [$inst getName]}]
  set elements [concat [lrange $elements 0 $best_pair] $inserted [lrange $elements [expr {$best_pair + 1}] end]]
  set count [expr {[dict get $chain count] + [llength $path]}]
  lappend new_chains [dict create index $index in [dict get $chain in] out [dict get $chain out] count $count elements $elements]
  puts "eco1: chain $index takes [llength $path] new flops after [$previous getName], $count flops"
  incr stitched [llength $path]
}
if {$stitched != [llength $new_flops]} {
  error "eco1: $stitched of [llength $new_flops] new flops stitched"
}
set channel [open $::env(ECO_CHAINS_OUT) w]
foreach chain $new_chains {
  puts $channel "chain [dict get $chain index] [dict get $chain in] [dict get $chain out] [dict get $chain count]"
  foreach element [dict get $chain elements] {
    puts $channel [join $element " "]
  }
}
close $channel

# repair the new logic at both corners
# Every cell of release 1.0 is marked dont_touch, so repair sizes and buffers only the new cells
# and nets and never resizes or moves a start cell.
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
report_scenes eco1_placed
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/eco1_placed_setup.rpt
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_scenes eco1_repaired
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/eco1_repaired_setup.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# legalize the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[cell_state $inst] ne [dict get $cells_before $name]} {
      error "eco1: repair changed the start cell $name"
    }
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# clear the routes of changed nets
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [net_pins $net] ne [dict get $pins_before $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [cell_state $inst] ne [dict get $cells_before [$inst getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}

# route the changed nets and fill the rows again
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
set channel [open $reports/eco1_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set antenna_nets [check_antennas -report_file $reports/eco1_antennas.rpt]
puts "eco1: $drc_count router violations, $antenna_nets antenna nets"
if {$drc_count > 0 || $antenna_nets > 0} {
  error "eco1: the routed layout has faults"
}

# count what changed
set added 0
set moved 0
set resized 0
set removed 0
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    if {[[$inst getMaster] getName] in $fill_cells} {
      incr fill_added
    } else {
      incr added
    }
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master in $fill_cells || [[$inst getMaster] getName] in $fill_cells} continue
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL" && [lindex $state 0] ni $fill_cells} {
    incr removed
  }
}
set figures [open $reports/eco1_figures.txt w]
foreach {label value} [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
  fill_cells_added $fill_added nets_cleared [llength $rerouted] flops_added [llength $new_flops] leaf_buffers_added $leaf_index] {
  puts $figures "$label $value"
  puts "eco1: $label $value"
}
close $figures
set channel [open $reports/eco1_rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
if {$moved > 0 || $removed > 0 || $resized > 0} {
  error "eco1: $moved start cells moved, $resized resized, $removed removed"
}

# write the final database, DEF and netlist
report_design_area
save_stage eco1
write_db $final/${design}_final.odb
write_def $final/${design}_final.def
write_verilog -remove_cells $fill_cells $final/${design}_final.v
