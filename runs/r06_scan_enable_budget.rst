R6: a timing budget for the freed test inputs
=============================================

Commit 889e061, ``make layout handoff``, eight threads. Sign-off was not run on this layout.

The layout set-up now gives ``scan_en`` and ``test_mode`` the functional mode's budget for idle
scan ports, an input delay of 2 ns after clk, so repair times the scan enable tree against the
10 ns clock, which is tighter than the shift mode's 10 ns budget at 40 ns. The placed-design
check then found no unconstrained endpoint.

Final slow-corner setup slack rose from +0.747 to +1.516 ns and hold was +0.356 ns; the fast
corner had +4.252 ns setup and +0.098 ns hold.

Global routing still ended with 92 tracks over the adjusted capacity on 82 gcell edges, 74 of
the tracks on Metal2, gathered at the channel's centre (x 1,200 to 1,700 um, y 600 to 1,000 um).
The nets there belonged to the return mux, the kernel and the banks' read words. Detailed
routing cleared them (0 violations); R7 treats the cause.
