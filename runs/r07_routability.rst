R7: wire-dense units padded, routability-driven placement
=========================================================

Commit 9468281, ``make signoff``, eight threads for the layout.

Diagnosis from R6's congestion report: the overflowing gcell edges at the channel's centre
carried the return mux's nets (every bank's 64-bit read word meets the lane inputs there) and,
once those were spread, the kernel's (the tap addresses fan out to all eight banks). Trials
at global route, each from the same placement seed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks on edges)
     - Setup WNS at global route (ns)
   * - R6 as committed
     - 92 on 82
     - +1.565
   * - routability-driven placement
     - 61 on 54
     - +1.492
   * - and return mux cells padded by two sites
     - 46 on 39 (hot spot moved to the kernel)
     - +0.923
   * - and kernel cells padded by two sites
     - 11 on 11
     - +1.561
   * - the same with placement density 0.56 in place of 0.62
     - 14 on 12
     - +1.591

The fourth row was kept; the lower density was not. The 11 remaining tracks lie on single,
scattered edges of 3 to 20 tracks, most of them beside power straps, and the router reports
the tightest area at 89% of what detailed routing can fill, with no part of the die above
100%. Detailed routing finished with 17,583 violations after its first pass and 0 after the
second.

Stage figures, functional mode, slow corner for setup and fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
   * - detailed placement, ideal clocks
     - +0.729
     - -0.302 / n/a
   * - clock tree, before repair
     - +0.602
     - -0.358 / -0.132
   * - clock tree, after repair
     - +1.500
     - +0.125 / +0.096
   * - global route, after repair
     - +1.561
     - +0.181 / +0.100
   * - final, extracted, after the ECO stage
     - +1.470
     - +0.330 / +0.105

The whole sign-off result of this layout is in ``r08_signoff.rst``.
