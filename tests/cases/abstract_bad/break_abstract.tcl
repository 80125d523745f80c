#!/usr/bin/env tclsh
# Block abstract with one fault

if {[llength $argv] != 3 || [lindex $argv 0] ni {pin topmetal2 obstruction inward}} {
  puts stderr "usage: break_abstract.tcl pin|topmetal2|obstruction|inward BLOCK.lef OUTPUT.lef"
  exit 1
}
lassign $argv fault source output
set pin m_axis_tvalid
set shift 2.0
set inward 20.0

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

set result {}
set section ""
set changed 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    PIN { set section [lindex $words 1] }
    OBS { set section OBS }
    LAYER { set layer [lindex $words 1] }
  }

  # move one pin along its edge
  if {$fault eq "pin" && $section eq $pin && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    set line [format "        RECT  %s %s %s %s ;" $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
    incr changed
  }

  # move one pin off its edge into the die
  if {$fault eq "inward" && $section eq $pin && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    if {$x1 == 0} {
      set x1 [expr {$x1 + $inward}]
      set x2 [expr {$x2 + $inward}]
    } elseif {$x2 == $width} {
      set x1 [expr {$x1 - $inward}]
      set x2 [expr {$x2 - $inward}]
    } elseif {$y1 == 0} {
      set y1 [expr {$y1 + $inward}]
      set y2 [expr {$y2 + $inward}]
    } else {
      set y1 [expr {$y1 - $inward}]
      set y2 [expr {$y2 - $inward}]
    }
    set line [format "        RECT  %s %s %s %s ;" $x1 $y1 $x2 $y2]
    incr changed
  }

  # open the upper half of the die on Metal3
  if {$fault eq "obstruction" && $section eq "OBS" && $layer eq "Metal3" && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    set line [format "     RECT  %s %s %s %s ;" $x1 $y1 $x2 [expr {$height / 2.0}]]
    incr changed
  }
  lappend result $line

  # add a TopMetal2 obstruction
  if {$fault eq "topmetal2" && [lindex $words 0] eq "OBS"} {
    lappend result "    LAYER TopMetal2 ;" "     RECT  100 100 200 200 ;"
    incr changed
  }
}
if {!$changed} {
  puts stderr "break_abstract.tcl: $source has nothing to change for the $fault fault"
  exit 1
}
puts "break_abstract.tcl: $fault fault written to $output ($changed lines)"

set handle [open $output w]
puts -nonewline $handle [join $result \n]
close $handle
