# Power grid

source [file join [file dirname [info script]] tech.tcl]
load_stage 2_scan

# supply connections
# The SRAM's array supply VDDARRAY! joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 runs across the whole core, over the macros too, so that it crosses the SRAMs' Metal4
# supply pins. TopMetal1 carries the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Keep each rail's via stack to TopMetal1 narrow, because a stack as wide as the strap cuts ten
# Metal2 and Metal4 tracks at every strap and overflows the channel there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Centre each Metal5 strap on a row, between two rails, because a strap that lies over a rail of the
# other net blocks every via from that rail to TopMetal1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set row_origin 1e9
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, double([lindex [$row getOrigin] 1]) / $dbu)}]
}
set core_lly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set metal5_pitch [expr {$metal5_strap_rows * $row_height}]
set metal5_offset [expr {$row_origin - $core_lly + 2.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2.0 - $metal5_strap_width}] -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
define_pdn_grid -macro -name sram -cells $sram_macro -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

save_stage 3_grid
