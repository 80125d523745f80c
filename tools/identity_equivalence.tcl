# Proof of a netlist against a release's RTL by eqcheck

lassign [lmap path [lrange $argv 0 2] {file normalize $path}] folder netlist stages
set sources [lmap source [lrange $argv 3 end] {file normalize $source}]
set top blr
set kit [file normalize $::env(KIT)]
set libraries [list \
  $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
set budget 600
if {[info exists ::env(IDENTITY_BUDGET_S)]} {
  set budget $::env(IDENTITY_BUDGET_S)
}

# Work in the real folder with the inputs one folder below, because eqcheck refuses a path through
# a link and inputs in its working folder.
file delete -force $folder
file mkdir $folder/in
cd $folder
puts "identity proof: working in $folder"

# copy the libraries, the hints and the netlist
foreach library $libraries {
  file copy $library in/[file tail $library]
}
file copy $stages in/stages
file copy $netlist in/net.v

# write the reference from the release's RTL
puts "identity proof: writing the reference from [llength $sources] files"
exec gatesyn ref --top $top {*}[concat {*}[lmap library $libraries {list --lib $library}]] \
  --findings in/ref.findings -o in/ref.v {*}$sources >@ stdout 2>@ stderr

# write the job
# Registers are left free: a paired proof stops on bits that synthesis keeps as constants and on
# clock gates of the reference that stand for enables in the netlist. Both resets are named, because
# without them a difference can't be traced from a state that both designs reach.
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {format 'in/%s' [file tail $library]}] {, }]\]"
puts $job "mode: replace"
puts $job "clock_gates: as_enables"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'reg_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {rst_n: 0, reg_rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: $budget"
puts $job "threads: $::env(THREADS)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# prove
puts "identity proof: running eqcheck, at most $budget s"
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set status [lindex [dict get $options -errorcode] 2]
  if {$status eq ""} {
    set status 5
  }
}
if {[file exists eqcheck.log]} {
  set channel [open eqcheck.log r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {(Verdict|Found difference|diagnosis): .*} $line found]} {
      puts "identity proof: [string range $found 0 600]"
    }
  }
  close $channel
}
puts "identity proof: eqcheck exit $status"
exit $status
