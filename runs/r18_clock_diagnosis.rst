R18: release 1.3's clock structure, diagnosed
=============================================

Before the first layout of a change to the clock structure, release 1.3's layout was examined on
four points: why the tree of inverters stopped on placements from other seeds, where the skew figure
of 0.287 ns comes from, how reg_clk's and clk's mean arrivals move from stage to stage, and which
SRAM clock branches the floorplan allows.

The layouts are release 1.3's own: ``make release-1.3`` rebuilds commit ec4e6c1 in a worktree at
four threads, and ``make layout`` at eight threads on a working commit (cfe8ede, which is not in this repository's
history: release 1.3's flow with the placement seed taken from ``PLACEMENT_SEED``) rebuilds run R17's layout. The eight-thread rebuild
reads R17's sign-off timing at 8.0 ns (setup +0.294 ns, hold +0.120 ns), and both read R17's bank
skews at the slow corner (0.672 to 0.766 ns) on the flow's extraction. The clock
reports below are ``make clock-report CLOCK_REPORT_FROM=build/releases/1.3/build/blr
CLOCK_REPORT_NAME=release_1.3``: one session per stage and corner, with that corner's views alone
(``flow/clock_report.tcl``, ``flow/crossing_padding.tcl``, ``scripts/clock_summary.py``).

The stop of the tree of inverters
---------------------------------

``make cts PLACEMENT_SEED=N`` with release 1.3's settings, at eight threads:

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Tree of clk
   * - 1 (the flow's)
     - built (R17)
   * - 2
     - built, latency 0.97 to 1.80 ns on placement parasitics
   * - 3
     - stopped: the tree builder reported that the tree did not reach its root, with no further detail
       (``tools/logs/r18_cts_stop.txt``)
   * - 4
     - built

Run R16 saw the same stop on seeds 2, 3 and 4 of layout L4, an earlier netlist with the same tree
settings. On seed 3's placement, three clock tree stages were run to find the cause:

.. list-table::
   :header-rows: 1

   * - Settings on seed 3
     - Result
   * - release 1.3's: inverters alone, A_CLK in the tree with a latency of -0.75 ns that the tree
       builder's latency-as-skew option builds as skew
     - stopped
   * - the same latencies, without the latency-as-skew option (the tree builder then times the pins as
       ideal and balances them with the registers)
     - built, depth 14 to 20 cells, latency 1.73 to 1.79 ns
   * - latency-as-skew kept, sg13g2_buf_16 added to the inverters
     - built, depth 4 to 10
   * - A_CLK out of the tree builder's view, no latency-as-skew, inverters alone (release 1.4's flow,
       run R19)
     - built on seeds 1, 2, 3 and 4

Cause: the stop needs both the latency-as-skew option and a cell list of inverters alone. Every sink
must be reached through an even number of inverters, and each A_CLK must also be reached 0.75 ns
ahead of the registers on a shorter path; on some placements the tree builder found no such path
with the right polarity back to the root. The register tree itself builds from inverters alone on
every seed once the A_CLK pins and their latencies leave the tree builder's view. The tree builder's
log names only the stop, so this cause is inferred from the three runs above, not read from the
tool.

The skew figure of 0.287 ns
---------------------------

The sign-off gives two skew figures (``signoff run signoff/blr_125.toml --only timing`` on R17's
layout):

* ``port_skew_ns`` = 0.122 ns. It is the largest distance of a register on a port path from its
  clock's mean arrival, which is the figure that the neighbours' port budgets count. For clk the
  earliest port registers are u_output.m_axis_tdata[8], [15] and [18] at 1.464 ns against the mean
  of 1.586 ns, all on one leaf (clkbuf_leaf_103, 17 levels below the root through the branch
  clkbuf_1_0_0 and clkbuf_8_3_0); the latest are u_input.status_set[0], [2] and [3] at 1.597 to
  1.603 ns (branch clkbuf_1_1_0, leaves 59 and 62). reg_clk's port registers lie within 0.012 ns of
  their mean.
* ``clock_skew_ns`` = 0.287 ns. It is the spread of all of one clock's sinks: reg_clk's, from the
  scan lockup latch scan_lockup_3, whose active edge is the falling one (1.545 ns), to the reg_clk
  flops on the rising edge (1.817 to 1.832 ns). The 0.27 ns between them is the difference of the
  rising and falling delays along the 12-cell chain at the reg_clk port and its tree. clk's sinks
  spread over 0.208 ns.

Release 1.3's README listed the second figure as the skew at the port registers. The port registers'
figure of release 1.3 is 0.122 ns (0.130 ns for release 1.2), within the 0.15 ns target already; the
README now gives both figures for each release.

Clock arrivals after each stage
-------------------------------

Mean register arrival of each clock (clock gates and macros left out), the port registers' largest
distance from clk's mean, and each bank's A_CLK and skew y (the read registers' mean arrival less
A_CLK's), in ns. The clock tree and global route stages are timed on placement parasitics, the
detailed route stage on this flow's extraction, and the finish and final stages on their SPEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - clk
     - reg_clk
     - reg_clk - clk
     - port registers
     - A_CLK
     - y
   * - clock tree
     - slow / typical / fast
     - 1.732 / 1.204 / 0.899
     - 1.853 / 1.167 / 0.802
     - +0.121 / -0.037 / -0.096
     - 0.028 / 0.028 / 0.051
     - 1.018-1.066 / 0.725-0.777 / 0.545-0.614
     - 0.657-0.718 / 0.433-0.480 / 0.295-0.346
   * - global route
     - slow / typical / fast
     - 1.732 / 1.204 / 0.899
     - 1.853 / 1.167 / 0.802
     - +0.121 / -0.037 / -0.096
     - 0.028 / 0.028 / 0.051
     - 1.018-1.067 / 0.724-0.776 / 0.545-0.614
     - 0.657-0.717 / 0.433-0.479 / 0.295-0.345
   * - detailed route, finish, final (equal)
     - slow / typical / fast
     - 1.581 / 1.025 / 0.705
     - 1.829 / 1.139 / 0.774
     - +0.248 / +0.114 / +0.069
     - 0.118 / 0.070 / 0.037
     - 0.866-0.922 / 0.562-0.591 / 0.390-0.408
     - 0.672-0.766 / 0.438-0.480 / 0.298-0.321

Three findings:

* reg_clk was matched to clk in the clock tree stage on a mix of corners: a pin's arrival properties
  in a session with both corners give the slow corner's late arrival and the fast corner's early one,
  and the chain was sized on their mean. On the placement parasitics the match then read +0.12 ns at
  the slow corner and -0.10 ns at the fast one.
* Routing moved reg_clk 0.13 to 0.17 ns later against clk at every corner: the chain was sized on
  placement parasitics, with its cells where the tool put them, and no later stage matched it again. At the final stage reg_clk is 0.069 ns after clk at the fast corner,
  where scan shift's hold is checked.
* In scan shift, hold repair put 89 padding cells on the paths from clk registers into the reg_clk
  registers and 3 on the paths back (``crossing_padding.rpt``).

Candidate SRAM branches
-----------------------

The read registers of release 1.3 arrive at 1.56 to 1.65 ns (slow corner), and its earliest A_CLK
is 0.866 ns. The A_CLK pins lie in the middle of each macro's pin edge: at x = 397, 1,228, 2,060 and
2,892 um on the north row (y = 1,213 um) and x = 397, 1,192, 2,096 and 2,892 um on the south row
(y = 348 um), against the clk root cell at (1,824, 816) um. The candidates were built by
``flow/sram_branch_candidates.tcl`` on the clock tree stage's database of seed 1 (run R19's configuration
V4), one session each, from the clk root net (the root cell's output), and timed at the slow corner on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Stages after the root net
     - A_CLK ns (8 banks)
     - A_CLK slew ns
   * - B1: trunk per half, hub per half, leaf per pin
     - sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_8
     - 1.018 to 1.060
     - 0.05
   * - B2: as B1 without leaves (the hub drives four 850 um legs to the pins)
     - sg13g2_buf_16, sg13g2_buf_16
     - 0.925 to 0.972
     - 0.51
   * - B3: as B1 with a hub for each column of two macros
     - sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_8
     - 1.055 to 1.096
     - 0.05
   * - B4: as B1 with sg13g2_buf_16 leaves
     - sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_16
     - 1.039 to 1.081
     - 0.05
   * - B5: as B1 with smaller cells
     - sg13g2_buf_8, sg13g2_buf_8, sg13g2_buf_4
     - 1.170 to 1.213
     - 0.05

Each candidate was also timed with the clock wire values of Metal5 and TopMetal1 in place of the
flow's; the figures did not move, because the estimate already prices a clock trunk by the layers on
which the router will put it. Routed, B1's trunks ran on Metal5 (722 um west) and its hubs' legs on
Metal4 (1,651 um) and Metal5 (840 um); TopMetal1, the one layer with far less resistance, is left to
the grid's straps and the router's choice, since a layer range for clock nets would apply to the
register tree's nets as well.

B2 is 0.09 ns earlier than B1, but its A_CLK edge of 0.51 ns at the slow corner is over three times
the clock slew that the sign-off allows at the typical corner, and the macro's access time grows
with its clock slew. B1 is the fastest branch that keeps a sharp edge, and the flow builds it. On the
routed layouts of run R19 it reaches A_CLK at 0.77 to 0.85 ns (slow corner) over seeds 1 to 4, within
0.05 ns between the banks of one layout. Against registers at release 1.3's 1.56 to 1.65 ns that is
y = 0.71 to 0.88 ns, which covers the lower edge of the specification's window (0.75 ns plus the
branch's spread) only on some seeds and banks, and the register tree's own latency moves by 0.25 ns
from seed to seed. The registers are therefore delayed at the root of
their tree by what the branch cannot reach, with the cost recorded in run R19.
