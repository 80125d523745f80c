# Clock tree synthesis

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_branch.tcl]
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

# take the SRAM clock pins out of the tree builder's view
# A tree builder balances every sink on its nets, so an A_CLK that it sees arrives with the
# registers or later. The eight pins leave the clk net here, the register tree is built without
# them, and the SRAM branch below joins them to the clk root net afterwards.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_macro} {
    lappend macro_clock_iterms [$inst findITerm A_CLK]
  }
}
if {[llength $macro_clock_iterms] != 8} {
  error "cts: [llength $macro_clock_iterms] SRAM clock pins found, 8 expected"
}
set clk_port_net [[$block findBTerm clk] getNet]
foreach iterm $macro_clock_iterms {
  if {[$iterm getNet] ne $clk_port_net} {
    error "cts: [[$iterm getInst] getName]/A_CLK is not on the clk port's net"
  }
  $iterm disconnect
}

# build the register trees
# Liberty limits every fanout to 8, clock nets included, so no cluster of sinks takes more. The
# tool settings add the tree builder's own options.
set tree_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_cells -root_buf $cts_root_buffer \
  {*}$tree_options
report_cts -out_file $reports/6_cts_tree.rpt

# the SRAM branch
# The branch joins the eight A_CLK pins to the clk root net: the output of the one cell that the
# clk port drives. Its cells and their places are given in the settings and in flow/sram_branch.tcl.
set branch [build_sram_branch [clk_root_net] halves [dict create trunk $sram_branch_trunk_cell \
  hub $sram_branch_hub_cell column {} leaf $sram_branch_leaf_cell] $sram_branch_leaf_offset]
puts "cts: SRAM branch of [llength $branch] cells from [[clk_root_net] getName]"

# delay the register tree behind the SRAM branch where the branch alone is not early enough
# The register tree's latency follows its placement, and on some placements it reaches the read
# registers too soon after the branch reaches A_CLK for the read stage's window. The ECO stage
# sets the delay again on the extracted parasitics.
estimate_parasitics -placement
delay_register_tree cts 0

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
# In scan shift both clocks come from one tester edge, and reg_clk's small tree reaches its
# registers about 1 ns before clk's. Hold repair would then pad every path from the register
# port into the clk domain with delay cells, and leave no room for the crossing's bound of one
# clk period in the functional mode. A chain at the reg_clk port brings its mean arrival to
# clk's at the fast corner, where that hold is checked; the ECO stage matches it again on the
# extracted parasitics.
match_reg_clk cts
report_scenes 6_cts_tree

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
