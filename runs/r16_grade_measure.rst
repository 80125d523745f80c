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

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow setup WNS ns (TNS)
     - Sign-off setup ns
     - Sign-off hold ns
   * - L0
     - synthesis and layout at 8.0 ns, nothing else
     - -0.355 (-167.2)
     - not run
     - not run
   * - L1
     - L0 and the SRAMs' A_CLK built 0.55 ns ahead (0.48 to 0.59 ns at the slow corner)
     - +0.025 (0.0)
     - +0.053
     - +0.122

In L0 the flow's timing left two groups below +0.1 ns: the SRAM read stage (-0.355 ns, all 512
registers) and u_kernel.reach to bank_count (-0.301 ns). Synthesis and repair at 8.0 ns took every
other group of the table above +0.2 ns. In L1 the sign-off's slack check passed at 8.0 ns with every
group but the SRAM read stage above +0.45 ns. The read stage's slack follows each bank's skew (bank 1,
0.477 ns ahead, +0.053 ns; bank 2, 0.590 ns ahead, +0.197 ns), so the skew is raised to 0.65 ns.
The flow's timing reads logic paths about 0.3 ns below the sign-off's, and the read stage within
30 ps of it.
