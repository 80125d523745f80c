#!/usr/bin/env tclsh
# Scan shift check

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set usage "usage: scan_shift.tcl check NETLIST SCAN_CHAINS | selftest NETLIST SCAN_CHAINS"
set work build/checks/scan_shift
set chain_count 8
set lockup_cell sg13g2_dllrq_1
set limit 300
if {[info exists env(SCAN_TIMEOUT)]} {
  set limit $env(SCAN_TIMEOUT)
}
if {![info exists env(PDK_ROOT)]} {
  puts "scan_shift: PDK_ROOT is not set"
  puts "scan_shift: FAIL"
  exit 1
}
set cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set memories $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

proc say {message} {
  puts "scan_shift: $message"
  flush stdout
}

proc stop {message} {
  say $message
  say FAIL
  exit 1
}

# Collect a fault and go on, so that one run reports all of them.
proc fault {message} {
  incr ::faults
  if {$::faults <= 20} {
    say "ERROR $message"
  }
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Names may carry the escapes of the layout database (g_bank\[0\]); compare them without.
proc plain_name {name} {
  string map {\\ ""} $name
}

# read the chain list
# A chain begins with 'chain INDEX SCAN_IN SCAN_OUT COUNT', where COUNT is its number of flops, and
# lists its cells from scan_in to scan_out, one 'flop NAME' or 'lockup NAME' a line.
proc read_chains {path} {
  set chains [dict create]
  set current ""
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    switch -- [lindex $words 0] {
      chain {
        lassign [lmap word $words {plain_name $word}] - index scan_in scan_out count
        if {[llength $words] != 5 || ![string is integer -strict $index] || ![string is integer -strict $count]} {
          stop "$path line $number: expected 'chain INDEX SCAN_IN SCAN_OUT COUNT'"
        }
        if {[dict exists $chains $index]} {
          stop "$path line $number: chain $index appears twice"
        }
        if {![regexp {^scan_in\[(\d+)\]$} $scan_in - in_bit] || ![regexp {^scan_out\[(\d+)\]$} $scan_out - out_bit]} {
          stop "$path line $number: ports must be scan_in\[N\] and scan_out\[N\]"
        }
        dict set chains $index [dict create in $in_bit out $out_bit count $count elements {}]
        set current $index
      }
      flop -
      lockup {
        if {[llength $words] != 2 || $current eq ""} {
          stop "$path line $number: expected a 'flop NAME' or 'lockup NAME' line inside a chain"
        }
        dict with chains $current {
          lappend elements [list [lindex $words 0] [plain_name [lindex $words 1]]]
        }
      }
      default {
        stop "$path line $number: cannot read '$line'"
      }
    }
  }
  return $chains
}

# find every cell instance of a flat netlist
proc read_instances {path} {
  set text [read_text $path]
  if {![regexp {(^|\n)\s*module\s+blr\s*\(} $text]} {
    stop "$path holds no module blr"
  }
  set instances [dict create]
  set ::tied_low_nets [dict create]
  set ::flop_clocks [dict create]
  foreach {- cell name body} [regexp -all -inline {\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*);} $text] {
    set name [plain_name $name]
    dict set instances $name $cell

    # note tie-low outputs and scan flop clocks
    if {$cell eq "sg13g2_tielo" && [regexp {\.L_LO\(\s*([^\s()]+)\s*\)} $body - net]} {
      dict set ::tied_low_nets [plain_name $net] 1
    } elseif {[string match sg13g2_sdf* $cell] && [regexp {\.CLK\(\s*([^\s()]+)\s*\)} $body - net]} {
      dict set ::flop_clocks $name [plain_name $net]
    }
  }
  return $instances
}

# An unused spare flop has its clock tied low and belongs on no chain.
proc clock_tied_low {name} {
  expr {[dict exists $::flop_clocks $name] && [dict exists $::tied_low_nets [dict get $::flop_clocks $name]]}
}

# Check the list against the netlist. Returns whether the simulation can be built.
proc check_structure {chains instances} {
  global chain_count lockup_cell

  # chains and ports
  set expected {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer [dict keys $chains]] ne $expected} {
    fault "chains [lsort -integer [dict keys $chains]], expected 0 to [expr {$chain_count - 1}]"
    return 0
  }
  set inputs {}
  set outputs {}
  dict for {index chain} $chains {
    lappend inputs [dict get $chain in]
    lappend outputs [dict get $chain out]
  }
  if {[llength [lsort -unique $inputs]] != $chain_count || [llength [lsort -unique $outputs]] != $chain_count
      || [::tcl::mathfunc::max {*}$inputs] >= 8 || [::tcl::mathfunc::max {*}$outputs] >= 8} {
    fault "each chain needs its own scan_in and scan_out bit of 0 to 7"
    return 0
  }

  # elements against the netlist
  set buildable 1
  set listed [dict create]
  set lengths {}
  dict for {index chain} $chains {
    set flops 0
    foreach element [dict get $chain elements] {
      lassign $element kind name
      if {[dict exists $listed $name]} {
        fault "$name is listed twice"
      }
      dict set listed $name $index
      if {![dict exists $instances $name]} {
        fault "chain $index: $name is not in the netlist"
        set buildable 0
        continue
      }
      set cell [dict get $instances $name]
      if {$kind eq "flop"} {
        incr flops
        if {![string match sg13g2_sdf* $cell]} {
          fault "chain $index: $name is a $cell, not a scan flop"
          set buildable 0
        }
      } elseif {$cell ne $lockup_cell} {
        fault "chain $index: lockup $name is a $cell, not a $lockup_cell"
      }
    }
    if {$flops != [dict get $chain count]} {
      fault "chain $index: the header counts [dict get $chain count] flops, the list holds $flops"
    }
    if {$flops == 0} {
      set buildable 0
    }
    lappend lengths $flops
  }

  # full scan and balance
  set missing {}
  set plain 0
  set unused 0
  dict for {name cell} $instances {
    if {[string match sg13g2_sdf* $cell] && ![dict exists $listed $name]} {
      if {[clock_tied_low $name]} {
        incr unused
      } else {
        lappend missing $name
      }
    } elseif {[string match sg13g2_sdf* $cell] && [clock_tied_low $name]} {
      fault "[plain_name $name] has its clock tied low and sits on chain [dict get $listed $name]"
    }
    if {[string match sg13g2_df* $cell]} {
      incr plain
    }
  }
  if {[llength $missing] > 0} {
    fault "[llength $missing] scan flops of the netlist are in no chain, first [lindex $missing 0]"
  }
  say "$unused unused spare flops (clock tied low) left out of the chains"
  if {$plain > 0} {
    fault "$plain flops of the netlist are not scan flops"
  }
  set shortest [::tcl::mathfunc::min {*}$lengths]
  set longest [::tcl::mathfunc::max {*}$lengths]
  say "chain lengths $lengths, [expr {[::tcl::mathfunc::max {*}$lengths] - $shortest}] apart"
  if {$longest - $shortest > 1} {
    fault "chain lengths differ by [expr {$longest - $shortest}] flops, more than 1"
  }
  return $buildable
}

# write the chain order for the testbench
proc write_include {path chains} {
  set lengths {}
  set inputs {}
  set outputs {}
  set lines {}
  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    lappend lengths [dict get $chain count]
    lappend inputs [dict get $chain in]
    lappend outputs [dict get $chain out]
    set position 0
    foreach element [dict get $chain elements] {
      lassign $element kind name
      if {$kind eq "flop"} {
        incr position
        lappend lines "    check_flop($index, $position, \"$name\", dut.\\$name .Q, shifts);"
      }
    }
  }
  set handle [open $path w]
  puts $handle "localparam int CHAINS = [llength $lengths];"
  puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $handle "localparam int CHAIN_IN \[CHAINS\] = '{[join $inputs {, }]};"
  puts $handle "localparam int CHAIN_OUT \[CHAINS\] = '{[join $outputs {, }]};"
  puts $handle "localparam int MAX_LENGTH = [::tcl::mathfunc::max {*}$lengths];"
  puts $handle ""
  puts $handle "  task automatic check_positions(input int shifts);"
  puts $handle [join $lines \n]
  puts $handle "  endtask"
  close $handle
}

# Check one netlist and chain list. Returns 0 on a pass, 1 on a fail.
proc run_check {name netlist chains_path} {
  global work cells memories limit env
  set ::faults 0
  set folder $work/$name
  file delete -force $folder
  file mkdir $folder

  say "$name: reading $chains_path"
  set chains [read_chains $chains_path]
  say "$name: reading $netlist"
  set instances [read_instances $netlist]
  say "$name: [dict size $instances] instances, [dict size $chains] chains"
  if {![check_structure $chains $instances]} {
    say "$name: the chain list does not fit the netlist, no simulation"
    return 1
  }

  # build and run the shift simulation
  write_include $folder/blr_scan_chains.svh $chains
  set handle [open $folder/files.f w]
  puts $handle [join [list $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v $memories/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $netlist tb/blr_scan_tb.sv] \n]
  close $handle
  set command [list {*}$env(SIMULATE) -f $folder/files.f -top blr_scan_tb +incdir+$folder +define+FUNCTIONAL]
  say "$name: [join $command]"
  set start [clock seconds]
  set status 0
  if {[catch {exec timeout $limit {*}$command >& $folder/simulation.log} result options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      say "$name: $result"
      set status 255
    }
  }
  say "$name: exit $status after [expr {[clock seconds] - $start}] s, log in $folder/simulation.log"

  # report the verdict of the bench
  set log [read_text $folder/simulation.log]
  set verdict ""
  foreach line [split $log \n] {
    if {[regexp {^SCAN (ERROR|PASS|FAIL)} $line - word] || [regexp {^(shift mode|chain \d+):} $line]} {
      say "$name: $line"
    }
    if {[info exists word]} {
      if {$word eq "ERROR"} {
        incr ::faults
      } elseif {$verdict eq ""} {
        set verdict $word
      }
      unset word
    }
  }
  if {$status == 124} {
    fault "$name: the simulation timed out after $limit s"
  } elseif {$verdict eq ""} {
    say "$name: [join [lrange [split [string trimright $log \n] \n] end-10 end] "\nscan_shift: $name: "]"
    fault "$name: the simulation ended without a verdict"
  } elseif {$status != 0 || $verdict ne "PASS"} {
    incr ::faults
  }
  return [expr {$::faults > 0}]
}

# check the tools
if {![info exists env(SIMULATE)] || $env(SIMULATE) eq ""} {
  stop "SIMULATE is not set (the four-state simulator command of the tool settings)"
}
if {[auto_execok [lindex $env(SIMULATE) 0]] eq ""} {
  stop "simulator command not found: [lindex $env(SIMULATE) 0]"
}

if {[llength $argv] != 3} {
  stop $usage
}
lassign $argv mode netlist chains_path
switch -- $mode {
  check {
    set failed [run_check [file rootname [file tail $netlist]] $netlist $chains_path]
  }
  selftest {
    # Drop one flop of chain 3 from a good list. The simulation must then see the chain one flop longer.
    file mkdir $work
    set bad $work/scan_chains_bad.txt
    if {[catch {exec tclsh tests/cases/scan_bad/drop_flop.tcl $chains_path $bad 3} result]} {
      stop "cannot build the bad chain list: $result"
    }
    say $result
    set failed [run_check bad_chain $netlist $bad]
    set log [read_text $work/bad_chain/simulation.log]
    if {$failed && [regexp {chain 3: scan_out\[\d+\] follows scan_in\[\d+\] after (\d+) shifts, expected (\d+)} $log - seen expected]
        && $seen == $expected + 1} {
      say "bad_chain: failed as it must (chain 3 shifts through $seen flops, the list gives $expected)"
      set failed 0
    } else {
      say "bad_chain: expected the simulation to find chain 3 one flop longer than listed"
      set failed 1
    }
  }
  default {
    stop $usage
  }
}

if {$failed} {
  say FAIL
  exit 1
}
say PASS
