# Spare cells in the routed layout
#
# Adds the clusters of spare cells that scripts/spare_sites.py chose into the filler sites of the
# ECO stage's routed layout, ties their inputs, routes the tie nets, fills again and writes the
# final database, DEF and netlist. No cell of the ECO stage moves or changes size, and its nets
# keep their wires: the stage fails otherwise (doc/spec.rst, "Spare cells").

source [file join [file dirname [info script]] tech.tcl]
set ::clock_tree_built 1
set final $::env(FINAL)
file mkdir $final
load_stage 10_eco
set block [ord::get_db_block]
set db [ord::get_db]
source $results/spare_plan.tcl

# every cell of the ECO stage, but the fill, as placed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
}

# take the fill out and put the spare cells where it stood
remove_fillers
global_route -start_incremental
foreach cell $spare_cells {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# tie every input: a tie cell's net to its loads
foreach tie $spare_ties {
  lassign $tie tie_name tie_pin net_name loads
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  [[$block findInst $tie_name] findITerm $tie_pin] connect $net
  foreach load $loads {
    lassign $load inst_name pin
    [[$block findInst $inst_name] findITerm $pin] connect $net
  }
}
global_connect
puts "spare: [llength $spare_cells] spare cells, [llength $spare_ties] tie nets"

# the spare cells must sit legally beside the cells of the ECO stage
check_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect

# route the tie nets
# The nets of the ECO stage are routed already; the router adds the new ones and its repair passes
# work only where a new wire meets a fault.
detailed_route -output_drc $reports/11_spare_drc.rpt -verbose 1
set channel [open $reports/11_spare_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set antenna_nets [check_antennas -report_file $reports/11_spare_antennas.rpt]
puts "spare: $drc_count router violations, $antenna_nets antenna nets"

# nothing of the ECO stage moved, changed size or went away
set changed {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[lrange [cell_state $inst] 0 3] ne [lrange $state 0 3]} {
    lappend changed "$name [lrange $state 0 3] -> [lrange [cell_state $inst] 0 3]"
  }
}
foreach line [lrange $changed 0 9] {
  puts "spare: changed $line"
}
if {$drc_count > 0 || $antenna_nets > 0 || [llength $changed] > 0} {
  error "spare: $drc_count router violations, $antenna_nets antenna nets, [llength $changed] cells of the ECO stage moved, resized or removed"
}

# write the final database, DEF and netlist
# The DEF is written ahead of any extraction, which would drop the router's patches.
report_design_area
save_stage 11_spare
write_verilog -remove_cells $fill_cells $results/11_spare.v
write_db $final/${design}_final.odb
write_def $final/${design}_final.def
write_verilog -remove_cells $fill_cells $final/${design}_final.v
