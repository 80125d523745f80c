R5: scan enable repaired, chains end on a flop with a reset
===========================================================

Commit 627bbec, ``make layout handoff``, eight threads, then the whole ``signoff run
signoff/blr.toml`` with DRC.

Fixes after R4:

* The layout set-up lifts the case analysis on ``scan_en`` and ``test_mode`` after reading the
  functional constraints, so that repair sees the scan enable tree and the shift paths.
  Sign-off still times each mode with its own case analysis.
* The chain stitcher ends each chain on a flop whose reset pin is driven, tracing the reset
  through buffers and inverters to a tie cell when there is none. A synchronizer's first stage
  or a lockup latch was already kept off the chain end.

Results. Final slow-corner setup slack +0.747 ns, hold +0.313 ns; fast corner hold +0.101 ns.
The four-state run on the final netlist passed, as did the scan shift through all eight
chains (453, 453, 453, 453, 452, 452, 452, 452 flops, one lockup latch). The whole sign-off
run passed every check (29 passed; not applicable: frozen, rebuilt, levels, faults, record),
DRC included (2,266 s)::

    PASS  electrical   19 of 19 items passed, 110 s
    PASS  drc          3 of 3 items passed, 2266 s
    SIGNOFF PASS blr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Weakness found afterwards (R6): the placed-design check in CI, which fails on an unconstrained
endpoint, found the 3,620 SE and 14 SCE pins unconstrained once the case analysis was lifted:
the freed inputs had no input delay. Repair had buffered them for slew only.
