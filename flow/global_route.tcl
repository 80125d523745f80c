# Global routing

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage_corners 6_cts
set block [ord::get_db_block]

# protect the SRAM inputs
# The SRAM's LEF gives each input pin metal of its own. The sign-off antenna check adds it to the
# routed metal and this flow's check does not, so every SRAM input that logic drives gets a
# diode beside its pin. Clock and tied pins are left out.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_macro} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} continue
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    [$diode findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
detailed_placement
global_connect
puts "global_route: $diodes diodes beside the SRAM inputs"

# layer capacity
# Metal2 and Metal3 carry the pin access and most local wires, so they are kept free of long
# routes. Less crowding there shortens detailed routing by half or more.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/7_global_route_congestion.rpt -verbose

# repair timing on the global routes
# Wire delays from the routes move the clock arrivals, mostly into the SRAMs' hold checks.
estimate_parasitics -global_routing
report_scenes 7_global_route_first
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
widen_macro_hold
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# repair antennas
# Nets that break the antenna rules get diodes or repeaters and are routed again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental
set antenna_nets [check_antennas -report_file $reports/7_global_route_antennas.rpt]
puts "global_route: $antenna_nets nets break the antenna rules"

# time on the global routes
estimate_parasitics -global_routing
report_scenes 7_global_route
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/7_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route_electrical.rpt
report_design_area
save_stage 7_global_route
