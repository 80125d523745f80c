# Timing model against flat timing

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]
set side $::env(SIDE)
set corner $::env(CORNER)
set kit $::env(KIT)
set sdc $::env(SDC)
set figures_file $::env(FIGURES)
set limit_ps 50.0

# Give the launching clock of a path end and the time of its edge.
proc launch_edge {path_end} {
  set tag [[$path_end path] tag]
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock edge]} {
    error "timing model: no launching clock edge in path tag '$tag'"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  return [list $clock [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
}

# Give each port's worst figure for each clock and check, in ns: setup and hold of an input
# against the clock at the block's clock port, and the latest and earliest arrival of an output
# after the launching edge.
# An end without a clock is a mux input that the case analysis turns off under a reset port's
# set_max_delay. The model has no arc there, so it is left out on both sides.
proc port_figures {} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      if {$input} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4]
      }
      foreach end $ends {
        if {$input} {
          set target [$end target_clk]
          if {$target eq "NULL"} continue
          set clock [get_name $target]
          set internal [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          # A reset port's set_max_delay ignores clock latency, but its setup is taken with the
          # capture latency here as for every other port, because the model's arc carries it so.
          if {$side eq "max"} {
            set check setup
            set value [expr {$internal + [$end margin] - [$end target_clk_delay]}]
          } else {
            set check hold
            set value [expr {[$end target_clk_delay] + [$end margin] - $internal}]
          }
        } else {
          lassign [launch_edge $end] clock edge_time
          set check [expr {$side eq "max" ? "clk-to-out-max" : "clk-to-out-min"}]
          set value [expr {[$end data_arrival_time] - $edge_time}]
        }
        set value [expr {$value * 1e9}]
        set key [list $name $clock $check]
        if {![dict exists $figures $key]} {
          dict set figures $key $value
        } elseif {$check eq "clk-to-out-min"} {
          dict set figures $key [expr {min($value, [dict get $figures $key])}]
        } else {
          dict set figures $key [expr {max($value, [dict get $figures $key])}]
        }
      }
    }
  }
  return $figures
}

# read this corner's views alone
set views [dict create \
  slow [list sg13g2_stdcell_$slow_corner ${sram_macro}_$slow_corner] \
  typical [list sg13g2_stdcell_$typical_corner ${sram_macro}_$typical_corner] \
  fast [list sg13g2_stdcell_$fast_corner ${sram_macro}_$sram_fast_corner]]
if {![dict exists $views $corner]} {
  error "timing model: unknown corner $corner"
}
set netlist $::env(NETLIST)

if {$side ni {flat model}} {
  error "timing model: SIDE is flat or model, not $side"
}

if {$side eq "flat"} {
  # time the routed netlist with its extracted parasitics
  foreach library [dict get $views $corner] {
    read_liberty $kit/lib/$library.lib
  }
  read_verilog $netlist
  link_design $design
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  puts "timing model: flat timing of the $corner corner"
  set figures [port_figures]
  if {[dict size $figures] == 0} {
    error "timing model: no port of the routed netlist has a timed path"
  }
  file mkdir [file dirname $figures_file]
  set channel [open $figures_file w]
  puts $channel [list corner $corner netlist $netlist spef $::env(SPEF)]
  dict for {key value} $figures {
    puts $channel [list {*}$key $value]
  }
  close $channel
  puts "timing model: [dict size $figures] flat figures written to $figures_file"
  exit 0
}

# wrap the model in the block's ports, taken from the routed netlist
set model $::env(MODEL)
set report $::env(REPORT)
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "\\mmodule\\s+$design\\M" $text found]} {
  error "timing model: $netlist has no module $design"
}
set text [string range $text [lindex $found 0] [string first endmodule $text [lindex $found 1]]]
set declarations {}
set ports {}
set bits {}
foreach {line direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
  lappend declarations "  $direction [string trim $range] [join [split $names ,] {, }];"
  foreach name [split $names ,] {
    set name [string trim $name]
    lappend ports $name
    if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
}
if {![llength $ports]} {
  error "timing model: module $design in $netlist declares no ports"
}
set wrapper [file join [file dirname $figures_file] ${design}_model_top_$corner.v]
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module ${design}_model_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_$design ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
puts $channel endmodule
close $channel

# time the model in the same constraints
# The standard cells are read only for the driving cell of the inputs.
read_liberty $kit/lib/[lindex [dict get $views $corner] 0].lib
read_liberty $model
read_verilog $wrapper
link_design ${design}_model_top
set ::clock_tree_built 1
read_sdc $sdc
puts "timing model: $model in context at the $corner corner"
set model_figures [port_figures]

# read the flat figures of this corner
set channel [open $figures_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set header [lindex $lines 0]
if {[dict get $header corner] ne $corner} {
  error "timing model: $figures_file holds the [dict get $header corner] corner, not $corner"
}
set flat_figures {}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 4} {
    error "timing model: unreadable line in $figures_file: $line"
  }
  dict set flat_figures [lrange $line 0 2] [lindex $line 3]
}
if {[dict size $flat_figures] == 0} {
  error "timing model: $figures_file holds no figures"
}

# compare port by port
set rows {}
set failures 0
set worst {0.0 {}}
set keys [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]]
set keys [lsort -dictionary -index 0 [lsort -index 1 [lsort -index 2 $keys]]]
foreach key $keys {
  set flat [expr {[dict exists $flat_figures $key] ? [dict get $flat_figures $key] : ""}]
  set modeled [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] : ""}]
  if {$flat eq "" || $modeled eq ""} {
    incr failures
    lappend rows [format "%-18s %-8s %-15s %9s %9s %9s  FAIL missing" {*}$key \
      [expr {$flat eq "" ? "-" : [format %.3f $flat]}] [expr {$modeled eq "" ? "-" : [format %.3f $modeled]}] -]
    continue
  }
  set difference [expr {($modeled - $flat) * 1000.0}]
  set verdict ""
  if {abs($difference) > $limit_ps} {
    incr failures
    set verdict "  FAIL"
  }
  if {abs($difference) >= abs([lindex $worst 0])} {
    set worst [list $difference $key]
  }
  lappend rows [format "%-18s %-8s %-15s %9.3f %9.3f %9.1f%s" {*}$key $flat $modeled $difference $verdict]
}
set untimed {}
foreach port $bits {
  if {[llength [lsearch -all -inline -index 0 -exact $keys $port]] == 0} {
    lappend untimed $port
  }
}

# write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Timing model of the $corner corner against flat timing"
puts $channel ""
puts $channel "Model        $model"
puts $channel "Flat timing  [dict get $header netlist] with [dict get $header spef]"
puts $channel "Constraints  $sdc"
puts $channel ""
puts $channel "Figures are in ns against the edge at the block's clock port: setup and hold of each input,"
puts $channel "and the latest and earliest output arrival after the launching edge. The limit is $limit_ps ps."
puts $channel ""
puts $channel [format "%-18s %-8s %-15s %9s %9s %9s" Port Clock Check Flat Model "Diff ps"]
puts $channel [join $rows \n]
puts $channel ""
puts $channel "Ports without a timed path in this mode: [join $untimed {, }]"
puts $channel [format "Worst difference: %.1f ps (%s)" [lindex $worst 0] [join [lindex $worst 1]]]
set verdict [expr {$failures ? "FAIL, figures over the limit or missing: $failures" : "PASS"}]
puts $channel "Timing model $corner: $verdict"
close $channel
puts [format "timing model: worst difference %.1f ps at %s" [lindex $worst 0] [join [lindex $worst 1]]]
puts "timing model $corner: $verdict, report in $report"
exit [expr {$failures ? 1 : 0}]
