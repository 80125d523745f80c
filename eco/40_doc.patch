ECO 1, per-frame drop count: the case README describes FRAME_DROPS reads and the new cases

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 69ace18..227773e 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,7 +17,9 @@ out of reset by cycle 60 (the input ignores the port for 4 cycles after rst_n ri
 The testbench runs the case that ``+test=NAME`` names. A list such as
 ``+test=resets,line_resets`` runs its cases one after another in one simulation, each later
 case after an rst_n pulse that ends 40 cycles before its cycle 0, because the sign-off takes
-at most twelve bench runs. The latency and cadence are then measured over all of them.
+at most twelve bench runs. The latency and cadence are then measured over all of them. The
+testbench reads the cases from ``tests/cases`` unless ``+cases=FOLDER`` names another folder,
+as the patched copy of ECO 1 does.
 
 Stimulus (stim.hex)
 -------------------
@@ -37,16 +39,36 @@ Bits          Content
 [63:0]        s_axis_tdata (type 0), write data in [31:0] (type 1), flags (types 2 and 3)
 ============  ==============================================================================
 
+A type 2 record has these flags:
+
+============  ==============================================================================
+Bits          Content
+============  ==============================================================================
+[0]           end of the stimulus
+[1]           a read of FRAME_DROPS alone, not a checkpoint
+[31:16]       reg_clk cycles for which a FRAME_DROPS read keeps reg_req high after reg_ack
+              rises (0 lowers it at once)
+============  ==============================================================================
+
 A type 0 record drives s_axis_tvalid high for one cycle with its data and flags. In every other
 cycle s_axis_tvalid is low. A type 1 record starts a four-phase register write in its cycle.
 Each register write is at least 400 cycles away from every TUSER beat, so the frame it applies
 to does not depend on the port's crossing delay.
 
 A type 2 record with bit 0 set ends the stimulus. You then wait for the last expected pixel plus
-100 cycles, read DROPS and STATUS, and compare them with the last summary record. With bit 0
-clear the record is a checkpoint: you read DROPS and STATUS starting in its cycle and compare
-them with the next summary record. No drop and no change of STATUS happens within 400 cycles of
-a checkpoint.
+100 cycles, read DROPS, STATUS and FRAME_DROPS, and compare them with the last summary record.
+With bits 0 and 1 clear the record is a checkpoint: you read DROPS, STATUS and FRAME_DROPS
+starting in its cycle and compare them with the next summary record. No drop, no change of
+STATUS and no load of FRAME_DROPS happens within 400 cycles of a checkpoint.
+
+With bit 1 set you read FRAME_DROPS alone and compare it with the next summary record. The
+testbench raises the request at the first falling reg_clk edge after the record's cycle and
+fails the run if the port is still busy then. The block performs the read 4 clk cycles after
+the record's cycle, or after the cycle before it when that cycle is odd, so the generator can
+place a read in the cycle of a load or in the cycle after it. Such reads stand in even cycles
+and at least 100 cycles from every other register record. Any other FRAME_DROPS read sees no
+load within 40 cycles, or within 150 cycles when a reset ended just before it. While reg_ack
+is high, reg_rdata must not change, with or without a held reg_req.
 
 A type 3 record pulls a reset low for ``[31:16]`` cycles starting in its cycle: rst_n when bit 0
 is 0, reg_rst_n when bit 0 is 1. After an rst_n pulse every register is back at its reset value,
@@ -82,59 +104,90 @@ early TLAST, for example).
 Expected registers (summary.hex)
 --------------------------------
 
-One 64-bit record (16 hex digits) per checkpoint and one for the end, in stimulus order:
-DROPS in [63:32] and STATUS in [31:0].
+One 96-bit record (24 hex digits) per type 2 record, in stimulus order: FRAME_DROPS in
+[95:64], DROPS in [63:32] and STATUS in [31:0]. DROPS and STATUS are 0 in the record of a
+FRAME_DROPS read.
 
 Cases
 -----
 
 Output width W is 480 where the table says so. Smaller widths keep the files short.
 
-===========  ====  =======  =======  =====  ======  ========================================================
-Case         W     Cycles   Pixels   Drops  STATUS  Content
-===========  ====  =======  =======  =====  ======  ========================================================
-workload     480   58,503   15,360   4,228  0x00    two 16-line frames of natural content (gradients, a
-                                                    textured wall, objects at five depths with their own
-                                                    motion and defocus), line starts 1,481 and 1,482 cycles
-                                                    apart, no vertical blanking, every output line
-shapes       480   62,687   17,280   9,362  0x00    every (vx, vy, coc) as a centre with its taps inside
-                                                    the frame, random neighbours, 43 lines at 1,440 cycles
-random       64,   10,684   1,628    376    0x00    random content in three frames with other widths,
-             37,                                    heights, picture edges and depth gains
-             16
-flat         64    14,239   3,712    199    0x00    flat areas at several weights and colours, and blurred
-                                                    centres among nearer sharp pixels (D = 256)
-                                                    a frame at the normalizer's largest rounding error in
-                                                    every reciprocal segment
-depth_edge   64    5,359    1,024    389    0x00    neighbouring centres alternate in depth and extent
-diagonal     128   16,047   4,096    573    0x00    diagonal motion (k, -k) and (k, k) for k = 1 to 15
-static       200   82,028   4,000    0      0x00    sharp still picture, output equals input
-                                                    a 65,636-cycle line period
-min_period   480   25,247   4,800    93     0x00    1,440-cycle line period with diagonal motion on the
-                                                    last pixels of every line
-frames       64,   23,895   3,376    592    0x05    edges, top and bottom lines, zero vertical blanking
-             48                                     with new settings, a write during input line 3, short
-                                                    frames of 9 and 3 lines
-                                                    a next frame whose line 0 overtakes the last lines
-resets       64    15,259   2,582    139    0x00    reg_rst_n in traffic with a write right after it, rst_n
-                                                    in mid-frame followed by an ignored TUSER beat, a
-                                                    second rst_n followed by a write, new frames
-line_resets  64    12,132   1,080    59     0x10    rst_n in the cycle after column 0 of lines 0, 1 and 7,
-                                                    while the input's line start strobe is high, line 1
-                                                    after a period below 3 W, then two 8-line frames,
-                                                    the second with one short period
-registers    64    15,261   2,300    1      0x02    DROPS and STATUS with known drops, a short line period,
-                                                    cadence and line length errors, full and partial clears
-                                                    a DROPS clear in the cycle of a drop
-errors       64    24,775   6,085    0      0x00    a rejected beat, a three-cycle gap, early, late and
-                                                    missing TLAST, a long frame, STATUS after each
-                                                    line 7 cut after 8 beats, with line 8 right after it
-===========  ====  =======  =======  =====  ======  ========================================================
+========================  ====  =======  =======  =====  ======  ========================================================
+Case                      W     Cycles   Pixels   Drops  STATUS  Content
+========================  ====  =======  =======  =====  ======  ========================================================
+workload                  480   58,503   15,360   4,228  0x00    two 16-line frames of natural content (gradients, a
+                                                                 textured wall, objects at five depths with their own
+                                                                 motion and defocus), line starts 1,481 and 1,482 cycles
+                                                                 apart, no vertical blanking, every output line
+shapes                    480   62,687   17,280   9,362  0x00    every (vx, vy, coc) as a centre with its taps inside
+                                                                 the frame, random neighbours, 43 lines at 1,440 cycles
+random                    64,   10,684   1,628    376    0x00    random content in three frames with other widths,
+                          37,                                    heights, picture edges and depth gains
+                          16
+flat                      64    14,239   3,712    199    0x00    flat areas at several weights and colours, and blurred
+                                                                 centres among nearer sharp pixels (D = 256)
+                                                                 a frame at the normalizer's largest rounding error in
+                                                                 every reciprocal segment
+depth_edge                64    5,359    1,024    389    0x00    neighbouring centres alternate in depth and extent
+diagonal                  128   16,047   4,096    573    0x00    diagonal motion (k, -k) and (k, k) for k = 1 to 15
+static                    200   82,028   4,000    0      0x00    sharp still picture, output equals input
+                                                                 a 65,636-cycle line period
+min_period                480   25,247   4,800    93     0x00    1,440-cycle line period with diagonal motion on the
+                                                                 last pixels of every line
+frames                    64,   23,895   3,376    592    0x05    edges, top and bottom lines, zero vertical blanking
+                          48                                     with new settings, a write during input line 3, short
+                                                                 frames of 9 and 3 lines
+                                                                 a next frame whose line 0 overtakes the last lines
+resets                    64    15,259   2,582    139    0x00    reg_rst_n in traffic with a write right after it, rst_n
+                                                                 in mid-frame followed by an ignored TUSER beat, a
+                                                                 second rst_n followed by a write, new frames
+line_resets               64    12,132   1,080    59     0x10    rst_n in the cycle after column 0 of lines 0, 1 and 7,
+                                                                 while the input's line start strobe is high, line 1
+                                                                 after a period below 3 W, then two 8-line frames,
+                                                                 the second with one short period
+registers                 64    15,261   2,300    1      0x02    DROPS and STATUS with known drops, a short line period,
+                                                                 cadence and line length errors, full and partial clears
+                                                                 a DROPS clear in the cycle of a drop
+errors                    64    24,775   6,085    0      0x00    a rejected beat, a three-cycle gap, early, late and
+                                                                 missing TLAST, a long frame, STATUS after each
+                                                                 line 7 cut after 8 beats, with line 8 right after it
+frame_drops_back_to_back  480   33,888   7,680    178    0x00    two 8-line frames A and B back to back at 1,440
+                                                                 cycles, drops on the last three pixels of A's last
+                                                                 line and on B's pixel 0, FRAME_DROPS read in the
+                                                                 cycle of A's load and after it
+frame_drops_number        16    8,536    768      0      0x00    six 8-line frames, FRAME_DROPS read after frame 1,
+                                                                 not after frame 2, in the cycle of frame 4's load,
+                                                                 in the cycle after frame 5's and with reg_req held
+                                                                 over frame 6's, then writes to DROPS, STATUS and
+                                                                 FRAME_DROPS
+frame_drops_stop          32    8,154    640      85     0x00    two 10-line frames and no input after them,
+                                                                 FRAME_DROPS read in the blanking after frame 1, two
+                                                                 cycles after frame 2's load and after its last pixel
+frame_drops_early         16    21,530   828      156    0x11    frame G followed so early by F that G's last three
+                                                                 lines run after F's line 0 and F's line 15 starts
+                                                                 during G's line 15, then frame J, whose line 9 is cut
+                                                                 before its last pixel by the line 0 of frame K
+frame_drops_short         16    12,015   416      61     0x04    a whole frame, one with 9 of its 12 lines, one with 3
+                                                                 and a whole one, FRAME_DROPS read before, in the
+                                                                 cycle of and after the last frame's pixel 0
+frame_drops_tuser         16    9,239    448      81     0x06    a frame whose line 10 is cut after 12 beats by the
+                                                                 TUSER beat of the next
+frame_drops_resets        16    8,462    441      5      0x00    reg_rst_n over a frame's load and rst_n in mid-frame,
+                                                                 each followed by a FRAME_DROPS read raised in the
+                                                                 first reg_clk cycle after it, then the first frame
+                                                                 after rst_n
+========================  ====  =======  =======  =====  ======  ========================================================
 
 Cycles run to the last expected pixel plus 100. Drops and STATUS are the values expected at the
 end. The shapes case never sends the next TUSER, so its frame stays open and only the output
 lines whose anchor line arrived appear.
 
+The runs group the FRAME_DROPS cases with others of the same kind, because the sign-off takes
+at most twelve runs. After frame_drops_number the testbench drives frames of zero pixels, which
+drop no tap, until the frame number wraps to 0, and reads FRAME_DROPS then and after one more
+frame.
+
 Inputs for the project's own checks
 -----------------------------------
 
