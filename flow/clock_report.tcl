# Clock arrivals of one layout stage at one corner
#
# Reports the mean clock arrival of each clock's registers, the arrival of the registers on port
# paths (their spread about the mean and the extremes, each with its branch of the tree), and each
# SRAM's A_CLK against its read registers. Each stage and corner runs in a session of its own, with
# that corner's views alone.
#
# LAYOUT     the stage's database, without .odb
# STAGE      the stage's name in the report
# CORNER     slow, typical or fast
# PARASITICS a SPEF file of that corner, "extract" (routed stages without one) or "placement"
# OUT        the report

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set kit $::env(KIT)
set layout $::env(LAYOUT)
set stage $::env(STAGE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set out $::env(OUT)

set views [dict create \
  slow [list sg13g2_stdcell_$slow_corner ${sram_macro}_$slow_corner] \
  typical [list sg13g2_stdcell_$typical_corner ${sram_macro}_$typical_corner] \
  fast [list sg13g2_stdcell_$fast_corner ${sram_macro}_$sram_fast_corner]]
if {![dict exists $views $corner]} {
  error "clock_report: unknown corner $corner"
}
foreach library [dict get $views $corner] {
  read_liberty $kit/lib/$library.lib
}
read_db $layout.odb
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints ${design}_func.sdc]
set block [ord::get_db_block]

# parasitics as the flow's stage reads them, or as its final timing extracts them
switch -glob -- $parasitics {
  placement {
    set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
    set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
    set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
    set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
    set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
    set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
    estimate_parasitics -placement
  }
  extract {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    set spef [file join [file dirname $out] [file tail $layout]_${corner}_report.spef]
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set scale [dict get $extraction_spread $corner]
    set channel [open $spef w]
    puts -nonewline $channel [regsub {\n\*C_UNIT 1 PF} $text "\n*C_UNIT $scale PF"]
    close $channel
    read_spef $spef
    file delete $spef
  }
  *.spef {
    if {![file exists $parasitics]} {
      error "clock_report: $parasitics is missing"
    }
    read_spef $parasitics
  }
  default {
    error "clock_report: unknown parasitics $parasitics"
  }
}

proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# the cells of a clock pin's branch, from the root down
proc branch_of {pin_name} {
  set block [ord::get_db_block]
  set chain {}
  set inst_name [file dirname $pin_name]
  set iterm [$block findITerm $pin_name]
  set guard 0
  while {$iterm ne "NULL" && [incr guard] < 60} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      set chain [linsert $chain 0 "port:[[lindex [$net getBTerms] 0] getName]"]
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 "[$inst getName]([[$inst getMaster] getName])"]
    set iterm "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
        set mterm [[$input getMTerm] getName]
        if {$mterm in {A CLK GATE}} {
          set iterm $input
          break
        }
      }
    }
  }
  return $chain
}

# registers of each clock
set clock_registers [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "direction == input && is_clock == true"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_macro || [string match *lgcp* [get_property $cell ref_name]]} continue
  dict lappend clock_registers [get_name $clocks] [get_full_name $pin]
}

# registers on port paths: endpoints of the data inputs and startpoints of the outputs, the clock,
# reset and test ports aside
set quiet_inputs {clk reg_clk rst_n reg_rst_n scan_en test_mode}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] in $quiet_inputs || [string match scan_in* [get_name $port]]} continue
  lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} continue
  lappend data_outputs $port
}
set port_cells [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_cells [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    dict set port_cells [get_name $cell] 1
  }
}

set report [open $out w]
puts $report "# clock report of $stage at the $corner corner, parasitics: [file tail $parasitics], CLK_PERIOD $::env(CLK_PERIOD) ns"
puts $report [format "%-9s %-5s %9s %9s %9s %9s %9s" clock set registers "mean ns" "min ns" "max ns" "max-min"]
set means [dict create]
foreach clock {clk reg_clk} {
  if {![dict exists $clock_registers $clock]} {
    error "clock_report: no register on $clock"
  }
  foreach set {all port} {
    set arrivals {}
    foreach pin [dict get $clock_registers $clock] {
      if {$set eq "port" && ![dict exists $port_cells [file dirname $pin]]} continue
      lappend arrivals [list [mean_arrival [get_pins $pin]] $pin]
    }
    if {[llength $arrivals] == 0} {
      error "clock_report: no $set register on $clock"
    }
    set sorted [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach item $arrivals {
      set total [expr {$total + [lindex $item 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    dict set means $clock $set $mean
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts $report [format "%-9s %-5s %9d %9.3f %9.3f %9.3f %9.3f" $clock $set [llength $arrivals] $mean \
      [lindex $low 0] [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}]]
    if {$set eq "port"} {
      dict set extremes $clock [list $mean $sorted]
    }
  }
}
puts $report [format "reg_clk mean less clk mean: %.3f ns" \
  [expr {[dict get $means reg_clk all] - [dict get $means clk all]}]]

# spread of the port registers about the clock's mean arrival, from which the port budgets count
foreach clock {clk reg_clk} {
  lassign [dict get $extremes $clock] - sorted
  set mean [dict get $means $clock all]
  set worst 0.0
  foreach item $sorted {
    set worst [expr {max($worst, abs([lindex $item 0] - $mean))}]
  }
  puts $report [format "port registers of %s: largest distance from the mean of all its registers %.3f ns" $clock $worst]
  puts $report "  earliest:"
  foreach item [lrange $sorted 0 2] {
    puts $report [format "    %.3f %s" [lindex $item 0] [lindex $item 1]]
    puts $report "      branch: [join [branch_of [lindex $item 1]] { > }]"
  }
  puts $report "  latest:"
  foreach item [lrange $sorted end-2 end] {
    puts $report [format "    %.3f %s" [lindex $item 0] [lindex $item 1]]
    puts $report "      branch: [join [branch_of [lindex $item 1]] { > }]"
  }
}

# each SRAM's clock against its read registers
puts $report [format "%-6s %10s %14s %10s" bank "A_CLK ns" "registers ns" "early ns"]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_macro} continue
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set macro_arrival [mean_arrival [get_pins [$inst getName]/A_CLK]]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        set total [expr {$total + [mean_arrival [get_pins [[$load getInst] getName]/CLK]]}]
        incr count
      }
    }
  }
  if {$count != 64} {
    error "clock_report: bank $bank has $count read registers, 64 expected"
  }
  set register_arrival [expr {$total / $count}]
  puts $report [format "%-6s %10.3f %14.3f %10.3f" $bank $macro_arrival $register_arrival [expr {$register_arrival - $macro_arrival}]]
}
close $report
puts "clock_report: $stage at $corner written to $out"
