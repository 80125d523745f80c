R17: release 1.3
================

Release 1.3 is the design of commit ec4e6c1. Its figures come from one clean clone of that commit
with an empty HOME and no build folder, run by a ``/var/cache`` script of the release that is not
kept in the repository, with the tools' fixed thread counts:

1. ``make signoff-record``: the kit, synthesis, layout and hand-off, release 1.2 rebuilt from
   650c25e for the frozen check and the port-arc reference, and the whole ``signoff run --record``
   of ``signoff/blr.toml`` and then of ``signoff/blr_125.toml`` on the same build files. 6,917 s
   wall, exit 0. Both ended SIGNOFF PASS with 30 checks; the record check wrote the figures, and
   lock was not applicable, since the clone has no locked copies beside it. The figures are
   committed as ``runs/signoff.csv`` (commit b0f2f4a), since blr_125 had no record before.
2. ``make signoff-scripts``: the project's scripts on the same build. 1,398 s wall, exit 2. Every script
   passed up to the static drop on both chip grids: the scan shift through all eight chains (472,
   472, 472, 471, 471, 471, 471, 471 flops), the four-state run on the RTL and the final netlist,
   the equivalence proof of the final netlist, the withdrawn-macro, floorplan and target checks,
   the timing models against flat timing at both grades (worst 37.2, 31.2 and 26.0 ps at the slow,
   typical and fast corners), the abstract and its routing trial, the port arcs against release
   1.2's with the stated shifts, the feed points, the differential run and both identity proofs
   against release 1.2's RTL, the reset start check, the power split of both levels, and the
   negative test of each. The sparse grid's power run then stopped: the disk had filled, and the
   simulator's compile of the activity run failed on a cut file. With the disk freed, ``make
   ir-sensitivity test-ir-sensitivity test-path-groups`` ran again on the same build: exit 0 in 744 s. At the 125 MHz
   grade's 51.69 mW the worst drop is 0.153% (VDD) and 0.132% (VSS) on the assumed grid, and
   0.155% and 0.136% with the chip's straps at twice the pitch; the negative tests failed as they
   must.
3. ``signoff run signoff/blr.toml --release`` and ``signoff run signoff/blr_125.toml --release``,
   whose record checks compare with the figures of step 1. blr_125: SIGNOFF PASS with 31 checks, the record check
   included, in 1,496 s. blr's first release run ended SIGNOFF FAIL on its faults check alone (18
   of 43), because the disk filled while it planted the faults ("No space left on device" in the
   simulator's compile and in synthesis); with the disk freed it ran again: SIGNOFF PASS with 31
   checks, faults 44 of 44 and the record check 18 of 18, in 1,327 s.
4. ``make handoff`` and the timing model, abstract, port-arc and feed-point checks. Exit 0 in 268 s; the manifest names
   commit ec4e6c1.

The power at 125 MHz on the 1080p60 lines (``lines_1080p60``, two frames of 16 lines of 480
pixels with line starts 1,851 or 1,852 cycles apart, the whole run) was measured afterwards on the
same build with ``signoff/blr_125_1080p60.toml`` (``make power-1080p60``): 49.90 mW, against
51.69 mW for the workload at 8.0 ns.

The commits after ec4e6c1 change no input of the build: the record, the documents, and two report
scripts (``make worst-paths`` now reads the sign-off's own timing reports, and ``make
power-1080p60`` is new), which were run on the clone's build afterwards.

Sign-off figures
----------------

=======================================  ==================  ==================  ==================
Figure                                   Release 1.2 (R15)   1.3, blr (100 MHz)  1.3, blr_125
=======================================  ==================  ==================  ==================
power_mw, workload run, typical          41.50               41.41               51.69
  of it, SRAM macros                     17.80               17.80               22.25
setup slack, func, slow                  +1.575 ns           +2.294 ns           +0.294 ns
hold slack, func, fast                   +0.120 ns           +0.120 ns           +0.120 ns
setup and hold slack, shift              +19.346, +0.113 ns  +18.873, +0.120 ns  +18.873, +0.120 ns
static IR drop, worst rail               0.138%              0.123%              0.153%
clock skew (sign-off figure)             0.130 ns            0.287 ns            0.287 ns
cells at synthesis                       34,202              35,026              35,026
standard-cell area                       607,594 um2         613,264 um2         613,264 um2
mutants caught, all and control          96.7%, 95.0%        96.7%, 95.0%        96.7%, 95.0%
coverage, lines and branches             100%, 95.3%         100%, 95.5%         100%, 95.5%
faults                                   33 of 33 caught     44 of 44 caught     44 of 44 caught
rtl check, compare points on random      280 of 13,665       270 of 13,665       270 of 13,665
=======================================  ==================  ==================  ==================

The workload run takes 586.1 us at 10 ns and 469.0 us at 8.0 ns, with the same cycles, so the
energy per run is 24.27 uJ at 100 MHz and 24.24 uJ at 125 MHz.

Excerpt of the blr_125 run in step 1::

    PASS  frozen       4 of 4 items passed, 240 s
    PASS  power        4 of 4 items passed, 462 s
    PASS  gatesim      24 of 24 items passed, 465 s
    PASS  lvs          10 of 10 items passed, 907 s
    PASS  rtl          7 of 7 items passed, 944 s
    PASS  faults       44 of 44 items passed, 480 s
    SIGNOFF PASS blr_125: 30 passed; not applicable: lock, rebuilt, levels, record

The worst paths of each grade, five setup paths at the slow corner and five hold paths at the fast
corner in the functional mode, are ``runs/worst_paths_blr.rst`` and ``runs/worst_paths_blr_125.rst``,
generated from the sign-off's own timing reports. At 8.0 ns the worst setup paths are the SRAM read
stage (+0.294 ns, bank 2), and every other group is above +0.5 ns. The worst hold path at the fast
corner is the register port's input reg_req into u_reg_front (+0.120 ns) at both grades.

Clock tree
----------

The clk tree is 1,009 inverters (550 sg13g2_inv_4, 349 sg13g2_inv_8, 110 sg13g2_inv_16) with 43
sg13g2_buf_16 at its root and the roots of gated branches, and clusters of 8 sinks at most; 12
sg13g2_buf_4 delay reg_clk at its port. The SRAMs' A_CLK is built ahead of the registers, and reg_clk is delayed
at its port to clk's arrival. ``make clock_arrivals`` on the release build:

======  ===============================  ===============================  ===============================
Bank    slow: A_CLK, registers, ahead    typical                          fast
======  ===============================  ===============================  ===============================
0       0.883, 1.560, 0.677 ns           0.579, 1.018, 0.440 ns           0.408, 0.706, 0.298 ns
1       0.880, 1.582, 0.701 ns           0.576, 1.040, 0.464 ns           0.406, 0.727, 0.321 ns
2       0.922, 1.594, 0.672 ns           0.591, 1.028, 0.438 ns           0.400, 0.701, 0.301 ns
3       0.866, 1.625, 0.759 ns           0.565, 1.045, 0.480 ns           0.397, 0.714, 0.318 ns
4       0.880, 1.555, 0.675 ns           0.574, 1.024, 0.449 ns           0.404, 0.718, 0.314 ns
5       0.881, 1.647, 0.766 ns           0.575, 1.047, 0.472 ns           0.404, 0.704, 0.300 ns
6       0.879, 1.613, 0.734 ns           0.569, 1.038, 0.469 ns           0.396, 0.711, 0.315 ns
7       0.872, 1.601, 0.729 ns           0.562, 1.033, 0.471 ns           0.390, 0.710, 0.320 ns
======  ===============================  ===============================  ===============================

Spread of the register clock arrivals without derates, and the clock network's power from the
router's timing with the clock toggling every cycle and the data at its default activity (an
estimate, not the workload's figure):

=========  =================  ===================  =====================  =====================
Corner     clk registers      reg_clk registers    clock network, 10 ns   clock network, 8.0 ns
=========  =================  ===================  =====================  =====================
slow       1.626 to 1.831 ns  1.934 to 1.952 ns    5.32 mW                6.63 mW
typical    1.065 to 1.182 ns  1.206 to 1.217 ns    6.59 mW                8.21 mW
fast       0.749 to 0.821 ns  0.819 to 0.829 ns    8.15 mW                10.19 mW
=========  =================  ===================  =====================  =====================

On the workload run at the typical corner the sign-off's power table puts the tree's cells at
5.97 mW at 100 MHz (``make power-split``), against release 1.2's 6.09 mW.

What was not run
----------------

* ``make signoff`` itself, without ``--record``, was not run from the clean clone: the record of
  blr_125 did not exist before step 1, so step 1 recorded it and step 3 compared with it.
* The run-to-run spread of the final configuration (placements from other seeds), since the tree
  builder stopped on seeds 2 to 4 with inverters alone (``runs/r16_grade_measure.rst``).
