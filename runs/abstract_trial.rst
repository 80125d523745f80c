Routing trial of the LEF abstract
=================================

The hand-off abstract of ``blr`` covers the whole die with one obstruction on each layer from
Metal1 to TopMetal1, so every signal pin lies under an obstruction of its own layer. This trial
placed the abstract in a scratch top and routed a wire to each of its 205 signal pins, to see
whether a chip-level router can reach them.

What was run
------------

``make abstract-trial`` with ``flow/abstract_trial.tcl`` of commit e96cc6a, on the hand-off LEF
of the R9 layout that release 1.0 carries (``build/blr/handoff/blr.lef``, SHA-256 beginning
eecfabed19afd94b). The router ran with four threads and took under a second.

The scratch top is 3,703.2 x 1,963.2 um. The block (3,300 x 1,560 um) is placed FIXED in R0
at (201.6, 201.6), which keeps its pins on the top's Metal2 and Metal3 tracks. Each signal pin
gets a port of the top on the nearest edge of the top's die, on the pin's own layer and at the
same position along the edge, so its wire crosses the 201.6 um margin. Signals may use Metal2
to TopMetal2. The top's supply grid has TopMetal2 straps 10 um wide, with VDD at y = 40 + 150k um
and VSS at y = 115 + 150k um in block coordinates as the integration notes assume, and a grid
for the block that places TopVia2 where a strap crosses a TopMetal1 supply pin of its net.

A second run used OpenROAD's router (26Q2), with the same script and four threads::

    make abstract-trial ABSTRACT_TRIAL_ROUTER='openroad -exit -no_init -no_splash -threads 4' \
      ABSTRACT_TRIAL_OUT=build/abstract_trial/blr_openroad

Each run writes ``summary.rpt``, ``pins.rpt`` (one line per pin), the router's ``drc.rpt``, its
warnings and errors in ``messages.rpt``, the routed DEF and the log to
``build/abstract_trial/NAME/``. A pin counts as connected when one piece of its net's wire
touches both the port and the block pin and the router left no violation on the net.

Result on the release 1.0 abstract
----------------------------------

Both routers reached every pin. From the summary of the router's run::

    pins       205 signal pins, 205 connected, 0 failed
    violations 0 left by the detailed router
    VDD        11 straps, 363 crossings with the block's pins, 363 fed
    VSS        10 straps, 330 crossings with the block's pins, 330 fed
    result     PASS

Every wire enters the block only inside its own pin, on the pin's layer, straight from the
block's edge: 110 pins on Metal3 on the west and east edges and 95 on Metal2 on the south edge.
The router ran its wires 0.52 to 0.58 um into the 0.72 um pins, and OpenROAD's router stopped
0.1 um in. No signal wire or via of the top lies anywhere else over the block. Both routers
treated a pin's overlap with its own block's obstruction as part of the pin. They can enter it
only on its own layer from outside the block, because every layer above and below is covered
there, and OpenROAD's pin access found 820 access points, all planar and none by a via. The
supply crossings are those of the integration notes (363 for VDD, 330 for VSS), and every one
holds a via.

The router added antenna jumpers on 85 of the 205 wires, and OpenROAD's router none. Among the
85 are the wires to reg_wdata[11] to [31], 21 inputs that carry no gate area in the abstract
because no cell inside the block loads them.

The obstruction is honoured away from the pins. The bad abstract of ``tests/cases/abstract_bad``
with m_axis_tvalid moved 20 um inside the die, which ``make test-abstract-trial`` builds, could
not be reached through it:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router
     - Pins connected
     - Violations
     - Router's message at the failing pin
   * - release 1.0
     - the router
     - 205 of 205
     - 0
     -
   * - release 1.0
     - OpenROAD 26Q2
     - 205 of 205
     - 0
     -
   * - m_axis_tvalid 20 um inside
     - the router
     - 204 of 205
     - 9
     - 9 shorts with the block on Metal3, Metal4, Metal5 and TopMetal1
   * - m_axis_tvalid 20 um inside
     - OpenROAD 26Q2
     - none, routing stopped
     - not counted
     - ``[ERROR DRT-0073] No access point for u_blr/m_axis_tvalid (blr).``

The router routed through the obstruction and reported the shorts. OpenROAD's router found no
access point and stopped.

Result on the release 1.1 abstract
----------------------------------

The same trial on the abstract of the ECO database (``make abstract-trial
ABSTRACT=build/eco1/handoff/blr.lef``, which ``make eco1-signoff-scripts`` runs), at commit
039771b with the router::

    abstract   build/eco1/handoff/blr.lef
    pins       205 signal pins, 205 connected, 0 failed
    violations 0 left by the detailed router
    VDD        11 straps, 363 crossings with the block's pins, 363 fed
    VSS        10 straps, 330 crossings with the block's pins, 330 fed
    result     PASS

The ECO changed no pin, and its abstract is byte for byte release 1.0's (SHA-256 beginning
eecfabed19afd94b in both hand-off manifests of run R12).

What changed
------------

The abstract was not changed. Its pins are all on the die edge, and the routers reach them
through the full-die obstructions, so the cut-back around each pin was not needed and was not
made. ``flow/abstract.tcl`` and ``scripts/check_abstract.tcl`` are as they were. The trial is
now a kept check: ``make signoff-scripts`` runs ``make abstract-trial`` and
``make test-abstract-trial``, and the latter passes only when the trial fails at m_axis_tvalid
alone.

What was not tried
------------------

* No router of another family. Both routers read OpenROAD's commands and write the same report,
  so a chip router that treats an obstruction over a pin as a short was not tried.
* No access from above a pin or along the edge. The obstructions leave a pin no way in but
  straight from outside the die on its own layer, so a pin whose outside is taken (by an abutted
  block, or by other wires) cannot be reached. The west pins meet the warp engine by abutment,
  and that join was not modelled.
* No DRC or LVS of the top's wires against the block's GDS. The top was checked by the routers
  alone.
* No timing, since the top has no cells.
