R9: global routing without overflow
===================================

Commit 7cff4ce, ``make layout handoff``, eight threads for the layout.

R7 ended global routing 11 tracks over the adjusted capacity on 11 edges. The congestion report
of R7 put every one of those edges inside a TopMetal1 strap's column (x = 1377.6 to 1382.6,
1527.6 to 1532.6, 1627.6 to 1632.6, 1677.6 to 1682.6, 1877.6 to 1882.6 and 2377.6 to
2382.6 um), eight of them on Metal2, two on Metal3 and one on Metal4, with capacities of 3 to 5
tracks where an edge of the same layer away from a strap has 5 to 13. The nets on them were the
banks' read words on their way to the return mux and the kernel's tap addresses.

The cause was the grid. Every rail reaches the TopMetal1 strap above it through a via stack
from Metal1 to TopMetal1, and the grid builder made each stack as wide as the strap (5.0 um,
twelve cuts a layer). With straps every 50 um and a stack at every second rail, that blocked
ten Metal2 and ten Metal4 tracks down the whole column and a Metal3 track at each rail. The
stacks are now two cuts wide (``add_pdn_connect -max_columns 2``), which leaves the column's
tracks free except beside the cuts. The drop hardly depends on them, because each stack carries some
10 uA.

Trials at global route, each from the same seed, hold at the slow and fast corner after
repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks on edges)
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - First pass of detailed routing (violations)
   * - R7 as committed
     - 11 on 11
     - +1.561
     - +0.181 / +0.100
     - 17,583
   * - stacks two cuts wide
     - 1 on 1 (Metal3, at the return mux)
     - +1.570
     - +0.204 / +0.100
     - 17,848
   * - and placement density 0.52 in place of 0.62
     - 0
     - +1.525
     - +0.225 / +0.100
     - 15,880
   * - and Metal2 adjustment 0.75 in place of 0.65
     - 1 on 1
     - +1.517
     - +0.214 / +0.100
     - 15,779
   * - density 0.52 and one site of padding left of every cell
     - 0
     - +1.471
     - +0.226 / +0.099
     - 14,692

The last row was kept. The router now reports the tightest area at 69% of what detailed
routing can fill (89% in R7). The stricter Metal2 adjustment took routes off Metal2 without
changing the first pass, and was dropped.

The first pass of detailed routing is still about 14,700 violations, and the second pass
ends with none. Its report, read for the narrow-stack trial, shows why: 73% are Metal2 shorts
of 0.2 x 0.2 to 0.2 x 0.7 um between the pin access of two different nets, spread evenly over
the logic with no peak at the straps, and 19% are Metal2 spacing faults of the same kind. They
belong to the router's first pass, which finds the way into each pin as it routes and leaves
the clashes of neighbouring pins to the passes after it. The padding cut them by 8%, and the
lower density by another 11%, so the rest follows the pin density of the logic, not the
global routes.

Stage figures of the kept layout, functional mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
   * - global route, after repair
     - +1.471
     - +0.226 / +0.099
   * - final, extracted, after the ECO stage
     - +1.511
     - +0.318 / +0.108

Fetch path at the slow corner (setup) and fast corner (hold): grant +2.810 / +0.139, bank
address +3.401 / +0.119, SRAM read +1.655 / +2.419, return mux +4.988 / +0.292 ns. Final
slow-corner setup and fast-corner hold both stay above R7's (+1.470 and +0.105 ns).

The narrower stacks cost static drop. A partial sign-off run on this layout (``--only
logic,timing,layout``, 7 minutes) passed all 20 checks it ran, with worst setup +1.671 ns and
hold +0.123 ns; its IR check read 1.69 mV (0.14%) on VDD and 1.88 mV (0.16%) on VSS, against
0.77 and 0.50 mV in R8 and a limit of 36 mV (3%). The worst point is the clock tree's root
buffer below the south pin gap.
