R20: release 1.4, record run
============================

Release 1.4 is the design of commit d29cf9a. Its figures come from one clean clone of an earlier
commit of the same design files (b08e94c, which is not in this repository's history: its flow,
constraints, tool settings and scripts equal d29cf9a's)
with an empty HOME and no build folder, run by a ``/var/cache`` script that is not kept in the
repository, with the tools' fixed thread counts:

1. ``make signoff-record``: the kit, synthesis, layout and hand-off, release 1.3 rebuilt from
   ec4e6c1 (315 s) for the frozen check and the port-arc reference, and the whole ``signoff run
   --record`` of ``signoff/blr.toml`` and then of ``signoff/blr_125.toml`` on the same build files.
   11,394 s wall, exit 0. Both ended SIGNOFF PASS with 30 checks; lock, rebuilt, levels and record
   were not applicable (the clone has no locked copies beside it, and the record check wrote the
   figures). DRC took 4,534 s (blr) and 4,846 s (blr_125), most of each run. The figures are
   committed as ``runs/signoff.csv`` in the commit that adds this record.

Excerpts of the two reports (``build/signoff/<level>/report.json`` of the clone):

.. code-block:: text

   blr: SIGNOFF PASS, 30 passed
     power 40.69 mW (goal at most 43.0), setup +2.356 ns, hold +0.135 ns at the fast corner
     clocks: port registers of clk within 0.108 ns of the mean (1.590 ns, slow corner); clock pin
       slew 57 ps at typical; all-sink spread 0.208 ns
     ir: VDD 0.410 %, 4.92 mV at clkbuf_0_clk (1606.32, 22.172); VSS 0.242 %
     equiv: 3771 of 3771 registers proved equal to the synthesized netlist
     rtl: 3230 of 3767 registers' next states proved equal to the RTL; 0 differences in 64 random
       runs of 20000 cycles
     mutants 96.7 % (control 95 %), coverage lines 100 %, branches 95.5 %, faults 44 of 44
     drc: 862 rules, clean; lvs: 0 opens, 0 shorts; frozen: ports, pins, pin order, outline unchanged
   blr_125: SIGNOFF PASS, 30 passed
     power 50.80 mW, setup +0.356 ns (g_bank[3] A_DOUT[47] into its read register), hold +0.135 ns
     ir: VDD 0.507 %; the rest as blr

The clock tree's power by ``make power-split`` on these runs: 5.25 mW at 100 MHz and 6.54 mW at 125
MHz (1,029 cells). The worst paths of both levels, from the same runs, are in
``worst_paths_blr.rst`` and ``worst_paths_blr_125.rst`` (``make worst-paths`` with ``SIGNOFF_OUT``
at the clone's sign-off folder).

On the working tree's build of the same design (flow, constraints and scripts equal to d29cf9a's,
placement seed 1, eight threads), each script of ``make signoff-scripts`` was run as its own make
goal and passed: the scan shift, the four-state run, the equivalence proof of the final netlist,
the target measurement, the timing models and their negative test, the abstract and its routing
trial with their negative tests, the port arcs against release 1.3's with the stated shifts and
their negative test, the feed points and their negative test, the identity run and proofs against
release 1.2's RTL and their negative test, the reset start check and its negative test, the power
split's negative test, the static drop on both chip grids (0.507% VDD at 125 MHz's 50.8 mW on both)
and its negative test, the path groups' negative test, and the 1080p60 power at 125 MHz (48.83 mW).
The two power splits ran afterwards on the clone's whole sign-off folders.

Not run for release 1.4 in this record: ``make signoff`` itself from a clean clone of the commit
that holds the record (its record check included), ``signoff run --release`` for both levels, and
the hand-off checks in a clean clone. These declare the release and are open.
