===========================
Ponderosa-BLR design review
===========================

The findings DR-1 to DR-11 and R2-1 to R2-3 are cases found by reading the
requirements and the plan: DR-1 to DR-11 before design work, R2-1 to R2-3 in
a second reading of the plan. E1-1 to E1-6 come from the review of ECO 1
(FRAME_DROPS, release 1.1): E1-1 to E1-3 are its faults and E1-4 to E1-6 its
lesser remarks. The ECO is now part of the sources, so they apply to the RTL
as it stands. P-1 to P-10 come from the review of release 1.2 (power
recovery): P-1 to P-5 are its faults and P-6 to P-10 its lesser remarks.
S-1 to S-6 come from the review of release 1.3 (the 125 MHz grade): S-1 to S-3
are its faults and S-4 to S-6 its lesser remarks. C-1 to C-5 come from the
review of release 1.4 (the clock structure built by the flow): C-1 to C-3 are
its faults and C-4 and C-5 its lesser remarks. SC-1 to SC-7 come from the
review of release 1.5 (spare cells for metal-only fixes): SC-1 to SC-4 are its
faults and SC-5 to SC-7 its lesser remarks. Each row names the test or run
that shows the case on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With bank = (s + c) mod 8 every tap at (-k, +k) falls into the
       centre's own bank. Velocity (+5, -5) with coc 0 drops 8 of 11 taps on
       every pixel, and blur to the upper right reaches about 2 pixels.
     - high
     - Non-linear skew F = [0, 1, 3, 2, 6, 7, 5, 4], which puts at most two
       taps of a diagonal arm into one bank. F, tap tables and tap order
       were checked together by enumeration.
     - model/enumerate.py, diagonal
   * - DR-2
     - A pixel written in the cycle after it arrives takes a bank that the
       scheduler had to avoid in the arrival cycle. At a 1,450-cycle line
       period a tap under the previous line's last slot reads a stale word
       and no drop is counted.
     - high
     - The writer writes in the second cycle after arrival, so its bank
       comes from a register. S0 moved to 30 and L to 46, within 48.
     - min_period
   * - DR-3
     - Truncated weight-times-colour products in a flat area. With weight
       256 and Y = 2 each 10-bit product is 0 or 1,024, and the output is 0
       or 4 against 2.
     - high
     - Colour products and sums are exact. Fixed-width Booth products form
       only the weight, which the model reproduces bit for bit. The
       normalizer keeps 0.5 code for the reciprocal and products and 0.5
       for rounding.
     - flat
   * - DR-4
     - Seven copies of one measured period of 1,482 cycles start the last
       lines of a frame 48.6 cycles beyond seven periods, unlike other lines
       and over the bound.
     - high
     - The last seven lines start from the measured span D7 = T(H - 1) -
       T(H - 8).
     - workload (starts 1,481 and 1,482 cycles apart, latency of every line)
   * - DR-5
     - Nearest-first grants with a cross kernel drop a tap on 380 of 480
       pixels where the best placement drops on 60, in a pattern repeating
       every 16 columns.
     - medium
     - Most loaded bank first, in a rank form that closes in one cycle.
     - model/enumerate.py, shapes, random (DROPS against the model)
   * - DR-6
     - With velocity 0 and coc 0 every tap repeats the centre. Each copy
       costs a bank access, 8 or 9 taps drop on every pixel, and DROPS
       saturates in about 17 s.
     - medium
     - A tap that repeats the centre or an earlier tap is not fetched, takes
       weight 0 and is not a drop.
     - static (output equals input, DROPS 0)
   * - DR-7
     - The next pixel's centre reaches the centre register before the lanes
       compare the taps that arrive in S0 + 3 to S0 + 5.
     - medium
     - A centre pipeline aligned with the lanes (about 190 flops).
     - depth_edge
   * - DR-8
     - An acknowledge already in the reg_clk synchronizer reaches reg_ack
       20 to 40 ns after rst_n falls. In the mirror case reg_rst_n clears
       the request, and the clk side still acts on it for up to three
       cycles.
     - medium
     - Each reset is carried into the other domain and clears that side's
       handshake. Address, data and read-hold registers have no reset.
     - resets (each reset alone in each handshake phase, in traffic, and an
       access in the first cycle after it)
   * - DR-9
     - With vertical blanking under 8 lines the last seven output lines of
       frame N run after frame N + 1 has begun, and new settings for N + 1
       would apply to them.
     - medium
     - A frame set loads at the accepted TUSER beat, and an output-side copy
       loads at output line 0.
     - frames (zero vertical blanking with new settings)
   * - DR-10
     - With no full-adder cell in the kit, four 22 x 14 products, the
       reciprocal and the cross-lane sums come to about 6,400 cells against
       3,500, which moves the sizing to LANES = 3.
     - medium
     - The four products share two multipliers over the slot, the
       reciprocal starts from the weight sum, and the estimate is 33,900
       cells at LANES = 4. LANES is set from the first synthesis.
     - first synthesis's cell count per unit in runs/
   * - DR-11
     - A 520-pixel line writes pixels 512 to 519 over columns 0 to 7, which
       14 output lines still read.
     - low
     - The writer stores columns 0 to W + 13 and discards later beats until
       TLAST, setting STATUS.LINE_LENGTH.
     - errors (late, early and missing TLAST)
   * - R2-1
     - A setting written during input lines 0 to 6 reaches the output side
       when output line 0 starts, while the input side counted the frame
       with the old W and H. One frame is then split between the old and
       the new geometry.
     - medium
     - The output-side copy loads from the frame set taken at the TUSER
       beat, never from the live registers.
     - frames (a write during input line 3)
   * - R2-2
     - reg_rst_n alone clears the request while the clk side is writing. If
       the clear or the captured address and data changed inside that clk
       cycle, part of a clk-domain register would take the new value.
     - medium
     - reg_rst_n reaches the clk side through a reset synchronizer and two
       more flops, as a synchronous clear of the handshake only. The
       captured access has no reset and stays stable, so a write is done
       completely or not at all.
     - resets (reg_rst_n swept across a write, LINES reads the old or the
       new value only)
   * - R2-3
     - After a reset of clk alone the clk side sees the request level
       already high, so no rising edge starts the access and the request
       hangs. Or an acknowledge level left from the previous request
       answers the new one.
     - medium
     - rst_n carried into reg_clk withdraws the request and clears the
       acknowledge synchronizer. The front end waits for the synchronizer
       to refill and sends a request that is still high again, and it is
       performed once. reg_ack falls only with reg_req or reg_rst_n.
     - resets (rst_n swept across a request, one acknowledge per request)
   * - E1-1
     - The output-side settings strobe comes in S0'(0) - 7, while a pixel's
       drops are counted in S0(x) + 4. With frames back to back at W = 480
       and a line period of 1,440 cycles, the drops of pixels 477 to 479 of
       the last line fall in S0' - 5, S0' - 2 and S0' + 1, after a load on
       the strobe, and up to 12 taps move to the next frame unseen.
     - high
     - The frame is closed by events aligned with the drop count, the drop
       cycle of its last pixel or of the next frame's pixel 0, never by the
       settings strobe.
     - frame_drops_back_to_back
   * - E1-2
     - Software that reads once a frame from its own timer, 0.1% slower than
       the frame, skips one frame in about a thousand and cannot see it,
       since two frames with equal counts read the same.
     - medium
     - FRAME_DROPS[31:24] is a frame number that increments at each load.
     - frame_drops_number (a skipped read and a read in the
       cycle of a load)
   * - E1-3
     - With the load at the next frame's line 0, a source that stops after
       frame N leaves FRAME_DROPS at frame N - 1 for ever, and a read in the
       vertical blanking returns the frame before last.
     - medium
     - The frame is closed when its last pixel's drops are counted. A frame
       that never reaches its last pixel is closed at the next frame's
       pixel 0, and a flag keeps a frame from being closed twice.
     - frame_drops_stop, frame_drops_early, frame_drops_short,
       frame_drops_tuser
   * - E1-4
     - The 0x07 word ORed in at the read-hold register's D pin would OR two
       frames' counts into a held read.
     - low
     - The word enters the read value ahead of the hold register's load
       enable, so the hold register still changes only on a read.
     - frame_drops_number (reg_req held across a load), ECO equivalence with
       the patched RTL
   * - E1-5
     - The new flops on the settings clock gate inside the register file
       would be clocked only on register writes.
     - low
     - The new flops hang on ungated clk leaves of the existing tree.
     - ECO run record (leaf nets of the new flops), sign-off of the ECO
   * - E1-6
     - Timing repair after the ECO may resize and then move start cells,
       which the frozen placement check fails.
     - low
     - Repair works on the new cells only, and every start cell is kept in
       place.
     - [frozen] placement of signoff/blr_eco1.toml, goal cells_moved = 0
   * - P-1
     - A narrowed lane or read-register enable changes a pixel that reads an
       overwritten word, or moves one rounding by a code. The testbench
       leaves such pixels unchecked and accepts one code either way, so it,
       the mutants and the netlist proof all pass while the compositor
       receives other pixels.
     - high
     - Release 1.2 is compared with release 1.1's RTL (commit b814256) at
       every output in every cycle, dont-care pixels included, and proved
       equal to it with each clock gate taken as its registers' enable. A
       narrowed enable or a saved SRAM read stands only where both hold.
     - make identity: the differential run of all 12 bench runs, the block
       proof with the banks as black boxes, and the bank proof with the SRAM
       as a shared array; make test-identity (planted differences)
   * - P-2
     - Spare flops outside the chains, with their clock tied off, and tied
       spare gates fail the scan count, the every-flop-scanned rule, the
       constrained check and both equivalence proofs.
     - medium
     - Release 1.2's base carried no spare cells, because a new layout for
       power recovery did not need them. Release 1.5 carries them, because a
       fix after tape-out should need metal masks only, and they go into the
       routed layout's filler so that release 1.4 stays as it is. Spare cells
       are read as a layout provision outside the RTL and its netlist, full
       scan as a property of the design's flops, and the floorplan script
       counts spare flops apart (SC-1).
     - sign-off structure, constrained, equiv and rtl checks of release 1.5;
       the floorplan script and make test-floorplan-spares
   * - P-3
     - From a random start with rst_n low from time zero, the synchronized
       reset never falls, so a gated group with reset (DROPS, FRAME_DROPS)
       sees no clock edge in reset and keeps its start value.
     - high
     - A gate whose flops have a reset is also open while the block's reset
       is asserted, as the settings gate already was. Gates whose flops have
       no reset are not.
     - make reset-start (the bench from random two-state starts); the
       gating faults that remove a gate's reset term (tests/faults/gating)
   * - P-4
     - Balancing the free branches against the gated ones moves the mean clk
       arrival at the port registers, so the abutting warp engine loses hold
       margin and the output reaches the compositor later.
     - medium
     - One buffer at the clk port brings the mean arrival at the port
       registers back within 50 ps of release 1.1's at each corner. The
       register port's request registers and the input stage's frame and
       line registers stay on the free clock, since their gates moved the
       reg_clk arrival and the s_axis arcs. The port arcs are compared with
       release 1.1's, and the shifts that remain are stated to chip
       integration.
     - sign-off clocks check (mean arrival at the port registers);
       make check-port-arcs and test-port-arcs; doc/integration.rst,
       Release 1.2
   * - P-5
     - The plan did not show that 43.0 mW can be reached: gating alone was
       estimated at 3.5 to 4.5 mW against the 5.07 mW needed.
     - medium
     - Each lever was estimated from the workload's enable duties before the
       first layout of a change, and measured on its own layout.
     - runs/r13_power_base.rst (estimates, 9.0 mW before layout);
       runs/r14_levers.rst (measured layouts)
   * - P-6
     - A new case in the workload run would change the activity that gives
       the power figure.
     - low
     - New cases join existing runs and never the workload run.
     - design.json; tests/cases/README.rst
   * - P-7
     - The frozen check needs release 1.1's final DEF, and releases 1.0 and
       1.1 no longer pass the current lock or the power goal at their own
       commits.
     - low
     - make release-1.0 and make release-1.1 rebuild both releases from
       their commits in worktrees, and doc/releases.rst says that their
       sign-off was judged against the limits and testbench of their time.
     - [frozen] of signoff/blr.toml; doc/releases.rst, Rebuilding a release
   * - P-8
     - The new gates' test enables load scan_en, whose tree once failed its
       slew.
     - low
     - scan_en keeps its buffer tree, repaired within its budget.
     - sign-off electrical and slack checks in shift; make scan-shift
   * - P-9
     - The apron is not idle: with edges clear, the first and last seven
       output pixels read apron words, so a gate that closed on the apron
       would change them.
     - low
     - Every narrowed enable follows a tap's valid flag, a pixel's first tap,
       a non-zero weight or a pipeline phase, never the pixel's column.
     - make identity (every output pixel of every case, apron reads
       included)
   * - P-10
     - The frozen keep does not cover the supply straps.
     - low
     - The TopMetal1 feed points are compared with the committed feed list.
     - make check-feed-points and test-feed-points
   * - S-1
     - The testbench assumes the 2:1 clock ratio. At clk 8.0 ns reg_ack rises
       3 reg_clk cycles after the starting edge where the bench requires 4 or
       5, the 9 to 11 edges after a reset move too, and a read placed 4 clk
       cycles ahead of a load returns the new value, so every run, the netlist
       simulations, the mutants and blr_125's power activity fail.
     - high
     - The interface states the register port's timing against the clk
       period for both grades, the testbench derives its windows from the
       period (every check at 10 ns as before), and the 8.0 ns runs read
       cases generated for that ratio in tests/cases_125. Both levels run the
       bench at both periods.
     - the bench check of signoff/blr.toml and signoff/blr_125.toml (six runs
       at 10 ns and six at 8.0 ns in each); the faults register_port_* of
       signoff/blr_implementation.toml, each caught at 10 ns and at 8.0 ns
   * - S-2
     - A power goal of 53.75 mW at 125 MHz could never fail on its own,
       because any layout that meets 43.0 mW at 100 MHz meets it.
     - medium
     - blr_125 has no power goal. Its power is reported from its own
       sign-off with the workload clocked at 8.0 ns, and blr's 43.0 mW at
       100 MHz binds the layout's energy per cycle.
     - power figures of both sign-offs (doc/releases.rst, Release 1.3;
       doc/integration.rst, Changes by release)
   * - S-3
     - Skewing the read registers later by 0.5 ns at the slow corner takes
       about 0.22 ns at the fast corner from the +0.143 ns hold of their scan
       entries, and moves the mean arrival that the port budgets count from.
     - medium
     - The skew is taken on the SRAMs' A_CLK alone, built earlier than the
       balanced tree by the specification's skew. The read registers stay on
       the balanced tree.
     - make clock_arrivals (A_CLK and read-register arrival per bank at each
       corner); setup and hold of both sign-offs at every corner; the port
       budgets in both sign-offs
   * - S-4
     - The drop count into u_regs is an ordinary clk path, and 134 endpoints
       lie between +2.0 and +2.3 ns at 10 ns, so they are near at 8.0 ns.
     - low
     - Every group below +0.4 ns at 8.0 ns was listed with its cause and fix
       before the first layout of a change.
     - runs/r16_grade_measure.rst
   * - S-5
     - blr's +1.0 ns margin follows from blr_125's, since every clk path gains
       2.0 ns between 8.0 and 10 ns, so blr_125 needs a margin of its own.
     - low
     - blr_125 is closed to +0.10 ns setup at the slow corner beyond the
       uncertainty, and hold to +0.10 ns at the fast corner in both levels.
     - setup and hold figures of both sign-offs
   * - S-6
     - The workload at 8.0 ns keeps its 1,481-cycle lines, which carries more
       pixels per second than 1080p60 at 125 MHz.
     - low
     - The integration notes state which load each power figure is for, and
       give the 1080p60 case at 125 MHz beside the workload.
     - doc/integration.rst, Power; tests/cases_125/lines_1080p60
   * - C-1
     - Aiming the SRAM branch at the middle of a 0.52 to 1.6 ns window needs
       A_CLK at about 0.53 ns against read registers at 1.56 to 1.65 ns; the
       earliest A_CLK of release 1.3 was 0.866 ns, and banks 0, 3, 4 and 7 lie
       about 1,700 um from the root. Delaying the registers instead by 0.34 ns
       would cost about 1.3 mW and move every port arc. The upper edge rested
       on address-stage slack measured before the final RTL.
     - high
     - The branch is the fastest that keeps a sharp A_CLK edge (candidate B1
       of run R18), and it aims at the smallest skew that covers the lower
       edge: the register tree is delayed at its root only until the read
       stage keeps its floor, by one or two cells whose power and port-arc
       shift are recorded. The upper edge is derived again from release
       1.3's layout (specification, SRAM clock skew).
     - make clock_arrivals and make clock-report (A_CLK and read registers per
       bank at every corner); the candidates and seed tables of runs R18 and
       R19; the register delay lines of the clock tree and ECO stages' logs
   * - C-2
     - The window's lower edge left out the ECO stage's setup margin: at
       y = 0.52 ns the read stage keeps +0.10 ns at sign-off but sits under the
       0.25 ns that the ECO stage repairs to, which no repair can give it, and
       banks 0, 2 and 4 of release 1.3 sat on that edge.
     - medium
     - The lower edge is (m + b) / 1.05 with m the ECO margin and b the read
       stage's deficit on balanced clocks, measured again on release 1.3
       (0.47 to 0.54 ns), plus the branch's spread. The flow holds it on the
       read stage's own slack, with a floor of m + 0.03 ns that follows m, in
       the clock tree stage and again in the ECO stage on the extracted
       parasitics.
     - register_delay_floor in flow/settings.tcl; the read-stage lines of the
       ECO logs of every seed in run R19; the specification's derivation
   * - C-3
     - A branch whose pins the tree builder sees is balanced to the registers,
       so A_CLK arrives with them or later (y <= 0), and only the
       latency-as-skew option makes it early.
     - high
     - The A_CLK pins leave the clk net before the register tree is built,
       and the branch is joined to the clk root net afterwards by the flow's
       own cell insertion, placed by query. No pin of the branch is a sink of
       the tree builder, and the latency-as-skew option is gone.
     - flow/cts.tcl and flow/sram_branch.tcl; make clock-report
   * - C-4
     - reg_clk was matched at the slow corner, while scan shift's hold is
       checked at the fast corner, and its buffer chain stepped by about
       0.11 ns.
     - low
     - The chain matches the mean arrival at the fast corner, read from that
       corner's own timing, in the clock tree stage and again in the ECO stage
       on the extracted parasitics, by whole cells and then by resizing in
       steps of a few ps, within the specification's 25 ps tolerance. The hold
       padding cells on the crossing paths are counted before and after.
     - make clock-report (reg_clk less clk at every stage and corner, and the
       padding count); clock arrivals of both sign-offs
   * - C-5
     - Timing alone gives no power, and the seeds were to be laid out before
       the margin that they set.
     - low
     - Each seed of the final configuration runs timing and power for blr,
       timing for blr_125 and the power split, and the ECO margin is derived
       from that spread.
     - the seed table of run R19
   * - SC-1
     - The floorplan script counted every scan flop and failed unless the
       chains held them all, so 152 spare flops off the chains would fail
       make signoff, and P-2's fix no longer held.
     - high
     - Spare flops are counted apart. The script fails on a flop with a live
       clock off the chains, a used spare included, and on an unused spare
       flop (clock tied low) that is on a chain or has its reset released.
       P-2 is revised with the reason.
     - the floorplan script on the final layout; make test-floorplan-spares,
       one bad layout for each case
   * - SC-2
     - With four grid rows and the south gap left free, the gap's cells lie
       about 440 um from the nearest cluster, and the trial's read-data net
       ends there. Sixteen columns by four rows reach 211 um at the grid
       points.
     - high
     - 15 x 5 grid points over the channel (195.9 um at the points) and one
       cluster in the gap, placed where the gap's largest distance is least
       and at least 60 um above the die edge.
     - the spare stage's site report: 199.4 um from any standard cell to its
       nearest cluster (run R23), 200.6 um on the repaired design's layout
       (run R24); the trial
   * - SC-3
     - Nothing showed that a spare flop can be brought into use: its clock
       from a tree leaf up to 200 um away, its reset, its place in a chain
       and the chain list.
     - high
     - The trial takes an inverter pair and one spare flop, clocked from the
       nearest ungated clk leaf, reset from the synchronized reset and
       stitched into the shortest chain, and is checked by a frozen table,
       timing at every corner in both modes, the scan shift simulation and
       the floorplan script.
     - make spare-trial (run R23), which runs at commit d114a2f
   * - SC-4
     - Sites chosen by filler alone put spare pins under release 1.4's Metal1
       wires, and the router then rips up release 1.4 nets. The planned keeps
       allowed resizing and rerouting, and the port-arc check sees only port
       paths.
     - high
     - A site needs filler, no Metal1 wire over it and a free Metal2 access
       point for each pin, and ties sit next to their loads. The frozen check
       against release 1.4 keeps placement, clock tree and logic, with goals
       of no cell moved or resized and nets_rerouted at the 304 new tie nets.
       The stage compares every net's wiring with release 1.4 and fails on a
       rerouted one. On the repaired design's own layout the frozen check
       keeps release 1.4's footprint and pins only, and the stage may
       reroute up to 20 nets of that layout.
     - the frozen check and its goals at both grades; the stage's route
       comparison (0 of 43,584 nets rerouted in run R23, 0 of 43,430 in run
       R24)
   * - SC-5
     - The port-arc check compared with release 1.3 at 50 ps, and make
       signoff needed release 1.3.
     - low
     - make check-port-arcs-1.4 compares with release 1.4's Liberty at 10 ps,
       and make signoff depends on release 1.4.
     - make check-port-arcs-1.4 (worst 4.1 ps, at commit d114a2f); the
       repaired design states its shifts from release 1.4 in
       doc/port_arc_shifts.rst
   * - SC-6
     - The project's equivalence proof read the ECO stage's netlist, not the
       final one.
     - low
     - It reads the spare stage's netlist, which is the final netlist.
     - make equivalence EQUIVALENCE_STAGE=11_spare in make signoff-scripts
   * - SC-7
     - A metal-only fix cannot add a diode, so a long fix net could break
       the antenna rule.
     - low
     - Each cluster carries an sg13g2_antennanp.
     - the cluster table of the specification; the spare stage's plan
