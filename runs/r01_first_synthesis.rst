R1: first synthesis and the number of lanes
===========================================

The first synthesis of the full RTL decided LANES, which the plan leaves between 3 and 5 with
the cell count nearest 32,000. The RTL of commit 4ff5c2a was synthesized at the slow corner
with a 10 ns clock, once for each value, by ``make synth`` (LANES 4) and by the same script on
copies of the RTL with ``LANES`` changed in ``blr_pkg`` (3 and 5). Cells include buffers and
ties and exclude the macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Lanes' cells
     - Standard-cell area (um2)
   * - 3
     - 26,991
     - 3,236
     - 10,852
     - 384,615
   * - 4
     - 33,240
     - 3,620
     - 14,460
     - 459,356
   * - 5
     - 39,305
     - 4,014
     - 18,240
     - 532,888

LANES = 4 lies 1,240 cells from 32,000 and LANES = 3 lies 5,009 below it, so LANES stays at 4.
Each lane costs about 3,600 cells with its share of the kernel, scheduler and return mux,
against the plan's 4,500, and the accumulator and normalizer together take 3,581 cells, not the
5,000 of the corrected estimate (finding DR-10).

Cells by unit at LANES = 4:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - u_input, u_writer, u_timer
     - 2,121
     - 639
     - 1,500
   * - u_kernel
     - 4,528
     - 575
     - 2,400
   * - u_scheduler
     - 2,342
     - 180
     - 1,200
   * - g_bank (eight)
     - 1,845
     - 520
     - 2,400
   * - u_return
     - 2,540
     - 337
     - 2,300
   * - g_lane (four)
     - 14,460
     - 931
     - 18,000
   * - u_accumulator, u_normalizer
     - 3,581
     - 167
     - 5,000
   * - u_output, u_reg_front, u_regs, synchronizers
     - 971
     - 271
     - 1,100
   * - between units
     - 852
     - 0
     -

The kernel and scheduler exceed the plan: the kernel holds the tap table twice (banks in S0,
addresses one cycle later so that the last grant still finds them) and the scheduler's lane
assignment alone takes about 1,000 cells.
