R4: first full pass to GDS and the first whole sign-off run
===========================================================

Commit 0541c1b, ``make layout handoff``, eight threads, then ``signoff run
signoff/blr.toml`` on the routed block. The flow stitched eight scan chains after global
placement, built the clk and reg_clk trees, repaired timing with the constraints read again
after the tree, routed globally and in detail on Metal1 to TopMetal1, merged the GDS and wrote
the hand-off views.

Stages
------

Slow-corner setup and hold slack in the functional mode, 5% derate, 300 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - detailed placement, ideal clocks
     - +1.459
     - -0.026
     -
   * - clock tree and repair
     - +1.539
     - +0.094
     - 634 tree buffers, clusters of at most 8 sinks
   * - global route and repair
     - +1.402
     - +0.098
     - 61 tracks over adjusted capacity on 51 Metal2 edges
   * - detailed route
     -
     -
     - 19,335 router violations after the first pass, 0 after the third
   * - final, extracted
     - not kept
     - not kept
     - router violations 0, antenna nets 0, 616 diodes at SRAM inputs; the flow's final
       timing report of this run was overwritten by R5 before it was copied, and sign-off's
       slack check passed

Sign-off
--------

Every check that ran passed except ``electrical``; DRC was left out of this run::

    FAIL  electrical   17 of 19 items passed, 105 s
      fail slew/func/slow_1p08V_125C: 14 pins over; worst
        g_bank[3].u_bank.u_read_gate.u_cell/SCE 3.737 ns (at most 2.507),
        g_bank[4].u_bank.u_read_gate.u_cell/SCE 3.734 ns (at most 2.507)
      fail slew/shift/slow_1p08V_125C: the same 14 pins

The failures by class: electrical 2 items (slew, one per mode), nothing else. The other checks
(lock, design, size, structure, placement, bench, antenna, grid, parasitics, slack, corners,
crossings, equiv, macros, coverage, constrained, clocks, exceptions, sdc, mutants, gatesim,
power, routing, ir, rtl and lvs) passed.

Diagnosis. The flow read the functional constraints, which hold ``scan_en`` and ``test_mode``
at 0 by case analysis. Repair therefore treated the scan enable net as a constant and never
buffered it; its 3,620 SE pins and the clock gates' SCE pins hung on a few long wires. Sign-off
times the slew of every net in each mode, and found 3.7 ns against the 2.5 ns limit at the
clock gates furthest from the port.

The four-state run on the final netlist found a second fault that sign-off does not look for:
``scan_out[3]`` stayed unknown after reset, because chain 3 ended on a flop without a reset,
whose content is unknown until the first clock with a known input.

Both are fixed in R5.
