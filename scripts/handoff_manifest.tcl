#!/usr/bin/env tclsh
# Hand-off manifest

if {[llength $argv] != 2} {
  puts stderr "usage: handoff_manifest.tcl HANDOFF_DIR MANIFEST.rst"
  exit 2
}
lassign $argv folder manifest
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

# expected views
set views [list \
  $design.gds "layout" "every corner" \
  $design.lef "abstract" "every corner" \
  $design.v "routed netlist" "every corner" \
  ${design}_slow.lib "timing model" "slow ($slow_corner)" \
  ${design}_typical.lib "timing model" "typical ($typical_corner)" \
  ${design}_fast.lib "timing model" "fast ($fast_corner, SRAM $sram_fast_corner)" \
  ${design}_slow.spef "parasitics" "slow (capacitance x[dict get $extraction_spread slow])" \
  ${design}_typical.spef "parasitics" "typical (capacitance x[dict get $extraction_spread typical])" \
  ${design}_fast.spef "parasitics" "fast (capacitance x[dict get $extraction_spread fast])" \
  ${design}_func.sdc "constraints" "functional mode, clk 10.0 ns" \
  ${design}_125_func.sdc "constraints" "functional mode, clk 8.0 ns" \
  ${design}_shift.sdc "constraints" "scan shift mode" \
  ${design}_pin_order.cfg "pin order" "every corner" \
  ${design}_rebank.rst "rebank record" "slow and fast"]

# check that every view is there
set missing {}
foreach {name view use} $views {
  set path [file join $folder $name]
  if {![file isfile $path] || [file size $path] == 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts stderr "handoff_manifest: missing or empty in $folder: [join $missing {, }]"
  exit 1
}

# find the commit
set commit [string trim [exec git -C $root rev-parse HEAD]]
set changes [string trim [exec git -C $root status --porcelain --untracked-files=no]]
set source "commit $commit"
if {$changes ne ""} {
  append source " with uncommitted changes"
}

# list each view with its checksum
set rows [list [list File View "Corner or mode" "SHA-256 (first 16)"]]
foreach {name view use} $views {
  set sum [lindex [exec sha256sum [file join $folder $name]] 0]
  lappend rows [list $name $view $use [string range $sum 0 15]]
}
set widths {0 0 0 0}
foreach row $rows {
  set column 0
  foreach cell $row {
    lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
    incr column
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list "Hand-off views of $design" [string repeat = [string length "Hand-off views of $design"]] ""]
lappend lines "The views in this folder were built from $source." ""
lappend lines $rule
set first 1
foreach row $rows {
  lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  if {$first} {
    lappend lines $rule
    set first 0
  }
}
lappend lines $rule

# write it
set channel [open $manifest.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $manifest.new $manifest
puts "handoff_manifest: [expr {[llength $rows] - 1}] views from $source listed in $manifest"
