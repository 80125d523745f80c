# Fetch path timing

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set layout $::env(LAYOUT)
read_db $layout.odb
read_spef -name slow ${layout}_slow.spef
read_spef -name fast ${layout}_fast.spef
read_modes
define_scenes {slow slow fast fast}

# find the registers and pins of each fetch stage
proc registers {pattern} {
  get_cells -filter "is_sequential == true" $pattern
}
set macros [get_cells *u_sram.u_macro]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ A_CLK && name !~ A_BIST*"]
set stages [list \
  "grant and pending update" [registers u_scheduler.*] [registers u_scheduler.*] \
  "bank address mux into the macro" [all_registers] $macro_inputs \
  "SRAM read into the read register" $macros [registers g_bank*read_data*] \
  "return mux into the lane registers" [registers g_bank*read_data*] [registers u_return.*]]

# report the worst setup and hold slack of each stage
set report [open $reports/fetch_paths.rpt w]
puts $report [format "%-36s %12s %12s  %s" "Fetch stage" "setup (ns)" "hold (ns)" "worst setup path"]
foreach {stage from to} $stages {
  set setup [find_timing_paths -from $from -to $to -path_delay max -scenes func_slow -group_path_count 1]
  set hold [find_timing_paths -from $from -to $to -path_delay min -scenes func_fast -group_path_count 1]
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    error "fetch_paths: no path for the stage '$stage'"
  }
  set setup_path [lindex $setup 0]
  set hold_path [lindex $hold 0]
  set line [format "%-36s %12.3f %12.3f  %s -> %s" $stage [get_property $setup_path slack] \
    [get_property $hold_path slack] [get_full_name [get_property $setup_path startpoint]] \
    [get_full_name [get_property $setup_path endpoint]]]
  puts $report $line
  puts "fetch_paths: $line"
}
close $report

# compare each SRAM's clock with its read registers' clock
# The arrivals come from each bank's worst read path at the slow corner, with the derates.
set clock_period [get_property [get_clocks clk] period]
set report [open $reports/fetch_paths.rpt a]
puts $report ""
puts $report [format "%-6s %18s %24s %12s" "Bank" "A_CLK arrival (ns)" "read register arrival (ns)" "difference"]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [get_cells "g_bank\\\[$bank\\\].u_bank.u_sram.u_macro"]
  set readers [registers "g_bank\\\[$bank\\\]*read_data*"]
  set path_file $reports/fetch_clock_bank$bank.rpt
  report_checks -from $macro -to $readers -scenes func_slow -path_delay max -format full_clock_expanded > $path_file
  set channel [open $path_file]
  set text [read $channel]
  close $channel
  file delete $path_file
  if {![regexp {([0-9.]+) \^ \S+/A_CLK } $text -> launch]
      || ![regexp {([0-9.]+) \^ \S+read_data\S*/CLK } $text -> capture]} {
    error "fetch_paths: no clock arrival found for bank $bank"
  }
  set capture [expr {$capture - $clock_period}]
  set line [format "%-6d %18.3f %24.3f %12.3f" $bank $launch $capture [expr {$launch - $capture}]]
  puts $report $line
  puts "fetch_paths: bank $line"
}
close $report
