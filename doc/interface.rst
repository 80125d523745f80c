==========================
Ponderosa-BLR interface
==========================

The block takes one strip of pixels on its west port, renders motion and
defocus blur, and sends one output pixel every 3 cycles on its east port. A
register port on its own clock, on the south edge, sets the strip geometry and
the depth softness and reads the dropped-tap count and the error status. This
document holds what is seen at the ports, and the specification derives
the timing and arithmetic behind it.

Cycles are numbered as in the specification. A port value in cycle t is the
value sampled at the clk edge that ends cycle t. W, H and the other settings
are register values (see Registers).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 9 9 50

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget (func)
   * - clk
     - 1
     - in
     - south
     -
     - 10 ns period (blr) or 8.0 ns (blr_125)
   * - rst_n
     - 1
     - in
     - south
     - async
     - at most 10 ns to the reset synchronizers
   * - reg_clk
     - 1
     - in
     - south
     -
     - 20 ns period
   * - reg_rst_n
     - 1
     - in
     - south
     - async
     - at most 10 ns to the reset synchronizers
   * - s_axis_tvalid
     - 1
     - in
     - west
     - clk
     - input delay 4.0 ns
   * - s_axis_tdata
     - 64
     - in
     - west
     - clk
     - input delay 4.0 ns
   * - s_axis_tuser
     - 1
     - in
     - west
     - clk
     - input delay 4.0 ns
   * - s_axis_tlast
     - 1
     - in
     - west
     - clk
     - input delay 4.0 ns
   * - m_axis_tvalid
     - 1
     - out
     - east
     - clk
     - output delay 5.0 ns, 50 fF
   * - m_axis_tdata
     - 40
     - out
     - east
     - clk
     - output delay 5.0 ns, 50 fF
   * - m_axis_tuser
     - 1
     - out
     - east
     - clk
     - output delay 5.0 ns, 50 fF
   * - m_axis_tlast
     - 1
     - out
     - east
     - clk
     - output delay 5.0 ns, 50 fF
   * - reg_req
     - 1
     - in
     - south
     - reg_clk
     - input delay 9.0 ns
   * - reg_write
     - 1
     - in
     - south
     - reg_clk
     - input delay 9.0 ns
   * - reg_addr
     - 6
     - in
     - south
     - reg_clk
     - input delay 9.0 ns
   * - reg_wdata
     - 32
     - in
     - south
     - reg_clk
     - input delay 9.0 ns
   * - reg_ack
     - 1
     - out
     - south
     - reg_clk
     - output delay 9.0 ns
   * - reg_rdata
     - 32
     - out
     - south
     - reg_clk
     - output delay 9.0 ns
   * - scan_en
     - 1
     - in
     - south
     -
     - 0 in func
   * - test_mode
     - 1
     - in
     - south
     -
     - 0 in func
   * - scan_in
     - 8
     - in
     - south
     - both
     - 2.0 ns, no data in func
   * - scan_out
     - 8
     - out
     - south
     - both
     - 2.0 ns, no data in func

Every input is driven by sg13g2_buf_4, and every output other than m_axis_*
drives 20 fF. In the shift mode (scan_en = 1, test_mode = 1, both clocks at
40 ns from the same tester edge) every port has 10 ns in and out. The register
port's inputs are captured in reg_clk flops and its outputs come from reg_clk
flops. scan_out is tied low in the RTL and connected when the chains are
stitched in the layout. The south pins enter the die through the gap in the
middle of the south macro row, the west pins at mid-height of the west edge
and the east pins at mid-height of the east edge.

Pixel formats
=============

.. list-table::
   :header-rows: 1

   * - Field
     - Input bits
     - Output bits
     - Meaning
   * - Y
     - [9:0]
     - [9:0]
     - luma
   * - Cb
     - [19:10]
     - [19:10]
     - blue difference
   * - Cr
     - [29:20]
     - [29:20]
     - red difference
   * - key
     - [39:30]
     - [39:30]
     - key (alpha)
   * - depth
     - [49:40]
     -
     - unsigned, 0 is nearest
   * - vx
     - [54:50]
     -
     - two's complement, -16 to 15 pixels per frame, positive to the right
   * - vy
     - [59:55]
     -
     - two's complement, -16 to 15 pixels per frame, positive downwards
   * - coc
     - [63:60]
     -
     - circle of confusion radius, 0 to 15 pixels

Pixel input
===========

The input is an AXI4-Stream link without TREADY, TKEEP, TSTRB, TID or TDEST.
The block cannot stall the sender, so it takes every beat that keeps the rules
below and handles every other beat as the error table says.

A conforming stream has these properties:

* A frame begins with a beat that has TUSER high. That beat is column 0 of
  line 0.
* A line has W + 14 beats, columns 0 to W + 13, and TLAST is high on
  the last of them only. Output pixel x is centred on input column x + 7.
* Within a line the beats come exactly every second cycle, so column c of
  line n is at the port in cycle T(n) + 2c.
* The gap between the last beat of a line and the first beat of the next is
  free, but not shorter than 2 cycles. The first beat of each line is at
  least 3W cycles after the first beat of the previous line (1,440 cycles at
  W = 480, against 1,481 or 1,482 cycles in a 1080p60 stream). For lines 0
  to 7 of a frame, W is the larger of that frame's and the previous frame's.
* A frame has H lines. The next frame may follow the last line
  directly, without vertical blanking.
* Among the last eight lines of a frame, line starts are at most 65,535
  cycles apart (655 us), because the block measures the span D7 with 16-bit
  counters.

Acceptance
----------

A beat is a cycle with s_axis_tvalid high. The block takes no beat while
rst_n is low or in the first four cycles in which rst_n is high again, and it
discards every beat before the first accepted TUSER beat after reset. A beat
is accepted unless it comes exactly one cycle after the previous accepted
beat. An accepted beat with TUSER high starts a frame. Any other accepted beat
takes the next column of the open line, or starts the next line at column 0
if the previous accepted beat carried TLAST. The frame's line index counts
line starts from 0, and T(n) is the cycle of the first accepted beat of line
n. Beats that are discarded, before the first TUSER beat after reset or in
the discarded lines of a long frame, get no cadence or line-length check.
Such a beat is still rejected, and sets CADENCE, when it comes one cycle
after the previous accepted beat, and a TUSER beat that ends a discarded line
sets no LINE_LENGTH.

Input errors
------------

Each error sets a sticky bit in STATUS, and the block keeps its schedule
without stalling.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What the block does
     - STATUS bit
   * - A beat one cycle after the previous accepted beat
     - Rejects the beat entirely, flags included
     - CADENCE
   * - A beat of a line, other than its first, more than 2 cycles after the
       previous accepted beat
     - Accepts it as the next column
     - CADENCE
   * - TUSER while a line is open (no TLAST yet)
     - Ends the open line and starts a new frame with this beat as column 0
       of line 0
     - LINE_LENGTH
   * - TUSER before line H - 1 of the previous frame has started (not at the
       first frame after reset)
     - Starts the new frame. Of the old frame only the output lines whose
       anchor line arrived are sent, and its last seven lines are not
     - SHORT_FRAME
   * - TLAST on a column before W + 13
     - Ends the line. Its missing columns keep the words of an earlier line
     - LINE_LENGTH
   * - A line that reaches column W + 14 (late or missing TLAST)
     - Stores columns 0 to W + 13 and discards later beats until TLAST. A
       missing TLAST therefore merges the next line into this one, and the
       frame has one line fewer
     - LINE_LENGTH, again at the late TLAST, and CADENCE when the merged
       line's next beat comes more than 2 cycles later
   * - A line start whose index would be H or more
     - Does not store the line and starts no output line. Discards it and
       every later line of the frame until the next TUSER beat
     - LONG_FRAME
   * - A line start fewer than 3W cycles after the previous line's start
       (not checked for line 0 of a frame)
     - Stores the line as usual. Output lines may collide (see Pixel output)
     - LINE_PERIOD

The W and H of these checks are the input side's frame set (see Registers).
A STATUS bit is set no later than 8 cycles after the port cycle of the beat
that causes it. LINE_PERIOD for a cut output line (see Pixel output) is set
at the latest in the first slot of the new line, 30 cycles after its anchor
line's first beat.

After an error some words in the line buffer can be missing or late. A tap
or centre then reads whatever word its bank holds at the read, which may be
a word of an earlier line. The value of an output pixel whose centre or any
granted tap reads a word other than the one of its own frame, line and column
is not specified. Its cycle and flags are as specified below.

Pixel output
============

Timing
------

Output line y is anchored on input line y + 7, and its pixel x (0 to W - 1)
is on the port with m_axis_tvalid high in cycle::

    T(y + 7) + 46 + 3x                          for y = 0 to H - 8
    min(T(y) + D7, T'(y + 7 - H)) + 46 + 3x     for y = H - 7 to H - 1

where D7 = T(H - 1) - T(H - 8) is the frame's last measured seven-line span,
and T'(k) is the start of the first line with index k after T(H - 1), which is
normally line k of the next frame. A last line therefore follows the next
frame's lines as soon as they come sooner than the replayed span, and it takes
T(y) + D7 when the input stops.
Within a line the pixels are exactly 3 cycles apart. m_axis_tuser is high
with pixel 0 of output line 0 of a frame, and m_axis_tlast with pixel W - 1
of every output line. In every cycle in which m_axis_tvalid is low,
m_axis_tdata, m_axis_tuser and m_axis_tlast are 0.

An output line is sent only when its anchor line has arrived. A frame with n
stored lines (n < H) sends lines 0 to n - 8, and the last seven lines of a
frame are sent only when its line H - 1 started. W here is the output-side
copy of the frame's settings.

If the first slot of an output line begins before the last slot of an
earlier line has ended, the earlier line is cut. It sends the pixels
whose slot ended before the new line's first slot, that is those whose cycle
is at least 3 cycles before the new line's pixel 0, and it carries no TLAST.
The pixels that are not sent make no fetch and count no drops. Of two lines
whose first slots begin fewer than 3 cycles apart, the earlier sends no pixel,
and of two in the same cycle the line of the later frame is sent. The new line
proceeds normally, and STATUS.LINE_PERIOD is set. With conforming input no
line is cut.

The output is not specified when line 7 of two frames starts within 22
cycles, or when a line of the next frame starts before output line H - 1 of a
frame has started (23 cycles after its anchor) and two successive line starts
between line H - 8 of that frame and that output line's start are fewer than
23 cycles apart. Both need line starts far closer than 3W, as from line length
errors.

When rst_n is asserted, every m_axis output falls to 0 at once, and no pixel
of a frame that began before the reset is sent afterwards.

Values
------

For each component the output code lies within one code of N / D, where N
and D are the weighted colour sum and the weight sum of the specification's
integer weights over the centre and the granted taps. A pixel that reads a
word other than its own (see Input errors) is excepted.

Registers
=========

The registers live in the clk domain, so the pixel path runs with reg_clk
stopped, on the values that they hold. They are reached through the register
port. Addresses are word addresses on reg_addr, and data is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 52

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x424C5201
     - Block identifier
   * - 0x01
     - WIDTH
     - RW
     - 480
     - [8:0] output width W. A write stores min(480, max(16, value[8:0]))
   * - 0x02
     - LINES
     - RW
     - 1080
     - [10:0] frame lines H. A write stores max(8, value[10:0])
   * - 0x03
     - EDGES
     - RW
     - 0
     - [0] LEFT, [1] RIGHT. The strip's left or right apron lies outside the
       picture, so taps there are not fetched
   * - 0x04
     - DEPTH_GAIN
     - RW
     - 64
     - [7:0] G, depth softness gain
   * - 0x05
     - DROPS
     - RO, write clears
     - 0
     - Count of dropped taps, saturating at 0xFFFFFFFF
   * - 0x06
     - STATUS
     - RW1C
     - 0
     - Sticky error bits: [0] CADENCE, [1] LINE_LENGTH, [2] SHORT_FRAME,
       [3] LONG_FRAME, [4] LINE_PERIOD
   * - 0x07
     - FRAME_DROPS
     - RO
     - 0
     - [23:0] taps dropped over the last closed output frame, [31:24] frame
       number, incremented at each load. Release 1.1 and later; release 1.0
       reads 0 here

Other addresses read 0 and ignore writes, and writes to ID and FRAME_DROPS
are ignored. Every
access is acknowledged. Unused bits read 0. A read returns the live register
value, which for WIDTH and LINES is the stored, clamped value. rst_n returns
every register, the frame set and the output-side copy to their reset values.
reg_rst_n alone leaves them unchanged.

Settings take effect per frame
------------------------------

WIDTH, LINES, EDGES and DEPTH_GAIN are live registers, and the block works
from two copies of them:

* The frame set is loaded from the live registers at every accepted TUSER
  beat. The input side counts columns and lines and makes its checks with
  the frame set's W and H.
* The output-side copy is loaded from the frame set when output line 0 of
  that frame starts. The tap tests, the output width and the weighting use
  it, so the last lines of a frame keep their settings while the next frame
  is already arriving. Each output pixel takes the output-side copy in the
  cycle of its centre request, S0(x) - 6, and carries it through its own
  pipeline, so the last pixels of a frame are never weighted with the next
  frame's settings, even when its output line 0 follows without a gap. The
  last lines of a frame start before the next frame's output line 0, because
  they follow the next frame's lines (see Pixel output).

A frame whose line 7 is ended by the next TUSER beat fewer than 22 cycles
after its first beat takes the next frame's settings. Apart from that case, a
write during a frame never changes that frame. It applies to the next frame
whose TUSER beat is accepted after the write has been performed.

DROPS and STATUS
----------------

The drops of output pixel x are added to DROPS no later than cycle
S0(x) + 8 of the specification, that is 8 cycles before the pixel is on the
port. A write of any value to DROPS clears it. A write to STATUS clears every
bit that is 1 in the written value.

FRAME_DROPS
-----------

FRAME_DROPS gives the drops of each output frame, so you need not read and
then clear DROPS, which loses the drops that fall between the two accesses.
It exists from release 1.1 on.

The block keeps a running count of the open frame's drops. The drops of
output pixel x are added to it in cycle S0(x) + 4, the cycle in which they
are added to DROPS. A frame opens in cycle S0(0) + 4 of
pixel 0 of its output line 0. It is closed exactly once, by the first of
these two events:

1. Cycle S0(W - 1) + 4 of pixel W - 1 of its own output line H - 1. W and H
   are the output-side copy that the pixel took with its centre request. The
   drops of that pixel count toward the frame. The value is therefore ready
   12 cycles before the frame's last pixel is on the port, also when no
   frame follows.
2. Cycle S0(0) + 4 of pixel 0 of the next frame's output line 0. The drops
   of that pixel count toward the new frame, which opens in the same cycle.

Closing loads FRAME_DROPS[23:0] with the running count, increments
FRAME_DROPS[31:24], and restarts the running count for the next frame. An
output line belongs to the frame whose input lines it is anchored on, and
the last seven lines to the frame whose line H - 1 started them. A line of a
frame that is already closed closes nothing, and its drops count toward the
open frame. This happens only where the output is not specified (see Pixel
output).

The count has 24 bits and never overflows, because a frame has at most
480 x 2,047 x 12 = 11,790,720 dropped taps. The frame number wraps from 255
to 0. If you read FRAME_DROPS at least once every 255 frames, a frame number
that steps by more than one shows a skipped frame, and an equal one a
repeated read.

rst_n clears the running count, FRAME_DROPS and the frame number, and no
frame is open after it. The first frame after rst_n therefore loads frame
number 1. reg_rst_n alone, and writes to DROPS, STATUS or FRAME_DROPS, leave
all three unchanged. Where the output is not specified (see Pixel output),
FRAME_DROPS is not specified either.

Register port
=============

The port is a four-phase request and acknowledge handshake on reg_clk. Only
one access is in flight at a time.

1. Request. You raise reg_req with reg_write, reg_addr and reg_wdata, and
   hold all four stable until reg_ack is high. The front end starts the
   access at the first reg_clk edge at which it samples reg_req high while it
   is idle, and captures reg_write, reg_addr and reg_wdata at that edge.
2. Acknowledge. The request crosses into clk through a two-flop
   synchronizer. The first clk edge that samples the request loads the
   synchronizer's first flop and the next edge its second flop. The access
   is performed in the clk cycle after that second edge, and a read returns
   the register values of that cycle and loads them into a read-hold
   register. At the end of that cycle the clk side raises its acknowledge
   level, which crosses back through a two-flop synchronizer. reg_ack rises
   at the second reg_clk edge after the first edge that samples it, N or
   N + 1 reg_clk cycles after the starting edge (see Timing against the clk
   period), with reg_rdata holding the read value for a read and 0 for a
   write.
3. Release. You lower reg_req once reg_ack is high.
4. End. reg_ack and reg_rdata fall at the first reg_clk edge that samples
   reg_req low. You may raise the next request once reg_ack is low. The front
   end starts it once the clk side's acknowledge level has fallen back. The
   fall takes the same way through both synchronizers as the rise, so the
   next starting edge comes at the earliest N or N + 1 reg_clk cycles after
   reg_ack rose, and until then reg_req simply waits.

reg_rdata is 0 whenever reg_ack is low. Lowering reg_req before reg_ack rises
is a protocol error. The access is then still performed, but whether it is
acknowledged, and how a request raised again soon after is answered, is not
specified.

Timing against the clk period
-----------------------------

The handshake crosses a two-flop synchronizer each way, so the number of
reg_clk cycles that an access takes depends on the clk period T, which is
10.0 ns in the level blr and 8.0 ns in the level blr_125. reg_clk has a
20 ns period in both.

The first clk edge that samples the request comes within one clk period of
the starting edge, and two more edges follow, so the access cycle ends
between 2T and 3T after the starting edge. With Tr the reg_clk period, the
acknowledge level is first sampled at the first reg_clk edge more than 2T
after the starting edge or at the one after it, and reg_ack rises two edges
later. reg_ack rises N or N + 1 reg_clk cycles after the starting edge, with::

    N = 3 + floor(2T / Tr)

Which of the two it is depends on the phase between the clocks, and on how
a synchronizer flop resolves a sample taken close to its edge. At T = 10.0 ns
and a reg_clk of 20 ns, 2T equals Tr, so the access cycle can end just before
the first reg_clk edge after the starting edge. That edge then samples the
acknowledge level when a synchronizer resolves the coincident sample as the
new value, and reg_ack rises N - 1 cycles after the starting edge. The figures
at 10.0 ns below include that cycle less.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Interval in reg_clk cycles
     - Rule
     - T = 10.0 ns
     - T = 8.0 ns
   * - Starting edge to the rise of reg_ack
     - N or N + 1
     - 3 to 5
     - 3 or 4
   * - Rise of reg_ack to the next starting edge, at the earliest
     - N or N + 1
     - 3 to 5
     - 3 or 4
   * - Rise of a reset port to the starting edge of a request that waits
       for it
     - 5 or 6
     - 5 or 6
     - 5 or 6
   * - Rise of a reset port to the rise of reg_ack for that request
     - N + 5 to N + 7
     - 8 to 11
     - 8 to 10

At 10.0 ns the access cycle ends 20 to 30 ns after the starting edge, between
the first and the second reg_clk edge. At 8.0 ns it ends 16 to 24 ns after
it, and at some phases the first reg_clk edge already samples the
acknowledge level, so the access is acknowledged one cycle sooner than at
10.0 ns.

The starting edge after a reset is set by reg_clk alone (see Resets). The
clk side takes the release of rst_n through two clk edges and that of
reg_rst_n through four (its reset synchronizer and one more synchronizer),
at most 40 ns at either period, while the request reaches it at the earliest
80 ns after the reset port rises.

Resets
------

Each reset acts on its own domain at once. It is carried into the other
domain through two more flops, where it only clears that side's half of the
handshake, at a clock edge of that domain. reg_ack and reg_rdata therefore
change only at reg_clk edges, except that reg_rst_n clears them at once. The
port starts no access until both domains are out of reset, and while either
domain is in reset it acknowledges only an access that the clk side performed
before rst_n fell, as the table says. The phases below are those of the
handshake above.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Phase
     - rst_n alone
     - reg_rst_n alone
   * - 1, reg_req high, reg_ack low
     - If the clk side performed the access before the reset, reg_ack can
       still rise at the first or second reg_clk edge after rst_n falls (the
       third when a synchronizer resolves late), with the read value, and a
       write acknowledged so is undone by the reset. Otherwise the request is
       withdrawn, and after the reset it is sent again and performed once, on
       registers that hold their reset values. A write that the clk side had
       already performed is then undone by the reset and performed again
     - The front end resets. The access is performed completely or not at
       all, and which one is free. If reg_req is still high after the reset,
       it is taken as a new request and performed once more
   * - 2, reg_req high, reg_ack high
     - reg_ack stays high until reg_req falls. The access was performed, but
       a write is undone by the reset
     - reg_ack falls at once. The access was performed. If reg_req is
       still high after the reset, it is taken as a new request and
       performed once more
   * - 3, reg_req low, reg_ack high
     - reg_ack falls normally at the next reg_clk edge
     - reg_ack falls at once
   * - 4, both low, before the next request can start
     - Nothing is seen at the port
     - Nothing is seen at the port

A request raised during a reset waits, with reg_ack low, until the reset has
ended, and is then performed once. When a request is raised in the first
reg_clk cycle after a reset ends, the front end starts it at the fifth or
sixth reg_clk edge after the reset port rises (two edges for the reset
synchronizer, two more for the acknowledge synchronizer to refill after
reg_rst_n or for the link synchronizer after rst_n, and the starting edge),
and it is acknowledged as the table above gives, 8 to 11 cycles after the
reset port rises at a clk period of 10.0 ns and 8 to 10 at 8.0 ns.
After rst_n the access sees the reset values. Both resets together reset both
domains, and the port is idle when both have ended.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Line writer, centre fetch and taps on one bank in one cycle
     - The writer goes first and the centre fetch second. Taps are granted
       only on banks that neither uses, so with conforming input a tap never
       reads a stale word
   * - Several taps on one bank
     - One tap per bank and cycle, chosen by the specification's grant rule.
       Taps still pending after the slot are dropped and counted in DROPS
   * - A write of WIDTH, LINES, EDGES or DEPTH_GAIN and an accepted TUSER
     - A write acknowledged before the TUSER beat is at the port applies to
       that frame. A write whose reg_req rises after the TUSER beat applies
       to the next frame. In between it applies to exactly one of the two,
       and which one is free. A write performed in the clk cycle of the TUSER
       beat applies to that frame
   * - A write of a setting and the start of output line 0
     - No effect, because the output-side copy loads from the frame set
   * - The start of output line 0 of a frame in the cycle of the next
       frame's accepted TUSER beat
     - The output-side copy takes the frame set of its own frame, and the
       frame set then takes the live values
   * - A write of DROPS and a drop in the same clk cycle
     - DROPS is cleared and that cycle's drops are then added, so they are
       not lost
   * - A read of DROPS and a drop in the same clk cycle
     - The read returns the count from before that cycle's drops, which
       appear in the next read
   * - A write of STATUS clearing a bit that is set in the same clk cycle
     - The set wins, and the bit stays 1
   * - A read of STATUS and a bit set in the same clk cycle
     - The read returns the value from before that cycle
   * - A drop in the cycle of a closing event
     - The drop counts toward the frame that is closed, and FRAME_DROPS
       includes it. The exception is closing event 2, whose cycle carries
       the drops of the next frame's pixel 0, which count toward the next
       frame
   * - A read of FRAME_DROPS in the cycle of a closing event
     - The read returns the value from before the load. The new value and
       frame number appear in the next read
   * - A closing event and rst_n
     - rst_n wins. The running count, FRAME_DROPS and the frame number are
       0 afterwards, and the first frame after the reset opens at its own
       pixel 0
   * - A closing event and reg_rst_n
     - The frame is closed as usual. A read in flight follows Resets, and a
       read after the reset returns the loaded value
   * - A frame followed early by a frame of shorter lines
     - Its last lines follow the next frame's line starts and are sent whole,
       and the frame is closed by event 1
   * - A short frame, or a frame cut by a new TUSER beat before its line
       H - 1 started
     - The frame never reaches output line H - 1 and is closed by event 2
       of the next frame. Until then FRAME_DROPS holds the frame before it
   * - An output line H - 1 cut before pixel W - 1 (LINE_PERIOD)
     - The frame is closed by event 2 of the next frame
   * - The input stopping after a frame
     - The frame is closed by event 1, and a read after its last output
       pixel returns its count and frame number
   * - A register access and either reset
     - See Resets
   * - An output line start while the previous line is still sending
     - The previous line stops, as in Pixel output
   * - Beats and register requests during a reset of clk
     - Beats are ignored as in Acceptance. Register requests wait as in
       Resets
