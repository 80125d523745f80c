# Technology set-up

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh setup_kit.tcl KIT_FOLDER | --sources"
  exit 2
}
set pdk [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cells [file join $pdk sg13g2_stdcell]
set srams [file join $pdk sg13g2_sram]

# list the views that the flow reads
set views [list \
  lef [file join $cells lef sg13g2_tech.lef] \
  lef [file join $cells lef sg13g2_stdcell.lef] \
  lef [file join $srams lef $sram_macro.lef] \
  lib [file join $cells lib sg13g2_stdcell_$slow_corner.lib] \
  lib [file join $cells lib sg13g2_stdcell_$typical_corner.lib] \
  lib [file join $cells lib sg13g2_stdcell_$fast_corner.lib] \
  lib [file join $srams lib ${sram_macro}_$slow_corner.lib] \
  lib [file join $srams lib ${sram_macro}_$typical_corner.lib] \
  lib [file join $srams lib ${sram_macro}_$sram_fast_corner.lib] \
  gds [file join $cells gds sg13g2_stdcell.gds] \
  gds [file join $srams gds $sram_macro.gds] \
  verilog [file join $cells verilog sg13g2_stdcell.v] \
  verilog [file join $srams verilog $sram_macro.v] \
  verilog [file join $srams verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
  cdl [file join $cells cdl sg13g2_stdcell.cdl] \
  cdl [file join $srams cdl $sram_macro.cdl]]

# list the sources for the build's content stamps
if {[lindex $argv 0] eq "--sources"} {
  foreach {kind source} $views {
    puts $source
  }
  exit 0
}
set kit [file normalize [lindex $argv 0]]

# start from an empty folder
# A view left from an earlier set-up could bring the withdrawn macro back, so the folder is rebuilt whole.
file delete -force $kit
foreach {kind source} $views {
  if {[string match *$withdrawn_macro* [file tail $source]]} {
    puts stderr "setup_kit: $source is a view of the withdrawn macro"
    exit 1
  }
  if {![file readable $source]} {
    puts stderr "setup_kit: $source is missing"
    exit 1
  }
  file mkdir [file join $kit $kind]
  file copy $source [file join $kit $kind [file tail $source]]
  puts "setup_kit: copied $kind/[file tail $source]"
}

# check the copy
set check [file join [file dirname $flow_dir] scripts check_withdrawn_macro.tcl]
if {[catch {exec tclsh $check $kit >@ stdout 2>@ stderr}]} {
  puts stderr "setup_kit: the copy holds the withdrawn macro"
  exit 1
}

# write the manifest
package require sha256
set manifest [open [file join $kit manifest.txt] w]
foreach file [lsort [glob -directory $kit */*]] {
  puts $manifest "[sha2::sha256 -hex -filename $file]  [string range $file [string length $kit]+1 end]"
}
close $manifest
puts "setup_kit: kit ready in $kit"
