R2: first placement on the designed floorplan
=============================================

Commit b2dd077, ``make flow check-placed equivalence``, eight threads. The die is
3,300 x 1,560 um with the core 10 um inside it. The cells after scan replacement
(512,078 um2) and the macros (2,111,569 um2) take 51.9% of the core, and 52.7% after the
placer's repair. Synthesis took 7 s, floorplan, scan replacement, grid and placement together
8 s, and the equivalence proof of the placed netlist against the RTL 9 s (passed).

Timing is at the slow corner with ideal clocks, 5% derate, 300 ps setup uncertainty and wires
estimated from placement. Setup is met with +1.678 ns and no failing endpoint. The worst paths
are the weight stage of the lanes and the SRAM read into the read registers::

    Startpoint: g_lane[3].u_lane.u_weight.common_cone_0[5]
    Endpoint:   g_lane[3].u_lane.u_weight.weight[2]             1.678 slack (MET)
    Startpoint: u_kernel.center_depth[0]
    Endpoint:   g_lane[3].u_lane.u_weight.middle_share_0[8]     1.698 slack (MET)
    Startpoint: g_bank[2].u_bank.u_sram.u_macro
    Endpoint:   g_bank[2].u_bank.read_data[15]                  1.704 slack (MET)

The SRAM read leaves 1.70 ns, close to the 1.4 ns that the specification derives with a
clock tree, and the grant loop and the bank address paths are not among the worst. Hold
misses by 0.349 ns from ``u_writer.wr_data`` into the macros' data pins. No clock tree
exists yet, so hold is left to the repair after the tree.

The early sign-off run on the placed DEF passed sdc (23 items), constrained (19) and
exceptions (3) in both modes. The floorplan check passed: eight banks in their rows, north R0
and south MX, a south pin gap of 119.8 um, pins on their edges, signals on Metal1 to
TopMetal1, and every one of the 3,620 flops a scan flop. Scan chains were not stitched in this
run.
