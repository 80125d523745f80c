# Unused spare flop on a chain

# read the layout under the fault's name
set fault [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

# Follow a chain from its scan input to the next scan flop through buffers, inverters, hold delay
# cells and lockup latches, as the floorplan check does, and list its flops in order.
proc next_flop {net} {
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return [$iterm getInst]
      }
      if {($pin eq "D" && [string match sg13g2_dll* $master]) || ($pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master])} {
        foreach output {Q X Y} {
          set next [[$iterm getInst] findITerm $output]
          if {$next ne "NULL" && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return ""
}
proc chain_flops {chain} {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "spare_flops: FAIL scan_in\[$chain\] is not connected"
    exit 1
  }
  set flops {}
  set flop [next_flop [$bterm getNet]]
  while {$flop ne "" && [llength $flops] < 100000} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  return $flops
}

# find the shortest chain
set shortest ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [chain_flops $chain]
  puts "spare_flops: $fault: chain $chain holds [llength $flops] flops"
  if {$shortest eq "" || [llength $flops] < [llength $chain_list]} {
    set shortest $chain
    set chain_list $flops
  }
}

# pick a spare and the nearest pair of that chain joined by one net
set spare [unused_spare_flop]
set earlier ""
foreach first [lrange $chain_list 0 end-1] second [lrange $chain_list 1 end] {
  set link [[$first findITerm Q] getNet]
  if {$link ne [[$second findITerm SCD] getNet]} continue
  if {$earlier eq "" || [distance $spare $first] < [distance $spare $earlier]} {
    set earlier $first
    set later $second
  }
}
if {$earlier eq ""} {
  puts "spare_flops: FAIL chain $shortest has no two flops joined by one net"
  exit 1
}
puts "spare_flops: $fault: splicing [$spare getName] into chain $shortest between [$earlier getName] and [$later getName]"

# feed the spare from the earlier flop
move_pin $spare SCD [[$earlier findITerm Q] getNet]

# feed the later flop from the spare
set spare_output [odb::dbNet_create $block "[$spare getName]_scan_net"]
$spare_output setSigType SIGNAL
[$spare findITerm Q] connect $spare_output
move_pin $later SCD $spare_output

# write the bad layout
write_fault
