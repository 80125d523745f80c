R8: whole sign-off of the routed block
======================================

Commit 9468281 (layout R7), ``make signoff``: the layout and hand-off views, then
``signoff run signoff/blr.toml --record`` (signoff 1.6d) with every check, both modes and
the slow, typical and fast corners, then the project's own scripts. The sign-off took 2,288 s,
most of it in DRC. The rebank record and the wording of its text were added afterwards
(7ab9831 and later); they change no view that sign-off reads, and the project's scripts were
run again on them.

Result::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS blr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner, from the sign-off's timing (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - +1.630
     - +0.375
     - +3.689
     - +0.228
     - +4.414
     - +0.124
   * - shift
     - +19.222
     - +0.393
     - +19.409
     - +0.229
     - +19.508
     - +0.124

Recorded figures (``runs/signoff.csv``): 33,232 cells at synthesis, cell area 577,101 um2,
wire length 2,861,440 um, power 47.25 mW on the workload's activity, 16,497 timed
endpoints, 10 exceptions covering 306 endpoints.

Static IR drop with the 363 VDD and 330 VSS feed points of the integration notes: worst
0.774 mV (0.06%) on VDD and 0.501 mV (0.04%) on VSS, against 3%.

The sign-off's notes that limit what it shows:

* equiv: compared with scan_en = 0 and without the scan outputs; 274 of 13,212 compare
  points rest on 20,000 random cycles, not on a proof.
* mutants: survivor 9, ``u_input.line_start`` without its reset. The strobe held through a
  reset reaches the line timer in the first cycle after it, with the line index at 0; there
  it writes only the start time of line 0, which the frame's real first line overwrites
  before any use. No port shows it, so the survivor stays listed.
* drc: density was not checked, and the SRAMs are black boxes in DRC and LVS.
* power: activity from a run without cell delays, so glitch power is left out.
* crossings: the shift mode was not searched; ``rst_n`` is listed with a reason and not
  verified.

The project's own scripts on the same build (``make signoff-scripts``): scan shift through
eight chains (453, 453, 453, 453, 452, 452, 452, 452 flops), four-state run on the RTL and the
final netlist with no unknown control output after reset, withdrawn-macro search on 17 files
(netlist, DEF, GDS and every hand-off view), floorplan check on the routed DEF, and the
target measurements: all passed. The proof of the final netlist against the RTL, with scan_en
held at 0, was added to these scripts after this run and passed on the same build (135 s).

After this run the outline fixed at RTL freeze joined the sign-off configuration as a goal
(``die_area_um2`` between 5,147,000 and 5,149,000 um2); a partial run of placement, bench and
goals on the same build passed it (7 of 7 goals).

Repeatability: ``make layout handoff`` in a clean clone at commit 73a4a53, with an empty HOME,
rebuilt the layout in 97 s to a final netlist identical byte for byte to the one signed off,
with the same final timing summary and fetch path report.
