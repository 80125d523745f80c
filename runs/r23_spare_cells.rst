R23: release 1.5, spare cells in release 1.4's routed layout
=============================================================

Run R23 adds the spare cell stage after the timing ECO, on release 1.4's routed layout, checks
that nothing of release 1.4 moved, tries a metal-only fix on a copy of the result, and runs both
whole sign-offs with ``--record``. Both ended SIGNOFF PASS. The layout
up to the ECO stage is release 1.4's: the ECO stage's DEF of this build has the SHA-256 of release
1.4's final DEF (``ca7690b6…``, run R22).

The spare stage
---------------

``make layout handoff`` at commit 7185c67 ran the ECO stage again (38.4 s, its script now writes
its own views only) and the new spare stage. ``scripts/spare_sites.py`` chose the sites from the
ECO stage's DEF in 17 s, and ``flow/spare.tcl`` placed 1,216 cells in 76 clusters, tied them with
304 nets, routed those and filled the rows again in 14.3 s at eight threads.

.. code-block:: text

   spare_sites: 76 clusters, 1216 cells, largest distance 199.4 um, 4 grid points in crowded tiles
   grid: 15 columns of 218.7 um by 5 rows of 173.1 um, reach at the grid points 195.9 um
   density map: 20 um tiles, crowded above 0.370 of the Metal2 and Metal3 tracks (the top 5% of 7260 channel tiles)
   largest distance from a standard cell to its nearest cluster: 199.4 um (cell at (2415.1, 1041.4) um, cluster c10r4)
   spare: 1216 spare cells, 304 tie nets
       Completing 100% with 34 violations.
       Completing 100% with 0 violations.
   spare: 0 router violations, 0 antenna nets
   compare_routes: PASS 0 nets rerouted (0 allowed), 0 removed, 304 added, supply wiring unchanged

A cluster's centre lies 5.8 um from its grid point on average and 25.7 um at most (c07r3, whose
grid point is in a crowded tile), and its cells lie within 73.4 um of the grid point. The site
search turned down 16,494 sites for Metal1 wires, 9,604 in crowded tiles and 375 for blocked
Metal2 access. The flow's own timing of the final layout equals release 1.4's (setup +0.285 ns
and hold +0.089 ns at 8.0 ns), and the project's equivalence proof of the final netlist against
the RTL passed in 231.5 s.

Two tries came before this one, on the same ECO layout in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Try
     - Placement of a cluster
     - Result
     - Change that followed
   * - 1
     - each cell at the qualifying site nearest the grid point, largest first
     - one release 1.4 net rerouted: ``net7662`` lost a Metal2 jog at (1651.2, 784.1) um to a
       Metal3 one, where cluster c07r2's tie net from tiehi0 crossed 27 um to mux0 and nand0
     - place each tie's largest load first, the tie beside it and its other loads beside the tie
   * - 2
     - tie by tie, as the specification states
     - 0 nets rerouted, but the largest distance was 200.5 um, at a cell of the south gap whose
       cluster stood at a fixed point beside bank 5's halo
     - place the gap's cluster where the gap's largest distance is least (1,634.92, 131.34 um)
   * - 3
     - as 2, with the gap's cluster moved
     - 0 nets rerouted, 199.4 um
     - this run

The frozen check
----------------

A first ``signoff run signoff/blr.toml --only frozen,structure,placement`` on this build failed
only its ``listed`` item: the configuration excepted ``FILLER_*`` as well as ``spare_*``, and the
fill is no change to the check's keeps. Its figures were ``cells_added=1140 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=304``. The 304 are the spare cells' tie nets, which
release 1.4 does not have: the stage's own comparison of every net's wiring found none of
release 1.4's 43,584 nets changed. The check counts 1,140 cells added, the 1,216 spare cells less
the 76 unconnected diode cells. The configurations of both levels now except ``spare_*`` alone
and bound ``nets_rerouted`` to exactly 304, so one rerouted net of release 1.4 fails the goals.

Port arcs
---------

``make check-port-arcs-1.4`` compares the hand-off models with release 1.4's: every one of the
716 arcs at each corner lies within 10 ps, the largest difference 4.1 ps (s_axis_tdata[33] setup
at the slow corner), from the extraction of the new tie wires beside the old ones. The timing
models match flat timing within 3.0 ps at the fast corner (``make check-timing-model``), and the
abstract and the 693 feed points equal the final layout's (``make check-abstract``, ``make
check-feed-points``).

The trial
---------

``make spare-trial`` (commit 4c3d151) works on a copy of the final database in
``build/spare_trial/``:

* An inverter pair, spare_gap_inv0 and spare_gap_inv1, goes between u_reg_front.reg_rdata[6]
  and its port buffer output12458, 17.5 um from the gap's cluster.
* spare_gap_dff0 comes into use. Its clock is clknet_leaf_117_clk, the nearest ungated clk leaf
  (40.7 um, seven sinks before). Its reset is net8424, the synchronized clk reset behind the
  test_mode bypass, and its scan enable is its chain neighbour's. It is spliced into chain 3 (471
  flops, one of the five shortest) between u_rst_sync.stage[1] and u_regs.read_data[5], where
  the splice adds no wire length, and the chain list is updated. D stays tied low.

The router reported no violation and no antenna fault. Six nets were routed again and three
added, and the route comparison names them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen, base_layers, placement, ports, pins, pin_order, outline and logic against release
       1.5's final DEF
     - PASS; no cell added, removed, moved or resized, 9 nets with new wiring. The logic keep
       excepts spare_gap_dff0 and the SCD input of its chain successor, with the reason
   * - slack, clocks and electrical, both modes, slow, typical and fast corners
     - PASS, 42 of 42, 16 of 16 and 19 of 19 items
   * - scan shift simulation with the updated chain list
     - PASS, 8 chains, 600 shifts; the same netlist with the old chain list fails on the used
       spare flop off the chains
   * - floorplan and scan script
     - PASS, 3,771 design flops on the chains, 151 unused spare flops, spare_gap_dff0 in use on
       chain 3

Timing of the 10 ns grade before and after the change (sign-off's extraction and timing, TNS 0
everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +2.3556 / +2.3556
     - +0.4135 / +0.4133
   * - func, typical
     - +4.1470 / +4.1470
     - +0.2291 / +0.2290
   * - func, fast
     - +4.3456 / +4.3456
     - +0.1347 / +0.1347
   * - shift, slow
     - +18.911 / +18.922
     - +0.4135 / +0.4133
   * - shift, fast
     - +19.424 / +19.424
     - +0.1347 / +0.1347

The port-register skew of clk stays 0.108 ns. Leaf 117 arrives 10.9 ps later at the slow corner
and 4.8 ps later at the fast corner. The reg_rdata[6] output path gives up 103 ps of setup
(9.674 to 9.571 ns) and gains 33 ps of hold. The shift hold into the spare flop is +0.231 ns and
out of it +0.185 ns, where the old link had +0.243 ns. Leaf 117 and the scan enable net now drive
8 pins each, the kit's fanout limit.

``make spare-trial`` ended with every check passing in 491 s: the route 10.4 s, the frozen check
138 s, the timing with slew, load and fanout 295 s (electrical PASS, 19 of 19 items, so the two
nets at 8 pins are within the limit), the scan shift 6 s with its negative case, and the floorplan
script 24 s. Two routes of the trial, on two writes of the same release database, gave the same
DEF and netlist by SHA-256. Not run on the trial: DRC and LVS (no GDS is made), the sign-off's
routing, antenna, equivalence, RTL, gate-level and power checks, and the frozen goals, which only a
whole run judges. The trial's first full run failed in its scan shift step, because
``scripts/scan_shift.tcl`` counted the unused spare flops as scan flops off the chains (152 in
release 1.5's own netlist, so ``make signoff-scripts`` would have failed too). The script now leaves
out a scan flop whose clock a tie-low cell holds (commit afc6fdf).

Both whole sign-offs and the record
-----------------------------------

``make signoff-record`` ran the whole sign-off of blr and then of blr_125 on this build, with
``--record``, and wrote their figures to ``runs/signoff.csv``. It was started from the working tree
of commit 6d299dd, whose sign-off configurations hold the frozen check against release 1.4. The
three faults of the spare flops (commit f686fca) were committed while blr's run was going, so
blr's faults check planted the 44 faults before them and blr_125's all 47. The spare stage was
run again at 21:14, while blr's run was going and just after its routing check, because a make goal found its stamp newer than its
views; it wrote the final database, DEF and netlist again with the same SHA-256 (``9fd6ef3e…`` for
the DEF), and no check failed.

.. code-block:: text

   SIGNOFF PASS blr: 31 passed; not applicable: rebuilt, levels, record
   frozen       8 of 8 items passed; cells_added 1140, cells_removed 0, cells_resized 0, cells_moved 0,
                nets_rerouted 304
   goals        12 of 12 items passed: power_mw 40.696 (at most 43), cells_moved 0, cells_resized 0,
                nets_rerouted 304 (at least 304, at most 304)
   rtl          3230 of 3767 registers' next states proved; 537 of 13665 compare points rest on
                20000 random cycles; 0 differences in 64 random runs
   equiv        3771 of 3771 registers' next states proved equal to the synthesised netlist
   ir           drop/VDD 0.41042 %, 4.92 mV at clkbuf_0_clk; drop/VSS 0.24208 %, 2.91 mV at output12467
   lvs          compared 221255 instances, 44802 nets and 207 ports
   drc          ran 862 KLayout rules, 0 violations

.. code-block:: text

   SIGNOFF PASS blr_125: 31 passed; not applicable: rebuilt, levels, record
   frozen       8 of 8 items passed; cells_added 1140, cells_moved 0, cells_resized 0, nets_rerouted 304
   faults       47 of 47 items passed, the three spare flop faults among them
   ir           drop/VDD 0.50692 %, 6.08 mV at clkbuf_0_clk; drop/VSS 0.29275 %, 3.51 mV at output12467
   figures      power_mw=50.806 setup_slack_ns=0.35561 hold_slack_ns=0.13466

Every figure of blr against release 1.4's record (run R20); blr_125's moved the same way, power from
50.8034 to 50.8059 mW and setup from 0.355562 to 0.355606 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R20)
     - Release 1.5 (R23)
     - Why it changed
   * - cell_area_um2
     - 608,871
     - 628,728
     - the 1,216 spare cells, 19,857 um2
   * - wire_length_um
     - 3,093,610
     - 3,099,055
     - the 304 tie nets, 5,445 um
   * - power_mw
     - 40.6936
     - 40.6957
     - the spare cells' leakage (0.26 uW, ``power/instances.tsv``) and the tie wires' coupling to
       the nets beside them, which were not separated
   * - setup_slack_ns, hold_slack_ns
     - 2.35556, 0.134658
     - 2.35561, 0.134657
     - the same within 0.05 ps
   * - synth_cells, die and core area, bench figures, timed and excepted endpoints, exceptions,
       max_delays_ns, period_ns
     - 
     - equal
     - nothing of the RTL, the constraints or the outline changed

The power split of blr (``make power-split``) puts the 1,216 spare cells in a class of their own at
0.000 mW and the clock tree at 5.252 mW (1,029 cells), and that of blr_125 the tree at 6.544 mW,
as in R21.

DRC of blr took about 99 minutes of the run. The sign-off's logs give each deck's time:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Seconds
   * - main tables
     - back end
     - 478
   * - main tables
     - front end (activ to thickgateox)
     - 567
   * - main tables
     - nwell, nbulay
     - 549
   * - extra 0, one thread
     - NW.a, NW.c and the rest of the NW rules
     - 5,440
   * - extra 1, one thread
     - LU.a
     - 753
   * - extra 2, one thread
     - LU.d
     - 865
   * - extra 3, one thread
     - LU.d1
     - 822
   * - extra 4, one thread
     - LU.c, LU.c1
     - 5,843
   * - extra 5, one thread
     - M1.c and the rest of the M1 rules
     - 526

blr_125's DRC took the main tables 543, 522 and 521 s, and the extra decks 4,969 (NW), 707, 803,
845, 5,714 (LU.c) and 587 s. The decks ran side by side, so the two single-thread decks NW and
LU.c set the time. R21's record
gives only the whole check's 2,832 s and R22's 6,578 s, so it cannot be told whether those decks
took as long then. The cause of the difference was not found.

The project's scripts
---------------------

``make signoff-scripts`` did not run as one goal in R23. Each of its goals ran on its own on this
build, and each passed: the scan shift of the final netlist (152 unused spare flops left out, 8
chains, 600 shifts), the four-state run, the equivalence proof of the spare stage's netlist (231.5
s), the withdrawn-macro search of 19 files, the floorplan script and ``make test-floorplan-spares``
(each of the three bad layouts fails for its own reason), the target measurement, the timing models
against flat timing and their negative test, the abstract, its routing trial and their negative
tests, the port arcs against release 1.3's and their negative test, the port arcs against release
1.4's (within 4.1 ps), the feed points and their negative test, the identity run and proofs and
their negative test, the reset start check and its negative test, the power split of each level and
its negative test, the static drop on the assumed grid and at twice its pitch (0.507% VDD and
0.293% VSS at 50.81 mW on both, 1,293 s) and its negative test, the path groups' negative test, and
the 1080p60 power at 125 MHz, 48.837 mW (release 1.4: 48.834 mW).
