# Timing ECO on the routed layout

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_db $results/9_finish.odb
set block [ord::get_db_block]

# time on the extracted parasitics
read_spef -name slow $results/9_finish_slow.spef
read_spef -name fast $results/9_finish_fast.spef
read_modes
define_scenes {slow slow fast fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
report_scenes 10_eco_before

# note every cell and net as routed
# A net is routed again when its pins change or one of its cells is resized or moves.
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

# hold the placed cells
# Only new and resized cells may move in legalization, so the routes of the others stay valid.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# set the clock delays again on the extracted parasitics
# The register tree's delay behind the SRAM branch and the reg_clk chain were set on placement
# parasitics in the clock tree stage. Their cells are added or resized here so that every bank's
# skew reaches its floor and reg_clk's mean arrival matches clk's at the fast corner on the
# parasitics that the sign-off reads.
set ::extracted_parasitics 1
global_route -start_incremental
delay_register_tree eco 1
match_reg_clk eco

# repair
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# legalize the new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [cell_state $inst] ne [dict get $cells_before $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# clear the routes of changed nets
set changed 0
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
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed $touched
}
set added 0
foreach inst [$block getInsts] {
  incr added [expr {![dict exists $cells_before [$inst getName]]}]
}
puts "eco: $added cells added, $changed nets to route again"

# route the changed nets and fill the rows again
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
set channel [open $reports/10_eco_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set antenna_nets [check_antennas -report_file $reports/10_eco_antennas.rpt]
puts "eco: $drc_count router violations, $antenna_nets antenna nets"
if {$drc_count > 0 || $antenna_nets > 0} {
  error "eco: the routed layout has faults"
}

# write the database, DEF and netlist, which the spare cell stage takes
# The DEF is written ahead of any extraction, which would drop the router's patches.
report_design_area
save_stage 10_eco
write_verilog -remove_cells $fill_cells $results/10_eco.v
