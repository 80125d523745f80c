======================
Ponderosa-BLR releases
======================

The block has had five releases, each a commit that ``make release-<version>`` rebuilds. Release
1.4 is the current one. Release 1.5 was signed off but not declared, and the repaired design of
this tree, signed off in run R24, supersedes it without being declared yet. Below, newest first, are what each release changed, what it took and its figures, each with
the run that made it. The run records are in ``runs/``, with the run table in ``runs/runs.rst``.
What each release changed for the chip is in ``doc/integration.rst``, Changes by release.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Runs
     - Rebuild
   * - repaired
     - not declared
     - release 1.4's block with four repairs, laid out anew with spare cells
     - R24 (record)
     - 
   * - 1.5
     - not declared
     - release 1.4's routed layout with 76 clusters of spare cells for metal-only fixes
     - R23 (record)
     - 
   * - 1.4
     - d29cf9a
     - release 1.3's block with a clock structure built by the flow
     - R20 (record), R21 (declaration), R22 (rebuild)
     - ``make release-1.4``
   * - 1.3
     - ec4e6c1
     - a 125 MHz grade of the same block: one layout signed off at 100 and 125 MHz
     - R17
     - ``make release-1.3``
   * - 1.2
     - 650c25e
     - power recovery: clock gates and SRAM reads left out, implemented again from RTL
     - R15
     - ``make release-1.2``
   * - 1.1
     - b814256
     - 1.0 with the FRAME_DROPS register as a functional ECO
     - R12
     - ``make release-1.1``
   * - 1.0
     - 72e24a9
     - the block
     - R10
     - ``make release-1.0``

The repaired design
===================

The repaired design mends four faults of release 1.4 and is laid out once from its RTL, with the
spare cell stage of release 1.5. The limits of both levels are release 1.4's.

* The last seven lines of a frame start at the earlier of their replayed time and the next frame's
  line of the same index, so a conforming next frame of shorter lines no longer cuts them.
* FRAME_DROPS's arm waits the 11 cycles from a launch to its pixel 0 drops, so a line launched
  before the start of line H - 1 cannot take it and leave the frame unclosed.
* The clk-side reset reaches the register port's handshake through two more reg_clk flops as a
  synchronous clear, so reg_ack and reg_rdata never load from a flop that rst_n clears between their
  edges. ``make check-reset-domains`` fails on release 1.4's front end.
* The hand-off SDC files are written from each mode's constraints alone and hold the case analysis
  that sign-off used. ``make handoff`` checks them.

What it took: the line timer's claim counter, the arm's delay line, a link synchronizer in the
register front end, new cases and faults for each repair, the identity checks narrowed to the
unrepaired units, a scan stitch that keeps synchronizer flops off the lockup latch, a spare stage
that may move a few wires of its own layout, and a frozen check that keeps release 1.4's footprint
and pins. Run R24 (``runs/r24_repairs.rst``) has the faults, the changed cases and the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 100 MHz
     - Repaired, 100 MHz (blr)
     - Repaired, 125 MHz (blr_125)
   * - Sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, slow corner / hold, fast corner, func
     - +2.356 / +0.135 ns
     - +2.436 / +0.116 ns
     - +0.436 / +0.116 ns
   * - Power, workload run, typical corner
     - 40.694 mW
     - 40.561 mW
     - 50.63 mW (release 1.4: 50.803 mW)
   * - Port-register skew; clk mean arrival slow / typical / fast
     - 0.108 ns; 1.590 / 1.030 / 0.712 ns
     - 0.095 ns; 1.648 / 1.058 / 0.725 ns
     - the same
   * - Static IR drop, VDD, assumed chip grid
     - 0.41%
     - 0.42%
     - 0.51%
   * - Standard cells at synthesis / placed with the spare cells
     - 35,026 / 43,567 (no spare cells)
     - 34,990 / 44,742
     - the same

Release 1.5
===========

Release 1.5 adds clusters of spare cells into the filler sites of release 1.4's routed layout, so
that a logic fix after tape-out needs new metal and via masks only. It moves, resizes and
reroutes nothing of release 1.4, so the chip keeps release 1.4's port arcs, models, abstract,
grid and feed points. The RTL, the function, both levels (blr at 10.0 ns with its 43.0 mW goal,
blr_125 at 8.0 ns) and their limits are release 1.4's. The specification describes the spare
cells (Spare cells), and the integration notes how a metal-only fix is made and checked.

What it took:

* A stage after the timing ECO (``flow/spare.tcl``, with ``scripts/spare_sites.py`` for the
  sites). It takes a site only where filler stood, no Metal1 wire runs over it, each pin has a
  free Metal2 access point and the tile is not among the most crowded 5%. It places 76 clusters of
  16 cells, ties their inputs, routes the tie nets and fills the rows again in 14 s. Its own
  comparison of every net's wiring fails on a rerouted net of release 1.4.
* Ties placed beside their loads. The first try, with each cell nearest its grid point, rerouted
  one release 1.4 net where a 27 um tie net crossed it.
* A cluster of its own in the south pin gap, placed where the gap's largest distance is least.
* The frozen check of both levels against release 1.4's final DEF (``make release-1.4``), keeping
  ports, pins, pin order, outline, placement, clock tree and logic, with goals on its figures.
* The floorplan script, the scan shift check and the power split count spare flops and cells
  apart (design review SC-1), and each is seen to fail on a spare flop used wrongly.
* A trial of a metal-only fix on a copy of the result (``make spare-trial``).

The figures come from run R23 (``runs/r23_spare_cells.rst``), which renewed ``runs/signoff.csv``
with both whole sign-offs on one build of the design files of commit 7185c67, which added the spare
stage. The later commits change checks, documents and make targets only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 100 MHz
     - Release 1.5, 100 MHz (blr)
     - Release 1.5, 125 MHz (blr_125)
   * - Sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, slow corner / hold, fast corner, func
     - +2.356 / +0.135 ns
     - +2.356 / +0.135 ns
     - +0.356 / +0.135 ns
   * - Power, workload run, typical corner
     - 40.694 mW
     - 40.696 mW (spare cells 0.26 uW of leakage)
     - 50.806 mW (release 1.4: 50.803 mW)
   * - Port-register skew; clk mean arrival slow / typical / fast
     - 0.108 ns; 1.590 / 1.030 / 0.712 ns
     - the same
     - the same
   * - Static IR drop, VDD, assumed chip grid
     - 0.41%
     - 0.41%
     - 0.51%
   * - Standard cells (placed, without fill); their area
     - 43,567; 608,871 um2
     - 44,783 with 1,216 spare cells; 628,728 um2 (utilization 53.9% without, 54.3% with spares)
     - the same
   * - Signal wire length
     - 3,093,610 um
     - 3,099,055 um (304 tie nets)
     - the same
   * - Frozen against release 1.4: cells moved, resized; nets rerouted
     - 
     - 0, 0; 304 (the new tie nets; none of release 1.4's 43,584)
     - the same
   * - Port arcs against release 1.4's models, 716 arcs a corner
     - 
     - within 4.1 ps at every corner (limit 10 ps)
     - one set of models for both grades
   * - Largest distance from a standard cell to its nearest cluster
     - 
     - 199.4 um
     - the same
   * - DRC, LVS
     - clean
     - clean (SRAMs as the kit's black boxes)
     - clean

Release 1.5 is not yet declared: the whole sign-off from a clean clone of the commit that holds the
record (``scripts/declare_release.sh``), the release runs of both levels and ``make release-1.5``
are still to run.

Addressed in release 1.5's design: the four findings of its review and the lesser remarks (rows
SC-1 to SC-7 of ``doc/design_review.rst``), and P-2 revised.

Release 1.4
===========

Release 1.4 lays out release 1.3's block again with a clock structure that the flow designs,
instead of the tree builder's answer to one number. The RTL (commit ec4e6c1), the function, the
footprint, both levels (blr at 10.0 ns with its 43.0 mW goal, blr_125 at 8.0 ns) and their limits
are release 1.3's, and nothing but clock cells is added to the netlist. The specification
describes the structure (Clock structure, SRAM clock skew, reg_clk match).

What it took:

* Diagnosis first (``runs/r18_clock_diagnosis.rst``): the tree of inverters stopped on seed 3
  because of the tree builder's latency-as-skew option together with a list of inverters alone; the
  0.287 ns that release 1.3 listed as the skew at the port registers was the spread of reg_clk's
  sinks, from its scan lockup latch on the falling edge to its flops, while the port registers lay
  within 0.122 ns of their mean; reg_clk had been matched to clk on a mix of corners and placement
  parasitics, and came out 0.07 ns late at the fast corner; and of five SRAM branches the trunk,
  hub and leaf branch is the fastest with a sharp edge.
* The SRAM branch: the eight A_CLK pins leave the clk net before the register tree is built, and a
  branch of 12 buffers, placed by query, joins them to the clk root net afterwards. The tree
  builder never sees them. A_CLK arrives at 0.77 to 0.85 ns at the slow corner over four seeds.
* The register tree is delayed at its root, by one cell on every seed, until the SRAM read stage
  keeps the ECO margin and 30 ps on the flow's timing. This is what the branch cannot reach, and it
  costs 0.02 to 0.03 mW.
* The register tree of inverters builds on placements from seeds 1 to 4 with the release's settings,
  and a higher slew aim keeps its power at 5.03 to 5.56 mW at 100 MHz.
* reg_clk's chain matches clk's mean arrival at the fast corner, in the clock tree stage and again
  in the ECO stage on the extracted parasitics, in steps of a few ps.
* Four seeds of the final configuration were laid out and signed off for timing and power
  (``runs/r19_clock_structure.rst``): setup at 8.0 ns +0.356 to +0.386 ns, hold +0.119 to +0.135 ns,
  40.49 to 41.05 mW at 100 MHz, tree 5.03 to 5.56 mW, port-register skew 0.082 to 0.108 ns. The
  ECO stage's setup margin stays 0.25 ns.

Release 1.4 is the design of commit d29cf9a, and the figures below come from runs R20 and R21.
Run R20 (``runs/r20_release.rst``) ran ``make signoff-record`` from a clean clone, with an empty
HOME and no build folder, of an earlier commit of the same design files that is not in this
repository's history: it rebuilt the block and release 1.3 and ran the whole sign-off of blr
and then of blr_125 on the same build files, each SIGNOFF PASS, and wrote their figures to
``runs/signoff.csv``. Run R21 (``runs/r21_release.rst``) declared the release from a clean clone
of 7920404, which holds that record: ``make signoff`` rebuilt everything, both whole sign-offs
ended SIGNOFF PASS with 31 checks, the record check included (18 of 18 figures equal to R20's),
and the project's scripts and hand-off checks passed; ``signoff run --release`` then ended SIGNOFF
PASS for blr and for blr_125 on the same build files. The commits after d29cf9a change only the
record, the documents and make targets. Run R22 (``runs/r22_release_rebuild.rst``) rebuilt
the release from d29cf9a with ``make release-1.4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.3, 100 / 125 MHz
     - Release 1.4, 100 MHz (blr)
     - Release 1.4, 125 MHz (blr_125)
   * - Setup, slow corner, func
     - 10 ns, 8.0 ns with +0.10 ns kept
     - +2.294 / +0.294 ns
     - +2.356 ns
     - +0.356 ns (SRAM read stage, bank 3)
   * - Hold, fast corner, func
     - met, +0.10 ns kept
     - +0.120 ns
     - +0.135 ns
     - +0.135 ns
   * - Scan shift mode, setup (slow) and hold (fast)
     - 25 MHz
     - +18.873, +0.120 ns
     - +18.911, +0.135 ns
     - the same
   * - Power, workload run, typical corner
     - at most 43.0 mW at 100 MHz
     - 41.41 / 51.69 mW
     - 40.69 mW
     - 50.80 mW (workload at 8.0 ns)
   * - Power, 1080p60 lines at 125 MHz
     - reported
     - 49.90 mW
     - 
     - 48.83 mW (``make power-1080p60``, runs R20 and R21)
   * - SRAM skew y per bank, slow / typical / fast
     - window 0.75 to 1.46 ns at the slow corner (specification)
     - 0.67-0.77 / 0.44-0.48 / 0.30-0.32 ns
     - 0.772-0.856 / 0.486-0.551 / 0.325-0.377 ns
     - the same
   * - A_CLK, slow corner
     - 
     - 0.866 to 0.922 ns
     - 0.769 to 0.811 ns
     - the same
   * - Port registers' largest distance from the mean (port_skew_ns), slow corner
     - at most 0.15 ns
     - 0.122 ns
     - 0.108 ns
     - the same
   * - Spread of one clock's sinks (clock_skew_ns)
     - 
     - 0.287 ns
     - 0.208 ns
     - the same
   * - Clock tree power (make power-split)
     - at most 5.97 mW at 100 MHz
     - 5.97 / 7.44 mW
     - 5.25 mW
     - 6.54 mW
   * - clk mean arrival, slow / typical / fast
     - stated to the chip
     - 1.586 / 1.023 / 0.699 ns
     - 1.590 / 1.030 / 0.712 ns
     - the same
   * - reg_clk mean arrival, slow / typical / fast
     - matched to clk at the fast corner within 25 ps
     - 1.820 / 1.133 / 0.770 ns (+0.071 ns at fast)
     - 1.658 / 1.033 / 0.700 ns (-0.012 ns at fast)
     - the same
   * - Hold padding cells on the register port's crossings in scan shift (reg_clk to clk / clk to reg_clk)
     - counted
     - 3 / 89
     - 1 / 53
     - the same
   * - Scan
     - every flop, eight chains balanced within one
     - 3,771 flops, 472 and 471
     - 3,771 flops, chains of 472 (0 to 2) and 471 (3 to 7)
     - the same
   * - Cells at synthesis
     - about 32,000
     - 35,026
     - 35,026
     - the same
   * - Static IR drop, worst rail, assumed chip grid
     - 3% per rail
     - 0.12% / 0.15%
     - 0.41% (at 40.7 mW)
     - 0.51% (at 50.8 mW) (0.51% with the chip's straps at twice the pitch, ``make ir-sensitivity``)
   * - Outline, pins, feed points
     - release 1.3's
     - release 1.2's
     - equal to release 1.3's (frozen check against ``make release-1.3``); feed points equal to the
       committed list
     - the same
   * - DRC, LVS
     - clean, no waiver
     - clean (SRAMs as the kit's black boxes)
     - clean (SRAMs as the kit's black boxes)
     - the same

The seed table of the final configuration (``runs/r19_clock_structure.rst``) ranges over seeds 1 to
4: setup at 8.0 ns +0.356 to +0.386 ns, hold +0.119 to +0.135 ns, 40.49 to 41.05 mW and a tree of
5.03 to 5.56 mW at 100 MHz, y 0.772 to 0.872 ns, port-register skew 0.082 to 0.108 ns, reg_clk
-0.012 to -0.055 ns from clk at the fast corner. The worst VDD drop stands at the clk root cell
beside the clk pin in the south gap, where the tree builder now puts it (release 1.3 had it in the
channel's centre); it is a seventh of the limit.

Addressed in release 1.4's design: the three findings of its review and the lesser remarks (rows C-1 to C-5 of
``doc/design_review.rst``).

Release 1.3
===========

Release 1.3 signs off one layout twice: as the level blr at 100 MHz (``signoff/blr.toml``, with
the limits and the 43.0 mW power goal unchanged) and as the level blr_125 at 125 MHz
(``signoff/blr_125.toml``, clk 8.0 ns, no power goal). Both read the same netlist, DEF and GDS.
The function is release 1.2's cycle for cycle at every port, and the footprint is release 1.2's,
so the chip can run the renderer's clock at either frequency with the same netlist, floorplan and
grid. The flow closes at 8.0 ns, and 100 MHz follows, since every clk path gains 2.0 ns.

What it took (``runs/r16_grade_measure.rst``, each change on its own layout):

* Release 1.2's layout was timed by the sign-off at 8.0 ns first: 616 endpoints missed, by up to
  0.425 ns, in the SRAM read stage, the kernel's bank count, the lanes' weight stage and sums, and
  the normalizer's reciprocal.
* Synthesis and layout at 8.0 ns (one set of constraints, the period from ``CLK_PERIOD``) cured
  every logic group but the kernel's bank count.
* The SRAMs' A_CLK is built 0.67 to 0.77 ns ahead of the balanced tree at the slow corner, which
  the specification derives from the read stage and the address stage (Clock structure, SRAM
  clock skew). The read registers stay on the balanced tree. ``make clock_arrivals`` reports
  both arrivals for every bank at each corner.
* The clk tree is built of inverters alone (5.97 mW at 100 MHz, against 7.24 mW for the tree of
  buffers that the tree builder took when offered both), and reg_clk is delayed at its port to
  clk's arrival, so that scan shift's hold repair no longer pads the register port's crossing.
* The RTL shortens the kernel's path into the bank count, the lanes' common cone and the west
  port's paths into the input stage's line logic, with the same value in every register
  (``doc/specification.rst``).
* The register port's timing is stated against the clk period for both grades
  (``doc/interface.rst``, Timing against the clk period), and the testbench derives its windows
  from the period. Both levels run the bench at both periods: six runs at 10 ns on the locked
  cases of ``tests/cases`` and six at 8.0 ns on ``tests/cases_125``, generated for that clock
  ratio. The 8.0 ns runs include ``lines_1080p60``, the 1080p60 line at 125 MHz (line starts
  1,851 or 1,852 cycles apart).

Identity with release 1.2 is shown by ``make identity``: the differential run of release 1.2's
RTL and the current RTL on its 12 bench runs at 10 ns, comparing every output in every clk and
reg_clk cycle, a proof of the block with the clock gates taken as enables and the banks as black
boxes, and a proof of each bank with the SRAM as a shared array. Each fails on a planted
difference (``make test-identity``).

Release 1.3 is the design of commit ec4e6c1, run R17 (``runs/r17_release.rst``), and the figures
below come from it. From a clean clone with an empty HOME and no build folder, ``make
signoff-record`` rebuilt the block and release 1.2 and ran the whole sign-off of blr and then of
blr_125 on the same build files, recording their figures in ``runs/signoff.csv`` (committed in
b0f2f4a, since blr_125 had no record before): each ended SIGNOFF PASS with 30 checks, blr with its
power goal. On that build the project's scripts passed (the sparse grid's drop run again after
the disk had filled), ``signoff run --release`` ended SIGNOFF PASS for both levels with 31 checks
each, and ``make handoff`` with its checks passed. The commits after ec4e6c1 change only the record, the documents
and two report scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.2 at 100 MHz
     - Release 1.3 at 100 MHz (blr)
     - Release 1.3 at 125 MHz (blr_125)
   * - Core clock, slow corner, func, 5% OCV, 300 ps setup uncertainty
     - 10 ns (blr), 8.0 ns (blr_125), +0.10 ns kept at 125 MHz
     - +1.575 ns
     - +2.294 ns
     - +0.294 ns (SRAM read stage; every other group above +0.5 ns)
   * - Hold, fast corner, func
     - met, +0.10 ns kept
     - +0.120 ns
     - +0.120 ns
     - +0.120 ns
   * - Scan shift mode
     - 25 MHz
     - +19.346 ns setup, +0.113 ns hold
     - +18.873 ns setup, +0.120 ns hold
     - +18.873 ns setup, +0.120 ns hold
   * - Power, workload run, typical corner
     - at most 43.0 mW at 100 MHz; reported at 125 MHz
     - 41.50 mW
     - 41.41 mW
     - 51.69 mW (workload at 8.0 ns)
   * - Throughput and latency
     - 3 cycles per pixel, at most 48 cycles beyond seven line periods
     - 3, 46 cycles
     - 3, 46 cycles in every run at 10 and 8.0 ns, and identical to release 1.2 at every port in
       every cycle
     - the same
   * - Accuracy
     - within one code of exact arithmetic
     - met on every checked pixel
     - met on every checked pixel of the 12 runs
     - the same
   * - Cells
     - about 32,000
     - 34,202 at synthesis
     - 35,026 at synthesis
     - the same
   * - Outline, pins
     - release 1.2's
     - equal to release 1.1's
     - equal to release 1.2's (frozen check); feed points equal to the committed list
     - the same
   * - SRAM clock skew, slow corner
     - about 0.55 ns, derived in the specification
     - none
     - 0.67 to 0.77 ns (typical 0.44 to 0.48, fast 0.30 to 0.32)
     - the same
   * - Mean clock arrival at the port registers, slow, typical, fast
     - port arcs stated to chip integration
     - clk 1.570, 1.009, 0.695 ns; reg_clk 0.468, 0.295, 0.199 ns
     - clk 1.586, 1.023, 0.699 ns; reg_clk 1.820, 1.133, 0.770 ns
     - the same
   * - Scan
     - every flop, eight chains balanced within one
     - 3,771 flops, 472 and 471
     - 3,771 flops, chains of 472 (0 to 2) and 471 (3 to 7)
     - the same
   * - Spread of one clock's sinks (the sign-off's clock_skew_ns) and tree power
     - 
     - 0.130 ns, 6.09 mW
     - 0.287 ns (reg_clk's lockup latch on its falling edge; port registers 0.122 ns from their
       mean, run R18), 5.97 mW
     - the same tree
   * - Static IR drop
     - 3% per rail
     - 0.14%
     - 0.12% (at 41.4 mW)
     - 0.15% (at 51.7 mW) (assumed grid); 0.16% with the chip's straps at twice the pitch
   * - DRC, LVS
     - clean, no waiver
     - clean (SRAMs as the kit's black boxes)
     - clean (SRAMs as the kit's black boxes)
     - the same

Power by class and by unit, release 1.2 (run R15) against release 1.3 at both grades, in mW (``make
power-split`` on each run's per-instance power table; the workload run at each grade's clk period):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, 100 MHz
     - Release 1.3, 100 MHz
     - Release 1.3, 125 MHz
   * - SRAM macros
     - 17.80
     - 17.80
     - 22.25
   * - clock tree buffers and inverters
     - 6.09
     - 5.97
     - 7.44
   * - clock gates
     - 0.14
     - 0.15
     - 0.18
   * - flops on free-running clocks
     - 3.80
     - 3.80
     - 4.72
   * - flops behind clock gates
     - 7.28
     - 7.31
     - 9.13
   * - combinational logic
     - 4.57
     - 4.65
     - 5.81
   * - timing repair buffers
     - 1.76
     - 1.67
     - 2.08
   * - port buffers
     - 0.07
     - 0.07
     - 0.08
   * - total
     - 41.50
     - 41.41
     - 51.69

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2, 100 MHz
     - Release 1.3, 100 MHz
     - Release 1.3, 125 MHz
   * - eight banks with their SRAMs
     - 18.77
     - 18.79
     - 23.48
   * - four lanes
     - 7.10
     - 7.23
     - 9.04
   * - clock tree
     - 6.09
     - 5.97
     - 7.44
   * - timing repair buffers
     - 1.76
     - 1.67
     - 2.08
   * - u_return, u_scheduler, u_kernel
     - 1.48, 1.31, 1.23
     - 1.48, 1.29, 1.23
     - 1.85, 1.61, 1.53
   * - u_timer, u_input, u_writer
     - 0.73, 0.71, 0.30
     - 0.73, 0.72, 0.31
     - 0.91, 0.90, 0.38
   * - u_normalizer, u_accumulator, u_output
     - 0.69, 0.59, 0.27
     - 0.72, 0.58, 0.27
     - 0.90, 0.73, 0.33
   * - u_regs with u_frame_drops, u_reg_front, synchronizers and other
     - 0.18, 0.12, 0.17
     - 0.18, 0.12, 0.15
     - 0.22, 0.12, 0.19

Power at 125 MHz is 1.248 times that at 100 MHz on the same workload cycles, since only the
register port's reg_clk share stays. blr's goal of 43.0 mW at 100 MHz is met with 1.59 mW to spare.

Closed in release 1.3: the three findings of its review and the lesser remarks (rows S-1 to S-6
of ``doc/design_review.rst``).

Release 1.2
===========

Release 1.2 takes the power of the workload run from release 1.1's 48.07 mW to 41.50 mW, under
the specification's goal of 43.0 mW, with the same function cycle for cycle at the ports and the
same footprint. ECO 1 is folded into the sources, and the block is implemented again from RTL
with the same floorplan, grid and pins. Two levers did it, each measured on its own layout
(``runs/r14_levers.rst``, estimated before in ``runs/r13_power_base.rst``):

* 25 new clock gates on the register groups of the kernel, line timer, register file, FRAME_DROPS
  and banks whose load enable is low in at least half the workload's cycles, each with its
  group's own load condition as enable, open in reset where its flops have a reset, and
  transparent in shift (``doc/specification.rst``, Clock gating). Gates on the input stage and
  register port were tried and taken out, since their enables came from the ports and moved the
  port timing. 3.6 mW in layout L1.
* A bank leaves its SRAM idle for a read of the word that its read register already holds, and
  the return path takes the held word. The grants and drops are unchanged. 27,375 of 124,546 reads
  of the workload run are left out, 4.5 mW in layout L2.

Narrower enables of the lane, return, accumulator and normalizer gates saved another 1.5 mW (L3)
but were taken out, because the proof against release 1.1 ended with no answer on them.

Identity with release 1.1 was shown by ``make identity`` (today ``make identity
IDENTITY_RELEASE=1.1``): a differential run of release 1.1's RTL
and the current RTL on all 12 bench runs, comparing every output in every cycle, a proof of the
block against release 1.1's RTL with the clock gates taken as enables and the banks as black
boxes, and a proof of each bank against release 1.1's with the SRAM as a shared array. Each is
seen to fail on a planted difference (``make test-identity``). The footprint is held by the
sign-off's frozen check of ports, pins, pin order and outline against release 1.1's final DEF,
rebuilt from its commit, and by ``make check-feed-points``. A buffer at the clk port keeps the
mean clock arrival at the port registers within 50 ps of release 1.1's at each corner. The port
arcs of the timing models moved by more, since the block was placed again, and the shifts are
stated to chip integration (``doc/integration.rst``, Changes by release), which ``make check-port-arcs``
holds the views to.

Release 1.2 is commit 650c25e, run R15 (``runs/r15_release.rst``), and the figures below come
from it. From a clean clone with an empty HOME and no build folder, ``make signoff`` rebuilt the
block and release 1.1, and the whole sign-off run ended SIGNOFF PASS with 31 checks, the power
goal and its record check included; the project's scripts passed, in 59 minutes. ``signoff run
signoff/blr.toml --release`` ended SIGNOFF PASS, and ``make handoff`` with the timing model,
abstract, port-arc and feed-point checks passed. Later commits change only documents and run
records.

Power by class and by unit, release 1.1 (run R12, the ECO database) against release 1.2, in mW
(``make power-split`` on each run's per-instance power table):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - SRAM macros
     - 21.97
     - 17.80
   * - clock tree buffers and inverters
     - 5.70
     - 6.09
   * - clock gates
     - 0.06 (16)
     - 0.14 (41)
   * - flops on free-running clocks
     - 7.44 (1,776)
     - 3.80 (847)
   * - flops behind clock gates
     - 6.53 (1,908)
     - 7.28 (2,925)
   * - combinational logic
     - 4.64
     - 4.57
   * - timing repair buffers
     - 1.67
     - 1.76
   * - port buffers
     - 0.07
     - 0.07
   * - total
     - 48.07
     - 41.50

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - eight banks with their SRAMs
     - 22.90
     - 18.77
   * - four lanes
     - 7.15
     - 7.10
   * - clock tree
     - 5.70
     - 6.09
   * - u_kernel
     - 2.46
     - 1.23
   * - timing repair buffers
     - 1.67
     - 1.76
   * - u_return
     - 1.46
     - 1.48
   * - u_scheduler
     - 1.33
     - 1.31
   * - u_timer
     - 1.68
     - 0.73
   * - u_input
     - 0.71
     - 0.71
   * - u_normalizer, u_accumulator
     - 0.72, 0.59
     - 0.69, 0.59
   * - u_regs with u_frame_drops
     - 0.84
     - 0.18
   * - u_writer, u_output, u_reg_front
     - 0.30, 0.27, 0.12
     - 0.30, 0.27, 0.12
   * - synchronizers and other
     - 0.19
     - 0.17

The clock tree costs 0.39 mW more than release 1.1's although most of its leaves now sit behind
gates. The tree builder built release 1.2's tree of buffers only, where layout L2 (the same levers
before the last fixes) had 382 sg13g2_inv_4 among its cells and a tree of 4.47 mW. A trial with
inverters allowed came to 40.20 mW, but its tree reached the port registers 76 ps later than
release 1.1's at the slow corner, so it was not taken (``runs/r14_levers.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
     - Release 1.2
   * - Power, workload run, typical corner
     - at most 43.0 mW
     - 48.07 mW
     - 41.50 mW
   * - Core clock, slow corner, func
     - 10 ns, +1.0 ns margin kept
     - +1.671 ns
     - +1.575 ns
   * - Hold, fast corner, func
     - met, +0.10 ns margin kept
     - +0.123 ns
     - +0.120 ns
   * - Scan shift mode
     - 25 MHz
     - +19.330 ns setup, +0.123 ns hold
     - +19.346 ns setup, +0.113 ns hold (removal of reg_rst_n)
   * - Throughput and latency
     - 3 cycles per pixel, at most 48 cycles beyond seven line periods
     - 3 cycles per pixel, 46 cycles
     - 3 cycles per pixel, 46 cycles, in every run of the locked testbench, and identical to
       release 1.1 at every port in every cycle
   * - Accuracy
     - within one code of exact arithmetic
     - met on every checked pixel
     - met on every checked pixel of the 12 runs
   * - Cells
     - about 32,000
     - 33,232 at synthesis with the ECO's 390
     - 34,202 at synthesis
   * - Outline, pins
     - release 1.1's
     - 3,300 x 1,560 um
     - equal to release 1.1's (frozen check); feed points equal to the committed list
   * - Mean clock arrival at the port registers
     - within 50 ps of release 1.1's
     - clk 1.546, 0.994, 0.678 ns; reg_clk 0.424, 0.266, 0.180 ns
     - clk 1.570, 1.009, 0.695 ns (+23, +16, +17 ps); reg_clk 0.468, 0.295, 0.199 ns (+43, +29, +19 ps)
   * - Port arcs of the timing models
     - within 50 ps of release 1.1's, or the shift stated
     - release 1.0's within 43 ps
     - shifts of up to 675 ps stated in ``doc/port_arc_shifts.rst``
   * - Scan
     - every flop, eight chains balanced within one
     - 3,683 flops, 461 and 460
     - 3,771 flops, chains of 472 (0 to 2) and 471 (3 to 7); shift simulation passed
   * - Clock skew
     - no more than release 1.0's
     - 0.377 ns (release 1.0's tree and the ECO's branch)
     - 0.130 ns
   * - Static IR drop
     - 3% per rail
     - 0.17%
     - 0.14%
   * - DRC, LVS
     - clean, no waiver
     - clean (SRAMs as the kit's black boxes)
     - clean (SRAMs as the kit's black boxes)

Closed in release 1.2: the five findings of its review and the lesser remarks (rows P-1 to
P-10 of ``doc/design_review.rst``), with the differential run, the identity proofs, the reset
start check (``make reset-start``, which catches a gate shut in reset) and the gating faults.

Release 1.1
===========

Release 1.1 adds the read-only register FRAME_DROPS at 0x07: the taps dropped over the last
closed output frame in [23:0] and a frame number in [31:24] (``doc/interface.rst``,
FRAME_DROPS). Software that read and then cleared DROPS lost the drops between the two
accesses and could not tell frames apart. The change was ECO 1, made on the routed database of
release 1.0, with release 1.0's RTL, scripts and sign-off configuration unchanged, so that
``make signoff`` at commit b814256 signs off both. At that commit:

* ``eco/`` holds the patches of the RTL (``blr_regs`` and the new ``blr_frame_drops``), the
  reference model, the testbench and the case notes, which make applies to a copy in
  ``build/eco1/src``, and the new logic alone with its constraints for the ECO's synthesis.
* ``flow/eco1.tcl`` inserts the 349 synthesized cells into release 1.0's final database, joins
  the 0x07 word to the read-hold register, hangs the 63 new scan flops on their own clock branch
  and leaves, stitches them 7 or 8 to a scan chain, repairs only the new cells and reroutes the
  touched nets (``runs/r11_eco1.rst``, plan and result).
* ``signoff/blr_eco1.toml`` signs off the ECO with the same locked limits, a frozen check
  against release 1.0's final DEF that keeps ports, pins, pin order, outline and placement, goals
  on cells added (390 of at most 450), cells moved (0) and nets rerouted (572 of at most 600),
  and 19 deliberate bugs of the new logic, each caught by the patched testbench.
* ``make eco1-handoff`` builds release 1.1's views, with the same checks as release 1.0's.

The tree now holds ECO 1 in its sources, and ``make release-1.1`` rebuilds release 1.1 from its
commit.

Release 1.1 is commit b814256, run R12 (``runs/r12_release.rst``), and the figures below come
from it. From a clean clone with an empty HOME and no build folder, ``make signoff`` rebuilt
and signed off both releases: each whole sign-off run ended SIGNOFF PASS with its record check
passing (release 1.0: 30 checks, release 1.1: 31 with the frozen check, goals and 19 faults),
and the project's scripts passed on each, in 95 minutes. ``signoff run signoff/blr_eco1.toml
--release`` ended SIGNOFF PASS, and ``make eco1-handoff`` with the timing model and abstract
checks passed. The commits after it up to the fold of ECO 1 changed only documents and run
records.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
   * - Core clock, slow corner, func
     - 10 ns
     - +1.671 ns worst setup slack; +2.49 ns on the paths into the new flops
   * - Hold, fast corner, func
     - met
     - +0.123 ns worst; +0.12 ns into the new flops
   * - Scan shift mode
     - 25 MHz
     - +19.330 ns setup, +0.123 ns hold
   * - Throughput and latency
     - 3 cycles per pixel, at most 48 cycles beyond seven line periods
     - 3 cycles per pixel, 46 cycles, in every run of the patched testbench
   * - Scan
     - every flop, eight chains
     - 3,683 scan flops in chains of 461 (0 to 2) and 460 (3 to 7); shift simulation passed
   * - Static IR drop
     - 3% per rail
     - 0.17% (worst rail)
   * - Power
     - none set
     - 48.07 mW on the workload's activity
   * - DRC, LVS
     - clean, no waiver
     - clean (SRAMs as the kit's black boxes)

Closed in release 1.1: the three findings of the review of ECO 1 and its lesser remarks (rows
E1-1 to E1-6 of ``doc/design_review.rst``), the abstract's trial with a chip-level router
(``runs/abstract_trial.rst``: all 205 signal pins reached through the full-die obstructions on
both releases' abstracts, so no cut-back was needed), and release 1.1's hand-off.

Release 1.0
===========

Release 1.0 is commit 72e24a9, and the figures of the targets table come from it (run R10,
``runs/r10_release.rst``). From a clean clone with an empty HOME and no build folder, ``make
signoff`` (the whole sign-off, its record check comparing with ``runs/signoff.csv``, then the
project's scripts) ended SIGNOFF PASS in 56 minutes, ``signoff run signoff/blr.toml --release``
ended SIGNOFF PASS, and ``make handoff`` with the timing model and abstract checks passed.
The commits after it up to release 1.1 changed only documents, run records and the ECO.

Closed in this release:

* Global routing ends with no overflow, after the rails' via stacks to TopMetal1 were narrowed
  from the strap's width to two cuts and the logic was placed at 0.52 density with one site of
  padding (``runs/r09_no_overflow.rst``). Final slack rose to +1.671 ns setup and stayed at
  +0.123 ns hold.
* The hand-off folder holds GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast
  corners, netlist, SDC for func and shift, the pin order, the rebank record and a manifest
  naming the commit. Each corner's Liberty model matches flat timing within 11.2 ps, and the
  abstract matches the routed DEF.
* The block's own faults are planted by the sign-off's faults check, and each one is caught.
* The static drop is 0.16% at the assumed chip grid and at most 0.16% with the chip's straps at
  twice the pitch (``doc/integration.rst``).

The items that stayed open at release 1.0 were listed in the README of its commit, each with its
reason. Those still open are in the README's Open items.

Release 1.0: targets and results
--------------------------------

The table gives release 1.0 (run R10), in the form that the README gives release 1.4's.
Releases 1.1 to 1.3 give theirs in their sections above.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - Core clock, slow corner, 5% OCV, 300 ps setup uncertainty
     - 10 ns
     - +1.671 ns worst setup slack (func), extracted
     - R10, 72e24a9
   * - Hold, every corner, 50 ps uncertainty
     - met
     - +0.123 ns worst (fast corner); +0.364 ns slow
     - R10, 72e24a9
   * - Register clock, asynchronous
     - 20 ns
     - met in the sign-off's slack check (func)
     - R10, 72e24a9
   * - Scan shift mode
     - 25 MHz
     - +19.330 ns setup, +0.123 ns hold
     - R10, 72e24a9
   * - Port budgets
     - 4.0 ns in (west), 5.0 ns out (east), 9 ns register port, 10 ns in shift
     - met in the sign-off's constrained and slack checks
     - R10, 72e24a9
   * - Throughput
     - 3 cycles per pixel
     - 3 cycles per pixel in every testbench run
     - R10, 72e24a9
   * - Latency beyond seven line periods
     - at most 48 cycles, identical on every line
     - 46 cycles on every line and kernel shape
     - R10, 72e24a9
   * - Accuracy
     - within one code of exact arithmetic
     - met on every checked pixel of twelve runs
     - R10, 72e24a9
   * - Cells
     - about 32,000
     - 33,232 at synthesis (LANES = 4)
     - R10, 72e24a9
   * - Starting utilization
     - 52%
     - 51.9% (cells after scan replacement plus macros over the core); 53.3% routed
     - R10, 72e24a9
   * - Outline
     - about 2:1 along the data flow
     - 3,300 x 1,560 um, 2.12:1
     - R10, 72e24a9
   * - Macros
     - eight 1024x64, no 2048x64
     - eight; the withdrawn shape absent from netlist, DEF, GDS and every hand-off view
     - R10, 72e24a9
   * - Fetch path
     - grant loop in one cycle, three cycles from grant to lane register
     - setup at the slow corner: grant +2.810 ns, bank address +3.401 ns, SRAM read +1.655 ns,
       return mux +4.988 ns; hold at the fast corner +0.139, +0.119, +2.419, +0.292 ns
     - R10, 72e24a9
   * - Clock tree, clk
     - SRAM clock pins balanced with their read registers
     - insertion 1.29 to 1.72 ns (slow), skew 0.42 ns with derates; A_CLK -0.01 to +0.13 ns
       after the read registers
     - R10, 72e24a9
   * - Scan
     - every flop, eight chains, clock gating
     - 3,620 scan flops in chains of 452 and 453, one lockup latch; shift simulation passed
     - R10, 72e24a9
   * - Layers
     - signals Metal1 to TopMetal1, grid Metal5 and TopMetal1, TopMetal2 free
     - met (sign-off routing and grid checks, floorplan check)
     - R10, 72e24a9
   * - Static IR drop
     - 3% per rail
     - 0.14% VDD, 0.16% VSS, fed at the chip strap crossings (0.15% and 0.16% with the chip's
       straps at twice the pitch)
     - R10, 72e24a9
   * - Power
     - none set
     - 47.69 mW on the workload's activity
     - R10, 72e24a9
   * - DRC, LVS
     - clean, no waiver
     - clean (SRAMs as the kit's black boxes)
     - R10, 72e24a9

Rebuilding a release
====================

``make release-1.0`` to ``make release-1.4`` check each release out as a git worktree under
``build/releases/<version>/`` and build it there with its own Makefile, in a build folder inside
that worktree, so the build of this tree is left alone. Release 1.1 is an ECO on release 1.0's
final database, so its worktree builds release 1.0's layout first. A stamp,
``build/releases/<version>/build/release.stamp``, records the commit, goals, thread count and run
time, and a release is rebuilt only while its stamp is missing. Beside the stamp,
``release.sha256`` lists the SHA-256 of the rebuilt final DEF, netlist, SPEF and Liberty files,
and ``make build-hashes`` lists the same files of this tree's build, so that a rebuild can be
compared with a build of the release's run.

The rebuilds run with four threads. Release 1.2 took 156 s, and its rebuilt final DEF, netlist,
SPEF and timing models equal those of its clean-clone run R15. Release 1.3 took 315 s, and its
bank skews equal run R17's. Release 1.4 took 406 s (run R22), and its views equal by hash those
of a build of this tree at eight threads, whose whole sign-off of blr ended SIGNOFF PASS with its
record check equal to R20's figures.

Release 1.3's final DEF is the start of the sign-off's frozen check of release 1.4 at both
grades, and its hand-off Liberty the reference of ``make check-port-arcs``. The next change to the
layout starts from release 1.4's rebuild.

Releases 1.0, 1.1 and 1.2 were signed off at their commits against the limits and testbench of
their time. The lock now holds the 125 MHz grade's limits as well, for which those commits have
no level, so none of them passes the current lock at its own commit. The lock holds the
testbench and its locked cases again since release 1.4.

The RTL was frozen at commit b2be8ea through releases 1.0 and 1.1. Release 1.2 changed it for
power, and release 1.3 shortened three paths for 125 MHz, each proved equal to release 1.2's at
the ports (``make identity``). Release 1.4 keeps release 1.3's RTL. The outline is a die of
3,300 x 1,560 um (5.148 mm2), 2.12:1 along the data flow, with the core 10 um inside it
(3,280 x 1,540 um), and every signal pin stands where release 1.0 put it.
