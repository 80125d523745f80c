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
