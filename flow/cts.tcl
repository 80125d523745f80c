# Clock tree synthesis

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 5_detail_place
set block [ord::get_db_block]

# buffer the ports
# The scan enable and test mode are constant in both modes and keep the trees that placement
# built for them. Clock ports get their trees below.
buffer_ports -buffer_cell $port_buffer

# keep every port's buffer
# Setup repair would take out a port buffer where that gains time, as it did on a scan input.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# clock the SRAMs early
# The macro's access takes most of the 8.0 ns cycle, so each A_CLK is built earlier than the balanced
# tree by the skew that the specification derives from the read stage and the address stage. The
# read registers stay on the balanced tree, which keeps the hold of their scan entries and the mean
# arrival that the port budgets count from.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_macro"] -filter "name == A_CLK"]
if {[llength $macro_clock_pins] != 8} {
  error "cts: [llength $macro_clock_pins] SRAM clock pins found, 8 expected"
}
set_clock_latency -[expr {$sram_clock_skew}] $macro_clock_pins

# build the trees
# Liberty limits every fanout to 8, clock nets included, so no cluster of sinks takes more. The
# tool settings add the tree builder's own options: a bound on skew, and the option that builds
# the pin latencies above as skew and then removes them.
set tree_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_cells -root_buf $cts_root_buffer \
  {*}$tree_options
report_cts -out_file $reports/6_cts_tree.rpt

# give every clock a tree
# The tree builder may leave a clock of a few registers on its port, so such a port gets a buffer.
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property [get_property $clock sources] full_name]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_s?d[fl]} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] \
        -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
      puts "cts: clock [get_name $clock] had $sinks registers on its port, now buffered"
    }
  }
}

# time against the built trees
# The port budgets count from the registers' mean clock arrival, which the constraints find
# once the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# delay reg_clk to clk's arrival
# In scan shift both clocks come from one tester edge, and reg_clk's small tree reached its
# registers over 1 ns before clk's. Hold repair then padded every path from the register port
# into the clk domain with delay cells, which left no room for the crossing's bound of one clk
# period in the functional mode. Buffers at the reg_clk port close the gap.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "direction == input && is_clock == true"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "cts: no register on $clock"
  }
  expr {$total / $count}
}
set clk_arrival [mean_register_arrival clk]
set reg_clk_arrival [mean_register_arrival reg_clk]
puts [format "cts: mean arrival clk %.3f ns, reg_clk %.3f ns" $clk_arrival $reg_clk_arrival]
set delays 0
while {$clk_arrival - $reg_clk_arrival > $reg_clk_delay_step / 2.0 && $delays < 20} {
  set port_net [[$block findBTerm reg_clk] getNet]
  insert_buffer -buffer_cell $reg_clk_delay_cell -net [$port_net getName] -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr delays
  estimate_parasitics -placement
  set reg_clk_arrival [mean_register_arrival reg_clk]
}
puts [format "cts: reg_clk delayed by %d %s, mean arrival now %.3f ns" $delays $reg_clk_delay_cell $reg_clk_arrival]
report_scenes 6_cts_tree

# compare each SRAM's clock with its read registers
set balance [open $reports/6_cts_macro_clocks.rpt w]
puts $balance [format "%-40s %10s %14s %10s" macro "A_CLK ns" "registers ns" "skew ns"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_macro} continue
  set name [$inst getName]
  set clock_pin [get_pins $name/A_CLK]
  set macro_arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        set register_pin [get_pins [[$load getInst] getName]/CLK]
        set total [expr {$total + ([get_property $register_pin arrival_max_rise] + [get_property $register_pin arrival_min_rise]) / 2}]
        incr count
      }
    }
  }
  set register_arrival [expr {$total / max(1, $count)}]
  puts $balance [format "%-40s %10.3f %14.3f %10.3f" $name $macro_arrival $register_arrival [expr {$register_arrival - $macro_arrival}]]
}
close $balance

# repair slew, capacitance and fanout
repair_design

# repair setup, then hold, in both modes at both corners
repair_timing -setup -setup_margin $cts_setup_margin
widen_macro_hold
repair_timing -hold -hold_margin $cts_hold_margin

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
report_scenes 6_cts
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene > $reports/6_cts_latency_$scene.rpt
  report_clock_skew -scenes $scene > $reports/6_cts_skew_$scene.rpt
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_design_area
save_stage 6_cts
