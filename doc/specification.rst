============================
Ponderosa-BLR specification
============================

Design
======

Ponderosa-BLR renders joint motion and defocus blur on one vertical strip of a
1080p60 picture. A strip line has W output pixels (480 by default), and the
input carries a 7-pixel apron on each side, so an input strip line has W + 14
pixels. The chip carries eight instances, four strips for each of two channels.

For every output pixel the block reads the centre pixel's velocity and circle
of confusion, places up to TAPS - 1 taps along the motion direction and its
perpendicular, fetches them from a 16-line buffer, weights each tap by depth
order and blur extent against the centre, and divides the weighted colour sum
by the weight sum. One output pixel leaves every 3 cycles, and a line's first
output pixel leaves a fixed 46 cycles after the first input pixel of the line
seven lines below it.

The block is one flat hardened level, ``blr`` (top module ``blr``), in IHP
SG13G2 with eight RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs and about 32,000
standard cells. There are no hardened partitions, because a partition boundary
would cut the crossbar between the banks and the lanes. The ports, pixel
formats, registers and the rules that a user of the block sees are given in
the interface specification.

LANES is a parameter of ``blr_pkg`` in the range 3 to 5 (planned 4). TAPS is
3 x LANES, and tap 0 is the centre pixel itself. Throughput does not depend on
LANES.

Units and data flow
-------------------

Pixels flow from the west port through the line writer into the banks. The
fetch path reads them back as centres and taps, the lanes weight them, and the
accumulator and normalizer form the east port's pixel.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Function
   * - Input stage
     - blr_input
     - Registers the west port, accepts or rejects beats, counts columns and
       lines, sets the input status bits, records each line's start cycle
   * - Line writer
     - blr_line_writer
     - Writes each accepted pixel into its bank in the second cycle after it
       was at the port
   * - Line timer
     - blr_line_timer
     - Starts each output line at its fixed offset and paces the 3-cycle
       pixel slots
   * - Centre fetch and kernel builder
     - blr_kernel
     - Reads the centre two slots ahead, carries it down a centre pipeline
       aligned with the lanes, and turns its velocity and circle of confusion
       into tap offsets, banks, addresses and fetch bits
   * - Bank scheduler
     - blr_scheduler
     - Grants taps to free banks and lanes over the pixel's slot and counts
       the taps it drops
   * - Banks, eight
     - blr_bank, blr_sram_1024x64
     - Bank address mux, SRAM behind its wrapper, read register beside the
       macro
   * - Return mux
     - blr_return_mux
     - Routes one read register to each lane and to the centre register in
       every cycle
   * - Lanes, LANES of them
     - blr_lane, blr_weight, blr_booth_mul
     - Weight of each tap, weighted colour products, sum of the lane's three
       taps
   * - Accumulator
     - blr_accumulator
     - Adds the lanes into four colour sums and the weight sum
   * - Normalizer
     - blr_normalizer
     - Reciprocal of the weight sum and four products, rounded to 10 bits
   * - Output stage
     - blr_output
     - East port registers and flags
   * - Register port
     - blr_reg_front (reg_clk), blr_regs (clk)
     - Four-phase request and acknowledge, register file, shadow copies of
       the settings
   * - Wrappers
     - blr_sync, blr_reset_sync, blr_clock_gate
     - Two-flop synchronizer, reset synchronizer, clock gate (sg13g2_slgcp_1)

Timing of a line
================

Cycle numbering
---------------

A cycle t is the clk period that begins at rising edge t. A register loaded at
edge t holds its value in cycle t, and a port value in cycle t is the value
sampled at the edge that ends cycle t. A macro access in cycle t has its
address at the macro pins during cycle t, and the macro is clocked at the edge
that ends it, so a read in cycle t sees a write made in any earlier cycle.

T(n) is the cycle in which s_axis_tvalid is high with column 0 of stored input
line n of the frame. Conforming input delivers column c of line n in cycle
T(n) + 2c.

Output line start
-----------------

Output line y (0 to H - 8) is anchored on input line y + 7, the last line it
needs. Its pixel x has a slot of three grant cycles, S0(x), S0(x) + 1 and
S0(x) + 2, with::

    S0(x) = T(y + 7) + 30 + 3x

and the east port carries pixel x in cycle S0(x) + 16. The latency constant
is therefore L = 46, and output pixel x of line y appears in cycle
T(y + 7) + 46 + 3x. The specification's bound is seven line periods plus at
most 48 cycles, so 2 cycles are spare.

The last seven output lines of a frame (y = H - 7 to H - 1) have no anchor
line. When stored line H - 1 starts, the line timer measures the frame's last
seven-line span D7 = T(H - 1) - T(H - 8), with 16-bit period counters, and
starts output line y as if its anchor had arrived in cycle T(y) + D7. A single
measured period would not do, because a 1080p60 line is 1,481.48 cycles at 100
MHz, line starts come 1,481 or 1,482 cycles apart, and seven copies of one
period miss the real span by up to 3.5 cycles.

The next frame can follow without blanking and with shorter lines. A line
start with index y + 7 - H after T(H - 1), normally line y + 7 - H of the next
frame, is then the anchor of line y if it comes before T(y) + D7. It is seven
line periods after T(y), as on every other line, so the last lines never run
into the next frame's output line 0. The line timer keeps one replay counter,
which paces the seven lines by the queued periods, and a claim counter: a line
start of the next frame claims the next last line when that line's replay is
due later, and launches it after the same 22 cycles as an anchor line.

Cycle table
-----------

The table follows output pixel 0 of line y. Cycles are counted from T(y + 7).

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Event
     - Cycle
   * - Last pixel needed (line y + 7, column 14) at the west port
     - 28
   * - That pixel in the input register
     - 29
   * - That pixel written into its bank (macro access of the writer)
     - 30
   * - First grant cycle S0, whose read in cycle 31 sees that write
     - 30
   * - Centre and taps granted in S0 in the lane registers
     - 34
   * - Taps granted in S0 + 2 in the lane registers (3 fetch cycles)
     - 36
   * - Weights and colour products, 3 cycles
     - 39
   * - Lane sums and cross-lane sums, 2 cycles
     - 41
   * - Normalizer, 4 cycles, its reciprocal started from the weight sum,
       which is ready before the colour sums
     - 45
   * - m_axis_tvalid with pixel 0 (L)
     - 46

Margins
-------

Read after write. Pixel x needs line y + 7 up to column x + 14, which is
written in cycle T(y + 7) + 30 + 2x. Its first tap read is in cycle
S0(x) + 1, that is T(y + 7) + 31 + 3x, so the read follows the write by x + 1
cycles. The bound leaves no spare cycle at pixel 0, and every later pixel
gains one cycle, because slots advance by 3 cycles and input by 2. Line y + 6
was complete at least 482 cycles before the output line's first slot (its
last word is written 988 cycles after T(y + 6)). With conforming input a tap
therefore does not read a stale word.

Line period. An output line occupies 3W = 1,440 cycles of slots, so the input
line period must be at least 3W cycles (14.4 us). The 1080p60 line is
1,481.48 cycles, which leaves 41 cycles. A shorter period sets
STATUS.LINE_PERIOD.

Slot reuse. Output line y reads lines y - 7 to y + 7, which take 15 of the 16
slots. Line y + 8 is written into the sixteenth, the slot of line y - 8, which
output line y - 1 read last in cycle T(y + 6) + 1,470. Line y + 8 writes its
first word in cycle T(y + 8) + 2, at least 2,882 cycles after T(y + 6), so the
slot is free for more than 1,400 cycles before it is overwritten. The same
holds for the last seven lines, whose anchors come no later than the next
frame's line starts.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Port
     - Period
     - Contents
   * - clk
     - clk
     - 10 ns (100 MHz) or 8.0 ns (125 MHz)
     - Everything except the register port front end
   * - reg_clk
     - reg_clk
     - 20 ns (50 MHz), asynchronous to clk
     - Register port capture and response registers, about 80 flops

The block has two speed grades on one layout: the level blr runs clk at
10 ns and the level blr_125 at 8.0 ns. Everything else is the same in both,
including reg_clk, the port budgets in ns and the scan shift clocks. The
functional constraints take the clk period from ``CLK_PERIOD``, and every
set_max_delay on a reset or a register port crossing is one clk period.

Setup uncertainty is 300 ps on clk and 600 ps on reg_clk, and hold
uncertainty 50 ps on both. Setup is closed at the slow corner (1.08 V, 125 C)
and hold at the slow and fast corners, with 5% OCV derate.

Each domain has its own active-low reset, ``rst_n`` for clk and ``reg_rst_n``
for reg_clk. Each is asserted asynchronously and released through a two-flop
reset synchronizer (blr_reset_sync) in its own domain. Each reset is also
carried into the other domain through its own reset synchronizer and two more
flops, where it clears only that side's half of the register handshake as a
synchronous clear. A flop that loads at a clock edge therefore never loads
from a flop that the other domain's reset clears asynchronously. The interface
specification gives the behaviour of each reset alone. In test mode the
synchronizers are bypassed, so the reset ports drive the flops directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - clk
     - reg_clk
   * - func
     - 0
     - 0
     - 10 ns (blr) or 8.0 ns (blr_125)
     - 20 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns, same tester edge as clk

Line buffer and bank map
========================

The buffer holds 16 lines in eight banks of 1,024 words of 64 bits, one pixel
per word (8,192 words). A line slot needs 64 words in each bank, which covers
512 columns against the W + 14 = 494 that a line stores.

Line slots are numbered by a 4-bit counter that is 0 after reset, advances at
every stored line start and is not cleared by a start of frame. The first
stored line after reset takes slot 0. Pixel
(slot s, column c) is stored at::

    bank    = (c + F[s mod 8]) mod 8
    address = 64 s + (c >> 3)

with the permutation F = [0, 2, 1, 3, 6, 4, 7, 5] (the ``BANK_SKEW`` table of
``blr_pkg``), chosen by the enumeration below from all 5,040 permutations with
F[0] = 0. Eight horizontally adjacent pixels of a
line lie in eight different banks, and so do eight vertically adjacent pixels
of a column, because F is a permutation. A linear skew would put every tap of
an anti-diagonal arm into the centre's own bank. F puts at most two taps of
any 7-pixel diagonal arm into one bank.

In each macro cycle a bank serves one access, in this order of priority:

1. The line writer. It writes the beat that was at the port in cycle t during
   cycle t + 2, and never writes in two consecutive cycles. The bank it will
   take is known from a register one cycle ahead, so the west port does
   not reach the grant loop.
2. The centre fetch of pixel x, which reads (slot of line y, column x + 7) in
   cycle S0(x) - 5, or in S0(x) - 4 if the writer takes that bank in
   S0(x) - 5. Because the writer never writes twice running, the centre fetch
   always finds its bank in one of the two cycles.
3. The taps, only on banks that neither of the above uses in that cycle.

The writer stores columns 0 to W + 13 of a line and discards later pixels
until TLAST, so a long line cannot wrap onto its own first columns.

Fetch and grant
===============

Fetch pipeline
--------------

A tap granted in grant cycle g takes three cycles after the grant register is
loaded:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Cycle
     - Stage
     - Estimate, slow corner
   * - g + 1
     - Bank address mux into the macro (TAPS - 1 tap addresses, writer and
       centre fetch)
     - about 3.5 ns with 2 mm of wire
   * - g + 2
     - SRAM read into the read register beside the macro
     - slack about 1.4 ns, below
   * - g + 3
     - Return mux (8 read registers to each lane) into the lane register
     - about 3.5 ns with 2 mm of wire

The word is in the lane register in cycle g + 4. The centre enters lane 0 in
S0(x) + 4 straight from the centre pipeline, needs no bank and is not
dropped, so the weight sum cannot be zero.

The SRAM read decides the fetch. The figures below rest on the macro's slow
Liberty model (access 7.30 ns at 0.1 ns clock slew and 10 fF) and are
estimates until the layout is extracted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 10.00
   * - Setup uncertainty
     - -0.30
   * - Macro access, 7.30 ns with 5% late derate
     - -7.67
   * - Setup of the read register (scan flop, slow corner)
     - -0.30
   * - Wire across the 40 um band and clock arrival difference, derated
     - -0.30
   * - Slack
     - about 1.4

The read register must therefore sit in the band beside its macro's output
pins, and the clock tree must balance the macro clock pin with its read
registers.

Grant rule
----------

The capacity of the three grant cycles is C0 = LANES - 1 (lanes 1 and up,
because lane 0 takes the centre), C1 = LANES and C2 = LANES, so a slot has
exactly TAPS - 1 lane positions for TAPS - 1 taps. A bank is free in grant
cycle g if neither the writer nor a centre fetch uses it in macro cycle g + 1.
At least six banks are free in every cycle.

The scheduler serves the most loaded bank first. In grant cycle g, for every
bank b, n(b) is the number of pending taps on b and f(b) the index of b's
lowest-numbered pending tap. The eligible banks are the free banks with
n(b) > 0. They are ordered by n(b) descending, then f(b) ascending, and the
first Ck of them are granted, each for its tap f(b). Granted taps stop being
pending. Within the cycle the granted taps take lanes in increasing tap index,
from lane 1 in grant cycle 0 and from lane 0 in grant cycles 1 and 2.

In hardware the order is a rank, so the grant and the pending-mask update
close in one cycle::

    rank(b) = number of eligible b' != b with n(b') > n(b),
              or with n(b') = n(b) and f(b') < f(b)
    grant b  if b is eligible and rank(b) < Ck

Taps still pending after grant cycle 2 are dropped. Their number is added to
the 32-bit saturating DROPS counter. A plain nearest-first order would drop
taps that another placement keeps, because the slot has no spare lane
position.

Kernel
======

The kernel of a pixel is built from its centre word alone: vx, vy (two's
complement, -16 to 15 pixels per frame, +x to the right, +y down) and the
circle of confusion coc (0 to 15). In the text ax = abs(vx) and
ay = abs(vy).

Direction bin
-------------

The motion direction is folded into one of eight bins 22.5 degrees apart:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - base
   * - 5 ay <= ax
     - 0
   * - 3 ay <= 2 ax
     - 1
   * - 2 ay <= 3 ax
     - 2
   * - ay <= 5 ax
     - 3
   * - otherwise
     - 4

The bin is 8 - base when base is 1, 2 or 3 and vx and vy have opposite signs
(one of them negative, the other not), and base otherwise. The unit vector
U[bin] is in Q4 (16 = 1.0), and the perpendicular is P = U[(bin + 4) mod 8]:

.. list-table::
   :header-rows: 1

   * - bin
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (ux, uy)
     - (16, 0)
     - (15, 6)
     - (11, 11)
     - (6, 15)
     - (0, 16)
     - (-6, 15)
     - (-11, 11)
     - (-15, 6)

Semi-axes
---------

::

    proj = abs(ux vx + uy vy)
    h    = (proj + 16) >> 5              about half the speed
    a    = min(7, max(h, coc))           along the motion
    b    = min(7, coc)                   across it
    A    = (a ux, a uy)                  Q4, components up to 112
    B    = (b px, b py)

A pixel without motion gets bin 0, so its kernel is an upright cross of
radius coc.

Tap offsets
-----------

A tap is given by its vector V (A or B), a coefficient c in 32nds (32 = 1.0)
and a sign s. Its offset is::

    q(X) = sgn(X) ((c abs(X) + 256) >> 9)
    dx   = s q(Vx)
    dy   = s q(Vy)

so abs(dx) and abs(dy) do not exceed 7. The tap lies on line ly = y + dy,
input column cx = x + 7 + dx and slot (slot(y) + dy) mod 16, and its distance
from the centre is d = max(abs(dx), abs(dy)).

The tap tables give taps 1 to TAPS - 1 in tap order as vector, coefficient and
sign. They were laid out against the bank map so that common shapes lose no
tap.

.. list-table::
   :header-rows: 1

   * - Tap
     - LANES = 3
     - LANES = 4
     - LANES = 5
   * - 1
     - A16+
     - A11+
     - A8+
   * - 2
     - A16-
     - A11-
     - A8-
   * - 3
     - B16+
     - B16+
     - B11+
   * - 4
     - B16-
     - B16-
     - B11-
   * - 5
     - A32+
     - A21+
     - A16+
   * - 6
     - A32-
     - A21-
     - A16-
   * - 7
     - B32+
     - B32+
     - B21+
   * - 8
     - B32-
     - B32-
     - B21-
   * - 9
     -
     - A32+
     - A24+
   * - 10
     -
     - A32-
     - A24-
   * - 11
     -
     - A16, checkerboard
     - B32+
   * - 12
     -
     -
     - B32-
   * - 13
     -
     -
     - A32+
   * - 14
     -
     -
     - A32-

With LANES = 4 the kernel has an odd number of taps besides the centre. Tap 11
takes sign + when x + y is even and sign - when it is odd (x the output
column, y the output line), so that the kernel is symmetric on average over
neighbouring pixels.

Taps that are not fetched
-------------------------

A tap is fetched, that is pending at grant cycle 0, only when all of these
hold:

* Its offset (dx, dy) is not (0, 0) and differs from that of every earlier
  tap j (1 <= j < i).
* Its line is inside the frame, 0 <= ly <= H - 1.
* It is inside the picture, that is neither EDGES.LEFT is set and cx < 7, nor
  EDGES.RIGHT is set and cx > W + 6.

W, H and EDGES here are the output-side copy of the settings. A tap that is
not fetched takes weight 0 and is not a drop. Coinciding taps are common,
because every small blur extent folds several taps onto one position, and
fetching each copy would use bank accesses and drop taps on the commonest
content. A repeated position is sampled once, with its own weight, and its
copies take weight 0.

The kernel builder forms the fetch bits, banks and per-bank counts of all
taps in one cycle, from the registers that hold the direction and the pixel's
geometry. To fit that cycle at 8.0 ns, every size along A is formed for both
h and coc and the larger length is chosen after the compare, the tests above
compare sizes and signs instead of signed offsets, a tap's bank is the bank
of the centre column on the tap's line moved by the column offset, and the
taps of each bank are summed in an adder tree. The table equals release
1.2's in every cycle.

Weights
=======

Weights are integers with 256 = 1.0. For the tap word s and the centre word p
of the same pixel the weighting uses depth z (10 bits, 0 is nearest), vx, vy
and coc. The centre travels down a register pipeline aligned with the lanes,
so every lane compares against the centre of its own pixel.

Blur extent and cones
---------------------

::

    e(word)  = min(7, max(coc, (max(abs(vx), abs(vy)) + 1) >> 1))
    cone(d, e) = max(0, 256 - d R[e])
    R        = [256, 128, 85, 64, 51, 43, 37, 32]      for e = 0 .. 7

R[e] is 256 / (e + 1) rounded, so a cone falls to 0 or 1 at distance e + 1.

A cone grows with its extent, so the smaller of two cones at one distance is
the cone of the smaller extent. The lanes look up cm below at
min(e(s), e(p)), and limit each term of e(s) to 7 before the largest is
taken, which keeps the weighting stage's first cycle short and gives the same
values.

Depth order
-----------

The centre (d = 0) takes w = 256. Every other tap takes::

    dz  = z(s) - z(p)
    t   = min(256, booth(abs(dz), G; 10, 8, 4))        G = DEPTH_GAIN
    fg  = t if dz < 0, else 0                           tap in front
    bg  = t if dz > 0, else 0                           tap behind
    mid = 256 - fg - bg
    cs  = cone(d, e(s))
    cp  = cone(d, e(p))
    cm  = min(cs, cp)
    w   = min(256, booth(fg, cs; 9, 9, 8) + booth(bg, cp; 9, 9, 8)
                   + booth(mid, cm; 9, 9, 8))

A tap in front is weighted by its own blur extent, so a blurred foreground
spreads over a sharp background. A tap behind is weighted by the centre's
extent, so a sharp centre in front keeps its edge against the background.
Taps at about the same depth take the smaller cone. DEPTH_GAIN sets the depth
softness. t reaches 256 at about abs(dz) = 4,096 / G, which is 64 codes at the
default G = 64. A tap that is not fetched or is dropped takes weight 0.

Fixed-width products
--------------------

The products that form a weight are fixed-width modified Booth products with
carry compensation (Area Efficient Fixed Width Modified Booth Multiplier,
Section 3). The low product columns are not built, and a compensation formed
from the Booth digits of those columns stands in for their carry. Because the
weights are defined by these products, the reference model reproduces them
bit for bit. booth(a, b; na, nb, drop) of an unsigned na-bit multiplicand a
and an unsigned nb-bit multiplier b is::

    m      = ceil((nb + 1) / 2)          radix-4 digits of b, zero-extended
                                         to 2m bits, b[-1] = 0
    d(j)   = -2 b[2j+1] + b[2j] + b[2j-1]
    M(j)   = abs(d(j)) a
    R(j)   = (-M(j) - 1) 2^(2j)   if d(j) < 0      row, one's complement
           =  M(j) 2^(2j)         otherwise
    c(j)   = 1 if d(j) < 0, else 0                  correction at column 2j

The full product is the sum of all rows and corrections. The fixed-width
product keeps the rows from column drop up and the corrections at or above
it::

    K      = sum over j of floor(R(j) / 2^drop) 2^drop
             + sum over j with 2j >= drop of c(j) 2^(2j)
    sigma  = number of j with d(j) != 0 and 2j < drop
    comp   = (sigma + 1) >> 1
    booth  = max(0, K + comp 2^drop) >> drop

K is a signed sum. A negative result, which occurs only for a multiplicand of
0 to 3, gives 0. Over all operands booth(a, b; 10, 8, 4) lies within one code
of a b / 16, and booth(a, b; 9, 9, 8) within two codes of a b / 256.

Colour products and normalizer
==============================

The products of weight and colour are exact (9 x 10 bits), and so are the lane
and cross-lane sums. For each component (Y, Cb, Cr, key)::

    N = sum of w(i) c(i) over the centre and every granted tap
    D = sum of w(i)

D lies between 256 (the centre alone) and 256 TAPS (3,840 with LANES = 5), and
N / D does not exceed 1,023. Truncated colour products would break the accuracy
bound, because in a flat area every tap carries the same weight and colour and
the truncation errors add instead of averaging.

The output code must lie within one code of N / D on every pixel, that is
abs(out D - N) <= D. The whole error comes from the normalizer, and it is
split in two halves:

* The reciprocal of D and the final products together stay within 0.5 code
  before rounding.
* The final rounding to the nearest code adds at most 0.5 code.

A reciprocal with 13 significant bits meets the first half. D is shifted left
by 0 to 3 bits to lie in 2,048 to 4,095, so the reciprocal covers one octave,
and the colour sums follow by the same shift. A relative error of the
reciprocal below 2^-12 costs at most 0.25 code on a quotient of at most 1,023,
and the truncation of the colour sums and of the products must stay within the
remaining 0.25 code. The result is rounded to the nearest code and clamped to
0 to 1,023, which can only move it towards N / D. The four products share
two multipliers over the 3-cycle slot, and the reciprocal starts from the
weight sum, which is ready before the colour sums.

The worst cases are a flat area, where N / D is a whole code and the error of
every product adds in one direction, and the smallest weight sum D = 256.

Drops per pixel
===============

The bank map, the tap tables and the grant rule were checked together by
enumeration (model/enumerate.py) over every centre shape (vx, vy and coc,
16,384 shapes with their taps inside the frame and EDGES clear), every line
slot, both checkerboard parities, and every writer phase and writer bank. A
slot holds no write, one write or two writes of the line writer, and the
centre fetch of a later pixel takes one further bank. The worst case is the
maximum over all of these. The mean counts slots without a write, with one
write and with two writes equally, as a 1,481-cycle line does.

.. list-table::
   :header-rows: 1

   * - LANES
     - Taps fetched at most
     - Worst drops per pixel
     - Mean drops per pixel
     - Pixels with a drop
   * - 3
     - 8
     - 4
     - 0.50
     - 34%
   * - 4
     - 11
     - 4
     - 0.61
     - 43%
   * - 5
     - 14
     - 6
     - 1.16
     - 65%

At LANES = 4, 51% of the pixels drop no tap, 33% one, 12% two, and 0.5%
reach the worst case of four. The shapes that lose most are diagonal motion of
about 9 pixels per frame with coc 6, at 2.4 drops on average. The table
below compares the skew and the grant rule at LANES = 4.

.. list-table::
   :header-rows: 1

   * - Bank skew
     - Grant rule
     - Worst drops per pixel
     - Mean drops per pixel
   * - Linear, F[s] = s
     - Most loaded bank first
     - 7
     - 1.32
   * - Gray sequence 0, 1, 3, 2, 6, 7, 5, 4
     - Most loaded bank first
     - 6
     - 0.80
   * - F above
     - Tap order
     - 4
     - 0.85
   * - F above
     - Most loaded bank first
     - 4
     - 0.61

Floorplan
=========

Outline
-------

The die is a rectangle about 2:1 along the data flow, first estimated at
3,320 x 1,660 um. The starting utilization is 52%, defined as the standard-cell
area after scan replacement plus the macro area, over the core area. The
outline is fixed at RTL freeze from the first synthesis's cell area.

The first estimate is derived as follows. Eight macros of 784.48 x 336.46 um
take 2,111,569 um^2. The cells take about 0.70 mm^2 (33,900 cells at about
21 um^2 after scan replacement). At 52% the core needs 5.41 mm^2, that is
3,290 x 1,645 um at 2:1. A macro row must hold four macros and the 120 um gap,
3,258 um, so the core is set at 3,300 x 1,640 um (5.412 mm^2, 52.0%) and the
die at 3,320 x 1,660 um with the core 10 um inside the die edge. The channel
between the macro rows is then 1,640 - 2 x 336.46 = 967 um high.

Macros
------

The eight macros stand in two rows of four along the north and south core
edges. The north row is placed in R0 and the south row in MX, so every pin
edge (the long edge at y = 0 of the macro) faces the central channel, which
holds all standard cells. Banks 0 to 3 form the north row and banks 4 to 7 the
south row, west to east. A gap of about 120 um in the middle of the south row
carries the 95 south pins (clocks, resets, register port and test) into the
channel, at a pitch of about 1.2 um. The remaining 42 um of the row width is
split between the other gaps, and every gap between macros is a placement
blockage.

Units
-----

The pixel input pins sit at mid-height on the west edge and the output pins on
the east edge, so the data enters and leaves the channel at its ends. The
kernel builder, scheduler, return mux and lanes sit in the middle third, which
keeps the longest wire to a bank near 2 mm. The placer is left free to put the
other units, and it pulls them to the middle as well. Fencing the input units
into the west third and the output units into the east third cost 1.3 ns of
setup slack at placement (run R3 in ``runs/``), while the port budgets are met
with the units in the middle, so no unit other than the bank registers is
fenced.

* Each bank's address registers and its 64 read registers sit in a band about
  40 um deep along its macro's pin edge, because the macro's access takes
  7.3 ns of the 10 ns cycle.
* The register port front end sits near the south gap.

Clock structure
===============

The clk port enters at the south gap, and its one cell, the root
(sg13g2_buf_16), stands beside the pin at about (1,600, 19) um, where the tree
builder puts it. (In release 1.3 it stood in the channel's centre.) Its output,
the clk root net, feeds three things:

* The register tree: every register and clock gate on clk, built by the tree
  builder of inverters alone (sg13g2_inv_4, inv_8 and inv_16, at most eight
  sinks a cluster), balanced across the gated and free branches. Clock gates
  (blr_clock_gate, test enable from scan_en) gate each bank's read registers,
  the lane and normalizer pipelines outside active lines, and the register
  file.
* Zero to a few delay cells ahead of the register tree (``clk_register_delay``),
  which the flow adds where the register tree reaches the read registers too
  soon for the read stage's window (SRAM clock skew, below).
* The SRAM branch, which the tree builder never sees. The eight A_CLK pins
  leave the clk net before the register tree is built. Afterwards a trunk
  cell for each half of the die (sg13g2_buf_16) stands at the root cell, a
  hub (sg13g2_buf_16) in the channel's middle between the half's four pins
  (at x = 804 and 2,485 um, y = 775 um),
  and a leaf (sg13g2_buf_8) 15 um into the channel from each pin (the macro
  halo and 5 um), all placed from the pins' and the root's positions. Each
  A_CLK net is then about 15 um long, and the long wires are the trunks'
  (1,550 to 1,650 um from the south gap to the hubs) and the hubs' legs (about
  850 um each). The cells and the
  leaf offset are settings of the flow (``flow/settings.tcl``), and the
  branch is kept as built through every later repair.

reg_clk has a small tree near the south gap for its 61 sinks, behind a chain
of buffers at its port that brings its registers' mean arrival to clk's at
the fast corner (reg_clk match, below).

SRAM clock skew
---------------

The macro's A_CLK to A_DOUT takes 7.27 to 7.58 ns at the slow corner, so at
8.0 ns the read stage cannot fit with the macro and its read registers on one
balanced clock. A_CLK is clocked earlier than the read registers by a skew y:
the read registers' mean clock arrival less A_CLK's, per bank, at the slow
corner. The read stage gains y on its launch, and the address stage into
A_MEN, A_ADDR, A_DIN and A_WEN loses it on its capture; the factors are the
5% late derate on the launch clock and the 5% early derate on the capture
clock.

Window at the slow corner. Measured on release 1.3's layout (``make
release-1.3``, the flow's extraction, run R18), per bank:

.. list-table::
   :header-rows: 1

   * - Stage at 8.0 ns, slow corner, func
     - Slack with the skew y
     - Edge
   * - SRAM A_DOUT into the read registers
     - 1.05 y - b, b = 0.47 to 0.54 ns
     - lower: y >= (m + b) / 1.05 = 0.75 ns, plus the branch's spread
   * - bank address and enables into the SRAM pins
     - 1.64 - 0.95 y ns or more (worst +0.945 ns at y = 0.734 ns, bank 6)
     - upper: y <= (1.64 - m) / 0.95 = 1.46 ns

m is the ECO stage's setup margin (``eco_setup_margin``, 0.25 ns): no repair
can give the read stage time, so it keeps m on the flow's timing; the address
stage keeps m too, so that its repair is not asked to make up for the skew.
The edges are derived again whenever m changes. b is larger than the 0.45 ns that release 1.3's plan took from
release 1.2, because y counts each bank's mean register arrival and the
worst read path ends on an earlier register of the bank. The sign-off read
the read stage 0.05 to 0.09 ns better than the flow on release 1.3, so both
edges hold at the sign-off with that much to spare. The earlier estimate of
the upper edge, about 1.2 ns, took only the +0.5 ns that every group but the
read stage kept at y = 0.77 ns; the address stage itself keeps +0.945 ns or
more there.

The window at the typical and fast corners. Both stages meet setup by more
than 1.8 ns at the typical corner and 4.9 ns at the fast corner, and y there
is about 0.64 and 0.43 times the slow corner's. At the fast corner the read
stage's hold is +2.13 to +2.19 ns at y = 0.30 to 0.32 ns and falls by y, so it
bounds nothing in practice; the address stage's hold into the macro pins
(+0.12 to +0.49 ns) rises with y.

The branch. Of the branches that the floorplan allows (run R18's candidates),
the trunk, hub and leaf branch above is the fastest that keeps a sharp A_CLK
edge: without leaves it is 0.09 ns earlier but gives a 0.5 ns edge at the
pins, and a level of column hubs or other cell sizes make it later. Routed,
it reaches A_CLK at 0.77 to 0.85 ns at the slow corner over the placements of
run R19, within 0.05 ns between the banks of one layout. Its latency follows
from its structure, with no aim to tune.

The register tree's delay. The register tree's own latency follows its
placement (1.55 to 1.80 ns on placement parasitics over seeds 1 to 4), and
against the branch it leaves y under the lower edge on some placements. The
flow therefore holds the lower edge on the read stage's own slack rather than
on y: where the read stage's worst setup slack at the slow corner is below
``register_delay_floor`` = m + 0.03 ns (the 30 ps by which the final
extraction may read it below the ECO stage's timing), cells are inserted
between the root net and the register tree's first level, sg13g2_buf_4 at a
time, and then resized among sg13g2_buf_2, buf_4, buf_8 and buf_16 to the
smallest delay that keeps the floor. This runs in the clock tree stage on
placement parasitics and again in the ECO stage on the extracted ones, where
the address stage must keep the floor too. Every register then moves by the
same delay, so internal paths do not change; the read stage gains it, the
address stage and the port budgets' clock arrival take it. It is the cheapest
way to delay the registers: one or two cells at the root, where the
tree builder would have delayed every leaf (2.7 mW for 0.7 ns in release
1.3's layout L5).

At the typical and fast corners the skew scales with the tree. The read
registers' scan entries keep their hold, since the whole register tree moves
together. ``make clock_arrivals`` reports the A_CLK and read-register arrival
of every bank at each corner, and ``make clock-report`` the same after every
layout stage.

reg_clk match
-------------

In scan shift both clocks come from one tester edge and share no path inside
the block, and hold is checked at the fast corner, where the mean register
arrival is about 0.73 ns. A path between the two domains launches on the
early clock (0.95 times its arrival) and is captured on the late one (1.05
times), with 50 ps of hold uncertainty, so even an exact match asks about
0.1 x 0.73 + 0.05 = 0.12 ns of each path beyond the flop's hold time, and
some padding of the crossing paths remains. A mismatch d adds its size to one
direction. The tolerance is half the hold uncertainty, 25 ps, so that a
mismatch adds at most a fifth of what an exact match already asks.

The chain at the reg_clk port is built in the clock tree stage and matched
again in the ECO stage on the extracted parasitics that the final extraction
reads within a few ps: sg13g2_buf_4 cells (about 50 ps each at the fast
corner) while reg_clk is early by more than half a cell, then each chain cell
resized among sg13g2_buf_1, buf_2, buf_4 and buf_8, one swap at a time, to
the smallest mismatch, which moves in steps of a few ps. Each clock's mean is
read from the fast corner's own arrival report, since a pin's arrival
properties in a session with both corners mix the slow corner's late arrival
with the fast corner's early one. The functional crossings keep their bound
of one clk period at both grades.

Clock gating
------------

Every register group on clk of at least eight flops whose load enable is low
in at least half the workload's cycles has its own clock gate. The gate's
enable is the group's own load condition, or a superset of it, and the
registers keep that condition in their own logic, so a gated register holds
exactly what it held on the free clock. A gate whose flops have a reset is
also open while the block's reset is asserted. A reset held from power-up
then still clears its flops, because the synchronized reset of a two-state
start may never fall. Every gate is transparent while scan_en is high.

Registers that load every cycle stay on the free clock: the scheduler, the
output stage, the line writer, the line timer's delay lines, the input
stage and the register port. The input stage's frame and line registers
and the register port's request registers load rarely, but their gates took
their enables straight from the ports and moved the port timing, so they
stay free (see the integration notes). Their load conditions are formed from
held state first, so s_axis_tvalid and s_axis_tuser only select among terms
that are ready early in the cycle.

The duty is the share of the workload run's 58,611 clk cycles in which the
enable is high, measured by ``make duty`` at commit 70a020a.

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 8 16 8

   * - Unit
     - Gate
     - Registers
     - Flops
     - Enable
     - Duty
   * - u_kernel
     - u_center_gate
     - centre fetch bank and address, held fetch, pixel fields
     - 80
     - centre request or held fetch
     - 0.27
   * - u_kernel
     - u_geometry_gate
     - room, edge flags, gain, centre slot, column and word fields
     - 52
     - request stage 3
     - 0.26
   * - u_kernel
     - u_direction_gate
     - base, flip, reach, limited circle of confusion
     - 24
     - centre select valid
     - 0.26
   * - u_kernel
     - u_table_gate
     - tap banks
     - 88
     - request stage 5
     - 0.26
   * - u_kernel
     - u_tap_gate
     - tap addresses, distances, centre lane word, lane gain
     - 215
     - request stage 6
     - 0.26
   * - u_kernel
     - u_center_lane_gate
     - centre depth, extent and gain
     - 21
     - request stage 9
     - 0.26
   * - u_timer
     - u_history_gate
     - line period history
     - 96
     - line start
     - 0.00
   * - u_timer
     - u_queue_gate
     - tail queue
     - 96
     - last line start or tail due
     - 0.00
   * - u_timer
     - u_tail_gate
     - tail count, line and slot
     - 35
     - last line start, tail left, or reset
     - 0.36
   * - u_timer
     - u_anchor_gate
     - anchor line and slot
     - 15
     - anchor due, or reset
     - 0.00
   * - u_timer
     - u_pixel_gate
     - centre x, y, slot, user and last flags
     - 26
     - launch or step, or reset
     - 0.26
   * - u_regs
     - u_drops_gate
     - DROPS
     - 32
     - drop valid, DROPS write, or reset
     - 0.26
   * - u_regs
     - u_read_gate
     - read-hold register
     - 32
     - read start
     - 0.00
   * - u_regs
     - u_input_side_gate, u_output_side_gate
     - input-side and output-side settings copies
     - 30 each
     - start of frame on each side, or reset
     - 0.00
   * - u_regs.u_frame_drops
     - u_count_gate
     - running count, closed flag
     - 25
     - drop valid, or reset
     - 0.26
   * - u_regs.u_frame_drops
     - u_frame_gate
     - FRAME_DROPS count and frame number
     - 32
     - frame closing event, or reset
     - 0.00
   * - g_bank[0..7]
     - u_held_gate
     - address and valid flag of the word in the read register
     - 11
     - an access of the bank
     - 0.24
   * - g_lane[0..3]
     - u_tap_gate, u_colour_gate
     - tap stage and colour beside the weight
     - 86, 40
     - valid tap (colour: weight stage valid)
     - 0.42 to 0.65
   * - g_lane[0..3]
     - u_sum_gate
     - lane sums
     - 95
     - first tap of a pixel or non-zero weight
     - 0.48 to 0.64
   * - u_return
     - g_lane_register[0..3].u_lane_gate
     - lane word and distance
     - 67
     - a tap or the centre enters the lane
     - 0.42 to 0.65
   * - u_return
     - u_center_gate
     - centre word
     - 64
     - centre select valid
     - 0.26
   * - u_accumulator
     - u_total_gate
     - totals
     - 100
     - lane sums valid
     - 0.26
   * - u_normalizer
     - u_reciprocal_gate, u_quotient_gate
     - reciprocal, quotients
     - 15, 32
     - their pipeline phases
     - 0.26, 0.52
   * - u_normalizer
     - u_first_pair_gate, u_second_pair_gate
     - output code pairs
     - 20 each
     - their pipeline phases
     - 0.26

The gates of releases 1.0 and 1.1 stay: the bank read registers (open in the
cycle after a read, 0.21 now that a held word is not read again), the lane,
accumulator and normalizer pipeline gates (0.80, open in reset) for their
valid and phase flags, and the settings gate.

A bank keeps the address of the word in its read register. A granted tap or
centre fetch of that word leaves the SRAM idle and takes the held word, and a
write to the address clears the copy. The grants and drops are those of
release 1.1. On the workload run this leaves out 27,375 of 124,546 reads.

Power
=====

The grid has Metal1 followpin rails, horizontal Metal5 straps over the whole
die, and vertical TopMetal1 straps that carry the block's supply pins. The
Metal5 straps also cross the SRAMs' Metal4 supply pins, which run the height
of each macro, and connect VDD! and VDDARRAY! to VDD and VSS! to VSS.
TopMetal2 is left to the chip, and signals may use Metal1 to TopMetal1.

Static IR drop must stay within 3% per rail, with the supply fed where the
chip's TopMetal2 straps cross the block's TopMetal1 straps at the pitch given
in the integration notes. The drops of the block and the chip add, so this 3%
is the block's share, and the chip keeps the drop of its own grid to the
feed points within the rest of its budget.

Test
====

Every flop is a scan flop. Eight chains, balanced within one flop, are
stitched by placement after global placement. Each chain ends on a flop that
has a reset and is no synchronizer stage, so that scan_out is known after
reset and carries no metastable signal, and a lockup latch separates clk and
reg_clk flops on a chain. The scan enable is buffered as a tree and timed in
the layout against clk with an input delay of 2 ns. Shift runs at 25 MHz with both clocks from the same tester edge.

The SRAMs are outside the chains. The wrapper holds A_MEN low while scan_en is
high, so shift does not access a macro, and ties A_DLY high, A_BM to all ones,
A_BIST_EN low and the other BIST inputs low.

Spare cells
===========

The layout carries clusters of spare cells, so that a fix of a few gates and
flops after tape-out needs new metal and via masks only. They are added into
the filler sites of the routed layout by a stage after the timing ECO. Nothing
of the layout before them moves or changes size, and the router may move up to
20 of its wires where a tie net needs the track, each listed in the stage's
route report.

Spare cells are a provision of the layout, not logic of the design. The RTL
and the synthesized netlist do not contain them, so "every cell serves the
function" is read of those, and the synthesized netlist keeps its 34,990
cells. The layout holds 43,526 standard cells without spares and 44,742 with
them (run R24). Full scan is read of the design's flops. An unused spare flop has its
clock held low and its reset asserted, and it stays off the chains. A fix that
brings a spare flop into use stitches it into a chain in the same metal
change. The floorplan and scan script counts spare flops apart and fails on a
flop with a live clock off the chains, and on an unused spare flop that is on
a chain or has its reset released.

Grid
----

Every standard cell should lie within 200 um (Manhattan) of a cluster, so that
a fix net stays short enough for one spare buffer. The cells lie in the
channel between the macro rows, 3,279.8 x 865.5 um (x from 10.08 to
3,289.92 um, y from 347.80 to 1,213.34 um), and in the south pin gap. With
clusters at the centres of a grid of c columns and r rows, the farthest point
of a grid cell lies (3,279.8 / c + 865.5 / r) / 2 from its centre.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Columns x rows
     - Pitch (um)
     - Reach (um)
     - Clusters
   * - 16 x 4
     - 205.0 x 216.4
     - 210.7
     - 64
   * - 18 x 4
     - 182.2 x 216.4
     - 199.3
     - 72
   * - 14 x 5
     - 234.3 x 173.1
     - 203.7
     - 70
   * - 15 x 5
     - 218.7 x 173.1
     - 195.9
     - 75
   * - 13 x 6
     - 252.3 x 144.3
     - 198.3
     - 78

The grid is 15 x 5. It leaves 4 um of the reach for the cells of a cluster,
which spread around its grid point, where 18 x 4 would leave less than 1 um.
Columns are numbered 0 to 14 from west to east and rows 0 to 4 from south to
north.

The south pin gap, 119.8 um wide and 336.5 um deep between banks 5 and 6,
holds the port buffers of the south pins, the clk root, the register port
front end and reg_clk's registers. Its cells lie up to 430 um from the
nearest grid point, so the gap has a cluster of its own. It stands where the
largest distance from a cell of the gap to its nearest cluster is least,
searched on a 5 um grid clear of the macros' 10 um halos and at least 60 um
above the die edge, which keeps it off the pin column and the port buffers.
In run R24 that point is (1,624.92, 121.34) um.

Sites
-----

A spare cell is placed only where all of these hold:

* filler of the routed layout covers its whole width in its row;
* no signal or clock wire or via lies on Metal1 over it, widened by the
  Metal1 spacing of 0.18 um on each side;
* each of its signal pins has a free access point, which is a Metal2 track over
  the pin with no Metal2 wire or via within 0.31 um of the track (half its
  width and the Metal2 spacing) for 0.42 um on each side of the pin's middle;
* its 20 um tile is not among the 5% most crowded tiles of the routing density
  map.

The routing density map is read from the routed wires. Each 20 um tile of the
channel gets the mean of its Metal2 and Metal3 wire length over the length of
those layers' tracks in the tile, and the most crowded 5% of the 7,260 tiles
(above 0.357 in run R24) take no spare cell. One grid point falls in such a
tile, c08r3, and its cluster moves to the nearest qualifying sites.

A cluster is placed tie by tie. The largest cell that a tie holds goes to the
qualifying site nearest the grid point, the tie to the site nearest that cell,
and the tie's other cells to the sites nearest the tie. The search widens in
5 um steps and gives up at 100 um. Short tie nets keep the new wires out of
the routes around them, and the spare stage fails if more than 20 nets of the
layout before it were routed again.

Cluster contents
----------------

Each cluster holds 16 cells, whose functions follow the final netlist's use.

.. list-table::
   :header-rows: 1
   :widths: 15 30 10 45

   * - Cell
     - Master
     - Count
     - Use in the netlist
   * - dff0, dff1
     - sg13g2_sdfrbpq_1
     - 2
     - the design's scan flop with reset, 3,724 of 3,771 flops
   * - mux0
     - sg13g2_mux2_1
     - 1
     - 2:1 multiplexer
   * - nand0, nor0
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2
     - 3,432 and 2,493 instances
   * - aoi0, oai0
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2
     - 2,112 and 3,172 instances
   * - xnor0
     - sg13g2_xnor2_1
     - 1
     - 2,312 instances, twice as many as XOR2
   * - inv0, inv1
     - sg13g2_inv_1
     - 2
     - 4,608 instances
   * - buf0
     - sg13g2_buf_8
     - 1
     - drives a fix net of up to 200 um
   * - diode0
     - sg13g2_antennanp
     - 1
     - protects a long fix net, since a metal fix cannot add a diode
   * - tielo0, tielo1, tiehi0, tiehi1
     - sg13g2_tielo, sg13g2_tiehi
     - 4
     - the cluster's own ties

The 76 clusters hold 1,216 cells of 19,857 um^2, 2.7% of the layout's
standard cells and 3.3% of their area. The kit's fanout limit of 8 binds tie
cells too, so the 28 tied inputs of a cluster need four ties, two more than
one of each kind.

Ties and names
--------------

Every input is tied to a constant that holds the cell still. A flop's clock is
held low and its reset asserted, so its output is a known 0. Outputs are left
open, and so is the diode's pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tie
     - Pins
   * - tielo0
     - dff0 CLK, RESET_B, D, SCD, SCE; inv0 A; inv1 A; buf0 A
   * - tielo1
     - dff1 CLK, RESET_B, D, SCD, SCE; xnor0 A, B
   * - tiehi0
     - mux0 A0, A1, S; nand0 A, B; nor0 A, B
   * - tiehi1
     - aoi0 A1, A2, B1; oai0 A1, A2, B1

A spare cell is named spare_<cluster>_<cell>, for example spare_c07r2_dff0,
where the cluster is c<column>r<row> or gap, and a tie's net is
spare_<cluster>_<tie>_net. A fix picks its cells by name and place.

Memory change
=============

The architecture was first planned on four 2048x64 macros holding four lines
each. The new SRAM release withdraws that shape, so the buffer was rebanked
onto eight RM_IHPSG13_1P_1024x64_c2_bm_bist macros holding two lines each.
The technology set-up script builds a run-time copy of the kit views that the
flow reads without RM_IHPSG13_1P_2048x64_c2_bm_bist, and a check confirms that
no netlist or GDS contains it.

The rebank kept every fixed figure. The fetch stays at three cycles from grant
to lane register, the grant and pending-mask update at one cycle, and the
latency at seven line periods plus 46 cycles. The bank map and the tap
tables above were chosen for the eight banks.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells, LANES = 4
   * - Input stage, line writer, line timer
     - 1,500
   * - Centre fetch, centre pipeline and kernel builder
     - 2,400
   * - Bank scheduler
     - 1,200
   * - Banks (address mux, control, 512 read registers)
     - 2,400
   * - Return mux (5 x 64 bits, 8 to 1)
     - 2,300
   * - Lanes (4 x 4,500)
     - 18,000
   * - Accumulator and normalizer (four products on two multipliers)
     - 5,000
   * - Output stage, register port, wrappers
     - 1,100
   * - Total
     - 33,900

The kit has no full-adder cell, so every adder bit costs three or four cells
and these figures are estimates. Each lane adds about 4,500 cells. The first
synthesis counts the cells per unit (recorded in runs/), and LANES is then set
within 3 to 5 to come nearest 32,000.
