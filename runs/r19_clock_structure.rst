R19: the clock structure built by the flow, change by change, and its spread over four seeds
============================================================================================

Each layout is ``make layout`` at eight threads on the full design, placement seed 1 in the
repository and seeds 2, 3 and 4 in worktrees of the same files with ``PLACEMENT_SEED``. The RTL and
netlist are release 1.3's (commit ec4e6c1) throughout. y is each bank's read registers' mean clock
arrival less A_CLK's at the slow corner on the flow's extraction (``make clock_arrivals``); the flow's
setup is its final timing at 8.0 ns. Sign-off figures come from ``signoff run signoff/blr.toml --only
timing,power`` and ``signoff run signoff/blr_125.toml --only timing``, each with its own ``--out``, and
the tree's power from ``make power-split`` on the blr run.

Changes, each on its own layouts
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Layout
     - Change
     - Result
   * - V1
     - A_CLK out of the tree builder's view, the latency-as-skew option dropped, the trunk, hub and
       leaf branch (B1 of run R18) from the clk root net
     - The tree of inverters built on seeds 1 and 3. A_CLK at 0.91 to 0.94 ns (seed 1) and 0.84 to
       0.86 ns (seed 3), but the register tree came at 1.47 to 1.53 ns on seed 1 and 1.76 to 1.81
       ns on seed 3, so y was 0.54 to 0.62 ns on seed 1 (flow setup +0.082 ns at 8.0 ns) and 0.91
       to 0.96 ns on seed 3. The register tree's latency follows its placement.
   * - V2
     - register tree delayed at its root in the clock tree stage, on the late arrivals' y with a
       floor of 0.80 ns
     - Seeds 1 to 4 built. y 0.73 to 0.98 ns; the flow's setup +0.254 to +0.307 ns. The late
       arrivals of a two-corner session read y 0.09 to 0.13 ns above its mean, so the floor did not
       say what the read stage keeps.
   * - V3
     - the register delay and the reg_clk match set again in the ECO stage on the extracted
       parasitics
     - Unchanged y, since every bank's late y was above the floor. reg_clk matched within 6 ps on
       the early arrivals in the ECO stage.
   * - V4
     - the register delay held on the read stage's own worst slack, floor m + 0.03 = 0.28 ns, cells of
       sg13g2_buf_4 then resized
     - y 0.78 to 0.98 ns; the flow's read stage +0.307 to +0.375 ns. Sign-off: 40.26 to 41.60 mW,
       setup at 8.0 ns +0.367 to +0.469 ns, hold +0.113 to +0.129 ns, port-register skew 0.072 to
       0.101 ns. Tree power 4.82, 6.09, 5.82 and 5.25 mW: seed 2 over 5.97 mW. reg_clk 18 to 32 ps
       early at the fast corner at sign-off.
   * - V5
     - reg_clk matched on the fast corner's own mean arrivals (from that scene's arrival report)
       instead of the early arrivals
     - reg_clk +2 to +20 ps from clk at the fast corner at sign-off; other figures as V4 (tree 4.83
       to 6.09 mW).
   * - V6
     - the tree builder's slew aim raised by a load ratio of 0.8
     - The tree took 924 to 1,048 cells in the clock tree stage against 883 to 1,115. On seed 1 the
       reg_clk chain, sized on placement parasitics, came out 0.19 ns late in the ECO stage, more
       than resizing reaches (+0.033 ns left).
   * - V7 (final)
     - the ECO stage also removes chain cells while reg_clk is late by more than half a cell
     - the seed table below

Trials in the clock tree stage alone (cells that the tree builder created, placements of seeds 1 to
4): the tree builder's defaults 883, 1,115, 1,053 and 977; a cluster diameter of 50 um 1,713 and 1,856
(seeds 1 and 2); a skew bound of 0.2 ns the same as 0.15 ns; a load ratio of 0.8 987, 953, 924 and
1,048; a load ratio of 1.0 934, 900, 993 and 966, with up to 144 ps of slew at a register at the slow
corner. The load ratio of 0.8 was taken, which keeps the slew at the registers near 100 ps.

Seed table of the final configuration (V7, commit d29cf9a)
----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Seed 1 (the release's)
     - Seed 2
     - Seed 3
     - Seed 4
   * - setup, slow corner, blr_125 (8.0 ns)
     - +0.356 ns
     - +0.377 ns
     - +0.386 ns
     - +0.377 ns
   * - setup, slow corner, blr (10 ns)
     - +2.356 ns
     - +2.377 ns
     - +2.386 ns
     - +2.377 ns
   * - hold, fast corner, func (both grades)
     - +0.135 ns
     - +0.134 ns
     - +0.121 ns
     - +0.119 ns
   * - power at 100 MHz, workload
     - 40.69 mW
     - 40.67 mW
     - 40.49 mW
     - 41.05 mW
   * - clock tree power at 100 MHz (cells)
     - 5.25 mW (1,029)
     - 5.18 mW (994)
     - 5.03 mW (965)
     - 5.56 mW (1,087)
   * - register tree delay at its root
     - sg13g2_buf_8
     - sg13g2_buf_8
     - sg13g2_buf_8
     - sg13g2_buf_16
   * - A_CLK, slow corner
     - 0.769 to 0.811 ns
     - 0.780 to 0.818 ns
     - 0.792 to 0.807 ns
     - 0.835 to 0.854 ns
   * - SRAM skew y per bank, slow corner
     - 0.772 to 0.856 ns
     - 0.794 to 0.872 ns
     - 0.800 to 0.840 ns
     - 0.797 to 0.859 ns
   * - port-register skew (sign-off port_skew_ns)
     - 0.108 ns
     - 0.097 ns
     - 0.094 ns
     - 0.082 ns
   * - all-sink spread (sign-off clock_skew_ns)
     - 0.208 ns
     - 0.237 ns
     - 0.184 ns
     - 0.181 ns
   * - clk mean arrival, slow / typical / fast
     - 1.590 / 1.030 / 0.712 ns
     - 1.586 / 1.025 / 0.705 ns
     - 1.600 / 1.038 / 0.720 ns
     - 1.639 / 1.063 / 0.736 ns
   * - reg_clk mean arrival, slow / typical / fast
     - 1.658 / 1.033 / 0.700 ns
     - 1.580 / 0.983 / 0.665 ns
     - 1.583 / 0.986 / 0.665 ns
     - 1.664 / 1.034 / 0.692 ns
   * - reg_clk less clk at the fast corner
     - -0.012 ns
     - -0.040 ns
     - -0.055 ns
     - -0.044 ns
   * - hold padding cells in scan shift, reg_clk to clk / clk to reg_clk
     - 1 / 53
     - 1 / 67
     - 1 / 21
     - 2 / 45

The clock arrivals, the skews and the sign-off timing and power are the sign-off's; A_CLK, y and the
padding counts are the flow's extraction (``make clock-report``).

Findings:

* The tree of inverters builds on all four placements, and its power stays within 5.97 mW on each.
* The setup at 8.0 ns spreads over 0.031 ns across the seeds, against 0.08 ns for one configuration
  and 0.15 ns between two netlists equal at every port in run R16. The ECO stage's setup margin is
  the grade's +0.10 ns plus the larger of the two spreads, 0.15 ns, so it stays 0.25 ns, and the
  seeds did not need another run. Its floor for the read stage stays 0.28 ns.
* Every bank keeps y at or above 0.772 ns, over the lower edge of 0.75 ns, and within 0.10 ns of it
  on every seed; the address stage keeps +0.44 ns or more on the flow's timing.
* The reg_clk match holds on seed 1, the release's (-12 ps at sign-off), but not on seeds 2 to 4
  (-40 to -55 ps), beyond the 25 ps tolerance. On every seed the chain came out of the clock tree
  stage 0.18 to 0.19 ns late on the extracted parasitics, and the ECO stage removed four or five
  cells: its timing then read -4 to +1 ps, and the sign-off 12 to 53 ps earlier. The likely cause,
  not shown apart, is that a net merged by the removal keeps SPEF parasitics that lack the wire to
  its new loads. This is an open item:
  the chain must come out of the clock tree stage close enough that the ECO stage only resizes.
* The register tree is delayed by one cell at its root on every seed, the cost of the branch's
  reach: 0.022 to 0.031 mW at 100 MHz (the sign-off's power per instance), and the port arcs that
  the registers' arrival moves. The SRAM branch's 12 cells take 0.257 to 0.262 mW and the reg_clk
  chain's 10 or 11 cells 0.024 to 0.027 mW.
