R15: release 1.2
================

Release 1.2 is commit 650c25e. Its figures come from two runs with the tools' fixed thread counts:

1. In the working tree at the same design, ``make signoff-record``: the whole ``signoff run
   signoff/blr.toml --record`` ended SIGNOFF PASS with 31 checks in 49 minutes and wrote
   ``runs/signoff.csv`` (commit c708f7c).
2. In a clean clone of 650c25e with an empty HOME and no build folder (a ``/var/cache`` script of
   the release, not kept in the repository):

   * ``make signoff``: the kit, synthesis, layout and hand-off of release 1.2, release 1.1 rebuilt
     from b814256 for the frozen check, the whole sign-off run with its record check against the
     committed ``runs/signoff.csv``, and the project's scripts. 3,558 s wall, exit 0. The sign-off
     ended SIGNOFF PASS with 31 checks, the record check 18 of 18; lock was not applicable, since
     the clone has no locked copies beside it.
   * ``signoff run signoff/blr.toml --release``: SIGNOFF PASS, 1,079 s wall, exit 0.
   * ``make handoff`` and the timing model, abstract, port-arc and feed-point checks: exit 0,
     75 s. The manifest names commit 650c25e.

The clean clone's final netlist and DEF are byte for byte those of the working tree's build.

Sign-off figures
----------------

=======================================  ==========================  ==========================
Figure                                   Release 1.1 (R12)           Release 1.2 (R15)
=======================================  ==========================  ==========================
power_mw, workload run, typical          48.07                       41.50
setup slack, func, slow                  +1.671 ns                   +1.575 ns
hold slack, func, fast                   +0.123 ns                   +0.120 ns
hold slack, every mode (shift removal)   +0.123 ns                   +0.113 ns
static IR drop, worst rail               0.168%                      0.138%
clock skew (sign-off figure)             0.377 ns                    0.130 ns
mean clk arrival at port registers       1.546, 0.994, 0.678 ns      1.570, 1.009, 0.695 ns
mean reg_clk arrival at port registers   0.424, 0.266, 0.180 ns      0.468, 0.295, 0.199 ns
cells at synthesis                       33,498                      34,202
registers                                3,683                       3,771
standard-cell area                       587,771 um2                 607,594 um2
rtl check, compare points on random      271 of 13,401               280 of 13,665
mutants caught, all and control          (patched copy)              96.7%, 95.0%
faults                                   all caught                  33 of 33 caught
=======================================  ==========================  ==========================

Excerpt of the sign-off run in ``make signoff``::

    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 2253 s
    PASS  lvs          10 of 10 items passed
    PASS  faults       33 of 33 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS blr: 31 passed; not applicable: lock, rebuilt, levels

The project's scripts in the same run: scan shift through all eight chains (472, 472, 472, 471,
471, 471, 471, 471 flops), the four-state run on the RTL and the final netlist, the equivalence
proof of the netlist, the floorplan and withdrawn-macro checks, the timing models against flat
timing (worst 15.2 ps at the slow corner, 7.5 and 7.6 ps at the others), the abstract and its
routing trial, the port arcs against release 1.1's with the stated shifts, the feed points, the
differential run and both identity proofs against release 1.1's RTL, the reset start check, the
power split, and the negative test of each. All passed.

Worst paths: setup at the slow corner starts at a bank's SRAM output and ends at its read
register (+1.575 ns); hold at the fast corner is the reset synchronizer's path into the scan
lockup latch (+0.120 ns in func). ``runs/worst_paths_r15.rst`` lists five of each from the flow's
final timing.

What was not run: the coarser chip grid's drop (``make ir-sensitivity``) on release 1.2, and a
tree of inverters in the release (a trial is in R14).
