Runs
====

Each row is one run of the flow on the full design (every unit, eight SRAM macros, LANES = 4)
at the commit named. Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 300 ps
setup uncertainty. Hold is at the same corner; from R4 on, the fast corner's hold follows in
brackets. Overflow is the global router's count of tracks over the adjusted capacity, and DRC
the detailed router's violations at the end (sign-off's own DRC is in the records). Area is
the standard-cell area, without fill, plus 2,111,569 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - 4ff5c2a
     - synthesis, LANES 3, 4, 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,570,925 (LANES 4)
     - r01_first_synthesis.rst
   * - R2
     - b2dd077
     - detailed placement, ideal clocks
     - +1.678
     - 0.000
     - -0.349
     - not routed
     - not routed
     - 2,659,766
     - r02_first_placement.rst
   * - R3
     - b2dd077 with unit regions
     - detailed placement, ideal clocks
     - +0.339
     - 0.000
     - -0.150
     - not routed
     - not routed
     - 2,661,236
     - r03_unit_regions.rst
   * - R4
     - 0541c1b
     - routed, GDS, whole sign-off without DRC
     - +1.402 at global route
     - 0.000
     - +0.098 at global route
     - 61 on 51 edges
     - 0
     - not recorded
     - r04_first_full_pass.rst
   * - R5
     - 627bbec
     - routed, whole sign-off with DRC, SIGNOFF PASS
     - +0.747
     - 0.000
     - +0.313 (+0.101)
     - 61 on 51 edges
     - 0
     - 2,684,959
     - r05_scan_enable.rst
   * - R6
     - 889e061
     - routed, GDS, no sign-off
     - +1.516
     - 0.000
     - +0.356 (+0.098)
     - 92 on 82 edges
     - 0
     - 2,688,670
     - r06_scan_enable_budget.rst
   * - R7
     - 9468281
     - routed, whole sign-off with DRC
     - +1.470
     - 0.000
     - +0.330 (+0.105)
     - 11 on 11 edges
     - 0
     - 2,688,670
     - r07_routability.rst, r08_signoff.rst
   * - R9
     - 7cff4ce
     - routed, GDS, hand-off views
     - +1.511
     - 0.000
     - +0.318 (+0.108)
     - 0
     - 0
     - 2,692,319
     - r09_no_overflow.rst
   * - R10
     - 72e24a9
     - release 1.0: clean clone, make signoff (SIGNOFF PASS, record check passed), --release
     - +1.671 (sign-off)
     - 0.000
     - +0.364 (+0.123)
     - 0
     - 0
     - 2,692,319
     - r10_release.rst, blr_rebank.rst
   * - R11
     - 039771b
     - ECO 1 on the R10 database: make eco1-layout, whole sign-off of signoff/blr_eco1.toml
       with --record (SIGNOFF PASS)
     - +1.671 (sign-off)
     - 0.000
     - +0.365 (+0.123)
     - 0
     - 0
     - 2,699,340
     - r11_eco1.rst, abstract_trial.rst
   * - R12
     - b814256
     - release 1.1: clean clone, make signoff (both levels SIGNOFF PASS, record checks
       passed), --release on the ECO
     - +1.671 (sign-off)
     - 0.000
     - +0.365 (+0.123)
     - 0
     - 0
     - 2,699,340
     - r12_release.rst
   * - R13
     - 87206b7
     - folded base (release 1.1's RTL from the sources) through the power check alone
     - +0.930 (flow)
     - 0.000
     - +0.335 (+0.106)
     - 0
     - 0
     - not kept
     - r13_power_base.rst
   * - R14
     - 62c5e46 to 2af9c08
     - one layout for each power lever (L1 to L3) and the clock trials, with the power and clocks
       checks alone
     - +1.079 to +1.461 (flow)
     - 0.000
     - +0.102 to +0.106 (flow, fast)
     - 0
     - 0
     -
     - r14_levers.rst
   * - R15
     - 650c25e
     - release 1.2: whole sign-off with --record (SIGNOFF PASS), then a clean clone: make signoff,
       --release, make handoff
     - +1.575 (sign-off)
     - 0.000
     - +0.358 (+0.120)
     - 0
     - 0
     - 2,719,163
     - r15_release.rst
   * - R16
     - 650c25e, then 032e5df to ceaf2e6
     - release 1.2's layout timed at 8.0 ns, then layouts L0 to L6 of the 125 MHz grade with the
       timing and power checks alone
     - -0.425 on release 1.2, +0.053 to +0.294 (sign-off, 8.0 ns)
     - 0.000 from L1 on
     - +0.120 to +0.123 (fast)
     - 0
     - 0
     -
     - r16_grade_measure.rst
   * - R17
     - ec4e6c1
     - release 1.3 from a clean clone: make signoff-record (blr and blr_125), the project's
       scripts, --release for both levels, make handoff
     - +0.294 at 8.0 ns, +2.294 at 10 ns (sign-off)
     - 0.000
     - +0.374 (+0.120)
     - 0
     - 0
     - 2,724,833
     - r17_release.rst, worst_paths_blr.rst, worst_paths_blr_125.rst
   * - R18
     - ec4e6c1 (make release-1.3), and release 1.3 with PLACEMENT_SEED
     - release 1.3's layout rebuilt and diagnosed: tree stops by seed, skew figures, clock arrivals
       by stage and corner, candidate SRAM branches
     - +0.294 at 8.0 ns (sign-off, the rebuild of R17)
     - 0.000
     - (+0.120)
     - 
     - 0
     - 2,724,833
     - r18_clock_diagnosis.rst
   * - R19
     - working commits V1 to V7 (V7 equals d29cf9a)
     - the clock structure built by the flow: layouts V1 to V7 on seeds 1 to 4, sign-off timing and
       power of each seed of V4, V5 and V7
     - +0.356 to +0.386 at 8.0 ns over four seeds of V7 (sign-off)
     - 0.000
     - (+0.119 to +0.135)
     - 1 to 7 on 1 to 7 edges
     - 0
     - 2,720,440 (seed 1)
     - r19_clock_structure.rst
   * - R20
     - a commit not in this history (design files equal to d29cf9a)
     - release 1.4 from a clean clone: make signoff-record (blr and blr_125)
     - +0.356 at 8.0 ns, +2.356 at 10 ns (sign-off)
     - 0.000
     - (+0.135)
     - 1 on 1 edge
     - 0
     - 2,720,440
     - r20_release.rst, worst_paths_blr.rst, worst_paths_blr_125.rst
   * - R21
     - 7920404
     - release 1.4 declared from a clean clone: make signoff (record check), signoff run --release
       for blr and blr_125
     - +0.356 at 8.0 ns, +2.356 at 10 ns (sign-off, equal to R20)
     - 0.000
     - (+0.135)
     - 1 on 1 edge
     - 0
     - 2,720,440
     - r21_release.rst
   * - R22
     - 695fc92, 31a6dbd (design files equal to d29cf9a)
     - release 1.4 rebuilt by make release-1.4, views equal by hash to the tree's build; make
       signoff on that build (blr SIGNOFF PASS, blr_125 stopped in DRC)
     - +2.356 at 10 ns (sign-off of blr, equal to R20)
     - 0.000
     - (+0.135)
     - 1 on 1 edge
     - 0
     - 2,720,440
     - r22_release_rebuild.rst
   * - R23
     - 7185c67 to 78804ba
     - release 1.5: spare cells added to release 1.4's routed layout, both whole sign-offs
       (SIGNOFF PASS, record renewed), and the metal-only trial
     - +2.356 at 10 ns (sign-off of blr)
     - 0.000
     - (+0.135)
     - 1 on 1 edge
     - 0
     - 2,740,297
     - r23_spare_cells.rst
   * - R24
     - 79582cf to 499081a
     - the repairs of the frame end, FRAME_DROPS, the register port reset and the hand-off SDC,
       laid out anew with spare cells, both whole sign-offs (SIGNOFF PASS, record renewed)
     - +2.436 at 10 ns (sign-off of blr)
     - 0.000
     - (+0.116)
     - 1 on 1 edge
     - 0
     - 2,741,795
     - r24_repairs.rst

``layout.png`` is the routed layout of R24 (the repaired design), generated by ``scripts/layout_picture.tcl``
through ``make picture``, and ``spare_cells.png`` the map of its spare cell clusters, by ``make
spare-picture``. ``signoff.csv`` holds the figures that the record checks of ``make signoff``
compare with, written by ``signoff run --record`` for both levels on the R24 layout (the
``blr_eco1`` rows are release 1.1's, from R11, and no configuration of the tree reads them now).
``worst_paths_blr.rst`` and ``worst_paths_blr_125.rst`` (by ``scripts/worst_paths.py`` through
``make worst-paths``) are generated from the sign-off's own timing reports of R20, and
``blr_rebank.rst`` (by ``scripts/rebank_record.py``) of the R10 build. ``worst_paths_r15.rst`` is the
older table of R15, which ``scripts/worst_paths.py`` made from the flow's own timing reports.
