R14: the power levers, each on its own layout, and the port timing
==================================================================

R13 estimated the levers at 9.0 mW before any layout of a change. Each lever was then laid out
on its own, by ``make layout handoff`` in a worktree of its commit with eight threads, and
measured by the sign-off's power check (``--only power``) on the same workload run. The flow
figures are those of ``reports/11_final_summary.rpt``, which reads setup about 0.15 ns and hold
about 15 ps below the sign-off's own slack check.

Levers
------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - RTL
     - Power mW
     - Setup ns
     - Hold ns
   * - base
     - 87206b7
     - release 1.1's RTL folded into the sources
     - 47.708
     - +0.930
     - +0.106
   * - L1
     - 62c5e46
     - new gates on the kernel, line timer, input stage, register file, FRAME_DROPS and register
       port
     - 44.087
     - +1.246
     - +0.102
   * - L2
     - 5425317
     - L1 and the SRAM read of a held word left out
     - 39.614
     - +1.079
     - +0.104
   * - L3
     - 060af2b
     - L2 and the narrowed enables of the return mux, lanes, accumulator and normalizer
     - 38.087
     - +1.461
     - +0.106

By class, from ``make power-split`` on each run's per-instance table (mW):

====================================  ======  ======  ======
Class                                 base    L1      L2
====================================  ======  ======  ======
SRAM macros                           21.973  21.973  17.803
clock tree buffers and inverters       5.458   4.792   4.471
clock gates                            0.057   0.113   0.135
flops on free-running clocks           7.447   3.535   3.537
flops behind clock gates               6.496   7.263   7.283
combinational logic                    4.594   4.617   4.655
timing repair buffers                  1.614   1.719   1.660
port buffers                           0.069   0.073   0.069
total                                 47.708  44.087  39.614
====================================  ======  ======  ======

The gates of L1 took 1,006 flops off the free clock. The free flops fell by 3.91 mW and the
gated ones rose by 0.77 mW, and the new gates cost 0.06 mW, for 3.09 mW against the 3.22 mW that
R13 estimated (3.49 mW less 0.27 mW for the gates). The clock tree gave 0.67 mW more, about two
thirds of the 1.02 mW estimated for the leaves behind the new gates. The SRAM lever saved 4.17 mW at the macros and 0.32 mW in the tree (the
bank read registers open less often), against 3.97 mW and 0.21 mW estimated. L3's split was not
kept, since its worktree was later used for the clock trials below.

The narrowed enables of L3 saved 1.53 mW but were taken out (commit 8bf2c90). The differential
run showed them identical to release 1.1, but the block proof against release 1.1 ended with no
answer on them, since a narrowed register equals its old partner only while its value is used.
A narrowed enable stands only where both hold.

Repair buffers were not cut. Of 1.61 to 1.72 mW, the rebuffers of timing-driven placement take
1.32 mW. With 39.6 mW at L2 the goal did not need them, and the setup margin of 1.0 ns at the
slow corner does.

Port timing
-----------

The sign-off's clocks check gives the mean clk arrival at the 205 port registers of the
functional mode. Release 1.1 (the R12 sign-off) reads 1.546, 0.994 and 0.678 ns at the slow,
typical and fast corners, and 0.424, 0.266 and 0.180 ns on reg_clk.

=======  ======================================  =========================  =========================
Run      Change                                  clk mean, slow/typ/fast    reg_clk mean
=======  ======================================  =========================  =========================
L3       none                                    1.476  0.948  0.649        0.542  0.337  0.221
L3       sg13g2_buf_4 at the clk port            1.596  1.020  0.697        0.532  0.331  0.218
RD_b8    register port gate taken out (5085664)  1.602  1.009  0.673        0.440  0.276  0.187
         sg13g2_buf_8 at the clk port
RD_b16   as RD_b8 with sg13g2_buf_16             1.614  1.019  0.681        0.441  0.277  0.187
RD_b2    c76410e with sg13g2_buf_2               1.624  1.034  0.696        0.453  0.286  0.194
RD_b1    c76410e with sg13g2_buf_1               1.704  1.085  0.727        0.455  0.288  0.195
=======  ======================================  =========================  =========================

The gated tree reached the port registers 70 ps early at the slow corner, and the register port's
gate made the reg_clk tree 118 ps late, since the tree balances the gated branch. The register
port's request registers went back to the free clock (5085664). One buffer at the clk port adds
about 120 ps at the slow corner but only 25 ps at the fast one, so no single cell matches all
three corners. sg13g2_buf_4, the smallest of the trials, keeps the mean within 50 ps at each
corner and went into the flow (70a020a). The release's own figures are in R15.

The Liberty port arcs still differ from release 1.1's by far more than the clock. The block is
placed again from RTL, so each port's first or last register, its repair buffers and its wire
are new. In the layout at 5085664, for example, the worst setup arc of s_axis_tlast ended at the
input stage's line gate, whose enable came straight from the port and whose clock arrives at
the gate before the registers' (slack 3.32 ns against 3.63 ns at its latest register). The input
stage's gates went back to the free clock (2af9c08, about 0.15 mW). The rest differ by placement
and repair. The pin placer also moved 110 pins on the new netlist, which the frozen check found,
so the pins now come from release 1.1's DEF (bb95402). The shifts that remain are stated to chip
integration in ``doc/port_arc_shifts.rst``, which ``make check-port-arcs`` holds the views to.

Clock tree of inverters
-----------------------

Release 1.2's tree (R15) came out of buffers only, and costs 6.09 mW, where layout L2's held 382
sg13g2_inv_4 and cost 4.47 mW. A trial at 650c25e that gave the tree builder inverters and
buffers (``-buf_list`` with sg13g2_inv_2 to inv_16 and buf_4 to buf_16) came to 40.20 mW,
1.30 mW below R15, with setup +1.433 ns and hold +0.105 ns in the flow's figures. Its tree was
later, though: the mean clk arrival at the port registers read 1.622, 1.028 and 0.695 ns, 76 ps
beyond release 1.1's at the slow corner with the port buffer in place. It was not taken into the
release, which needed neither the power nor the change of clock.

Other fixes found on the way
----------------------------

* The reset crossing check found the reset port reaching the new gates' enables as data: synthesis
  had merged the reset synchronizers' test bypass into the enable logic. The synchronizers now keep
  their module borders (c76410e).
* The ECO stage repairs setup to 1.1 ns (70a020a), because the run-to-run spread of the flow's
  setup figure was 0.93 to 1.46 ns.
* A hold margin of 0.12 ns in the ECO was tried and set back to 0.05 ns, as in releases 1.0 and
  1.1, since the final hold slack met its margin without it.
