# Floorplan

source [file join [file dirname [info script]] tech.tcl]

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram_macro.lef
read_verilog $::env(NETLIST)
link_design $design
setup_design

# die and core
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Make tracks on the cells' own grid, because the LEF's pitches miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# find the banks' macros
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_macro} continue
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] belongs to no bank"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# place the north row
# Banks 0 to 3 stand in R0 along the north edge, west to east, with their pins facing down into the channel.
set north_y [expr {floor(($core_ury - $macro_height) * 200.0) / 200.0}]
set north_gap [expr {($core_urx - $core_llx - 4 * $macro_width) / 3.0}]
set north_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend north_x [expr {$core_llx + $bank * ($macro_width + $north_gap)}]
}

# place the south row
# Banks 4 to 7 stand in MX along the south edge, pins facing up, with the pin gap in the middle.
set south_y $core_lly
set side_gap [expr {($core_urx - $core_llx - 4 * $macro_width - $south_gap) / 2.0}]
if {$side_gap < 0} {
  error "the core is [expr {$core_urx - $core_llx}] um wide, too narrow for the south row"
}
set south_x [list $core_llx \
  [expr {$core_llx + $macro_width + $side_gap}] \
  [expr {$core_llx + 2 * $macro_width + $side_gap + $south_gap}] \
  [expr {$core_urx - $macro_width}]]

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
for {set bank 0} {$bank < 8} {incr bank} {
  if {$bank < 4} {
    set x [lindex $north_x $bank]
    set y $north_y
    set orientation R0
  } else {
    set x [lindex $south_x [expr {$bank - 4}]]
    set y $south_y
    set orientation MX
  }
  set x [snap $x $site_width $core_llx]
  set name [[dict get $banks $bank] getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [dict get $banks $bank] setPlacementStatus FIRM
  puts "bank $bank: $name at $x $y $orientation"
}

# cut the rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# block the gaps between macros
# Cells left in a narrow gap between two macros sit far from their logic and crowd its mouth, so
# every gap but the south pin gap gets a hard placement blockage and loses its rows.
proc block_gap {left_bank right_bank lly ury} {
  global block dbu banks
  set llx [[[dict get $banks $left_bank] getBBox] xMax]
  set urx [[[dict get $banks $right_bank] getBBox] xMin]
  set lly [expr {round($lly * $dbu)}]
  set ury [expr {round($ury * $dbu)}]
  odb::dbBlockage_create $block $llx $lly $urx $ury
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $llx && [$box xMax] <= $urx && [$box yMin] >= $lly && [$box yMax] <= $ury} {
      odb::dbRow_destroy $row
    }
  }
}
set north_bottom [expr {double([[[dict get $banks 0] getBBox] yMin]) / $dbu}]
set south_top [expr {double([[[dict get $banks 4] getBBox] yMax]) / $dbu}]
foreach {west east} {0 1 1 2 2 3} {
  block_gap $west $east [expr {$north_bottom - $macro_halo}] $core_ury
}
foreach {west east} {4 5 6 7} {
  block_gap $west $east $core_lly [expr {$south_top + $macro_halo}]
}

# pins
# Every signal pin stands where release 1.1 has it, so that the chip takes each release without a
# change. Release 1.0 placed them by groups in bit order: pixel ports at mid-height on the west and
# east edges, and the register port, clocks, resets and test ports in the south gap between banks 5
# and 6. flow/blr_pins.tcl holds those places, written from release 1.1's final DEF.
source [file join [file dirname [info script]] blr_pins.tcl]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] != 1} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] signal pins without a place: [lrange $unplaced 0 9]"
}

report_design_area
save_stage 1_floorplan
