# Equivalence of a netlist with the RTL by eqcheck

lassign [lmap path [lrange $argv 0 2] {file normalize $path}] folder netlist stages
set sources [lmap source [lrange $argv 3 end] {file normalize $source}]
set top blr
set kit [file normalize $::env(KIT)]
set libraries [list \
  $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]

# Work in the real folder with the inputs one folder below, because eqcheck refuses a path through
# a link and inputs in its working folder.
file delete -force $folder
file mkdir $folder/in
cd $folder
puts "equivalence: working in $folder"

# libraries and hints
foreach library $libraries {
  file copy $library in/[file tail $library]
}
file copy $stages in/stages

# reference without the scan outputs
puts "equivalence: writing the reference"
exec gatesyn ref --top $top {*}[concat {*}[lmap library $libraries {list --lib $library}]] \
  --remove-port scan_out --findings in/ref.findings -o in/ref.v {*}$sources >@ stdout 2>@ stderr
set channel [open in/ref.findings r]
set findings [read $channel]
close $channel
puts "equivalence: findings of the reference:\n$findings"

# netlist without the scan outputs
# The chains are not stitched yet, so scan_out is still tied low; its port becomes a plain wire.
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text
regsub {(module\s+\S+\s*\()\s*scan_out\s*,} $text {\1} text
regsub {output\s*\[7:0\]\s*scan_out\s*;} $text {wire [7:0] scan_out;} text
set channel [open in/net.v w]
puts -nonewline $channel $text
close $channel

# job
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {format 'in/%s' [file tail $library]}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'reg_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "threads: $::env(THREADS)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# prove
puts "equivalence: running eqcheck"
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set status [lindex [dict get $options -errorcode] 2]
  if {$status eq ""} {
    set status 5
  }
}
puts "equivalence: eqcheck exit $status"
exit $status
