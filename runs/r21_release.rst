R21: release 1.4, declaration run
=================================

Run R21 declares release 1.4 from one clean clone of commit 7920404, the commit that holds the
record of run R20 (``runs/signoff.csv``). The clone had an empty HOME and no build folder, and a
``/var/cache`` script that is not kept in the repository ran, in this order and with the tools'
fixed thread counts:

1. ``make signoff``: the kit, synthesis, layout and hand-off, release 1.3 rebuilt from ec4e6c1
   (184 s) for the frozen check and the port-arc reference, the whole ``signoff run`` of
   ``signoff/blr.toml`` and then of ``signoff/blr_125.toml`` on the same build files, each with its
   record check against the committed ``runs/signoff.csv``, and then ``make signoff-scripts``.
   8,384 s wall, exit 0.
2. ``signoff run signoff/blr.toml --release`` on the same build files, its own ``--out``.
   1,370 s, exit 0: SIGNOFF PASS, 31 passed; not applicable: lock, rebuilt, levels; record 18 of 18.
3. ``signoff run signoff/blr_125.toml --release`` on the same build files, its own ``--out``.
   1,304 s, exit 0: SIGNOFF PASS, 31 passed; not applicable: lock, rebuilt, levels; record 18 of
   18.

In both release runs DRC passed without the kit's extra rule decks, with the command's note that
they are not run for a release of over 10,000 cells (777 s of DRC for blr, 825 s for blr_125); the whole sign-offs of
step 1 ran them and passed (2,832 s and 2,921 s).

The whole sign-offs of step 1 (``build/signoff/<level>/report.json`` of the clone):

.. code-block:: text

   blr: SIGNOFF PASS, 31 passed; not applicable: lock, rebuilt, levels
     record: 18 of 18 figures equal runs/signoff.csv (run R20's)
     power 40.69 mW (goal at most 43.0), setup +2.356 ns, hold +0.135 ns at the fast corner
     shift mode: setup +18.911 ns, hold +0.135 ns
     clk mean arrival 1.590 / 1.030 / 0.712 ns, reg_clk 1.658 / 1.033 / 0.700 ns (slow / typical
       / fast); port_skew 0.108 ns, clock_skew 0.208 ns
     ir: VDD 0.410 % (4.92 mV at clkbuf_0_clk); drc: 0 violations, 2,832 s
     mutants 96.7 % (control 95 %), lines 100 %, branches 95.5 %
   blr_125: SIGNOFF PASS, 31 passed; not applicable: lock, rebuilt, levels
     record: 18 of 18 figures equal runs/signoff.csv (run R20's)
     power 50.80 mW, setup +0.356 ns, hold +0.135 ns
     ir: VDD 0.507 % (6.08 mV at clkbuf_0_clk); drc: 0 violations, 2,921 s

Lock is not applicable in a clone that has no locked copies beside it, and rebuilt and levels
list no views. The record check passing means that the clean clone of 7920404 reproduced run R20's
figures (made on an earlier commit of the same design files) exactly.

``make signoff-scripts`` in step 1 (the clone's log), each passing:

* the scan shift of the final netlist: 8 chains, 600 shifts, every scan_out after exactly its chain
  length; the four-state run of the RTL and of the final netlist: 1,253 cycles, 128 pixels, no
  unknown control output;
* the equivalence proof of the final netlist against the RTL (162 s), the withdrawn-macro check of
  19 files, the floorplan check and the target measurement;
* the timing models of each corner against flat timing at 100 and 125 MHz, and their negative test;
* the abstract against the final DEF and its negative test; the abstract's routing trial in a
  scratch top (205 of 205 pins connected, no violation left, 363 VDD and 330 VSS crossings fed) and
  its negative test;
* the port arcs against release 1.3's models: every arc beyond 50 ps lies in a stated group
  (658 of 716 at slow, 534 at typical, 432 at fast), as ``doc/port_arc_shifts.rst`` states; and
  their negative test (shifted clk arcs, understated shifts, shifts stated from release 1.1);
* the feed points (693 points equal ``signoff/blr_power.toml``) and their negative test;
* the identity run and proofs against release 1.2's RTL and their negative test; the reset start
  check and its negative test;
* the power split of each level (clock tree 1,029 cells, 5.251 mW at 100 MHz and 6.543 mW at
  125 MHz) and its negative test; the static drop on the assumed chip grid and with its straps at
  twice the pitch (0.507 % VDD on both at 50.80 mW) and its negative test; the path groups' negative
  test; and the 1080p60 power at 125 MHz, 48.834 mW.

``make handoff`` ran inside step 1 (``make signoff`` depends on it), and its checks are the timing
model, abstract, abstract trial, port-arc and feed-point checks above.
