Runs
====

Each row is one run of the flow on the full design (every unit, eight SRAM macros, LANES = 4)
at the commit named. Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 300 ps
setup uncertainty; hold is at the same corner before the clock tree exists. Area is the
standard-cell area plus 2,111,569 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - 4ff5c2a
     - synthesis, LANES 3, 4, 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,570,925 (LANES 4)
     - r01_first_synthesis.rst
   * - R2
     - b2dd077
     - detailed placement, ideal clocks
     - +1.678
     - 0.000
     - -0.349
     - not routed
     - not routed
     - 2,659,766
     - r02_first_placement.rst
   * - R3
     - b2dd077 with unit regions
     - detailed placement, ideal clocks
     - +0.339
     - 0.000
     - -0.150
     - not routed
     - not routed
     - 2,661,236
     - r03_unit_regions.rst
