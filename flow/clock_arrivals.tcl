# Clock arrival at the SRAMs and their read registers

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set kit $::env(KIT)
set reports $::env(REPORTS)
set layout $::env(LAYOUT)
set corner $::env(ARRIVAL_CORNER)

# read this corner's views alone
set views [dict create \
  slow [list sg13g2_stdcell_$slow_corner ${sram_macro}_$slow_corner] \
  typical [list sg13g2_stdcell_$typical_corner ${sram_macro}_$typical_corner] \
  fast [list sg13g2_stdcell_$fast_corner ${sram_macro}_$sram_fast_corner]]
foreach library [dict get $views $corner] {
  read_liberty $kit/lib/$library.lib
}
read_db $layout.odb
read_spef ${layout}_$corner.spef
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints ${design}_func.sdc]
set block [ord::get_db_block]

# average the rising arrival of a pin over its early and late paths
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# compare each SRAM's clock with its read registers
set report [open $reports/clock_arrivals_$corner.rpt w]
puts $report "# clk arrival at the $corner corner, CLK_PERIOD $::env(CLK_PERIOD) ns"
puts $report [format "%-6s %10s %14s %10s %10s" bank "A_CLK ns" "registers ns" "early ns" registers]
set banks 0
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_macro} continue
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "clock_arrivals: no bank number in [$inst getName]"
  }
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
    error "clock_arrivals: bank $bank has $count read registers, 64 expected"
  }
  set register_arrival [expr {$total / $count}]
  puts $report [format "%-6s %10.3f %14.3f %10.3f %10d" $bank $macro_arrival $register_arrival \
    [expr {$register_arrival - $macro_arrival}] $count]
  incr banks
}
close $report
if {$banks != 8} {
  error "clock_arrivals: $banks banks found, 8 expected"
}
puts "clock_arrivals: $corner corner written to $reports/clock_arrivals_$corner.rpt"
