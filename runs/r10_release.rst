R10: release 1.0
================

Commit 72e24a9 (layout of R9), in a clean clone with an empty HOME and no build folder, with
the tools' fixed thread counts:

1. ``make signoff``: synthesis, layout, hand-off views, the whole ``signoff run
   signoff/blr.toml`` (signoff 1.6d) with its record check against the committed
   ``runs/signoff.csv``, then the project's own scripts. 3,359 s wall, exit 0.
2. ``signoff run signoff/blr.toml --release``: the same 30 checks passed, SIGNOFF PASS, 599 s
   wall, exit 0. Its DRC (529 s) left out the kit's extra rules, as the release bar does for a
   block of over 10,000 cells; the run in step 1 ran them.
3. ``make handoff check-timing-model check-abstract``: the manifest renewed, both checks
   passed, 75 s wall, exit 0.

The record figures had been renewed on the same layout beforehand by a partial run with
``--record`` (bench, size, placement, routing, power, slack, constrained, exceptions and sdc),
because the new layout moved the wire length by 7%, beyond the record check's 2%.

Result of the whole run in ``make signoff``::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2903 s
    PASS  lvs          10 of 10 items passed
    PASS  corners      12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS blr: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check has nothing to compare in a clone that stands alone; ``signoff lock`` in the
working tree passed on the same commit. The goals include the locked die-area goal of the
outline (5,148,000 um2).

Worst slack by mode and corner, from the sign-off's timing (ns):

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
     - +0.364
     - +3.867
     - +0.216
     - +4.354
     - +0.123
   * - shift
     - +19.330
     - +0.381
     - +19.471
     - +0.216
     - +19.547
     - +0.123

Recorded figures: 33,232 cells at synthesis, cell area 580,750 um2, wire length 3,055,730 um,
power 47.69 mW on the workload's activity, 16,497 timed endpoints, 10 exceptions covering 306
endpoints. Global routing ended with no overflow (R9). Static IR drop at the assumed chip grid:
1.69 mV (0.14%) on VDD and 1.88 mV (0.16%) on VSS; with the chip's straps at twice the pitch
(``make ir-sensitivity`` on the same layout in the working tree), 1.77 mV (0.15%) and 1.92 mV
(0.16%).

The faults check planted the block's four faults and each failed a passing item: a one-cycle
output delay on one kernel shape and a tap granted on the writer's bank (both caught by the
bench), the withdrawn macro in the synthesized netlist (caught by the withdrawn-macro check)
and two chains' scan inputs swapped (caught by the scan shift simulation).

The project's own scripts in the same ``make signoff``, all passed: scan shift through eight
chains (453, 453, 453, 453, 452, 452, 452, 452 flops, 581 shifts), the four-state run on the
RTL and the final netlist, the proof of the final netlist against the RTL with scan_en held at
0 (116 s), the withdrawn-macro search of 18 files, the floorplan check on the routed DEF, the
target measurements, the timing model check (worst difference 11.2 ps slow, 8.7 ps typical,
7.3 ps fast, against 50 ps) with its bad-model test, and the abstract check (205 signal and 2
supply pins, no open area on Metal1 to TopMetal1, nothing on TopMetal2) with its three bad
abstracts.

Hand-off views built in ``build/blr/handoff/``, listed with their corner or mode and commit in
its ``MANIFEST.rst``: ``blr.gds``, ``blr.lef``, ``blr.v``, ``blr_slow.lib``,
``blr_typical.lib``, ``blr_fast.lib``, ``blr_slow.spef``, ``blr_typical.spef``,
``blr_fast.spef``, ``blr_func.sdc``, ``blr_shift.sdc``, ``blr_pin_order.cfg`` and
``blr_rebank.rst``. The rebank record of this build is committed as ``blr_rebank.rst``, and the
five worst paths of its final timing, a table that R15 replaced (now ``worst_paths_r15.rst``). The clone's final netlist and
layout picture are identical byte for byte to those of R9 in the working tree.

The sign-off's notes that limit what it shows:

* equiv and rtl: compared with scan_en = 0 and without the scan outputs; 270 of 13,212 compare
  points rest on 20,000 random cycles, not on a proof.
* mutants: survivor 9, ``u_input.line_start`` without its reset, taken as equivalent (the
  argument is in ``tests/cases/README.rst``, Surviving mutants).
* drc: density was not checked, and the SRAMs are black boxes in DRC and LVS.
* power: activity from a run without cell delays, so glitch power is left out.
* crossings: the shift mode was not searched; ``rst_n`` is listed with a reason and not
  verified.
