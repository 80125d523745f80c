===============================
Ponderosa-BLR integration notes
===============================

The block ``blr`` renders motion and defocus blur on one vertical strip of a
1080p60 picture, and the chip carries eight instances of it, four strips for
each of two channels. It is one flat hardened level in IHP SG13G2 with eight
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs and about 33,000 standard cells, on one
1.2 V supply. Pixels enter on the west edge from the warp engine, which abuts
the block, and leave on the east edge towards the compositor, which is across
a channel. The register port, the clocks, the resets and the test ports enter
from the south. The ports and registers are specified in the interface
specification, and the timing and structure behind them in the specification.

Release 1.4
===========

Release 1.4 is release 1.3's block laid out again with a clock structure that the flow builds. The
netlist's logic, the function at the ports, the footprint, the supply pins and the feed points are
release 1.3's (and so release 1.2's), and it is signed off as the levels blr (clk 10 ns) and blr_125
(clk 8.0 ns) on the same netlist, DEF and GDS, as release 1.3 was. The chip's grid and floorplan need
no change.

The figures come from the sign-off runs of run R20 (``runs/r20_release.rst``), which the
declaration run R21 (``runs/r21_release.rst``) reproduced from a clean clone of commit 7920404.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 100 MHz (blr)
     - 125 MHz (blr_125)
   * - Setup slack, slow corner, func
     - +2.356 ns
     - +0.356 ns
   * - Hold slack, fast corner, func
     - +0.135 ns
     - +0.135 ns
   * - Power, workload run (1,481-cycle lines), typical corner
     - 40.69 mW, 325.5 mW for eight
     - 50.80 mW, 406.4 mW for eight
   * - Power, 1080p60 lines, typical corner
     - not measured
     - 48.83 mW, 390.7 mW for eight
   * - Static IR drop, worst rail, assumed chip grid
     - 0.41%
     - 0.51% (the same with the chip's straps at twice the pitch)

What changes for the chip
-------------------------

* Clock arrival. The mean clk arrival at the registers is 1.590, 1.030 and 0.712 ns at the slow, typical and
  fast corners (release 1.3: 1.586, 1.023 and 0.699 ns), and reg_clk's 1.658, 1.033 and 0.700 ns (release 1.3:
  1.820, 1.133 and 0.770 ns): reg_clk now matches clk at the fast corner instead of arriving
  0.07 ns after it. The clk and reg_clk input pins drive one cell each, as before.
* SRAM clocks. The eight A_CLK pins get a branch of their own inside the block, 0.77 to 0.86 ns
  ahead of the read registers at the slow corner. It needs nothing from the chip.
* Port arcs: the largest shift of each port group and corner against release 1.3's models
  (positive: later output, or a larger setup or hold requirement at the port). The register port's
  arcs move earlier by up to 0.41 ns with reg_clk's earlier arrival, and single arcs of the pixel
  and scan ports by up to 0.55 ns with the new tree, its repair cells and placement. Re-time the chip
  with release 1.4's models.

.. include:: port_arc_shifts.rst

* Constraints: ``blr_func.sdc``, ``blr_125_func.sdc`` and ``blr_shift.sdc`` as in release 1.3.
* Power: see the table above; the clock tree takes 5.25 mW at 100 MHz (release 1.3: 5.97 mW).

Release 1.3
===========

Release 1.3 is one layout that the chip can clock at 100 MHz or at 125 MHz. It is signed off as
the level blr with clk at 10 ns and as the level blr_125 with clk at 8.0 ns, on the same
netlist, DEF and GDS. The function at the ports is release 1.2's cycle for cycle at either
frequency, counted in clk cycles: the latency stays seven line periods plus 46 cycles and the
output one pixel every 3 cycles. The footprint, the supply pins and the feed points are release
1.2's.

Grades
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 100 MHz (blr)
     - 125 MHz (blr_125)
   * - clk period
     - 10.0 ns
     - 8.0 ns
   * - Shortest input line period (3W cycles)
     - 1,440 cycles, 14.40 us
     - 1,440 cycles, 11.52 us
   * - 1080p60 line (14.81 us)
     - 1,481.48 cycles
     - 1,851.85 cycles
   * - Setup slack, slow corner, func
     - +2.294 ns
     - +0.294 ns
   * - Hold slack, fast corner, func
     - +0.120 ns
     - +0.120 ns
   * - Power, workload run (1,481-cycle lines), typical corner
     - 41.41 mW
     - 51.69 mW
   * - Power, 1080p60 lines (1,851 and 1,852 cycles), typical corner
     - not measured
     - 49.90 mW, whole run of the case (two 16-line frames), 399.2 mW for eight
   * - Power of eight instances, workload run
     - 331.3 mW
     - 413.5 mW
   * - Static IR drop, worst rail, assumed chip grid
     - 0.12%
     - 0.15% (0.16% with the chip's straps at twice the pitch)

The workload run at 8.0 ns keeps its lines of 1,481 and 1,482 cycles, which carries more pixels
a second than 1080p60 does at 125 MHz, so it is the upper figure. At 125 MHz a 1080p60 line is
1,851 or 1,852 cycles and the block idles about a fifth of each line, which the 1080p60 figure
shows. The register port runs on reg_clk at 20 ns in both grades, and its share of the power does
not scale with clk.

Register port timing
--------------------

The number of reg_clk cycles that an access takes depends on the clk period
(``doc/interface.rst``, Timing against the clk period):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Interval, reg_clk cycles
     - 100 MHz
     - 125 MHz
   * - Starting edge to reg_ack
     - 4 or 5
     - 3 or 4
   * - reg_ack to the next starting edge, earliest
     - 4 or 5
     - 3 or 4
   * - Reset port rising to that request's reg_ack
     - 9 to 11
     - 8 to 10

Software that waits for reg_ack is unaffected. Software that counts a fixed number of reg_clk
cycles must allow the longer figure of the grade it runs at.

What changes for the chip
-------------------------

* Constraints: the hand-off folder holds ``blr_func.sdc`` (clk 10.0 ns) and ``blr_125_func.sdc``
  (clk 8.0 ns), which differ in the period and in the three set_max_delay bounds of one clk
  period, and ``blr_shift.sdc``. The timing models are one set, since the port arcs do not depend
  on the period.
* Port arcs: every port group moved by more than 50 ps against release 1.2's models, so re-time
  the chip with release 1.3's. reg_clk is delayed inside the block to clk's arrival (the mean
  reg_clk arrival at the port registers is 1.820 ns at the slow corner, against 0.468 ns in
  release 1.2), which moves the register port's arcs by 1.5 to 1.7 ns. The mean clk arrival at
  the port registers is 1.586, 1.023 and 0.699 ns at the slow, typical and fast corners (release
  1.2: 1.570, 1.009 and 0.695 ns), but single arcs of the pixel ports moved by up to 1.3 ns with
  the tree and the input stage's new line logic. The largest shift of each port group and corner
  is stated in ``doc/port_arc_shifts.rst`` at commit ec4e6c1.

* SRAM clocks: the eight A_CLK pins are clocked 0.67 to 0.77 ns ahead of the registers at the
  slow corner. This is inside the block and needs nothing from the chip.
* The netlist, LEF pins, outline, supply pins and feed points are release 1.2's; the chip's grid
  and floorplan need no change.

Release 1.2
===========

Release 1.2 takes the block's power on the workload run from 48.07 mW to
41.50 mW at the typical corner, with the same function at the ports cycle
for cycle and the same footprint, so that the chip takes it without a change to
its netlist, floorplan or grid. The block was implemented again from RTL with
41 clock gates (25 new) and a bank that leaves its SRAM idle when it already
holds the word a tap asks for (see the specification, Clock gating).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change for the chip
   * - Power, workload run, typical corner
     - 48.07 mW
     - 41.50 mW
     - -6.57 mW per instance
   * - Power of eight instances
     - 384.6 mW
     - 332.0 mW
     - -52.6 mW
   * - Static IR drop, worst rail, assumed grid
     - 0.17%
     - 0.14%
     - none
   * - Ports, pins, pin order, outline
     - as release 1.0
     - equal to release 1.1 (sign-off frozen check); the LEF abstract differs
       only in the pins' antenna areas
     - new antenna figures for the chip's router
   * - Supply pins and feed points
     - 363 VDD, 330 VSS
     - equal to the committed list (``make check-feed-points``)
     - none
   * - Mean clk arrival at the port registers, slow, typical, fast
     - 1.546, 0.994, 0.678 ns
     - 1.570, 1.009, 0.695 ns
     - within 50 ps
   * - Mean reg_clk arrival at the port registers
     - 0.424, 0.266, 0.180 ns
     - 0.468, 0.295, 0.199 ns
     - within 50 ps
   * - Scan chains
     - 461 (0 to 2), 460 (3 to 7)
     - 472 (0 to 2), 471 (3 to 7)
     - longer shift, 3,771 scan flops

The Liberty models change. The mean clock arrival at the port registers stays
within 50 ps of release 1.1's at every corner, but each port's first or last
register, its repair buffers and its wire are placed anew, so single arcs move
by more, and the pixel ports' worst arcs moved as below (run R15). The outputs leave
0.14 to 0.21 ns later and the inputs need up to 0.28 ns more hold, so re-time
the chip with release 1.2's models, above all the warp engine's hold into the
block and the compositor's setup from it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Worst arc of the pixel ports (ns)
     - Corner
     - Release 1.1
     - Release 1.2
     - Change
   * - s_axis setup requirement
     - slow
     - 2.061
     - 2.673
     - +612 ps
   * - s_axis hold requirement
     - slow
     - 1.359
     - 1.635
     - +277 ps
   * - m_axis clock to output, latest
     - slow
     - 4.032
     - 4.199
     - +167 ps
   * - m_axis clock to output, earliest
     - slow
     - 3.595
     - 3.800
     - +205 ps
   * - s_axis setup requirement
     - typical
     - 1.317
     - 1.684
     - +367 ps
   * - s_axis hold requirement
     - typical
     - 0.944
     - 1.143
     - +199 ps
   * - m_axis clock to output, latest
     - typical
     - 2.607
     - 2.755
     - +148 ps
   * - m_axis clock to output, earliest
     - typical
     - 2.290
     - 2.461
     - +171 ps
   * - s_axis setup requirement
     - fast
     - 0.871
     - 1.093
     - +222 ps
   * - s_axis hold requirement
     - fast
     - 0.694
     - 0.850
     - +156 ps
   * - m_axis clock to output, latest
     - fast
     - 1.747
     - 1.887
     - +140 ps
   * - m_axis clock to output, earliest
     - fast
     - 1.564
     - 1.714
     - +149 ps

The port groups of release 1.2 moved by up to 675 ps against release 1.1's
(run R15). ``doc/port_arc_shifts.rst`` now holds release 1.3's shifts against
release 1.2, and ``make check-port-arcs`` fails when a shift grows beyond what
it states.

The port budgets of the table under Port timing are unchanged and met in both
modes. The hand-off views of release 1.2 are built by ``make handoff`` from its
own routed database. Releases 1.0 and 1.1 are rebuilt with ``make release-1.0``
and ``make release-1.1`` (see the README).

Release 1.1
===========

Release 1.1 adds the read-only register FRAME_DROPS at 0x07, which gives the
taps dropped over the last closed output frame and a frame number (interface
specification, FRAME_DROPS). Release 1.0 reads 0 at that address. The change
was made as a functional ECO on the routed block of release 1.0, so the two
releases differ only inside the register file:

* Ports, pins, pin order, outline, supplies and power grid are unchanged, and
  no cell of release 1.0 moved. The LEF abstract is the same file as release
  1.0's, byte for byte.
* 63 scan flops with reset and 327 other cells were added near the register
  file, on eight new clock leaves below one new branch of the clk tree.
* The scan chains are longer: chains 0 to 2 have 461 flops, chains 3 to 7
  have 460 (see Clocks, resets and test).
* The timing views, netlist, SPEF and GDS of release 1.1 come from the ECO
  database. ``make release-1.1`` rebuilds them from the release's commit into
  ``build/releases/1.1/build/eco1/handoff/``.

Hand-off views
==============

``make handoff`` builds the views below into ``build/blr/handoff/``. They are
build products and are not kept in the repository, so the target rebuilds
every one of them from a clean checkout with the installed tools and the IHP
SG13G2 kit in ``$PDK_ROOT``.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - View
     - Content
     - Corners or modes
   * - GDS
     - Layout of the routed block
     -
   * - LEF abstract
     - Outline, signal pins, supply pins on TopMetal1, obstructions
     -
   * - Liberty
     - Timing model of the block
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
     -
   * - SPEF
     - Parasitics of the routed block
     - slow, typical, fast
   * - SDC
     - Constraints of the block
     - func, shift
   * - Pin order
     - Every pin with its edge, layer and position
     -
   * - Rebank record
     - The eight 1024x64 macros that replace the withdrawn 2048x64 shape,
       their placement and the fetch-path slack
     -

The SRAM has its fast view at 1.32 V and -55 C only, so the block's fast
corner pairs it with the cells at -40 C. The kit has one extraction rule set,
and the slow and fast SPEF scale its capacitance by 1.12 and 0.88.

``make handoff`` also writes ``MANIFEST.rst`` beside the views. It lists each
file with its view, its corner or mode and a checksum, and names the commit
that the views were built from, marked when the work tree had uncommitted
changes to tracked files.

Two checks of ``make signoff`` compare the views with the routed block.
``make check-timing-model`` times each corner's Liberty model inside the
functional constraints and compares every port's setup, hold and earliest and
latest clock-to-output with flat timing of the routed netlist and that corner's
SPEF, at both grades. A difference over 50 ps fails, and the reports are in
``build/blr/reports/timing_model_<level>_<corner>.rpt``. The worst differences
are given in the release's run record. ``make check-abstract`` compares every pin of the
LEF abstract with the routed DEF (layer, edge and position within 0.01 um),
checks that obstructions and pins cover the whole die on Metal1 to TopMetal1,
and fails on any shape on TopMetal2. ``make abstract-trial`` routes a scratch
top to every signal pin of the abstract and fails on any pin that the router
does not reach.

The model's setup arcs of rst_n and reg_rst_n include the capture clock
latency, as every other setup arc does. Their ``set_max_delay 10.0
-ignore_clock_latency`` bound therefore reads the model looser than flat
timing by that latency, about 1.4 ns against clk and 0.4 ns against reg_clk at
the slow corner. Both bounds hold by more than 6 ns in flat timing, but if you
tighten them at the chip, time them on the block's netlist and SPEF.

Outline and pins
================

The die is 3,300 x 1,560 um with the core 10 um inside it on every side
(3,280 x 1,540 um). The eight macros stand in two rows of four along the north
and south core edges, and the standard cells fill the 865 um channel between
them. No pin is on the north edge.

The positions below are those of the routed layout of run R9, measured from the
die's lower left corner. Every signal pin is a 0.20 x 0.72 um rectangle at the
die edge, on Metal3 on the west and east edges and on Metal2 on the south edge.
The pitch is at least 0.84 um on the west and east edges and 0.96 um on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 46

   * - Ports
     - Edge
     - Position (um)
     - Order
   * - s_axis_tdata[0] to [63], s_axis_tuser, s_axis_tlast, s_axis_tvalid
     - west
     - y 744.66 to 800.10
     - in this order from south to north
   * - m_axis_tdata[0] to [39], m_axis_tuser, m_axis_tlast, m_axis_tvalid
     - east
     - y 891.66 to 926.94
     - in this order from south to north
   * - clk, rst_n, reg_clk, reg_rst_n, reg_req, reg_write, reg_addr[0] to [5],
       reg_wdata[0] to [31], reg_ack, reg_rdata[0] to [31], scan_en, test_mode,
       scan_in[0] to [7], scan_out[0] to [7]
     - south
     - x 1,600.80 to 1,691.04
     - in this order from west to east

The pixel pins are placed within 150 um of mid-height (y = 780 um). The 95
south pins enter through the 119.84 um gap between banks 5 and 6, 10 um clear
of each macro. The floorplan script places every group in the order of the
table, so the order is fixed from run to run, and the pin-order file of the
hand-off gives the exact positions.

Signals use Metal1 to TopMetal1 inside the block, and the supply grid uses
Metal1, Metal5 and TopMetal1. TopMetal2 is left free over the whole block for
the chip's supply straps and signals.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Use
   * - clk
     - 10 ns (100 MHz) or 8.0 ns (125 MHz)
     - 300 ps, 50 ps
     - Everything except the register port front end
   * - reg_clk
     - 20 ns (50 MHz)
     - 600 ps, 50 ps
     - Register port front end, about 80 flops
   * - both, shift
     - 40 ns (25 MHz)
     - 300 ps, 50 ps
     - Scan shift, clk and reg_clk from one tester edge

clk and reg_clk are asynchronous to each other in the functional mode, and the
chip needs no timing between them. The block carries its own crossings through
two-flop synchronizers. Setup is timed at the slow corner and hold at the
slow and fast corners, with 5% derate for on-chip variation.

Each domain has an active-low reset, ``rst_n`` for clk and ``reg_rst_n`` for
reg_clk. Each is asserted asynchronously and released through a two-flop
reset synchronizer in its own domain, and the interface specification gives
what a reset of either domain alone does. In the functional mode each reset
pin is bounded to one clk period (10 ns or 8.0 ns) to its synchronizers and
has no hold check. The block
takes no pixel while rst_n is low or in the first four cycles after it rises,
so the warp engine must not start a frame in that window. With test_mode high
the synchronizers are bypassed, and the reset pins drive the flops directly.

Every flop is a scan flop. The eight chains run from scan_in[7:0] to
scan_out[7:0] and are stitched in the layout after global placement, so only
the final netlist holds them. The RTL ties scan_out low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops each
     - Notes
   * - 0 to 3
     - 453 (release 1.0); 461 for 0 to 2 and 460 for 3 (release 1.1); 472 for
       0 to 2 and 471 for 3 (release 1.2)
     - Chain 3 starts with the reg_clk flops, followed by the lockup latch
       ``scan_lockup_3`` (sg13g2_dllrq_1 on reg_clk) and then clk flops
   * - 4 to 7
     - 452 (release 1.0); 460 (release 1.1); 471 (release 1.2)
     -

The chain lengths and order are in ``build/blr/layout/scan_chains.txt``.
Release 1.2 has 3,771 scan flops, 88 more than release 1.1: the held address
and flag of each bank. Every
chain ends on a flop with a reset, never on a synchronizer. To shift, you hold
scan_en and test_mode high, hold rst_n and reg_rst_n high, and clock clk and
reg_clk together at 25 MHz from the same tester edge; data on scan_in is
sampled on the rising edge and scan_out changes after it. The clock gates take
their test enable from scan_en, and the SRAMs are idle while scan_en is high.
The shift is simulated through every chain on the final netlist by
``make scan-shift``.

The two modes have these timing exceptions, each with its reason in the SDC:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Exception
     - Reason
   * - func
     - scan_en and test_mode held at 0 by case analysis
     - Scan is off in normal operation
   * - func
     - rst_n and reg_rst_n: 10 ns maximum delay to their synchronizers, no
       hold check
     - Asynchronous assertion, synchronous release in each domain
   * - func
     - reg_clk to clk and clk to reg_clk: 10 ns maximum delay, no hold check
     - Register port handshake through two-flop synchronizers, with its
       data held stable while the request or acknowledge level is high
   * - shift
     - scan_en and test_mode held at 1 by case analysis
     - Shift with the reset synchronizers bypassed

Port timing
===========

The budgets below are counted from the mean arrival of the clock at the
block's registers, not from the clock pin. The minimum delay is 0 ns on every
port, every input is driven by sg13g2_buf_4, and every output other than
m_axis_* drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 10 12 14 32

   * - Ports
     - Mode
     - Clock
     - Budget
     - Reason
   * - s_axis_*
     - func
     - clk
     - 4.0 ns input delay
     - The warp engine abuts
   * - m_axis_*
     - func
     - clk
     - 5.0 ns output delay, 50 fF
     - The compositor is across a channel
   * - reg_req, reg_write, reg_addr, reg_wdata
     - func
     - reg_clk
     - 9.0 ns input delay
     - Captured in reg_clk flops
   * - reg_ack, reg_rdata
     - func
     - reg_clk
     - 9.0 ns output delay
     - Driven from reg_clk flops
   * - scan_in, scan_out
     - func
     - clk
     - 2.0 ns
     - No data in this mode
   * - rst_n, reg_rst_n
     - func
     -
     - 10 ns to the reset synchronizers
     - Asynchronous
   * - every port
     - shift
     - clk or reg_clk
     - 10 ns in and out
     - Tester timing

Neither pixel port has TREADY. The warp engine must deliver the pixels of a
line exactly every second cycle, and the compositor must take every beat.
Output pixels of a line come exactly 3 cycles apart, and m_axis_tdata,
m_axis_tuser and m_axis_tlast are 0 whenever m_axis_tvalid is low.

Output pixel x of line y is on the east port in cycle T(y + 7) + 46 + 3x,
where T(n) is the cycle of the first pixel of input line n at the west port.
The first output pixel of line y therefore leaves seven line periods plus 46
cycles after the first input pixel of line y, identical on every line and
every kernel shape. For the last seven lines of a frame the block
starts from the measured span of the frame's last seven lines, so they keep
the same latency. The compositor must set its key delay line to exactly this
latency.

Power
=====

The block has one supply, VDD at 1.2 V nominal, and ground VSS. The SRAMs'
VDD! and VDDARRAY! are joined to VDD and VSS! to VSS inside the block, so the
chip sees two supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Layer
     - Direction
     - Width
     - Pitch and position
   * - Metal1
     - horizontal
     - 0.44 um
     - Followpin rails of the 3.78 um cell rows
   * - Metal5
     - horizontal
     - 2.6 um
     - 52.92 um for each net, VDD and VSS 26.46 um apart, over the whole
       core and across the SRAMs' Metal4 supply pins
   * - TopMetal1
     - vertical
     - 5.0 um
     - 100 um for each net, VSS at x = 30.08 + 100k um and VDD at
       x = 80.08 + 100k um (k = 0 to 32), the full height of the die

The TopMetal1 straps are the block's supply pins. The chip's TopMetal2 straps
must cross them and feed them through vias at the crossings.

The block's IR-drop analysis assumes a chip grid of horizontal TopMetal2
straps 10 um wide, with VDD and VSS alternating every 75 um, so each net
repeats every 150 um. VDD is centred at y = 40 + 150k um and VSS at
y = 115 + 150k um from the die's lower edge. The block is fed only where one
of these straps crosses a TopMetal1 strap of the same net.

.. list-table::
   :header-rows: 1
   :widths: 10 35 35 20

   * - Net
     - TopMetal2 straps, y (um)
     - TopMetal1 straps, x (um)
     - Feed points
   * - VDD
     - 40, 190, ... 1,540 (11)
     - 80.08, 180.08, ... 3,280.08 (33)
     - 363
   * - VSS
     - 115, 265, ... 1,465 (10)
     - 30.08, 130.08, ... 3,230.08 (33)
     - 330

The specification's limit of 3% static IR drop per rail (36 mV at 1.2 V)
applies to the block's own grid, from these feed points down to the cells and
the SRAM pins. The drop in the chip's grid above the feed points comes on top
of it, because the drops of the levels add, so the chip must budget its own
share from the rest of the supply tolerance. A chip grid that contains these
crossings and adds others can only lower the block's drop. Any other grid
needs the block's analysis to be repeated with its feed points.

The table below gives the block's static drop on the routed layout of run R9
(commit 7cff4ce), at the workload's power of 47.7 mW at the typical corner. It is
given for the assumed chip grid and for a grid at twice its pitch, in which
only every other TopMetal2 strap of each net is present (VDD at
y = 40 + 300k um and VSS at y = 115 + 300k um). The 3% limit is judged on the
assumed grid. The second row is there so that you can plan a coarser
TopMetal2 grid, and it is not a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - Chip grid
     - Feed points, VDD and VSS
     - VDD drop
     - VSS drop
     - Produced by
   * - Assumed, 150 um per net
     - 363, 330
     - 1.69 mV (0.141%)
     - 1.88 mV (0.157%)
     - ``make ir-sensitivity``, with ``signoff/blr.toml``
   * - Twice the pitch, 300 um per net
     - 198, 165
     - 1.77 mV (0.148%)
     - 1.92 mV (0.160%)
     - ``make ir-sensitivity``, with ``signoff/blr_125_sparse_feed.toml``

Release 1.2's static drop on the assumed grid, at its workload power of
41.50 mW, is 1.65 mV (0.138%) on VDD and 1.53 mV (0.127%) on VSS, by the
sign-off's IR check of run R15, with the worst point at a clk tree buffer. The
coarser grid was not analysed again for release 1.2; its figures above are
release 1.0's.

On both grids the worst point is at the root buffer of the clk tree, and
removing half of the chip's straps raises the drop there by less than 5%. The
target writes both figures to ``build/blr/reports/ir_sensitivity.rpt``. It
fails when the assumed grid exceeds the limit or when either figure is
missing. The feed points of the coarser grid come from
``scripts/power_sources.py --every 2``, and ``--every N`` keeps every Nth
strap of each net for a still coarser grid.

What the chip must provide
--------------------------

* TopMetal2 straps across the block's TopMetal1 straps, with vias at the
  crossings of each net, at the assumed pitch or closer.
* Metal and active fill for density over the block's area. The block holds
  filler cells in its rows but no density fill, and sign-off did not check
  density.
* The antenna rule on every wire that the chip routes to a block pin. The LEF
  abstract gives each pin's gate and diffusion area (ANTENNAGATEAREA,
  ANTENNADIFFAREA) and the metal already on it inside the block
  (ANTENNAPARTIALMETALAREA), so that the chip's router can count the whole net.

SRAMs
=====

The line buffer is eight RM_IHPSG13_1P_1024x64_c2_bm_bist macros (784.48 x
336.46 um), two lines of the 16-line buffer in each. Each macro is placed with
its pin edge facing the channel.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 10 15 15

   * - Bank
     - Instance
     - Row
     - Orient
     - x (um)
     - y (um)
   * - 0
     - g_bank[0].u_bank.u_sram.u_macro
     - north
     - R0
     - 10.08
     - 1213.335
   * - 1
     - g_bank[1].u_bank.u_sram.u_macro
     - north
     - R0
     - 841.44
     - 1213.335
   * - 2
     - g_bank[2].u_bank.u_sram.u_macro
     - north
     - R0
     - 1673.28
     - 1213.335
   * - 3
     - g_bank[3].u_bank.u_sram.u_macro
     - north
     - R0
     - 2505.12
     - 1213.335
   * - 4
     - g_bank[4].u_bank.u_sram.u_macro
     - south
     - MX
     - 10.08
     - 11.34
   * - 5
     - g_bank[5].u_bank.u_sram.u_macro
     - south
     - MX
     - 805.44
     - 11.34
   * - 6
     - g_bank[6].u_bank.u_sram.u_macro
     - south
     - MX
     - 1709.76
     - 11.34
   * - 7
     - g_bank[7].u_bank.u_sram.u_macro
     - south
     - MX
     - 2505.12
     - 11.34

The coordinates are the lower left corners of the placed macros. Every gap
between macros except the south pin gap is a placement blockage.

Each macro has A_DLY tied high, A_BM tied to all ones, and A_BIST_EN, A_BIST_CLK
and the other BIST inputs tied low. The macros are outside the scan chains,
and A_MEN is held low while scan_en is high, so scan shift never accesses a
macro. Memory BIST is not used.

The withdrawn RM_IHPSG13_1P_2048x64_c2_bm_bist is removed from the copy of the
kit views that the flow reads, so the flow never sees it.
``make check-withdrawn`` searches the synthesized netlist and every layout DEF
for its name and fails on any occurrence. The same check reads GDS, and the
hand-off GDS must pass it as well.

Status and open items
=====================

Release 1.2 is commit 650c25e (run R15, ``runs/r15_release.rst``). From a clean
checkout, ``make signoff`` ran the whole sign-off on the routed block in both modes at the slow,
typical and fast corners, with the frozen check against release 1.1's final DEF and the power
goal, and it ended SIGNOFF PASS with the record check passing. The project's own scripts, the
hand-off checks among them, passed on the same build, and ``signoff run signoff/blr.toml
--release`` ended SIGNOFF PASS. Worst slack: setup +1.575 ns at the slow corner, hold +0.120 ns
at the fast corner in the functional mode. Each corner's Liberty model matches flat timing
within 15.2 ps, and the abstract matches the routed DEF.

The block was released as 1.0 at commit 72e24a9 (run R10) and as 1.1 at commit b814256 (run
R12), each signed off by ``make signoff`` from a clean checkout against the limits and
testbench of its time. ``make release-1.0`` and ``make release-1.1`` rebuild them.

These limits of what sign-off showed stay open:

* Sign-off did not check metal or active density. The chip's fill must bring the block's area
  within the kit's density rules.
* The SRAMs are the kit's black boxes in DRC and LVS.
* 280 of 13,665 compare points of the equivalence check of release 1.2 rest on 20,000 random
  cycles, not on a proof. The project's own proof of the final netlist against the RTL passes
  with scan_en held at 0.
* Release 1.2's port arcs differ from release 1.1's as stated under Release 1.2, so the chip
  must be timed again with its models.
* Power comes from activity without cell delays, so glitch power is left out.
* The LEF abstract covers each layer from Metal1 to TopMetal1 with one obstruction over the
  whole die, pins included. In a scratch top, ``make abstract-trial`` routed a wire to all 205
  signal pins through it, each straight from the block's edge on the pin's own layer, and
  TopMetal2 straps on the assumed grid fed the supply pins at all 363 VDD and 330 VSS
  crossings, on both releases' abstracts. A pin can be reached only from outside the block on
  its own layer. A router that needs a via into a pin, or that reports an obstruction over a
  pin as a short, was not tried.

The rebank record (``blr_rebank.rst`` in the hand-off) gives each macro's instance, bank,
position and orientation, what each bank holds of every line slot, the bank map and why it
keeps a kernel's taps apart, the fetch-path slack of each stage, and the search that finds no
instance of the withdrawn shape in the netlist, DEF, GDS or any hand-off view. It is generated
by ``scripts/rebank_record.py`` from the RTL package, the routed DEF, the fetch path report and
the views it searches. The record of the release build is kept in ``runs/blr_rebank.rst``.
