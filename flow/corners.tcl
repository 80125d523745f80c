# Modes and corners after placement

source [file join [file dirname [info script]] tech.tcl]

# fast corner views beside the slow ones
read_liberty $kit/lib/sg13g2_stdcell_$fast_corner.lib
read_liberty $kit/lib/${sram_macro}_$sram_fast_corner.lib

# read both modes' constraints
# The functional mode takes the place of the default one, and commands go back to it.
proc read_modes {} {
  global flow_dir design
  set_mode func
  setup_design
  read_sdc -mode shift [file join $flow_dir constraints ${design}_shift.sdc]
  set_mode func
}

# time both modes at the slow and the fast corner
# Parasitics, where given, are the names of read_spef -name for each corner.
proc define_scenes {{parasitics {}}} {
  global kit sram_macro slow_corner fast_corner sram_fast_corner
  set views [dict create \
    slow [list $kit/lib/sg13g2_stdcell_$slow_corner.lib $kit/lib/${sram_macro}_$slow_corner.lib] \
    fast [list $kit/lib/sg13g2_stdcell_$fast_corner.lib $kit/lib/${sram_macro}_$sram_fast_corner.lib]]
  foreach mode {func shift} {
    dict for {corner libraries} $views {
      if {[dict exists $parasitics $corner]} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef [dict get $parasitics $corner]
      } else {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
      }
    }
  }
  set_mode func
}

# read the stage before with both modes and corners
proc load_stage_corners {name} {
  global results min_signal_layer max_signal_layer
  read_db $results/$name.odb
  read_modes
  define_scenes
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# report slack by mode and corner
proc report_scenes {stage} {
  global reports
  set summary [open $reports/${stage}_summary.rpt w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set line [format "%-11s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
}

# widen hold at the SRAMs
# Extraction moves the paths into the SRAMs by up to 0.12 ns against the estimates, so repair
# gives their hold checks more uncertainty than the constraints do. The value replaces the
# clock's own for checks at these pins.
proc widen_macro_hold {} {
  global sram_macro sram_hold_uncertainty
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_macro"] -filter "name == A_CLK"]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty $clock_pins
  }
  set_mode func
}

# a pin's mean rising arrival in one scene: the middle of its early and late arrival
# A pin's properties give the earliest arrival over every scene and the latest, which come from
# different corners, so the scene's own arrival is read from its report.
proc scene_mean_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival $pin -scene $scene -digits 5
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising arrival of [get_full_name $pin] in $scene: $text"
  }
  expr {($early + $late) / 2.0}
}

# mean clock arrival of a clock's registers at the fast corner, where scan shift's hold is checked
# Clock gates and macros are left out.
proc fast_register_arrival {clock} {
  global sram_macro
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "direction == input && is_clock == true"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq $sram_macro || [string match *lgcp* $ref]} continue
    set total [expr {$total + [scene_mean_arrival $pin func_fast]}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  expr {$total / $count}
}

# the cells that delay reg_clk at its port, from the port on
proc reg_clk_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm reg_clk] getNet]
  while 1 {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match reg_clk_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    lappend chain $next
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $chain
}

# match reg_clk's mean arrival to clk's at the fast corner
# Cells are added at the port while reg_clk is early by more than half a cell, or removed while it
# is late by more than half a cell, then the chain's
# cells are resized one at a time, each time by the swap that brings the two means closest, until
# no swap gains. New cells stand beside the port. Returns reg_clk's arrival less clk's. The caller sets the parasitics.
proc match_reg_clk {stage {add_cells 1}} {
  global reg_clk_delay_cell reg_clk_trim_cells reg_clk_match_tolerance
  set block [ord::get_db_block]
  foreach inst [reg_clk_chain] {
    unset_dont_touch [$inst getName]
  }
  set clk_arrival [fast_register_arrival clk]
  set difference [expr {[fast_register_arrival reg_clk] - $clk_arrival}]
  puts [format "%s: fast corner mean arrival clk %.4f ns, reg_clk less clk %+.4f ns, %d chain cells" \
    $stage $clk_arrival $difference [llength [reg_clk_chain]]]
  if {$add_cells} {
    # the first cell's step is taken as 50 ps until one is measured
    set step 0.05
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    while {$difference < -$step / 2.0 && [llength [reg_clk_chain]] < 40} {
      set port_net [[$block findBTerm reg_clk] getNet]
      insert_buffer -buffer_cell $reg_clk_delay_cell -net [$port_net getName] -location $location \
        -buffer_name reg_clk_delay -net_name reg_clk_delay
      update_estimates
      set before $difference
      set difference [expr {[fast_register_arrival reg_clk] - $clk_arrival}]
      set step [expr {max(0.005, $difference - $before)}]
    }
    # A chain built on placement parasitics can come out long on extracted ones: cells nearest
    # reg_clk's tree are then removed while reg_clk is late by more than half a cell. The first
    # cell stays, as the port's buffer.
    while {$difference > $step / 2.0 && [llength [reg_clk_chain]] > 1} {
      set last [get_cells -quiet [[lindex [reg_clk_chain] end] getName]]
      if {[llength $last] != 1} {
        error "$stage: the reg_clk chain's last cell is not found"
      }
      remove_buffers $last
      update_estimates
      set before $difference
      set difference [expr {[fast_register_arrival reg_clk] - $clk_arrival}]
      set step [expr {max(0.005, $before - $difference)}]
    }
  }
  set chain [reg_clk_chain]
  set swaps 0
  while {abs($difference) > 0.001 && $swaps < 40} {
    set best {}
    set best_difference $difference
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      foreach candidate $reg_clk_trim_cells {
        if {$candidate eq $master} continue
        replace_cell [$inst getName] $candidate
        set trial [expr {[fast_register_arrival reg_clk] - $clk_arrival}]
        if {abs($trial) < abs($best_difference) - 0.0005} {
          set best [list $inst $candidate]
          set best_difference $trial
        }
        replace_cell [$inst getName] $master
      }
    }
    if {$best eq {}} break
    replace_cell [[lindex $best 0] getName] [lindex $best 1]
    set difference [expr {[fast_register_arrival reg_clk] - $clk_arrival}]
    incr swaps
  }
  set masters [lmap inst [reg_clk_chain] {[$inst getMaster] getName}]
  puts [format "%s: reg_clk less clk %+.4f ns at the fast corner after %d resizes, chain %s" \
    $stage $difference $swaps $masters]
  foreach inst [reg_clk_chain] {
    set_dont_touch [$inst getName]
  }
  if {abs($difference) > $reg_clk_match_tolerance} {
    puts [format "%s: WARNING reg_clk is %+.4f ns from clk at the fast corner, beyond the %.3f ns tolerance" \
      $stage $difference $reg_clk_match_tolerance]
  }
  return $difference
}

# estimates after a change, where the stage times on placement parasitics
# A stage that reads extracted parasitics sets ::extracted_parasitics, and keeps them: new nets
# are then timed without wire.
proc update_estimates {} {
  if {![info exists ::extracted_parasitics] || !$::extracted_parasitics} {
    estimate_parasitics -placement
  }
}

# the clk root net: the output of the one cell that the clk port drives
proc clk_root_net {} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "the clk port drives [llength $loads] pins, one root cell expected"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "the clk root cell drives no net"
}

# the cells that delay the register tree, from the root net on, and the pins of the tree's first
# level, which the last of them drives
proc register_delay_chain {} {
  set chain {}
  set net [clk_root_net]
  while 1 {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_register_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    lappend chain $next
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set first_level {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match sram_clk_* $name] && ![string match clk_register_delay* $name]} {
      lappend first_level [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  list $chain $first_level
}

# the SRAM stages' worst setup slack: the read stage (A_DOUT into the read registers), which the
# SRAM branch's lead gains, and the address stage (into the SRAMs' other inputs), which it loses
proc sram_stage_slacks {} {
  global sram_macro
  set read 1e9
  set address 1e9
  foreach macro [get_cells -filter "ref_name == $sram_macro"] {
    foreach path [find_timing_paths -from $macro -path_delay max -group_path_count 1] {
      set read [expr {min($read, [get_property $path slack])}]
    }
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */A_CLK]
    foreach path [find_timing_paths -to [get_pins $inputs] -path_delay max -group_path_count 1] {
      set address [expr {min($address, [get_property $path slack])}]
    }
  }
  list $read $address
}

# delay the register tree at its root until the read stage keeps the floor
# Cells go between the root net, which the SRAM branch taps, and the tree's first level, one at a
# time while the read stage's worst setup slack is under the floor. Then the chain's cells are
# resized one at a time, each time by the swap that brings the read stage closest above the
# floor, until no swap gains. Every register moves by the same delay. With guard_address, the
# address stage, which loses what the read stage gains, must keep the floor too; before the
# stages' own repair it is not yet met, and the clock tree stage leaves the guard out.
proc delay_register_tree {stage guard_address} {
  global register_delay_cell register_delay_trim_cells register_delay_floor
  set block [ord::get_db_block]
  set root_inst "NULL"
  foreach iterm [[clk_root_net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_inst [$iterm getInst]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$root_inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lassign [sram_stage_slacks] read address
  puts [format "%s: read stage %.3f ns, address stage %.3f ns at the slow corner, floor %.3f ns" $stage \
    $read $address $register_delay_floor]
  lassign [register_delay_chain] chain first_level
  foreach cell $chain {
    unset_dont_touch [$cell getName]
  }
  set address_floor [expr {$guard_address ? $register_delay_floor : -1e9}]
  while {$read < $register_delay_floor && $address >= $address_floor && [llength $chain] < 10} {
    insert_buffer -buffer_cell $register_delay_cell -load_pins $first_level -location $location \
      -buffer_name clk_register_delay -net_name clk_register_delay
    update_estimates
    lassign [sram_stage_slacks] read address
    lassign [register_delay_chain] chain first_level
  }
  set resizes 0
  while {[llength $chain] > 0 && $resizes < 20} {
    set best {}
    set best_read [expr {$read < $register_delay_floor ? 1e9 : $read}]
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      foreach candidate $register_delay_trim_cells {
        if {$candidate eq $master} continue
        replace_cell [$inst getName] $candidate
        lassign [sram_stage_slacks] trial trial_address
        if {$trial >= $register_delay_floor && $trial_address >= $address_floor && $trial < $best_read - 0.002} {
          set best [list $inst $candidate]
          set best_read $trial
        }
        replace_cell [$inst getName] $master
      }
    }
    if {$best eq {}} break
    replace_cell [[lindex $best 0] getName] [lindex $best 1]
    lassign [sram_stage_slacks] read address
    incr resizes
  }
  foreach cell $chain {
    set_dont_touch [$cell getName]
  }
  puts [format "%s: registers delayed by %s, read stage %.3f ns, address stage %.3f ns" $stage \
    [lmap inst $chain {[$inst getMaster] getName}] $read $address]
  if {$read < $register_delay_floor || $address < $address_floor} {
    puts "$stage: WARNING an SRAM stage is under the floor"
  }
}
