R11: ECO 1, the per-frame drop count on release 1.0's routed block
===================================================================

Release 1.1 adds FRAME_DROPS at 0x07 (doc/interface.rst, FRAME_DROPS) as a functional ECO on the
final database of release 1.0, which ``make`` rebuilds from the frozen RTL and scripts. The RTL
change is eco/10_rtl.patch, applied to a copy in build/eco1/src. The stage is flow/eco1.tcl,
run by ``make eco1-layout``.

Plan
----

Written before the first run of the stage by make. The cell counts come from the synthesis of
the new logic alone (``make eco1-logic``: blr_frame_drops and the 0x07 term of the read-hold
register, eco/blr_eco1_logic.sv, with eco/blr_eco1_logic.sdc), and a scratch run of the script
while it was written.

* Synthesis of the changed logic alone: 349 cells, 63 of them flops with reset. They are mapped
  to scan flops (sg13g2_sdfrbpq_1) as the scan stage of the block does.
* Sources: every input of the new logic is the output of a register of release 1.0
  (u_kernel.table_first and room_*, u_input.line_start and line_last, u_scheduler.drop_valid
  and drop_count, the request and link synchronizers, u_regs.ack_level and u_reg_front.req_*).
* The 0x07 word joins the read-hold register (u_regs.read_data) at its D pins. The routed
  netlist merges the register's load enable into the gates of the read mux, so no net carries
  the read value ahead of the enable. The word is therefore gated with the same enable (a read
  of the register port) and address 0x07, and ORed in at D: with the enable low the term is 0,
  so the register still changes only on a read, and a held read never ORs two frames' counts.
* Placement: each new cell starts at the mean of the pins it joins. Fill is taken out in 10 um
  tiles within 60 um of a new cell's start, every start cell is locked, and the new cells are
  legalized into the free sites. The rows are filled again after routing.
* Clock: the leaves near the register file already drive eight sinks each, the kit's fanout
  limit. The new flops get a branch buffer on the nearest output of the level above the
  branches that has a free place (clknet_4_*), and eight leaves of at most eight flops, so they
  sit as deep in the tree as their neighbours. None is on the settings clock gate.
* Reset and scan enable: one new buffer each, from the nets that u_regs.read_data[0] uses.
* Scan: 31 flops go into the four chains of 453 and 32 into the four of 452, 7 or 8 a chain,
  between two neighbouring flops of the clk domain where the chain passes nearest. The chains
  end at 461, 461, 461, 460, 460, 460, 460 and 460 flops.
* Repair: every start cell is dont_touch during repair_design and repair_timing (setup and hold
  at both corners, both modes), so only new cells are sized and only new buffers are added.
* Routing: incremental global routing, the wires of every net whose pins or cells changed are
  destroyed, then detailed routing and the antenna check.
* Expected figures: about 400 cells added (349 of the logic, 11 clock and supply buffers, repair
  buffers), 0 start cells moved, resized or removed, about 500 nets rerouted (the new nets and
  some 60 nets of release 1.0 that gain or change a pin). Goals in signoff/blr_eco1.toml:
  cells_added at most 450, cells_moved 0, nets_rerouted at most 600.
* Margins: slow-corner setup WNS of at least +1.0 ns and fast-corner hold WNS of at least
  +0.10 ns in the functional mode.
