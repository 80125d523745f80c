# Synthesis with gatesyn

lassign $argv kit out sdc
set sources [lrange $argv 3 end]
set top blr
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top $::env(TOP)
}
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

set_thread_count $::env(THREADS)
file mkdir $out

# technology and cells
# The LEF gives the wires of the process, else the library's wire load more than doubles a large block.
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef

# Read the SRAM's Liberty last, because the first library sets the time unit.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/${sram}_slow_1p08V_125C.lib

# Bar scan flops, latches, three-state and hold cells, because scan flops are swapped in during layout
# and the design has no latch or bus. The clock gates are instantiated by the wrapper, never inferred.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep the modules as groups of cells, optimized across their borders, so that the flat netlist
# names every cell by its unit.
set_keep_hierarchy -all -across

# Keep the reset synchronizers' borders. The clock gates that open in reset read the synchronized
# reset as data, and optimized across the border the test bypass merged into their enable logic,
# where the reset crossing check found the reset port reaching gates and flops as data.
set_keep_hierarchy blr_reset_sync

# registers
# Keep every register of the text, even constant or equal ones, so that sign-off's register-by-register
# comparison with the RTL finds each one. A register may not hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# reports
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_checks.txt

write_netlist -flat -paths $out/${top}_synth.v
