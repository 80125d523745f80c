===============================
Ponderosa-BLR integration notes
===============================

The block ``blr`` renders motion and defocus blur on one vertical strip of a
1080p60 picture, and the chip carries eight instances of it, four strips for
each of two channels. It is one flat hardened level in IHP SG13G2 with eight
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs and about 35,000 standard cells, on one
1.2 V supply. Pixels enter on the west edge from the warp engine, which abuts
the block, and leave on the east edge towards the compositor, which is across
a channel. The register port, the clocks, the resets and the test ports enter
from the south. The ports and registers are specified in the interface
specification, and the timing and structure behind them in the specification.

These notes describe release 1.4, the design of commit d29cf9a, which is the
release for tape-out. Its figures come from the sign-off runs of run R20,
which the declaration run R21 reproduced from a clean clone, and the rows that
the sign-off does not record come from run R22, which rebuilt the release with
``make release-1.4`` (the run records are in ``runs/``). This tree holds
release 1.4's block with four repairs, laid out anew with spare cells and
signed off at both grades in run R24, but not yet declared as a release. What
it changes for the chip is under Changes by release at the end, with its
figures. Release 1.5, release 1.4's layout with spare cells (run R23), was not
declared and is superseded by it.

Grades
======

One layout is signed off twice: as the level blr with clk at 10 ns and as the
level blr_125 with clk at 8.0 ns, on the same netlist, DEF and GDS. The chip
can run the renderer's clock at either frequency without a change to its
netlist, floorplan or grid. The function at the ports is the same at both,
counted in clk cycles: the output is one pixel every 3 cycles, and the latency
is seven line periods plus 46 cycles.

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
   * - Setup slack, slow corner, func (R20, R21)
     - +2.356 ns
     - +0.356 ns
   * - Hold slack, fast corner, func (R20, R21)
     - +0.135 ns
     - +0.135 ns
   * - Power, workload run, typical corner (R20, R21)
     - 40.69 mW
     - 50.80 mW
   * - Static IR drop, worst rail, assumed chip grid (R20, R21)
     - 0.41%
     - 0.51%

The workload run at 8.0 ns keeps its lines of 1,481 and 1,482 cycles, which
carries more pixels a second than 1080p60 does at 125 MHz, so it is the upper
figure. At 125 MHz a 1080p60 line is 1,851 or 1,852 cycles and the block idles
about a fifth of each line (see Power). The register port runs on reg_clk at
20 ns in both grades.

Hand-off views
==============

``make handoff`` builds the views below into ``build/blr/handoff/``. They are
build products and are not kept in the repository, so the target rebuilds
every one of them from a clean checkout with the installed tools and the IHP
SG13G2 kit in ``$PDK_ROOT``. ``make release-1.4`` builds release 1.4's views
from its commit in ``build/releases/1.4/build/blr/handoff/``.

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
     - Timing model of the block, one set for both grades
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
     -
   * - SPEF
     - Parasitics of the routed block
     - slow, typical, fast
   * - SDC
     - Constraints of the block as the sign-off timed them: ``blr_func.sdc``
       (clk 10.0 ns), ``blr_125_func.sdc`` (clk 8.0 ns) and
       ``blr_shift.sdc``, each with its mode's case analysis on scan_en and
       test_mode
     - func at each grade, shift
   * - Pin order
     - Every pin with its edge, layer and position
     -
   * - Rebank record
     - The eight 1024x64 macros that replace the withdrawn 2048x64 shape,
       their placement and the fetch-path slack
     -

The SRAM has its fast view at 1.32 V and -55 C only, so the block's fast
corner pairs it with the cells at -40 C. The kit has one extraction rule set,
and the slow and fast SPEF scale its capacitance by 1.12 and 0.88. The two
functional SDC files differ in the period and in the three set_max_delay
bounds of one clk period. The timing models are one set, since the port arcs
do not depend on the period. Each SDC file is written by a session that reads
the final database and that mode's constraints alone, and ``make handoff``
checks each for its case analysis, clock periods and bounds
(``build/blr/reports/handoff_sdc.rpt``). Release 1.4's functional files, written
after the layout's own set-up, lack the case analysis (see Changes by
release).

``make handoff`` also writes ``MANIFEST.rst`` beside the views. It lists each
file with its view, its corner or mode and a checksum, and names the commit
that the views were built from, marked when the work tree had uncommitted
changes to tracked files. Run R22 lists the SHA-256 of release 1.4's final
DEF, netlist, SPEF and Liberty files, so that you can tell a rebuilt view from
the released one.

Outline, pins and feed points
=============================

The die is 3,300 x 1,560 um with the core 10 um inside it on every side
(3,280 x 1,540 um). The eight macros stand in two rows of four along the north
and south core edges, and the standard cells fill the 865 um channel between
them. No pin is on the north edge.

The positions below are those of release 1.4's routed layout (run R22),
measured from the die's lower left corner. The sign-off's frozen check holds
them equal to release 1.3's, and so to every release since 1.0. Every signal
pin is a 0.20 x 0.72 um rectangle at the die edge, on Metal3 on the west and
east edges and on Metal2 on the south edge. The pitch is at least 0.84 um on
the west and east edges and 0.96 um on the south edge.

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

The block has one supply, VDD at 1.2 V nominal, and ground VSS. The SRAMs'
VDD! and VDDARRAY! are joined to VDD and VSS! to VSS inside the block, so the
chip sees two supply pins. The block's grid:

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
must cross them and feed them through vias at the crossings. The feed points
are the crossings with the assumed chip grid (see IR drop and the chip grid):
363 on VDD and 330 on VSS, listed in ``signoff/blr_power.toml``.
``make check-feed-points`` holds the final layout's straps to that list, and
release 1.4's layout passed it (run R21).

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
     - Register port front end, about 60 flops
   * - both, shift
     - 40 ns (25 MHz)
     - 300 ps, 50 ps
     - Scan shift, clk and reg_clk from one tester edge

clk and reg_clk are asynchronous to each other in the functional mode, and the
chip needs no timing between them. The block carries its own crossings through
two-flop synchronizers. Setup is timed at the slow corner and hold at the
slow and fast corners, with 5% derate for on-chip variation.

Clock arrival
-------------

The clk and reg_clk pins each drive one cell. Inside the block, clk feeds a
tree of inverters to its registers and clock gates, and a branch of its own to
the eight SRAMs' A_CLK pins, which runs ahead of the registers so that the
SRAM read fits the clk period (specification, Clock structure and SRAM clock
skew). reg_clk passes a chain of buffers that brings its registers' mean
arrival to clk's at the fast corner, so that scan shift, in which both clocks
come from one tester edge, needs little hold padding between them
(specification, reg_clk match). The chip's port budgets count from these
mean arrivals, and the Liberty models carry them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arrival from the pin (ns)
     - slow
     - typical
     - fast
   * - clk, mean over its registers (R20, R21)
     - 1.590
     - 1.030
     - 0.712
   * - reg_clk, mean over its registers (R20, R21)
     - 1.658
     - 1.033
     - 0.700
   * - A_CLK of the eight SRAMs (R22, flow's extraction)
     - 0.769 to 0.811
     - 0.512 to 0.544
     - 0.366 to 0.390

At the slow corner the port registers of clk lie within 0.108 ns of their
mean, against the specification's 0.15 ns. The figures are the same at both
grades, since the layout is one.

Resets
------

Each domain has an active-low reset, ``rst_n`` for clk and ``reg_rst_n`` for
reg_clk. Each is asserted asynchronously and released through a two-flop
reset synchronizer in its own domain, and the interface specification gives
what a reset of either domain alone does. In the functional mode each reset
pin is bounded to one clk period (10 ns or 8.0 ns) to its synchronizers and
has no hold check. The block takes no pixel while rst_n is low or in the first
four cycles after it rises, so the warp engine must not start a frame in that
window. With test_mode high the synchronizers are bypassed, and the reset pins
drive the flops directly.

Scan
----

Every flop is a scan flop. The eight chains run from scan_in[7:0] to
scan_out[7:0] and are stitched in the layout after global placement, so only
the final netlist holds them. The RTL ties scan_out low. Release 1.4 has 3,771
scan flops (run R21):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops each
     - Notes
   * - 0 to 2
     - 472
     -
   * - 3
     - 471
     - Starts with the reg_clk flops, followed by the lockup latch
       ``scan_lockup_3`` (sg13g2_dllrq_1 on reg_clk) and then clk flops
   * - 4 to 7
     - 471
     -

The chain order is in ``build/blr/layout/scan_chains.txt``. Every chain ends
on a flop with a reset, never on a synchronizer. To shift, you hold scan_en
and test_mode high, hold rst_n and reg_rst_n high, and clock clk and reg_clk
together at 25 MHz from the same tester edge. Data on scan_in is sampled on
the rising edge and scan_out changes after it. The clock gates take their
test enable from scan_en, and the SRAMs are idle while scan_en is high. The
shift is simulated through every chain on the final netlist by
``make scan-shift``.

Timing exceptions
-----------------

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
     - rst_n and reg_rst_n: one clk period maximum delay to their
       synchronizers, no hold check
     - Asynchronous assertion, synchronous release in each domain
   * - func
     - reg_clk to clk and clk to reg_clk: one clk period maximum delay, no
       hold check
     - Register port handshake through two-flop synchronizers, with its
       data held stable while the request or acknowledge level is high
   * - shift
     - scan_en and test_mode held at 1 by case analysis
     - Shift with the reset synchronizers bypassed

Port timing
===========

The budgets below are counted from the mean arrival of the clock at the
block's registers (see Clock arrival), not from the clock pin. They are the
same at both grades, and release 1.4 meets them in both modes at both. The minimum delay is 0 ns on every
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
     - one clk period to the reset synchronizers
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
starts from the measured span of the frame's last seven lines, or from the
next frame's line starts when these come sooner, so they keep the same
latency. The compositor must set its key delay line to exactly this
latency.

Register port timing
--------------------

The register port's handshake crosses a two-flop synchronizer each way, so
the number of reg_clk cycles that an access takes depends on the clk period
(interface specification, Timing against the clk period):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Interval, reg_clk cycles
     - 100 MHz
     - 125 MHz
   * - Starting edge to reg_ack
     - 3 to 5
     - 3 or 4
   * - reg_ack to the next starting edge, earliest
     - 3 to 5
     - 3 or 4
   * - Reset port rising to that request's reg_ack
     - 8 to 11
     - 8 to 10

Software that waits for reg_ack works at either grade. Software that counts a
fixed number of reg_clk cycles must allow the longer figure of the grade it
runs at.

Port arcs and timing models
===========================

The Liberty models give each port's setup and hold requirement and its
earliest and latest clock-to-output, counted from the clock pin, so they
include the block's clock arrival. Time the chip with the models of the
release that it takes. Release 1.4's differ from release 1.3's by more than
50 ps in every port group, as stated under Changes by release. The repaired
design's differ from release 1.4's by the shifts that
``doc/port_arc_shifts.rst`` states, and ``make check-port-arcs`` fails when a
shift grows beyond that statement. Release 1.5's models equalled release
1.4's within 4.1 ps (run R23), which ``make check-port-arcs-1.4`` checks at
commit d114a2f.

``make check-timing-model`` times each corner's Liberty model inside the
functional constraints and compares every port's setup, hold and earliest and
latest clock-to-output with flat timing of the routed netlist and that
corner's SPEF, at both grades. A difference over 50 ps fails. Release 1.4's
models match flat timing within 9.4 ps at the slow corner (reg_write's hold),
4.1 ps at the typical and 3.0 ps at the fast corner, at both grades (run R22).
The reports are in
``build/blr/reports/timing_model_<level>_<corner>.rpt``. Each corner's model is
written in a session of its own, with that corner's views alone, so the fast
model carries the fast corner's delays.

The model's setup arcs of rst_n and reg_rst_n include the capture clock
latency, as every other setup arc does. Their ``set_max_delay``
``-ignore_clock_latency`` bound of one clk period therefore reads the model
looser than flat timing by that latency, about 1.6 ns against clk and 1.7 ns
against reg_clk at the slow corner. Both bounds are met in the sign-off's flat
timing at both grades, but if you tighten them at the chip, time them on the
block's netlist and SPEF.

Power
=====

Power is the sign-off's figure at the typical corner on the activity of the
workload run, a sustained run of the testbench with lines of 1,481 and 1,482
cycles. At 125 MHz the 1080p60 figure is the power on the ``lines_1080p60``
case, whose lines are 1,851 or 1,852 cycles. Activity comes from a simulation
without cell delays, so glitch power is left out of every figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power, typical corner
     - 100 MHz (blr)
     - 125 MHz (blr_125)
   * - One instance, workload run (R20, R21)
     - 40.69 mW
     - 50.80 mW
   * - Eight instances, workload run
     - 325.5 mW
     - 406.4 mW
   * - One instance, 1080p60 lines (R21)
     - not measured
     - 48.83 mW
   * - Eight instances, 1080p60 lines
     - 
     - 390.7 mW
   * - Of one instance, the clock tree (``make power-split``, R21)
     - 5.25 mW
     - 6.54 mW

The specification's goal of at most 43.0 mW at 100 MHz is met with 2.31 mW to
spare. Power at 125 MHz is about 1.25 times that at 100 MHz on the same
workload cycles, since only the register port's share on reg_clk stays.

One instance's power at 100 MHz by class of cell, from ``make power-split``
on the whole sign-off of blr in run R22 (equal to R20's 40.69 mW):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Class
     - Cells
     - Power at 100 MHz
   * - SRAM macros
     - 8
     - 17.80 mW
   * - Clock tree buffers and inverters
     - 1,029
     - 5.25 mW
   * - Clock gates
     - 41
     - 0.15 mW
   * - Flops on free-running clocks
     - 847
     - 3.79 mW
   * - Flops behind clock gates
     - 2,925
     - 7.30 mW
   * - Combinational logic
     - 29,014
     - 4.66 mW
   * - Timing repair buffers
     - 7,256
     - 1.67 mW
   * - Port buffers
     - 173
     - 0.07 mW
   * - Total
     - 
     - 40.69 mW

IR drop and the chip grid
=========================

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

Release 1.4's static drop at each grade's workload power, on the assumed grid
and on a grid at twice its pitch, in which only every other TopMetal2 strap of
each net is present (VDD at y = 40 + 300k um and VSS at y = 115 + 300k um). The
3% limit is judged on the assumed grid. The coarser grid's row is there so
that you can plan a coarser TopMetal2 grid, and it is not a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Grid and grade
     - Feed points, VDD and VSS
     - VDD drop
     - VSS drop
     - Run
   * - Assumed, 100 MHz, 40.69 mW
     - 363, 330
     - 4.92 mV (0.410%)
     - 2.90 mV (0.242%)
     - R20, R21: sign-off of blr
   * - Assumed, 125 MHz, 50.80 mW
     - 363, 330
     - 6.08 mV (0.507%)
     - 3.51 mV (0.293%)
     - R21, R22: ``make ir-sensitivity``
   * - Twice the pitch, 125 MHz, 50.80 mW
     - 198, 165
     - 6.08 mV (0.507%)
     - 3.51 mV (0.293%)
     - R22: ``make ir-sensitivity``

The worst VDD point is the clk root cell (clkbuf_0_clk), which stands beside
the clk pin in the south gap at about (1,606, 22) um, and the worst VSS point
an output buffer of the south pins at (1,697, 19) um. The coarser
grid keeps the straps nearest to both (VDD at y = 40 um, VSS at y = 115 um), so
it leaves both drops as they are. The target writes both
figures to ``build/blr/reports/ir_sensitivity.rpt`` and fails when the assumed
grid exceeds the limit or when either figure is missing. The feed points of
the coarser grid come from ``scripts/power_sources.py --every 2``, and
``--every N`` keeps every Nth strap of each net for a still coarser grid.

The LEF abstract
================

The abstract gives the outline, the 205 signal pins, the supply pins on
TopMetal1 and one obstruction over the whole die on each layer from Metal1 to
TopMetal1, pins included, with nothing on TopMetal2. A pin can therefore be
reached only from outside the die, on its own layer. ``make check-abstract``
compares every pin with the routed DEF (layer, edge and position within
0.01 um), checks that obstructions and pins cover the whole die on Metal1 to
TopMetal1, and fails on any shape on TopMetal2.

``make abstract-trial`` places the abstract in a scratch top, routes a wire to
every signal pin from outside the die and feeds the supply pins from
TopMetal2 straps on the assumed grid. On release 1.4's abstract it connected
205 of 205 pins with no violation left and fed 363 VDD and 330 VSS crossings
(run R21). Only routers that read OpenROAD's commands were tried
(``runs/abstract_trial.rst``). A router that needs a via into a pin, or that
reports an obstruction over a pin as a short, was not tried.

The abstract gives each pin's gate and diffusion area (ANTENNAGATEAREA,
ANTENNADIFFAREA) and the metal already on it inside the block
(ANTENNAPARTIALMETALAREA), so that the chip's router can count the whole net
against the antenna rule.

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

The rebank record (``blr_rebank.rst`` in the hand-off) gives each macro's
instance, bank, position and orientation, what each bank holds of every line
slot, the bank map and why it keeps a kernel's taps apart, the fetch-path
slack of each stage, and the search that finds no instance of the withdrawn
shape in the netlist, DEF, GDS or any hand-off view. It is generated by
``scripts/rebank_record.py`` from the RTL package, the routed DEF, the fetch
path report and the views it searches. The record kept in
``runs/blr_rebank.rst`` is release 1.0's.

Spare cells
===========

The repaired design carries 76 clusters of spare cells, as release 1.5 did, so
that a logic fix after tape-out needs new metal and via masks only. There are
75 clusters on a 15 x 5 grid over the channel and one in the south pin gap.
Every standard cell lies within 200.6 um (Manhattan) of a cluster's centre
(run R24). ``runs/spare_cells.png`` shows them, and
``build/blr/reports/spare_sites.rpt`` gives each cluster's grid point and
centre.

Each cluster holds two scan flops with reset (sg13g2_sdfrbpq_1), a 2:1
multiplexer, NAND2, NOR2, AOI21, OAI21, XNOR2, two inverters, an
sg13g2_buf_8, an antenna diode and four tie cells. A cell is named
spare_<cluster>_<cell>, where the cluster is c<column>r<row> (columns 00 to
14 from west to east, rows 0 to 4 from south to north) or gap, for example
spare_c07r2_dff0. The specification's section Spare cells gives the grid,
the site rules and which tie holds which pin.

The spare cells are still. Every input is tied, a flop's clock low and its
reset asserted, so its output is 0. Outputs and the diode's pin are open, and
the spare flops are on no chain. They draw leakage only, 0.25 uW at the
typical corner and 1.1 uW at the slow corner by the kit's Liberty figures.
The flow places them after the timing ECO into the filler of the block's own
routed layout, and the router may move up to 20 wires of that layout for their
tie nets (none in run R24).

A metal-only fix
----------------

A fix is made on a copy of the release's routed database, and changes only
metal and vias:

1. Choose the cells by name in the clusters nearest the fix. A fix net of up
   to 200 um can take the cluster's buffer, and a long one its diode.
2. Move each input that the fix uses from its tie net to the fix's net. The
   tie cells stay, so the unused cells stay tied.
3. For a spare flop, take the clock from the nearest ungated clk leaf, the
   reset from the net of the clk domain's synchronized reset that the
   neighbouring flops use (test_mode bypasses it as for every other flop), the
   scan enable from its chain neighbour, and splice it into the shortest chain.
   Update the chain list that the scan shift simulation reads. A leaf or scan
   enable net may then reach the fanout limit of 8.
4. Route incrementally: destroy the wires of each net whose pins changed, then
   run global and detailed routing, and check the router's violations and the
   antenna rule.
5. Check the result with a frozen table that keeps base_layers against the
   release's final DEF, timing at every corner in both modes (hold at the fast
   corner and the port-register skew included), the scan shift simulation, the
   floorplan script and, for a logic change, the equivalence proof against the
   changed RTL.

``make spare-trial`` is a worked example on release 1.5's layout: an inverter
pair on reg_rdata[6] and one spare flop brought into use on chain 3. It routed
with no violation, moved no cell, and passed each check above but the
equivalence proof, which it does not run, since the function is unchanged (run
R23). It names that layout's nets, so it runs at commit d114a2f, and it was not
run on the repaired layout. A
metal fix changes the arcs of the ports whose paths it touches, so the chip
takes new models for that release.

What the chip must provide
==========================

* clk and reg_clk at the block's pins, each driving one cell. The chip's
  clock tree balances to the pins, and the block's mean arrivals (see Clock
  arrival) are in the models.
* For scan shift, clk and reg_clk from the same tester edge at 25 MHz.
* No frame start from the warp engine while rst_n is low or in the first four
  clk cycles after it rises.
* TopMetal2 straps across the block's TopMetal1 straps, with vias at the
  crossings of each net, at the assumed pitch or closer.
* Metal and active fill for density over the block's area. The block holds
  filler cells in its rows but no density fill, and sign-off did not check
  density.
* The antenna rule on every wire that the chip routes to a block pin, from the
  antenna figures of the LEF abstract.
* Its own DRC and LVS over the SRAMs, which the block's sign-off checks as the
  kit's black boxes.

Status and open items
=====================

The repaired design has passed both whole sign-offs on one build of this tree
(run R24), with the frozen check of release 1.4's footprint and pins, and
``runs/signoff.csv`` holds its figures. It is not declared as a release, so
take release 1.4's views for tape-out until a release of it is declared.
Release 1.5 (run R23) was not declared and is superseded.

Release 1.4 is the design of commit d29cf9a. Run R20 signed it off from a
clean clone of a commit with the same design files and recorded its figures.
Run R21 declared it from a clean clone of commit 7920404: ``make signoff`` ran
the whole sign-off of blr and then of blr_125 on the routed block in both modes
at the slow, typical and fast corners, with the frozen check against release
1.3's final DEF and blr's power goal. Both ended SIGNOFF PASS with their record
checks equal to R20's figures, the project's own scripts passed, the hand-off
checks among them, and ``signoff run --release`` ended SIGNOFF PASS for both
levels. Run R22 rebuilt the release with ``make release-1.4`` and found its
views equal by hash to those of a build of this tree, whose whole sign-off of
blr ended SIGNOFF PASS with its record check equal to R20's figures. Its
functional SDC files lack the case analysis that its sign-off used (see
Changes by release).

These limits of what sign-off showed stay open:

* Sign-off did not check metal or active density. The chip's fill must bring
  the block's area within the kit's density rules.
* The SRAMs are the kit's black boxes in DRC and LVS.
* 537 of 13,665 compare points of the sign-off's check of the routed netlist
  against the RTL rest on random simulation, not on a proof (run R20). The
  project's own proof of the final netlist against the RTL passes with scan_en
  held at 0.
* Release 1.4's port arcs differ from release 1.3's, and the repaired
  design's from release 1.4's, as stated under Changes by release, so the
  chip must be timed again with the models of the release it takes.
* Power comes from activity without cell delays, so glitch power is left out.
* The abstract was tried only with routers that read OpenROAD's commands (see
  The LEF abstract).
* reg_clk's match to clk at the fast corner is 12 ps in release 1.4's layout
  and 22 ps in the repaired design's, within the 25 ps tolerance,
  but the flow missed it on three other placement seeds of release 1.4's
  design (``runs/r19_clock_structure.rst``). A later layout may move reg_clk's
  arrival and the register port's arcs by up to about 55 ps.

Changes by release
==================

The repaired design (not declared)
----------------------------------

This tree is release 1.4's block with four repairs, laid out anew from the
RTL with the spare cells of release 1.5 and signed off at both grades (run
R24). It is not declared as a release. For the chip:

* Function. The last seven lines of a frame now follow the next frame's line
  starts when these come sooner than the replayed span, so a next frame of
  shorter lines no longer cuts them (interface specification, Pixel output).
  FRAME_DROPS closes every frame by its own last pixel in such streams. Under
  rst_n alone, an access that the clk side performed can still be
  acknowledged, with its read value, at the first or second reg_clk edge
  after rst_n falls, and reg_ack and reg_rdata change only at reg_clk edges
  (interface specification, Resets). Everything else at the ports is release
  1.4's.
* Constraints. The functional SDC files hold scan_en and test_mode at 0 by
  case analysis, as the sign-off timed them. Release 1.4's delivered
  functional files lack it, so a chip timing run from them sees scan enable
  paths and the reset synchronizers' test bypass, which the block's sign-off
  never judged. Add ``set_case_analysis 0`` on both ports when you time
  release 1.4.
* Footprint. Outline, pins and pin order are release 1.4's, which the frozen
  check holds at both grades, and so are the supply pins and feed points
  (``make check-feed-points``).
* Port arcs and timing models. New, and different from release 1.4's by the
  shifts in ``doc/port_arc_shifts.rst``: at the slow corner up to 0.46 ns on
  the pixel input ports, 0.39 ns on the register port, 0.20 ns on the pixel
  output ports and 0.78 ns on scan_out. The models serve both grades and
  match flat timing within 8.0 ps.
* Clock arrival. The mean clk arrival at the registers is 1.648, 1.058 and
  0.725 ns at the slow, typical and fast corners, and reg_clk's 1.655, 1.034
  and 0.703 ns (reg_clk 22 ps before clk at the fast corner).
* Power: 40.56 mW at 100 MHz and 50.63 mW at 125 MHz on the workload run
  (release 1.4: 40.69 and 50.80 mW), and 48.98 mW at 125 MHz on 1080p60
  lines. Static drop: VDD 0.42% at 100 MHz and 0.51% at 125 MHz.
* Netlist: 34,990 cells from synthesis, 44,742 placed with the spare cells.

Release 1.5 (not declared)
--------------------------

Release 1.5 was not declared, and the repaired design supersedes it.

Release 1.5 is release 1.4's routed layout with 76 clusters of spare cells in
its filler sites (see Spare cells). No cell of release 1.4 moved or changed
size, and none of its nets was routed again, which the frozen check against
release 1.4's final DEF holds at both grades. For the chip:

* Port arcs and timing models: equal to release 1.4's within 4.1 ps at every
  corner (limit 10 ps). The models serve both grades, as before.
* Pins, pin order, outline, LEF abstract, supply pins and feed points: release
  1.4's.
* Power: 40.70 mW at 100 MHz against 40.69 mW. The spare cells draw 0.26 uW of
  leakage at the typical corner and nothing else.
* Netlist: 1,216 more cells, named spare_*, with their tie nets. The SPEF adds
  the tie wires.

Release 1.4
-----------

Release 1.4 is release 1.3's block laid out again with a clock structure that
the flow builds. The netlist's logic, the function at the ports, the
footprint, the supply pins and the feed points are release 1.3's, and it is
signed off at both grades on one netlist, DEF and GDS, as release 1.3 was. The
chip's grid and floorplan need no change.

* Clock arrival. The mean clk arrival at the registers is 1.590, 1.030 and
  0.712 ns at the slow, typical and fast corners (release 1.3: 1.586, 1.023
  and 0.699 ns), and reg_clk's 1.658, 1.033 and 0.700 ns (release 1.3: 1.820,
  1.133 and 0.770 ns). reg_clk now matches clk at the fast corner instead of
  arriving 0.07 ns after it.
* SRAM clocks. The eight A_CLK pins get a branch of their own inside the
  block, 0.77 to 0.86 ns ahead of the read registers at the slow corner. It
  needs nothing from the chip.
* Port arcs. The register port's arcs move earlier by up to 0.41 ns with
  reg_clk's earlier arrival, and single arcs of the pixel and scan ports by up
  to 0.55 ns with the new tree, its repair cells and placement. The largest
  shift of each port group and corner against release 1.3's models (positive:
  later output, or a larger setup or hold requirement at the port):

.. include:: port_arc_shifts.rst

* Constraints: ``blr_func.sdc``, ``blr_125_func.sdc`` and ``blr_shift.sdc`` as
  in release 1.3.
* Power: 40.69 mW at 100 MHz and 50.80 mW at 125 MHz (release 1.3: 41.41 and
  51.69 mW, run R17). The clock tree takes 5.25 mW at 100 MHz (release 1.3:
  5.97 mW).
* IR drop: the worst point moved to the clk root cell in the south gap, 0.41%
  at 100 MHz (release 1.3: 0.12%, in the channel's centre).

Release 1.3
-----------

Release 1.3 is one layout that the chip can clock at 100 MHz or at 125 MHz. It is signed off as
the level blr with clk at 10 ns and as the level blr_125 with clk at 8.0 ns, on the same
netlist, DEF and GDS. The function at the ports is release 1.2's cycle for cycle at either
frequency, counted in clk cycles: the latency stays seven line periods plus 46 cycles and the
output one pixel every 3 cycles. The footprint, the supply pins and the feed points are release
1.2's. Its figures, run R17:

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

Release 1.3 added the grade of 125 MHz, its SDC file and the register port's
intervals at that grade (see Register port timing). For the chip it changed:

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
-----------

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
(run R15), as ``doc/port_arc_shifts.rst`` stated at commit 650c25e. The port
budgets were unchanged and met in both modes.

Release 1.2's static drop on the assumed grid, at its workload power of
41.50 mW, is 1.65 mV (0.138%) on VDD and 1.53 mV (0.127%) on VSS, by the
sign-off's IR check of run R15, with the worst point at a clk tree buffer.

Release 1.1
-----------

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
  have 460 (release 1.0: 453 for chains 0 to 3 and 452 for 4 to 7).
* The timing views, netlist, SPEF and GDS of release 1.1 come from the ECO
  database. ``make release-1.1`` rebuilds them from the release's commit into
  ``build/releases/1.1/build/eco1/handoff/``.

Release 1.0
-----------

Release 1.0 is the first release of the block, commit 72e24a9 (run R10). It
set the footprint, pins, pin order, supply grid and feed points that every
later release keeps. Its scan chains had 453 flops (chains 0 to 3) and 452
(chains 4 to 7), 3,620 in all.

Its static drop was analysed on the routed layout of run R9 (commit 7cff4ce),
at the workload's power of 47.7 mW at the typical corner, on the assumed grid
and at twice its pitch:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chip grid
     - Feed points, VDD and VSS
     - VDD drop
     - VSS drop
   * - Assumed, 150 um per net
     - 363, 330
     - 1.69 mV (0.141%)
     - 1.88 mV (0.157%)
   * - Twice the pitch, 300 um per net
     - 198, 165
     - 1.77 mV (0.148%)
     - 1.92 mV (0.160%)
