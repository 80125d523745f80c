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

Result
------

The stage ran by ``make eco1-layout`` at commits dfef8da and 039771b, eight threads; the figures
below are those of 039771b, on which the whole ``signoff run signoff/blr_eco1.toml --record``
ended SIGNOFF PASS (30 checks passed).

Two things changed against the plan:

* The first run by make took the new flops' reset from u_regs.read_data[0], as planned. That
  register has no reset in the RTL, so its RESET_B is tied high, and the project's own
  equivalence proof of the ECO netlist against the patched RTL failed on the clear of every new
  flop. The reset now comes from u_regs.ack_level, which shares rst_n with the new flops. The
  proof then passed.
* Sign-off counted 633 nets rerouted against the goal of 600: the script cleared 470, and the
  router's repair pass, which started from 903 violations, tore up and rerouted 162
  neighbouring nets of release 1.0 near the new cells' pins. Two sites of padding on both sides
  of the new cells in legalization cut the first-pass violations to 552 and the neighbours to
  102, and the count to 572.

Scratch runs while the script was written found two more faults, both mended before the first
run by make: the 24-bit count add of the first RTL took 7.5 ns at the slow corner as a ripple
chain, and is now split at bits 4 and 14 with the upper parts selected by their carries; and
new leaves hung on distant branches of the tree put 0.63 ns of skew between new flops, which the
own branch buffer removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Result
   * - Cells added
     - about 400, at most 450
     - 390: 349 of the logic, one branch and eight leaf buffers, two buffers for reset and
       scan enable, 22 repair buffers and 8 hold buffers
   * - Start cells moved, resized or removed
     - 0
     - 0 (sign-off's frozen check: placement, pins, pin order, ports and outline kept)
   * - Nets rerouted
     - about 500, at most 600
     - 572 (390 new nets and 182 of release 1.0)
   * - Fill
     - taken out near the new cells and refilled
     - 14,132 fill cells removed in 2,555 tiles, 954 new fill cells after routing
   * - Router
     - clean
     - 552 violations after the first pass, 0 after the second; 0 antenna violations
   * - Scan chains
     - 7 or 8 new flops a chain, balanced within one
     - 461, 461, 461, 460, 460, 460, 460, 460; shift simulation passed (589 shifts)
   * - Clock
     - own branch and leaves, no gated clock
     - branch on clknet_4_13_0_clk, 100 um from its driver; eight leaves of 8, 8, 8, 8, 8, 8,
       8 and 7 flops; clock skew 0.377 ns in sign-off's clocks check

Worst slack from sign-off's timing of the ECO (ns), unchanged from release 1.0 within 2 ps,
because the new logic's own paths have more margin than the block's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - +1.671
     - +0.365
     - +3.865
     - +0.216
     - +4.356
     - +0.123
   * - shift
     - +19.330
     - +0.368
     - +19.471
     - +0.216
     - +19.547
     - +0.123

The margins asked of the ECO hold: +1.671 ns against +1.0 ns at the slow corner and +0.123 ns
against +0.10 ns at the fast corner in the functional mode. On the flow's own extracted timing
of the ECO (``build/eco1/reports/11_final_summary.rpt``) the worst paths into the new flops
have +2.49 ns of setup at the slow corner (running count to frame_number[7]) and +0.12 ns of
hold at the fast corner (a scan path into frame_drops[9]).

Other figures of the ECO's sign-off: power 48.07 mW (47.69 mW in release 1.0), static drop
0.17% of VDD, cell area 587,771 um2, wire 3,103,198 um.
