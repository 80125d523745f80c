# Spare cell trial

source [file join [file dirname [info script]] tech.tcl]
set ::clock_tree_built 1
load_stage blr_start
set block [ord::get_db_block]

# cells of the change
# The south gap's cluster is the one nearest the register port front end. Its flop goes into
# chain 3, one of the five chains of 471 flops, where that chain passes over the cluster, after a
# flop on the nearest ungated clk leaf. Both chain neighbours are reset by the port or not at all,
# so the reset is taken from the nearest clk flop on the synchronized reset.
set register [$block findInst {u_reg_front.reg_rdata\[6\]$_DFFE_PN0P_}]
set first_inverter [$block findInst spare_gap_inv0]
set second_inverter [$block findInst spare_gap_inv1]
set flop [$block findInst spare_gap_dff0]
set chain_before [$block findInst {u_rst_sync.stage\[1\]$_DFF_PN0_}]
set chain_after [$block findInst {u_regs.read_data\[5\]$_DFFE_PP_}]
set reset_neighbour [$block findInst {u_regs.ack_level$_DFF_PN0_}]
foreach inst [list $register $first_inverter $second_inverter $flop $chain_before $chain_after $reset_neighbour] {
  if {$inst eq "NULL"} {
    error "spare_trial: a cell of the change is missing"
  }
}

# note every cell as placed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# the drivers above a net, through buffers and inverters, up to a port
proc drivers_above {net} {
  set drivers {}
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [lappend drivers [[lindex [$net getBTerms] 0] getName]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $drivers
    }
    lappend drivers $driver
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $drivers
    }
    set net [[$driver findITerm A] getNet]
  }
}

# check that the clock leaf is ungated
set clock_net [[$chain_before findITerm CLK] getNet]
set clock_path [drivers_above $clock_net]
if {[lindex $clock_path end] ne "clk"} {
  error "spare_trial: [$clock_net getName] is not a leaf of the clk port's tree"
}
puts "spare_trial: clock leaf [$clock_net getName], [llength $clock_path] stages from the clk port, no clock gate"

# check that the reset comes through the test_mode bypass of the clk reset synchronizer
set reset_net [[$reset_neighbour findITerm RESET_B] getNet]
set reset_source [lindex [drivers_above $reset_net] end]
if {![string match u_rst_sync.* [$reset_source getName]] || ![string match sg13g2_mux2* [[$reset_source getMaster] getName]]} {
  error "spare_trial: [$reset_net getName] does not come from the clk reset synchronizer's bypass"
}
puts "spare_trial: reset [$reset_net getName] from [$reset_source getName]"

# nets of the change
set enable_net [[$chain_before findITerm SCE] getNet]
set scan_net [[$chain_after findITerm SCD] getNet]
set read_net [[$register findITerm Q] getNet]
set tie_net [[$flop findITerm CLK] getNet]

# the port buffer of the read data bit
set port_input "NULL"
foreach iterm [$read_net getITerms] {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
      set port_input $iterm
    }
  }
}
if {$port_input eq "NULL"} {
  error "spare_trial: [$read_net getName] drives no port buffer"
}
puts "spare_trial: read data [$read_net getName] into port buffer [[$port_input getInst] getName]"

global_route -start_incremental

# free the spare pins from their tie net
# The tie cells stay, and the flop's D stays tied low.
foreach iterm [list [$flop findITerm CLK] [$flop findITerm RESET_B] [$flop findITerm SCD] [$flop findITerm SCE] \
  [$first_inverter findITerm A] [$second_inverter findITerm A]] {
  $iterm disconnect
}

# insert the inverter pair before the port buffer
# The port buffers are held from repair, so the hold is lifted for the edit and put back.
set port_buffer [[$port_input getInst] getName]
unset_dont_touch $port_buffer
set inverted_net [odb::dbNet_create $block spare_gap_inv0_net]
set restored_net [odb::dbNet_create $block spare_gap_inv1_net]
$port_input disconnect
[$first_inverter findITerm A] connect $read_net
[$first_inverter findITerm Y] connect $inverted_net
[$second_inverter findITerm A] connect $inverted_net
[$second_inverter findITerm Y] connect $restored_net
$port_input connect $restored_net
set_dont_touch $port_buffer

# clock, reset and scan enable of the flop
[$flop findITerm CLK] connect $clock_net
[$flop findITerm RESET_B] connect $reset_net
[$flop findITerm SCE] connect $enable_net

# splice the flop into the chain
set flop_net [odb::dbNet_create $block spare_gap_dff0_net]
[$chain_after findITerm SCD] disconnect
[$flop findITerm SCD] connect $scan_net
[$flop findITerm Q] connect $flop_net
[$chain_after findITerm SCD] connect $flop_net
foreach net [list $clock_net $reset_net $enable_net] {
  puts "spare_trial: [$net getName] now drives [expr {[llength [$net getITerms]] - 1}] pins"
}

# clear the wires of the touched nets
set touched [list $tie_net $read_net $clock_net $reset_net $enable_net $scan_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $results/touched_nets.txt w]
puts $channel [join [lmap net $touched {$net getName}] \n]
close $channel
puts "spare_trial: [llength $touched] nets to route again, [llength [list $inverted_net $restored_net $flop_net]] new"

# route
global_route -end_incremental
detailed_route -output_drc $reports/spare_trial_drc.rpt -verbose 1
set channel [open $reports/spare_trial_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set antenna_nets [check_antennas -report_file $reports/spare_trial_antennas.rpt]
puts "spare_trial: $drc_count router violations, $antenna_nets antenna nets"

# no cell added, removed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[cell_state $inst] ne [dict get $cells_before $name]} {
    lappend changed "$name [dict get $cells_before $name] -> [cell_state $inst]"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
foreach line [lrange $changed 0 9] {
  puts "spare_trial: changed $line"
}
if {$drc_count > 0 || $antenna_nets > 0 || [llength $changed] > 0} {
  error "spare_trial: $drc_count router violations, $antenna_nets antenna nets, [llength $changed] cells changed"
}

# chain list with the flop
# The release's list is read, and the flop goes in after its neighbour, in that chain's count too.
set channel [open $::env(SCAN_CHAINS)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set position [lsearch -exact $lines "flop [$chain_before getName]"]
if {$position < 0} {
  error "spare_trial: [$chain_before getName] is in no chain of $::env(SCAN_CHAINS)"
}
set header_index [lindex [lsearch -all -regexp [lrange $lines 0 $position] {^chain }] end]
set header [lindex $lines $header_index]
regexp {(\d+)$} $header -> count
set lines [linsert $lines [expr {$position + 1}] "flop [$flop getName]"]
lset lines $header_index [regsub {\d+$} $header [incr count]]
set channel [open $results/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel
puts "spare_trial: [lindex $lines $header_index]"

# write the database, DEF and netlist
write_db $results/blr_trial.odb
write_def $results/blr_trial.def
write_verilog -remove_cells $fill_cells $results/blr_trial.v
puts "spare_trial: written to $results"
