R16: release 1.2's layout timed at 8.0 ns
=========================================

Before any change for the 125 MHz grade, release 1.2's routed database (run R15, commit 650c25e) was
timed by the sign-off's own slack check at clk 8.0 ns, with the level blr_125's limits and the
constraints that take the period from ``CLK_PERIOD``:

.. code-block:: text

   signoff run signoff/blr_125.toml --only timing --out build/signoff/r16_measure
   FAIL  slack  41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.42455 ns (at least 0), g_bank[2].u_bank.u_sram.u_macro/A_DOUT[38]
     to g_bank[2].u_bank.read_data[38]$_DFF_P_/D; 616 of 8199 endpoints miss, by 189.6 ns in all

Hold does not move with the period: +0.113 ns (shift, fast corner) and +0.120 ns (func, fast corner).
The typical and fast corners meet setup by over 2 ns. The endpoints below +0.4 ns at the slow corner
in the functional mode, grouped by ``scripts/path_groups.py`` from that run's timing table, are the
following. The cause of each group was read from its worst path, and the fix and the gain were
estimated before the first layout of a change.

.. list-table::
   :header-rows: 1

   * - Group (start to end)
     - Ends
     - Slack ns
     - Cause
     - Fix
     - Estimated gain ns
   * - SRAM A_DOUT to the bank read registers
     - 512
     - -0.425 to -0.288
     - the macro's A_CLK to A_DOUT takes 7.27 to 7.58 ns at the slow corner, so the stage cannot fit
       8.0 ns with the macro and its registers on one balanced clock
     - A_CLK ahead of the balanced tree by the skew of the specification (Clocks, SRAM clock skew)
     - 1.05 times the skew, about +0.58 at 0.55 ns
   * - u_kernel.base, reach and coc_limited to u_kernel.bank_count
     - 32
     - -0.345 to +0.327
     - logic depth of about 45 cells (the semi-axes, the taps' offsets, their tests and banks, and a
       serial count over 11 taps), mapped for 10 ns from small cells
     - synthesis and repair at 8.0 ns, then the RTL where depth remains
     - 0.5
   * - lanes' weight stage (side_cone_0, common_cone_0 from u_return.lane_word, middle_share_0 from
       u_kernel.center_depth)
     - 99
     - -0.305 to +0.334
     - logic depth mapped for 10 ns, with chains of single buffers where repair met the fanout limit
     - synthesis and repair at 8.0 ns
     - 0.4
   * - lanes' sums from the weight and from u_lane.first
     - 46
     - -0.215 to +0.400
     - u_lane.first drives about 60 loads through eight sg13g2_buf_1 in series (1.9 ns)
     - repair at 8.0 ns, which builds a buffer tree
     - 0.6
   * - u_accumulator.total_weight to u_normalizer.reciprocal
     - 3
     - -0.094 to +0.199
     - the reciprocal's adder chain, mapped for 10 ns
     - synthesis and repair at 8.0 ns
     - 0.3
   * - s_axis_tvalid to u_input.line_index, line_period, line_last, line_count, pixel_column
     - 46
     - +0.061 to +0.394
     - 4.0 ns of the cycle is the west neighbour's, and the port drives the line start logic
     - the input stage, in the RTL or its placement, never the constraint
     - 0.1 to 0.3
   * - u_scheduler.drop_count to u_regs.drops
     - 27
     - +0.124 to +0.297
     - a 32-bit saturating add across the channel
     - repair at 8.0 ns
     - 0.2
   * - u_kernel.table_first to u_scheduler.pending_state (the grant loop)
     - 1
     - +0.223
     - one cycle by the specification, with a fanout chain of single buffers
     - repair at 8.0 ns
     - 0.2

The bank address stage into A_MEN had +0.733 ns and the centre word into u_kernel.reach +0.695 ns.
The address stage loses 0.95 times the SRAM clock skew, which bounds it from above.

Layouts of the grade
--------------------

Each layout is ``make layout`` at eight threads, placement seed 1, on the commit that its change
landed in. The sign-off figures come from ``signoff run ... --only timing`` for blr_125 (setup and
hold at 8.0 ns) and ``--only timing,power`` for blr (power of the workload run at 100 MHz).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow setup ns
     - Sign-off setup ns
     - Sign-off hold ns
     - Power at 100 MHz mW
   * - L0
     - synthesis and layout at 8.0 ns, nothing else
     - -0.355
     - not run
     - not run
     - not run
   * - L1
     - SRAM A_CLK aimed 0.55 ns ahead (0.48 to 0.59 ns built)
     - +0.025
     - +0.053
     - +0.122
     - not run
   * - L2
     - aim 0.65 ns (0.63 to 0.67 ns built)
     - +0.236
     - +0.270
     - +0.123
     - 42.62
   * - L3
     - clk tree of inverters alone
     - +0.214
     - +0.249
     - +0.118
     - 41.52
   * - L4
     - reg_clk delayed at its port to clk's arrival, clk's port buffer removed
     - +0.225
     - +0.252
     - +0.120
     - 41.58
   * - L5
     - the kernel's bank count, the weight's common cone and the input stage's line logic
       shortened in the RTL
     - -0.115
     - +0.104
     - +0.123
     - 44.25
   * - L6
     - SRAM skew aimed at 0.75 ns (0.67 to 0.77 ns built)
     - +0.206
     - +0.294
     - +0.120
     - 41.41

In L0 the flow's timing left two groups below +0.1 ns: the SRAM read stage (-0.355 ns, all 512
registers) and u_kernel.reach to bank_count (-0.301 ns). Synthesis and repair at 8.0 ns took every
other group of the table above +0.2 ns. In L1 the sign-off's slack check passed at 8.0 ns with every
group but the SRAM read stage above +0.45 ns. The read stage's slack follows each bank's skew (bank 1,
0.477 ns ahead, +0.053 ns; bank 2, 0.590 ns ahead, +0.197 ns), so the aim was raised.

L2's tree was built of buffers alone and cost 7.24 mW, 1.15 mW more than release 1.2's, so L3 offered
the tree builder inverters alone (6.14 mW). In L4 the reg_clk tree, over 1 ns ahead of clk's, was
delayed at its port: on a placement from seed 4 the scan shift mode's hold repair had padded the
register port's paths into the clk domain with delay cells until the crossing's bound of one clk
period was missed by 0.30 ns. L5 took the RTL changes of the kernel, the lane weight and the input
stage. The tree builder then met the 0.65 ns aim by delaying every register to 2.3 ns through chains
of inverters, which cost 2.7 mW and 0.15 ns of the read stage's slack to the derates on the longer
clock paths. At a 0.75 ns aim (L6) it advanced the macros instead, to 0.87 to 0.92 ns against the
registers' 1.56 to 1.65 ns.

The RTL changes gained, on the flow's own timing before repair over four placements, 0.38 ns on the
kernel's bank count, 0.25 ns on the weight's common cone and 0.36 ns on the west port's paths into
the input stage. The sign-off reads every logic group of L6 above +0.5 ns at 8.0 ns.

Run-to-run spread and the ECO margin
------------------------------------

Layouts of one commit repeat exactly at eight threads. Other placement seeds measure how far a small
change moves the sign-off's setup at 8.0 ns:

==========================  ==========  ==========  ==========
Configuration               seed 1      seed 2      seed 3
==========================  ==========  ==========  ==========
L1 (aim 0.55 ns)            +0.053      not run     +0.132
L2 (aim 0.65 ns)            +0.270      +0.249      not run
==========================  ==========  ==========  ==========

Seed 4 of L2 missed the register port crossing by 0.30 ns, the fault that L4 cured. The largest
spread of one configuration was 0.08 ns, and between L4 and L5, netlists equal at every port, 0.15
ns. The ECO stage's setup margin (``eco_setup_margin``) is the grade's +0.10 ns plus that 0.15 ns,
0.25 ns on the flow's timing, which reads the read stage within 30 ps of the sign-off on L1 to L4
and 0.22 ns below it on L5.

What failed or was not run
--------------------------

* With the inverter-only cell list the tree builder stopped on placements from seeds 2, 3 and 4 of
  L4's configuration (``the tree does not reach its root``); seed 1, which the flow uses, builds. A
  list with sg13g2_buf_16 added built seed 3, with 0.3 ns more latency. The seeds of L4 to L6 were
  therefore not measured.
* Seeds 2 and 4 of L2 stopped the scan stitching on a sector without a flop that has a reset, until
  the stitching exchanged a flop (commit 4dbc57f).
* The normalizer's path from u_accumulator.total_y into first_quotient (+0.023 ns on the flow's
  timing, over +0.5 ns at sign-off) was left as it is: most of it is the final adder of
  blr_booth_mul, and a copy of the phase flag gained nothing.
