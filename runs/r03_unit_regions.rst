R3: units fenced to the ends of the channel
===========================================

The plan places the input stage, line writer and line timer in the west third of the channel
and the accumulator, normalizer and output stage in the east third. In R2 the placer, left free,
pulled every unit into the middle third and reached the pixel ports over single long wires
(the port paths still had 1.9 ns on the input and 4.0 ns on the output to spare).

R3 repeated R2 with two inclusive regions in the global placement script, one for each end of
the data flow (2,121 cells west, 3,673 east). Setup slack fell from +1.678 to +0.339 ns::

    Startpoint: u_accumulator.total_weight[10]
    Endpoint:   u_normalizer.reciprocal[12]                     0.339 slack (MET)

The normalizer's reciprocal logic, spread over the sparse east third, gained nets of 40 to
47 fF with slews up to 0.56 ns. The regions also packed the middle third more densely, because
other cells may not enter a region.

The regions were removed again. The port budgets do not need them, and the placement of R2
keeps the crossbar's wires to the banks shortest. The flow follows the data from west to east
through the pin placement and the bank rows, and the units sit where the placer puts them.
