#!/usr/bin/env tclsh
# Chain list with one flop dropped

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: drop_flop.tcl SCAN_CHAINS OUTPUT \[CHAIN\]"
  exit 1
}
lassign $argv source output target
if {$target eq ""} {
  set target 3
}

set handle [open $source]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

# find the flops of the chain
set header -1
set flops {}
set current ""
for {set i 0} {$i < [llength $lines]} {incr i} {
  set words [regexp -all -inline {\S+} [lindex $lines $i]]
  switch -- [lindex $words 0] {
    chain {
      set current [lindex $words 1]
      if {$current == $target} {
        set header $i
      }
    }
    flop {
      if {$current == $target} {
        lappend flops $i
      }
    }
  }
}
if {$header < 0 || [llength $flops] < 3} {
  puts stderr "drop_flop.tcl: chain $target is missing or shorter than 3 flops in $source"
  exit 1
}

# Drop the middle flop and count one less, so that the list still looks consistent.
set words [regexp -all -inline {\S+} [lindex $lines $header]]
set count [expr {[lindex $words 4] - 1}]
set lines [lreplace $lines $header $header [join [lreplace $words 4 4 $count]]]
set dropped [lindex $flops [expr {[llength $flops] / 2}]]
puts "drop_flop.tcl: chain $target loses [lindex $lines $dropped] and now counts $count"
set lines [lreplace $lines $dropped $dropped]

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
