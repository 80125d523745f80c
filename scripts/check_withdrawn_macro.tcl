#!/usr/bin/env tclsh
# Withdrawn macro check

set withdrawn RM_IHPSG13_1P_2048x64_c2_bm_bist

if {[llength $argv] == 0} {
  puts stderr "usage: check_withdrawn_macro.tcl FILE_OR_FOLDER.."
  exit 2
}

# collect the files
proc collect {path} {
  if {[file isdirectory $path]} {
    set files {}
    foreach entry [lsort [glob -nocomplain -directory $path *]] {
      lappend files {*}[collect $entry]
    }
    return $files
  }
  return [list $path]
}

set files {}
foreach path $argv {
  if {![file exists $path]} {
    puts stderr "check_withdrawn_macro: $path is missing"
    exit 1
  }
  lappend files {*}[collect $path]
}
if {[llength $files] == 0} {
  puts stderr "check_withdrawn_macro: no file to check"
  exit 1
}

# search each file in chunks
# GDS holds structure names as plain bytes, so one byte search covers Verilog, DEF, LEF, Liberty and GDS.
set needle [encoding convertto ascii $withdrawn]
set overlap [expr {[string length $needle] - 1}]
set failures 0
foreach file $files {
  if {[catch {open $file rb} channel]} {
    puts stderr "check_withdrawn_macro: $file can't be read"
    incr failures
    continue
  }
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set hits 0
  set tail ""
  while {![eof $channel]} {
    set chunk $tail[read $channel 4194304]
    set start 0
    while {[set at [string first $needle $chunk $start]] >= 0} {
      incr hits
      set start [expr {$at + 1}]
    }
    set tail [string range $chunk end-[expr {$overlap - 1}] end]
  }
  close $channel
  if {$hits > 0} {
    puts "check_withdrawn_macro: $file contains $withdrawn ($hits times)"
    incr failures
  } else {
    puts "check_withdrawn_macro: $file is clean"
  }
}

if {$failures > 0} {
  puts "check_withdrawn_macro: FAIL ($failures of [llength $files] files)"
  exit 1
}
puts "check_withdrawn_macro: PASS ([llength $files] files)"
