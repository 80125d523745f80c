# Global placement

source [file join [file dirname [info script]] tech.tcl]
load_stage 3_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the banks' macros
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_macro
      && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}

# hold each bank's registers at its macro
# The SRAM's access takes most of the cycle, so the read registers, and any register that drives
# only this macro, are fenced into a band along the macro's pin edge. The band is cut into pieces
# of eight registers each, which span their pins and no more, so that no register drifts along
# the edge towards its readers.
set band [expr {round($read_band * $dbu)}]
set margin [expr {round($read_band / 2.0 * $dbu)}]
set fenced 0
dict for {bank macro} $banks {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} continue
      set role [[$other getMTerm] getName]
      if {([string match A_DOUT* $pin] && $role eq "D")
          || ([$iterm isInputSignal] && $role in {Q Q_N} && [llength [$net getITerms]] == 2)} {
        dict set registers [$inst getName] [list $pin_x $inst]
      }
    }
  }

  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set lly [expr {[$box yMin] - $band}]
    set ury [$box yMin]
  } else {
    set lly [$box yMax]
    set ury [expr {[$box yMax] + $band}]
  }
  # Neighbouring pieces meet halfway between their outer registers, so that no two overlap.
  set ordered [lsort -integer -index 0 [dict values $registers]]
  set count [llength $ordered]
  for {set first 0} {$first < $count} {incr first $read_group} {
    set last [expr {min($first + $read_group, $count) - 1}]
    set piece [lrange $ordered $first $last]
    set west_limit [$box xMin]
    if {$first > 0} {
      set west_limit [expr {([lindex $ordered [expr {$first - 1}] 0] + [lindex $piece 0 0]) / 2}]
    }
    set east_limit [$box xMax]
    if {$last < $count - 1} {
      set east_limit [expr {([lindex $piece end 0] + [lindex $ordered [expr {$last + 1}] 0]) / 2}]
    }
    set llx [expr {max($west_limit, [lindex $piece 0 0] - $margin)}]
    set urx [expr {min($east_limit, [lindex $piece end 0] + $margin)}]
    set name bank${bank}_registers_[expr {$first / $read_group}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    foreach entry $piece {
      $group addInst [lindex $entry 1]
    }
  }
  incr fenced [dict size $registers]
  puts "bank $bank: [dict size $registers] registers held within $read_band um of their pins"
}
if {$fenced == 0} {
  error "no register found beside any macro"
}

# place
# One site of padding on the left of every cell keeps the Metal2 pin access of abutting cells apart,
# which detailed routing otherwise has to tear up after its first pass.
set_placement_padding -global -left 1
# The return mux and the kernel are the most wire-dense units: every bank's read word meets the
# lane inputs in the one, and the tap addresses fan out to all banks from the other. Packed at the
# channel's centre they left 92 tracks of global-route overflow on Metal2 there. Two sites of
# padding on each side of their cells, with routability-driven placement, spread them.
set wire_dense_cells [get_cells {u_return.* u_kernel.*}]
if {[llength $wire_dense_cells] == 0} {
  error "no return mux or kernel cell found for padding"
}
set_placement_padding -instances $wire_dense_cells -left 2 -right 2
puts "global_place: [llength $wire_dense_cells] return mux and kernel cells padded by two sites"
global_placement -timing_driven -routability_driven -density $placement_density -random_seed $placement_seed

# stitch the scan chains by placement
source [file join $flow_dir scan_stitch.tcl]

# repair slew, capacitance and fan-out
estimate_parasitics -placement
repair_design
global_connect

report_design_area
save_stage 4_global_place
write_verilog $results/4_global_place.v
