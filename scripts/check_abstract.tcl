#!/usr/bin/env tclsh
# Block abstract against the routed DEF

if {[llength $argv] != 2} {
  puts stderr "usage: check_abstract.tcl BLOCK.lef ROUTED.def"
  exit 2
}
lassign $argv lef_file def_file

# Pins may stand off their DEF position by at most this much, in um.
set tolerance 0.01
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set allowed_layers [concat $obstructed_layers {Via1 Via2 Via3 Via4 TopVia1}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_abstract: FAIL $message"
}

proc stop {message} {
  puts stderr "check_abstract: $message"
  exit 1
}

# Turn a DEF point by the pin's orientation.
proc orient {orientation x y} {
  switch -- $orientation {
    N  { return [list $x $y] }
    W  { return [list [expr {-$y}] $x] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FW { return [list $y $x] }
    FS { return [list $x [expr {-$y}]] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
  }
  stop "unknown orientation $orientation in $::def_file"
}

proc normal {x1 y1 x2 y2} {
  list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# read the DEF up to its pins
set channel [open $def_file]
set header ""
while {[gets $channel line] >= 0} {
  append header $line \n
  if {[regexp {^\s*END\s+PINS\M} $line]} break
}
close $channel
if {![regexp {\mDESIGN\s+(\S+)\s*;} $header -> design]} {
  stop "$def_file has no DESIGN statement"
}
if {![regexp {\mUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $header -> dbu]} {
  stop "$def_file has no distance units"
}
if {![regexp {\mDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $header -> die_x1 die_y1 die_x2 die_y2]} {
  stop "$def_file has no rectangular die area"
}
if {![regexp {\nPINS\s+(\d+)\s*;(.*)\nEND\s+PINS} $header -> pin_count pins_text]} {
  stop "$def_file has no PINS section"
}
set tolerance_dbu [expr {round($tolerance * $dbu)}]
set die [list 0 0 [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]

# collect the DEF pins, each shape relative to the die's lower left corner
set def_pins {}
foreach statement [lrange [split $pins_text ";"] 0 end-1] {
  regsub -all {[()]} $statement { & } statement
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} {
    stop "unreadable pin in $def_file: [string range [string trim $statement] 0 80]"
  }
  set name [lindex $words 1]
  set direction INPUT
  set use SIGNAL
  set ports {}
  set shapes {}
  set location {}
  for {set i 2} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word ne "+"} continue
    set key [lindex $words [incr i]]
    switch -- $key {
      DIRECTION { set direction [lindex $words [incr i]] }
      USE { set use [lindex $words [incr i]] }
      PORT {
        if {[llength $shapes]} {
          lappend ports [list $shapes $location]
        }
        set shapes {}
        set location {}
      }
      LAYER {
        set layer [lindex $words [incr i]]
        set rest [lrange $words [incr i] end]
        if {![regexp {^(?:(?:MASK|SPACING|DESIGNRULEWIDTH) \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [join $rest] -> x1 y1 x2 y2]} {
          stop "unreadable shape of pin $name in $def_file"
        }
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
      }
      PLACED - FIXED - COVER {
        set location [lrange $words [incr i] [expr {$i + 4}]]
        if {[lindex $location 0] ne "(" || [lindex $location 3] ne ")"} {
          stop "unreadable location of pin $name in $def_file"
        }
      }
      POLYGON - VIA {
        stop "pin $name in $def_file has a $key shape, which this check does not read"
      }
    }
  }
  if {[llength $shapes]} {
    lappend ports [list $shapes $location]
  }
  set placed {}
  foreach port $ports {
    lassign $port shapes location
    if {![llength $location]} {
      stop "pin $name in $def_file is not placed"
    }
    lassign $location - origin_x origin_y - orientation
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      lassign [orient $orientation $x1 $y1] ax ay
      lassign [orient $orientation $x2 $y2] bx by
      lappend placed [list $layer {*}[normal \
        [expr {$origin_x + $ax - $die_x1}] [expr {$origin_y + $ay - $die_y1}] \
        [expr {$origin_x + $bx - $die_x1}] [expr {$origin_y + $by - $die_y1}]]]
    }
  }
  if {![llength $placed]} {
    stop "pin $name in $def_file has no shape"
  }
  dict set def_pins $name [dict create direction $direction use $use shapes $placed]
}
if {[dict size $def_pins] != $pin_count} {
  stop "$def_file declares $pin_count pins and holds [dict size $def_pins]"
}
puts "check_abstract: $def_file holds [dict size $def_pins] pins of $design"

# read the LEF macro
set channel [open $lef_file]
set lef_text [read $channel]
close $channel
regsub -all -line {#.*$} $lef_text {} lef_text
set statements [lmap statement [split $lef_text ";"] {string trim $statement}]
set macro ""
set lef_pins {}
set obstructions {}
set section ""
set size {}
foreach statement $statements {
  set words [regexp -all -inline {\S+} $statement]
  # A statement can begin after an END line, which carries no semicolon.
  while {[lindex $words 0] eq "END"} {
    if {$section eq "PORT" || $section eq "PIN"} {
      set section [expr {$section eq "PORT" ? "PIN" : "MACRO"}]
      set words [lrange $words [expr {$section eq "PIN" ? 1 : 2}] end]
    } elseif {$section eq "OBS"} {
      set section MACRO
      set words [lrange $words 1 end]
    } elseif {$section eq "MACRO" && [lindex $words 1] eq $macro} {
      set section ""
      set words [lrange $words 2 end]
    } else {
      set words [lrange $words 2 end]
    }
  }
  if {![llength $words]} continue
  switch -- [lindex $words 0] {
    MACRO {
      if {$macro ne ""} {
        stop "$lef_file holds more than one macro"
      }
      set macro [lindex $words 1]
      set section MACRO
      set words [lrange $words 2 end]
    }
    PIN {
      if {$section eq "MACRO"} {
        set pin [lindex $words 1]
        set section PIN
        dict set lef_pins $pin [dict create direction INPUT use SIGNAL shapes {}]
        set words [lrange $words 2 end]
      }
    }
    PORT {
      if {$section eq "PIN"} {
        set section PORT
        set words [lrange $words 1 end]
      }
    }
    OBS {
      if {$section eq "MACRO"} {
        set section OBS
        set words [lrange $words 1 end]
      }
    }
  }
  if {![llength $words]} continue
  switch -- $section/[lindex $words 0] {
    MACRO/SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    MACRO/ORIGIN {
      if {[lindex $words 1] != 0 || [lindex $words 2] != 0} {
        stop "$lef_file gives $macro an origin off (0, 0), which this check does not read"
      }
    }
    PIN/DIRECTION {
      dict set lef_pins $pin direction [lindex $words 1]
    }
    PIN/USE {
      dict set lef_pins $pin use [lindex $words 1]
    }
    PORT/LAYER - OBS/LAYER {
      set layer [lindex $words 1]
    }
    PORT/RECT - OBS/RECT {
      set numbers [lrange $words 1 end]
      if {[lindex $numbers 0] eq "MASK"} {
        set numbers [lrange $numbers 2 end]
      }
      if {[llength $numbers] != 4} {
        stop "unreadable RECT in $lef_file: $statement"
      }
      set shape [list $layer {*}[normal {*}[lmap value $numbers {expr {round($value * $dbu)}}]]]
      if {$section eq "PORT"} {
        dict with lef_pins $pin {
          lappend shapes $shape
        }
      } else {
        lappend obstructions $shape
      }
    }
    PORT/POLYGON - OBS/POLYGON - PORT/VIA - OBS/VIA {
      stop "$lef_file has a [lindex $words 0] shape, which this check does not read"
    }
  }
}
if {$macro eq ""} {
  stop "$lef_file holds no macro"
}
puts "check_abstract: $lef_file holds macro $macro with [dict size $lef_pins] pins and [llength $obstructions] obstruction shapes"

# compare name and size
if {$macro ne $design} {
  fail "the abstract is of $macro, the DEF of $design"
}
if {![llength $size]} {
  fail "$macro has no SIZE"
} else {
  set width [expr {round([lindex $size 0] * $dbu)}]
  set height [expr {round([lindex $size 1] * $dbu)}]
  if {abs($width - [lindex $die 2]) > $tolerance_dbu || abs($height - [lindex $die 3]) > $tolerance_dbu} {
    fail "$macro is [lindex $size 0] by [lindex $size 1] um, the die [expr {[lindex $die 2] / double($dbu)}] by [expr {[lindex $die 3] / double($dbu)}] um"
  }
}

# Name the die edges that a pin's shapes reach.
proc edges {shapes} {
  global die tolerance_dbu
  set found {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {abs($y1 - [lindex $die 1]) <= $tolerance_dbu} { lappend found S }
    if {abs($y2 - [lindex $die 3]) <= $tolerance_dbu} { lappend found N }
    if {abs($x1 - [lindex $die 0]) <= $tolerance_dbu} { lappend found W }
    if {abs($x2 - [lindex $die 2]) <= $tolerance_dbu} { lappend found E }
  }
  return [lsort -unique $found]
}

# Find the shape of a list that matches one shape within the tolerance, or -1.
proc match {shape shapes} {
  global tolerance_dbu
  set index 0
  foreach candidate $shapes {
    if {[lindex $candidate 0] eq [lindex $shape 0]} {
      set offset 0
      foreach a [lrange $candidate 1 4] b [lrange $shape 1 4] {
        set offset [expr {max($offset, abs($a - $b))}]
      }
      if {$offset <= $tolerance_dbu} {
        return [list $index $offset]
      }
    }
    incr index
  }
  return -1
}

# compare the pins
set signal_pins 0
set supply_pins 0
set largest_offset 0
foreach name [lsort -dictionary [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of the DEF is missing from the abstract"
    continue
  }
  set def_pin [dict get $def_pins $name]
  set lef_pin [dict get $lef_pins $name]
  set use [dict get $def_pin use]
  if {$use in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
  foreach key {direction use} {
    if {[dict get $def_pin $key] ne [dict get $lef_pin $key]} {
      fail "pin $name has $key [dict get $lef_pin $key] in the abstract and [dict get $def_pin $key] in the DEF"
    }
  }
  set unmatched [dict get $lef_pin shapes]
  set missing {}
  foreach shape [dict get $def_pin shapes] {
    set found [match $shape $unmatched]
    if {$found eq "-1"} {
      lappend missing $shape
    } else {
      set unmatched [lreplace $unmatched [lindex $found 0] [lindex $found 0]]
      set largest_offset [expr {max($largest_offset, [lindex $found 1])}]
    }
  }
  foreach shape $missing {
    lassign $shape layer x1 y1 x2 y2
    fail [format "pin %s has no shape on %s at (%.3f %.3f) (%.3f %.3f) in the abstract" $name $layer \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  foreach shape $unmatched {
    lassign $shape layer x1 y1 x2 y2
    fail [format "pin %s has a shape on %s at (%.3f %.3f) (%.3f %.3f) that the DEF does not have" $name $layer \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  set def_edges [edges [dict get $def_pin shapes]]
  set lef_edges [edges [dict get $lef_pin shapes]]
  if {$def_edges ne $lef_edges} {
    fail "pin $name reaches edges {$lef_edges} in the abstract and {$def_edges} in the DEF"
  }
  if {$use ni {POWER GROUND} && ![llength $def_edges]} {
    fail "signal pin $name reaches no die edge"
  }
}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $def_pins $name]} {
    fail "pin $name of the abstract is not in the DEF"
  }
}
puts [format "check_abstract: %d signal and %d supply pins compared, largest offset %.3f um" \
  $signal_pins $supply_pins [expr {$largest_offset / double($dbu)}]]

# check the layers
set pin_shapes {}
dict for {name pin} $lef_pins {
  lappend pin_shapes {*}[dict get $pin shapes]
}
set foreign {}
foreach shape [concat $obstructions $pin_shapes] {
  if {[lindex $shape 0] ni $allowed_layers} {
    dict incr foreign [lindex $shape 0]
  }
}
dict for {layer count} $foreign {
  fail "the abstract has shapes on $layer ($count), which the block must leave free"
}

# Give the area of the die that a layer's obstructions and pins leave open, in DBU squared.
proc open_area {rectangles} {
  global die
  lassign $die die_x1 die_y1 die_x2 die_y2
  set clipped {}
  set xs [list $die_x1 $die_x2]
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    set x1 [expr {max($x1, $die_x1)}]
    set y1 [expr {max($y1, $die_y1)}]
    set x2 [expr {min($x2, $die_x2)}]
    set y2 [expr {min($y2, $die_y2)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
  }
  set xs [lsort -integer -unique $xs]
  set open 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rectangle $clipped {
      lassign $rectangle x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set reach $die_y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y2 <= $reach} continue
      incr covered [expr {$y2 - max($y1, $reach)}]
      set reach $y2
    }
    incr open [expr {($die_y2 - $die_y1 - $covered) * ($right - $left)}]
  }
  return $open
}

# check that the obstructions cover the die on every routing layer
foreach layer $obstructed_layers {
  set blocked [lmap shape $obstructions {if {[lindex $shape 0] ne $layer} continue; lrange $shape 1 4}]
  set pins [lmap shape $pin_shapes {if {[lindex $shape 0] ne $layer} continue; lrange $shape 1 4}]
  if {![llength $blocked]} {
    fail "the abstract has no obstruction on $layer"
    continue
  }
  set open [expr {[open_area [concat $blocked $pins]] / double($dbu) / $dbu}]
  puts [format "check_abstract: %-9s %4d obstruction and %4d pin shapes, %.3f um2 of the die open" $layer \
    [llength $blocked] [llength $pins] $open]
  if {$open > 0} {
    fail [format "the obstructions and pins on %s leave %.3f um2 of the die open" $layer $open]
  }
}

if {[llength $failures]} {
  puts "check_abstract: FAIL, [llength $failures] faults in $lef_file"
  exit 1
}
puts "check_abstract: PASS, $lef_file matches $def_file"
