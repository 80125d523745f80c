R12: release 1.1
================

Commit b814256, in a clean clone with an empty HOME and no build folder, with the tools' fixed
thread counts (``/var/cache`` script of the release, not kept in the repository):

1. ``make signoff``: synthesis, layout and hand-off of release 1.0, the patched copy, its
   synthesis, ECO 1 on release 1.0's final database and release 1.1's hand-off, then the whole
   ``signoff run signoff/blr.toml`` and the project's scripts on release 1.0, and the whole
   ``signoff run signoff/blr_eco1.toml`` and the project's scripts on the ECO (signoff 1.6d),
   each sign-off run with its record check against the committed ``runs/signoff.csv``. 5,689 s
   wall, exit 0.
2. ``signoff run signoff/blr_eco1.toml --release``: SIGNOFF PASS, 31 checks passed, 1,076 s
   wall, exit 0. Its DRC (792 s) left out the kit's extra rules, as the release bar does for a
   block of over 10,000 cells; the run in step 1 ran them.
3. ``make eco1-handoff`` and the timing model and abstract checks on release 1.1's views: the
   manifest names commit b814256, both checks passed, 103 s wall, exit 0.

The final netlists of both releases are byte for byte those of the working tree's build.

Result of the two sign-off runs in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - blr (release 1.0)
     - blr_eco1 (release 1.1)
   * - design, bench, coverage, mutants, gatesim
     - PASS
     - PASS (the patched testbench, 12 runs)
   * - size, equiv, rtl, structure, crossings
     - PASS
     - PASS
   * - frozen
     - not applicable
     - PASS, 5 of 5 items (ports, pins, pin order, outline, placement)
   * - placement, macros, grid, routing, antenna, power, ir
     - PASS
     - PASS
   * - drc (extra rules on), lvs
     - PASS (DRC 2,307 s)
     - PASS (DRC 2,418 s)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - PASS
     - PASS
   * - goals
     - PASS, 7 of 7
     - PASS, 10 of 10 (cells_added 390, cells_moved 0, nets_rerouted 572)
   * - faults
     - PASS, 4 of 4
     - PASS, 19 of 19 (212 s)
   * - record
     - PASS, 18 of 18
     - PASS, 18 of 18
   * - Verdict
     - SIGNOFF PASS blr: 30 passed; not applicable: lock, frozen, rebuilt, levels
     - SIGNOFF PASS blr_eco1: 31 passed; not applicable: lock, rebuilt, levels

The lock check has nothing to compare in a clone that stands alone; ``signoff lock`` in the
working tree passes on the same commit.

Worst slack of release 1.1 by mode and corner, from the sign-off's timing (ns):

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

Release 1.0's figures in the same run equal R10's: setup +1.671 ns, hold +0.123 ns, 47.69 mW.

The project's scripts after each run, all passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.0
     - Release 1.1
   * - Scan shift simulation
     - chains of 453 (4) and 452 (4), 581 shifts
     - chains of 461 (3) and 460 (5), 589 shifts
   * - Four-state run, RTL and final netlist
     - 1,253 cycles, no unknown control output
     - the same, on the patched RTL and the ECO netlist
   * - Equivalence proof of the final netlist
     - equivalent to the RTL, 127 s
     - equivalent to the patched RTL, 131 s
   * - Withdrawn-macro search
     - 18 files clean
     - 18 files clean
   * - Floorplan check
     - 3,620 scan flops, utilization 53.3%
     - 3,683 scan flops, utilization 53.4%
   * - Target measurement
     - PASS
     - PASS
   * - Timing model against flat timing
     - within 11.2 ps
     - within 11.3 ps (slow), 8.6 ps (typical), 7.3 ps (fast)
   * - Abstract against the routed DEF, routing trial
     - PASS, 205 of 205 pins reached
     - PASS, 205 of 205 pins reached

ECO figures from the frozen check and the ECO stage: 390 cells added, 0 start cells moved,
resized or removed, 572 nets rerouted, 954 fill cells placed again after routing.
