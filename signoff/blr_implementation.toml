# Ponderosa-BLR sign-off settings that follow the implementation
patience = 3

[files]
synth = "build/blr/synth/blr_synth.v"
def = "build/blr/final/blr_final.def"
gds = "build/blr/final/blr_final.gds"

# the run-time copy of the kit views, without the withdrawn 2048x64 macro
[platform]
lef = ["build/blr/kit/lef/sg13g2_tech.lef", "build/blr/kit/lef/sg13g2_stdcell.lef"]
gds = ["build/blr/kit/gds/sg13g2_stdcell.gds"]
netlist = ["build/blr/kit/cdl/sg13g2_stdcell.cdl"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after global placement"

# both reset ports reach only their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once in its own domain and released through a two-flop reset synchronizer there. The other domain sees it only through two more flops, as a synchronous clear of the register handshake (u_regs.u_link_sync, u_reg_front.u_link_sync), so a reset asserted at a clock edge of the other domain never reaches a flop that loads there"

# in scan shift test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset port straight to its flops in shift, and the tester holds both resets inactive while it shifts"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.req_write", "u_reg_front.req_addr", "u_reg_front.req_wdata"]
reason = "held stable while the request level is high; the clk side uses them only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "loaded before the acknowledge level rises and held until the handshake ends; reg_rdata loads it only when the synchronized acknowledge rises. Every term of its load enable only falls when rst_n is asserted, so a reset of clk never reloads it while reg_rdata may still take it"

# cells and ports that the checks would otherwise reject
[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "scan lockup latch between the reg_clk flops and the clk flops of chain 3"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and no writable register has a bit above bit 10"

# coverage points that no input reaches
[[coverage.exclude]]
module = "blr_kernel"
text = ["room_right <= (columns_right > 11'sd7)"]
reason = "an output line has at most out_width pixels and the kernel takes the width with each pixel's request, so x <= W - 1 and columns_right is never negative"

[[coverage.exclude]]
module = "blr_regs"
text = ["drops <= drops_sum[32]"]
reason = "DROPS saturates only after 2^32 - 1 dropped taps, over 3 x 10^9 cycles at the worst 4 drops per slot, and no write can preload it"

# the block's own faults
[[fault]]
name = "late_shape"
patch = "tests/faults/late_shape.patch"
fails = "bench"

[[fault]]
name = "writer_bank_grant"
patch = "tests/faults/writer_bank_grant.patch"
fails = "bench"

[[fault]]
name = "withdrawn_instance"
build = "tclsh tests/faults/withdrawn_instance.tcl"
command = "tclsh scripts/check_withdrawn_macro.tcl build/blr/synth/blr_synth.v build/blr/kit"
says = "blr_synth.v contains RM_IHPSG13_1P_2048x64_c2_bm_bist"
needs = ["build/blr/synth/blr_synth.v"]

[[fault]]
name = "swap_scan_in"
build = "tclsh tests/faults/swap_scan_in.tcl"
command = "make scan-shift -o build/blr/layout/scan_stitched.v -o build/blr/layout/scan_chains.txt"
says = "SCAN FAIL"
needs = ["build/blr/layout/scan_stitched.v"]

# deliberate bugs of the FRAME_DROPS logic, each caught by the testbench
# Three patches of tests/faults/frame_drops are not planted: each lets a last line that runs after
# the next frame's output line 0 close the next frame, and no input whose output the interface
# specification defines has such a line (tests/faults/frame_drops/README.rst).
[[fault]]
name = "frame_drops_arm_undelayed"
patch = "tests/faults/frame_drops/arm_undelayed.patch"
fails = "bench"

[[fault]]
name = "frame_drops_closed_reset_open"
patch = "tests/faults/frame_drops/closed_reset_open.patch"
fails = "bench"

[[fault]]
name = "frame_drops_count_middle_carry"
patch = "tests/faults/frame_drops/count_middle_carry.patch"
fails = "bench"

[[fault]]
name = "frame_drops_count_reset_lost"
patch = "tests/faults/frame_drops/count_reset_lost.patch"
fails = "bench"

[[fault]]
name = "frame_drops_first_event_when_closed"
patch = "tests/faults/frame_drops/first_event_when_closed.patch"
fails = "bench"

[[fault]]
name = "frame_drops_first_pixel_drops_lost"
patch = "tests/faults/frame_drops/first_pixel_drops_lost.patch"
fails = "bench"

[[fault]]
name = "frame_drops_first_pixel_line"
patch = "tests/faults/frame_drops/first_pixel_line.patch"
fails = "bench"

[[fault]]
name = "frame_drops_frame_drops_reset_lost"
patch = "tests/faults/frame_drops/frame_drops_reset_lost.patch"
fails = "bench"

[[fault]]
name = "frame_drops_last_event_when_closed"
patch = "tests/faults/frame_drops/last_event_when_closed.patch"
fails = "bench"

[[fault]]
name = "frame_drops_last_pixel_column"
patch = "tests/faults/frame_drops/last_pixel_column.patch"
fails = "bench"

[[fault]]
name = "frame_drops_last_pixel_drops_left_out"
patch = "tests/faults/frame_drops/last_pixel_drops_left_out.patch"
fails = "bench"

[[fault]]
name = "frame_drops_number_held_first"
patch = "tests/faults/frame_drops/number_held_first.patch"
fails = "bench"

[[fault]]
name = "frame_drops_number_reset_lost"
patch = "tests/faults/frame_drops/number_reset_lost.patch"
fails = "bench"

[[fault]]
name = "frame_drops_number_step_last"
patch = "tests/faults/frame_drops/number_step_last.patch"
fails = "bench"

[[fault]]
name = "frame_drops_pending_dropped_at_pixel_0"
patch = "tests/faults/frame_drops/pending_dropped_at_pixel_0.patch"
fails = "bench"

[[fault]]
name = "frame_drops_read_mux_bit_24"
patch = "tests/faults/frame_drops/read_mux_bit_24.patch"
fails = "bench"

[[fault]]
name = "frame_drops_read_word_bit_0"
patch = "tests/faults/frame_drops/read_word_bit_0.patch"
fails = "bench"

# deliberate bugs of the line timer's last lines, each caught by the testbench
[[fault]]
name = "line_timer_claim_never"
patch = "tests/faults/line_timer/claim_never.patch"
fails = "bench"

[[fault]]
name = "line_timer_replay_relaunch"
patch = "tests/faults/line_timer/replay_relaunch.patch"
fails = "bench"

# deliberate bugs of the clock gating on the drop counter, FRAME_DROPS and the line timer
# The same gates shut in reset are caught by the reset start check, in the entries at the end of this file.
[[fault]]
name = "gating_drops_write_term"
patch = "tests/faults/gating/drops_gate_write_term.patch"
fails = "bench"

[[fault]]
name = "gating_frame_last_term"
patch = "tests/faults/gating/frame_gate_last_term.patch"
fails = "bench"

[[fault]]
name = "gating_pixel_launch_term"
patch = "tests/faults/gating/pixel_gate_launch_term.patch"
fails = "bench"

[[fault]]
name = "gating_count_late"
patch = "tests/faults/gating/count_gate_late.patch"
fails = "bench"

# A tied test enable shows only in shift, so the patched RTL is synthesized, placed and stitched
# up to the scan netlist, and the scan shift simulation runs on it.
[[fault]]
name = "gating_drops_test_tied"
patch = "tests/faults/gating/drops_gate_test_tied.patch"
build = "make build/blr/layout/scan_stitched.v THREADS=4"
command = "make scan-shift THREADS=4 -o build/blr/layout/scan_stitched.v -o build/blr/layout/scan_chains.txt"
says = "SCAN FAIL"
needs = ["build/blr/layout/scan_stitched.v", "build/blr/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib", "build/blr/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "build/blr/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[fault]]
name = "gating_frame_test_tied"
patch = "tests/faults/gating/frame_gate_test_tied.patch"
build = "make build/blr/layout/scan_stitched.v THREADS=4"
command = "make scan-shift THREADS=4 -o build/blr/layout/scan_stitched.v -o build/blr/layout/scan_chains.txt"
says = "SCAN FAIL"
needs = ["build/blr/layout/scan_stitched.v", "build/blr/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib", "build/blr/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "build/blr/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[fault]]
name = "gating_pixel_test_tied"
patch = "tests/faults/gating/pixel_gate_test_tied.patch"
build = "make build/blr/layout/scan_stitched.v THREADS=4"
command = "make scan-shift THREADS=4 -o build/blr/layout/scan_stitched.v -o build/blr/layout/scan_chains.txt"
says = "SCAN FAIL"
needs = ["build/blr/layout/scan_stitched.v", "build/blr/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib", "build/blr/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "build/blr/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# A gate shut in reset shows only from a random two-state start whose synchronized reset is held
# at 0, which the reset start check runs on the RTL. The line timer's pixel gate is left out,
# because its group is loaded at the first launch before anything reads it.
[[fault]]
name = "gating_drops_reset_shut"
patch = "tests/faults/gating/drops_gate_reset_shut.patch"
command = "make reset-start"
says = "RESET START FAIL: bench failed"

[[fault]]
name = "gating_frame_reset_shut"
patch = "tests/faults/gating/frame_gate_reset_shut.patch"
command = "make reset-start"
says = "RESET START FAIL: bench failed"

[[fault]]
name = "gating_count_reset_shut"
patch = "tests/faults/gating/count_gate_reset_shut.patch"
command = "make reset-start"
says = "RESET START FAIL: bench failed"

# deliberate bugs of the register port, each caught by a run at each clk period

[[fault]]
name = "register_port_restart_before_ack_falls_10ns"
patch = "tests/faults/register_port/restart_before_ack_falls.patch"
fails = "bench:run/clk_period_ns=10.0,test=registers,frame_drops_number,cases=cases"

[[fault]]
name = "register_port_restart_before_ack_falls_8ns"
patch = "tests/faults/register_port/restart_before_ack_falls.patch"
fails = "bench:run/clk_period_ns=8.0,test=frame_drops_number,registers,frame_drops_arm,frame_drops_cut,cases=cases_125"

[[fault]]
name = "register_port_ack_from_first_flop_10ns"
patch = "tests/faults/register_port/ack_from_first_flop.patch"
fails = "bench:run/clk_period_ns=10.0,test=registers,frame_drops_number,cases=cases"

[[fault]]
name = "register_port_ack_from_first_flop_8ns"
patch = "tests/faults/register_port/ack_from_first_flop.patch"
fails = "bench:run/clk_period_ns=8.0,test=frame_drops_number,registers,frame_drops_arm,frame_drops_cut,cases=cases_125"

[[fault]]
name = "register_port_read_hold_reloaded_10ns"
patch = "tests/faults/register_port/read_hold_reloaded.patch"
fails = "bench:run/clk_period_ns=10.0,test=registers,frame_drops_number,cases=cases"

[[fault]]
name = "register_port_read_hold_reloaded_8ns"
patch = "tests/faults/register_port/read_hold_reloaded.patch"
fails = "bench:run/clk_period_ns=8.0,test=frame_drops_number,registers,frame_drops_arm,frame_drops_cut,cases=cases_125"

[[fault]]
name = "register_port_reset_refill_skipped_10ns"
patch = "tests/faults/register_port/reset_refill_skipped.patch"
fails = "bench:run/clk_period_ns=10.0,test=resets,line_resets,frame_drops_resets,errors,min_period,tail_cut,cases=cases"

[[fault]]
name = "register_port_reset_refill_skipped_8ns"
patch = "tests/faults/register_port/reset_refill_skipped.patch"
fails = "bench:run/clk_period_ns=8.0,test=resets,line_resets,frame_drops_resets,errors,min_period,cases=cases_125"

[[fault]]
name = "register_port_clk_reset_not_carried_10ns"
patch = "tests/faults/register_port/clk_reset_not_carried.patch"
fails = "bench:run/clk_period_ns=10.0,test=resets,line_resets,frame_drops_resets,errors,min_period,tail_cut,cases=cases"

[[fault]]
name = "register_port_clk_reset_not_carried_8ns"
patch = "tests/faults/register_port/clk_reset_not_carried.patch"
fails = "bench:run/clk_period_ns=8.0,test=resets,line_resets,frame_drops_resets,errors,min_period,cases=cases_125"

# the 8.0 ns runs on a case folder generated for 10 ns
[[fault]]
name = "register_port_case_period_mismatch"
patch = "tests/faults/register_port/case_period_mismatch.patch"
fails = "bench:run/clk_period_ns=8.0,test=workload,cases=cases_125"

# spare flops brought into use wrongly, each caught by the floorplan check on the final DEF
[[fault]]
name = "spare_flops_live_clock_off_chain"
build = "env KIT=build/blr/kit DEF=build/blr/final/blr_final.def FAULT_DEF=build/blr/final/blr_final.def openroad -exit -no_init -no_splash tests/faults/spare_flops/live_clock_off_chain.tcl"
command = "env DEF=build/blr/final/blr_final.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "has a live clock and is off the chains"
needs = ["build/blr/final/blr_final.def", "build/blr/kit/lef/sg13g2_tech.lef", "build/blr/kit/lef/sg13g2_stdcell.lef", "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]

[[fault]]
name = "spare_flops_unused_on_chain"
build = "env KIT=build/blr/kit DEF=build/blr/final/blr_final.def FAULT_DEF=build/blr/final/blr_final.def openroad -exit -no_init -no_splash tests/faults/spare_flops/unused_on_chain.tcl"
command = "env DEF=build/blr/final/blr_final.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "(clock tied low) sits on chain"
needs = ["build/blr/final/blr_final.def", "build/blr/kit/lef/sg13g2_tech.lef", "build/blr/kit/lef/sg13g2_stdcell.lef", "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]

[[fault]]
name = "spare_flops_reset_released"
build = "env KIT=build/blr/kit DEF=build/blr/final/blr_final.def FAULT_DEF=build/blr/final/blr_final.def openroad -exit -no_init -no_splash tests/faults/spare_flops/reset_released.tcl"
command = "env DEF=build/blr/final/blr_final.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "(clock tied low) has its reset released"
needs = ["build/blr/final/blr_final.def", "build/blr/kit/lef/sg13g2_tech.lef", "build/blr/kit/lef/sg13g2_stdcell.lef", "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]
