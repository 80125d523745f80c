R22: release 1.4, rebuilt from its commit
=========================================

Run R22 rebuilds release 1.4 with ``make release-1.4``, the start of the next change to the
layout, and measures the figures that the sign-off does not record. It ran on a machine whose
build folder was empty, from a ``/var/cache`` script that is not kept in the repository.

1. ``make release-1.4`` at commit 695fc92: a worktree of d29cf9a under ``build/releases/1.4`` and
   ``make layout handoff`` in it at four threads. 406 s wall, exit 0. It ran beside step 2's build
   at eight threads.
2. ``make signoff`` in this tree at commit 31a6dbd, whose design files (RTL, constraints, flow,
   settings, tool scripts and sign-off configuration) equal d29cf9a's: the kit, synthesis, layout
   and hand-off at eight threads, release 1.3 rebuilt from ec4e6c1, and the whole sign-off of blr
   and then of blr_125, each with its record check against ``runs/signoff.csv``. blr ended
   SIGNOFF PASS. blr_125 was stopped in its DRC check after 28 checks had passed, so that the
   session could land, and ``make signoff-scripts`` did not start.
3. ``make measure-targets``, ``make check-timing-model``, ``make ir-sensitivity`` and ``make
   power-split`` on step 2's build, each as its own make goal.

Rebuild against the tree's build
--------------------------------

The rebuild's ``build/releases/1.4/build/release.sha256`` and ``make build-hashes`` on step 2's
build list the same SHA-256 for every file:

.. code-block:: text

   ca7690b6ba6127b90264c9bdd21f64c6a94346bb4839a1bfa16714aba5a6e462  final/blr_final.def
   16822647c769c054b0f95e9c569d524c2cf963e9c56bb6e1a3c933817543e409  handoff/blr.v
   a878fd69e5a8c5761cd5dbff4f497f4bc9919df16c88ca8dfede585999ea9bca  handoff/blr_slow.spef
   cc9696826e7671870c82113ff3a864664f1233b306418dfc1db43f8e766e96d6  handoff/blr_slow.lib
   0f9f7268627c1ae17193a4c12ee4aff13a596d4c55c7f414d3078b0e147f1dbd  handoff/blr_typical.spef
   10e82bc29091fdb4f582932301226385d3bb82d2398e78642a2e80d9824440e6  handoff/blr_typical.lib
   922f3ba45890c3e90b5a0f232ab08fe01bc123259ce01dae27cffa340df4f1d8  handoff/blr_fast.spef
   a8194a9dbb583b3027ddc461d25dfc8e4e13a296c3a68e0d93b70273fd6ec218  handoff/blr_fast.lib

So the commit, the thread count (four against eight) and the machine leave these views as they
are. Run R21's build folder was not kept, and its record holds no hashes, so the comparison with
R21 is by its figures: the whole sign-off of step 2 read the same figures as R20 and R21, and its
record check found 18 of 18 equal to ``runs/signoff.csv``. From this run on, the hashes above are
the reference of release 1.4's views.

.. code-block:: text

   blr: SIGNOFF PASS, 32 passed; not applicable: rebuilt, levels
     lock: passed (the locked copies stood beside the tree); record: 18 of 18 equal
     power 40.69 mW, setup +2.356 ns (slow), hold +0.135 ns (fast), shift setup +18.911 ns
     clk mean arrival 1.590 / 1.030 / 0.712 ns, reg_clk 1.658 / 1.033 / 0.700 ns
     port_skew 0.108 ns, clock_skew 0.208 ns; ir: VDD 0.410 % (4.92 mV)
     drc: clean, 6,578 s
   blr_125: stopped after 5,440 s in DRC, whose two longest rule decks had run 73 minutes
     passed: lock, design, size, structure, placement, antenna, crossings, grid, parasitics,
       electrical, bench, slack, macros, corners, equiv, coverage, constrained, exceptions,
       clocks, sdc, frozen, gatesim, power, mutants, routing, rtl, ir, lvs (28)
     not reached: drc, goals, faults, record; its power table sums to 50.80 mW, R20's figure

DRC took 6,578 s for blr against R21's 2,832 s. It shared the machine for about half an hour
with step 3's static-drop runs and for another half hour with a CI run of a clean clone, but its
two longest rule decks ran on one core each for 109 minutes, and the cause was not found.

Figures of step 3
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Starting utilization (cells after scan replacement and macros over the core)
     - 52.4%; routed 53.9% (cells without fill and decap)
   * - Fetch stages at 8.0 ns, slow corner setup and fast corner hold, flow's timing
     - grant +1.598 / +0.132 ns, bank address +0.600 / +0.122 ns, SRAM read +0.285 / +2.081 ns,
       return +2.332 / +0.228 ns
   * - A_CLK arrival, slow / typical / fast (``make clock_arrivals``, part of the layout)
     - 0.769 to 0.811 / 0.512 to 0.544 / 0.366 to 0.390 ns
   * - Timing models against flat timing, worst difference at both grades
     - 9.4 ps (slow, reg_write's hold), 4.1 ps (typical), 3.0 ps (fast)
   * - Static drop at 125 MHz (50.80 mW), assumed grid
     - VDD 0.507% (6.08 mV, clkbuf_0_clk), VSS 0.293% (3.51 mV, output12467)
   * - The same with the chip's straps at twice the pitch
     - VDD 0.507%, VSS 0.293%: the straps nearest to both worst points remain
   * - Power by class at 100 MHz (``make power-split`` on step 2's blr run)
     - SRAM 17.80, clock tree 5.25, gated flops 7.30, free flops 3.79, logic 4.66, repair 1.67,
       gates 0.15, ports 0.07 mW

What went wrong
---------------

The first start of step 2 was spoiled. Checking the targets of the README with ``make -n``, a
dry run of ``make signoff`` started a whole ``signoff run`` of blr into ``build/signoff/blr``
while step 2 was running: make runs every recipe line that names ``$(MAKE)`` even under ``-n``,
and the sign-off runs and ``$(MAKE) signoff-scripts`` stood on one line. Step 2's own blr run then
stopped at once on the command's guard against a second run in its folder. Both runs were
stopped, commit 31a6dbd put the sign-off runs and the scripts on separate lines, and step 2 was
started again. Its layout and hand-off were complete by then and were not run again.

Not run in R22: the end of blr_125's whole sign-off (DRC, goals, faults and the record check),
``make signoff-scripts`` as one goal (step 3 ran four of its scripts, and ``make
test-abstract-trial`` ran on its own after the change of commit ef630a8 and failed on the inward
pin alone, as it must), ``signoff run --release``, and the release tree's own ``make signoff``,
whose record would be release 1.3's, since release 1.4's was committed after d29cf9a. Run R21
ran all of these on the same design files.

Each make target that the README lists was run once with ``make -n`` in a scratch clone of
ef630a8 with no build folder: all 30 exited 0 and nothing was built.
