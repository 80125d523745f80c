# The SRAM clock branch
#
# The eight A_CLK pins are kept out of the tree builder's view, and this branch joins them to the
# clk root net after the register tree is built. Its cells are placed by query: a trunk cell for
# each half of the die at the root cell, a hub in the middle of the channel between the half's
# pins (or, in the columns style, a hub for the half and one for each column of two macros),
# and a leaf cell beside each pin, offset into the channel. Every branch cell and net is kept
# as built.
#
# style   halves: trunk, hub, leaf; columns: trunk, half hub, column hub, leaf; no_leaf: trunk
#         and hub, the hub driving the pins
# cells   a dict with the cell of each level: trunk, hub, column and leaf

# the eight A_CLK pins, with their places in microns
proc sram_clock_pins {} {
  global sram_macro
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_macro} continue
    set iterm [$inst findITerm A_CLK]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[$inst getName]/A_CLK has no shape"
    }
    dict set pins [$inst getName]/A_CLK [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  if {[dict size $pins] != 8} {
    error "[dict size $pins] SRAM clock pins found, 8 expected"
  }
  return $pins
}

proc build_sram_branch {root_net style cells leaf_offset} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [sram_clock_pins]
  set root_inst "NULL"
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_inst [$iterm getInst]
    }
  }
  if {$root_inst eq "NULL"} {
    error "the root net [$root_net getName] has no driving cell"
  }
  lassign [$root_inst getLocation] root_x root_y
  set root_x [expr {double($root_x) / $dbu}]
  set root_y [expr {double($root_y) / $dbu}]
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

  # join the pins to the root net, and group them by half and by column
  set halves [dict create west {} east {}]
  dict for {name place} $pins {
    lassign $place x y iterm
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root_net
    dict lappend halves [expr {$x < $middle_x ? "west" : "east"}] $name
  }
  set built {}
  dict for {half names} $halves {
    if {[llength $names] != 4} {
      error "[llength $names] SRAM clock pins in the $half half, 4 expected"
    }
    set half_x 0.0
    foreach name $names {
      set half_x [expr {$half_x + [lindex [dict get $pins $name] 0] / 4.0}]
    }
    lappend built [insert_buffer -buffer_cell [dict get $cells trunk] -load_pins [get_pins $names] \
      -location [list $root_x $root_y] -buffer_name sram_clk_trunk_$half -net_name sram_clk_trunk_$half]
    lappend built [insert_buffer -buffer_cell [dict get $cells hub] -load_pins [get_pins $names] \
      -location [list $half_x $middle_y] -buffer_name sram_clk_hub_$half -net_name sram_clk_hub_$half]
    if {$style eq "columns"} {
      # the two pins of a column share an x within about 40 um
      set columns [dict create]
      foreach name [lsort -command {apply {{a b} {
          upvar 1 pins pins
          expr {[lindex [dict get $pins $a] 0] < [lindex [dict get $pins $b] 0] ? -1 : 1}}}} $names] {
        set x [lindex [dict get $pins $name] 0]
        dict lappend columns [expr {$x < $half_x ? 0 : 1}] $name
      }
      dict for {column members} $columns {
        set column_x [expr {([lindex [dict get $pins [lindex $members 0]] 0] + [lindex [dict get $pins [lindex $members end]] 0]) / 2.0}]
        lappend built [insert_buffer -buffer_cell [dict get $cells column] -load_pins [get_pins $members] \
          -location [list $column_x $middle_y] -buffer_name sram_clk_column_${half}_$column \
          -net_name sram_clk_column_${half}_$column]
      }
    }
    if {$style ne "no_leaf"} {
      foreach name $names {
        lassign [dict get $pins $name] x y
        set leaf_y [expr {$y > $middle_y ? $y - $leaf_offset : $y + $leaf_offset}]
        regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank
        lappend built [insert_buffer -buffer_cell [dict get $cells leaf] -load_pins [get_pins $name] \
          -location [list $x $leaf_y] -buffer_name sram_clk_leaf_$bank -net_name sram_clk_leaf_$bank]
      }
    }
  }
  set nets {}
  foreach cell $built {
    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set_dont_touch $built
  set_dont_touch $nets
  return $built
}

# take a built branch out again and join its pins to the root net (for the study of candidates)
proc remove_sram_branch {root_net} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match sram_clk_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sram_clk_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  dict for {name place} [sram_clock_pins] {
    set iterm [lindex $place 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach net [$block getNets] {
    if {[string match sram_clk_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  dict for {name place} [sram_clock_pins] {
    [lindex $place 2] connect $root_net
  }
}
