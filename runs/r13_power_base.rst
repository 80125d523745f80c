R13: where the power goes, and the lever estimates before the first layout
==========================================================================

Release 1.2 must bring the workload power from release 1.1's 48.07 mW to 43.0 mW or less, so
it needs 5.07 mW. This record splits the sign-off's power check of release 1.1 and of the
folded base by unit and class, measures the load and enable duties of the RTL workload run, and
estimates each lever from them. The first layout of a change starts when the estimates reach
5.5 mW.

Runs
----

Both power figures are the sign-off's power check: the workload run of the testbench on the
routed netlist, typical corner, functional mode, whole run (586,113 ns).

* Release 1.1: the whole sign-off run of ``signoff/blr_eco1.toml`` (SIGNOFF PASS) whose figures
  ``runs/signoff.csv`` holds since b814256, on the ECO database (``build/eco1/final``).
* Folded base: release 1.1's RTL as folded into the sources at fa5da2e (the RTL stayed the same
  through 87206b7), implemented from RTL by the current flow into ``build/blr``, with the power
  check alone in ``build/signoff/power_base`` (PARTIAL, as for any ``--only`` run).
* Duty: ``make duty DUTY_COMMIT=87206b7`` on release 1.1's RTL, and again on f84b62a, which holds
  the first gates of the kernel, line timer, input stage, register file and register port.
  Both workload runs passed (15,360 pixels checked, 58,547 cycles, the same DROPS count of 4,228
  as the sign-off's own run).
* Split: ``make power-split`` with ``POWER_RUN``, ``POWER_NETLIST`` and ``POWER_DUTY`` set for
  each run. The instances add up to the report's ``power_mw`` in both runs::

    power_split: build/signoff/blr_eco1/power/instances.tsv: 220301 instances, 48.074 mW, report power_mw 48.074
    power_split: build/signoff/power_base/power/instances.tsv: 220301 instances, 47.708 mW, report power_mw 47.708

The split traces each flop's clock pin back through buffers and inverters. A flop that reaches a
clock port is free-running, one that reaches a clock gate is gated, and anything else fails the
split. The clock tree is every buffer and inverter on those nets. Timing repair buffers are found
by the names that the router's repair passes give them (rebuffer, hold, fanout, load_slew,
max_cap) and the ECO's own buffers (eco1_reset_buffer, eco1_scan_enable_buffer).

Power by class
--------------

====================================  ===========  ===========
Class                                 Release 1.1  Folded base
====================================  ===========  ===========
SRAM macros (8)                            21.973       21.973
clock tree buffers and inverters            5.699        5.458
clock gates (16)                            0.058        0.057
flops on free-running clocks (1,776)        7.438        7.447
flops behind clock gates (1,908)            6.532        6.496
combinational logic                         4.637        4.594
timing repair buffers                       1.667        1.614
port buffers                                0.070        0.069
total (mW)                                 48.074       47.708
====================================  ===========  ===========

The folded base is 0.37 mW below release 1.1. Its clock tree takes 0.24 mW less (5.46 against
5.70 mW), 0.11 mW of which is the branch that the ECO added for the FRAME_DROPS flops, and its
repair buffers take 0.05 mW less. The clock tree splits into 3.33 mW on the free clk branches,
2.29 mW behind the existing gates and 0.08 mW on reg_clk in release 1.1 (3.28, 2.09 and
0.09 mW in the base).

Of the repair buffers, the rebuffers take 1.37 mW in release 1.1 (5,577 cells) and 1.32 mW in
the base (5,642 cells). Hold buffers take 0.08 and 0.03 mW, and the fanout, slew and load
buffers 0.22 and 0.26 mW.

Power by unit
-------------

The per-flop figures are the base's own, from the per-instance table: the flop itself, and the
share of its clock leaf buffer (leaf power divided among the leaf's sinks).

======================  ===========  ===========  =====  =====  ===========  ===========
Unit                    Release 1.1  Folded base  Free   Gated  uW per flop  leaf uW
======================  ===========  ===========  =====  =====  ===========  ===========
u_regs.u_frame_drops          0.259        0.255     63      0         4.01         1.15
u_regs (the rest)             0.579        0.576    134     30         4.19         1.16
u_reg_front                   0.121        0.121     56      0         2.16         0.94
u_input                       0.710        0.711    171      0         4.06         1.12
u_writer                      0.303        0.302     78      0         3.87         1.14
u_timer                       1.683        1.679    390      0         4.26         1.13
u_kernel                      2.461        2.483    575      0         3.97         1.17
u_scheduler                   1.331        1.320    180      0         5.36         1.25
u_bank (8, with SRAMs)       22.897       22.901      8    512         7.33         1.30
u_return                      1.455        1.471     69    268         3.83         1.18
u_lane (4)                    7.153        7.058      0    931
u_accumulator                 0.592        0.622      0     85
u_normalizer                  0.716        0.717      0     82
u_output                      0.265        0.267     43      0         5.93         1.07
synchronizers                 0.026        0.026      8      0         3.27         1.03
clock tree                    5.699        5.458
repair buffers                1.667        1.614
other                         0.156        0.128      1      0
total (mW)                   48.074       47.708  1,776  1,908
======================  ===========  ===========  =====  =====  ===========  ===========

A free-running flop costs 3.9 to 4.3 uW in most units, and 5.4 to 5.9 uW where its data
toggles with every slot (scheduler, output stage). The register port's flops run on the 50 MHz
reg_clk and cost 2.2 uW. Each adds 0.9 to 1.3 uW of clock leaf.

Duties
------

The load duty is the fraction of clk cycles in which a register changes. It is a lower bound on
the duty of the enable that a gate would need. The existing gates on release 1.1's RTL:

=================================  ======  =====  =================
Gate                               Enable  Flops  Highest load duty
=================================  ======  =====  =================
g_bank[0..7].u_bank.u_read_gate     0.266     64              0.205
g_lane[0..3].u_lane.u_clock_gate    0.800    236              0.786
u_return.u_lane_gate                0.800    268              0.628
u_accumulator.u_clock_gate          0.800    101              0.524
u_normalizer.u_clock_gate           0.800     92              0.693
u_regs.u_settings_gate              0.001     30              0.000
=================================  ======  =====  =================

The free-running register bits of the RTL by unit, with those in groups whose load duty is
below 0.5:

======================  ==========  ==============  ===========================
Unit                    Free bits   Below 0.5 load  Mean load duty of those
======================  ==========  ==============  ===========================
u_regs.u_frame_drops            63              63                        0.022
u_regs (the rest)              134             134                        0.014
u_reg_front                     77              77                        0.000
u_input                        171             152                        0.104
u_writer                        78              77                        0.188
u_timer                        390             361                        0.025
u_kernel                       575             562                        0.138
u_scheduler                    180               4                        0.049
u_return                        69              68                        0.219
u_output                        43               2                        0.001
======================  ==========  ==============  ===========================

Synthesis keeps 56 of u_reg_front's 77 bits as flops. The scheduler and the output registers
change in more than half of the cycles (0.52 to 0.59) and stay free, as do the synchronizers.

On f84b62a the new gates are open as follows: the kernel's six gates 0.262 to 0.271, the line
timer's pixel gate 0.263 and tail gate 0.355, its history, queue and anchor gates 0.001 or
less, the input stage's column gate 0.270 and line gate 0.002, the drop counter and the
FRAME_DROPS count gates 0.263, and the other register file and register port gates 0.000.

The workload reads the SRAMs 124,546 times and writes them 15,808 times. 25,313 of the reads
fetch the word that the bank's read register already holds from the bank's previous read, with
no write to the bank in between (27,375 if only writes to the same word count). At 92 pJ a
read and 111 pJ a write (typical corner), 15,568 reads and 1,976 writes per bank give 2.82 mW,
against 2.75 mW that the split measures per macro, so the macro's power is almost all access
energy.

Estimates
---------

Each lever is estimated on the folded base with release 1.1's duties, from the per-instance
power. A new gate serves one register group of eight flops or more whose load duty is below
0.5, and costs 5 uW. The conservative figure counts only flops to which synthesis gave a load
enable (flop names with a DFFE cell kind), since a register without one loads every cycle and
needs an enable from upstream. The upper figure takes every such group at its load duty.

=============================================  ============  =====  ===============================
Lever                                          Conservative  Upper  Basis
=============================================  ============  =====  ===============================
new gates on the free-running groups, flops            3.49   4.64  53 groups of 1,312 flops
less 53 gates at 5 uW                                 -0.27  -0.27
clock tree leaves behind the new gates                 1.02   1.34  leaf share x (1 - duty)
narrower enables of the existing gates                 0.58   0.58  lane, return, sums (see below)
SRAM reads of a word already held                      3.97   4.30  25,313 or 27,375 reads x 92 pJ
read registers left shut on those reads                0.21   0.21  bank read gates
timing repair buffers                                  0.00   1.31  see below
total (mW)                                             9.00  12.11
=============================================  ============  =====  ===============================

The narrower enables cut the lane, return, accumulator and normalizer gates to the highest load
duty behind each. The bank read gates are counted with the SRAM lever, since a read left out
also leaves its read register shut.

The gates on f84b62a measure the first part directly. With their measured enables, the 1,006
flops now behind new gates and the remaining slow groups give 3.55 mW of flops and 1.05 mW of
leaves (conservative), against 3.49 and 1.02 mW from the load duties alone.

Timing repair is counted at nothing. A timing query of the base's final database at the slow
corner (func mode, WNS +1.087 ns) puts 3,865 of the 5,642 rebuffers (1.04 mW) on paths with
3 ns or more of setup slack and 878 more (0.27 mW) between 1.5 and 3 ns. Only 46 lie on paths
under 1.5 ns, and 853 lie on paths that the functional mode does not time and take no power
on the workload. Setup does not need most of them. The timing-driven global placement adds them
for the slew, load and fanout limits, so how many can go is known only from a layout with repair
held to those limits and to hold at the fast corner (+0.114 ns in the base).

Decision
--------

The estimates reach 9.0 mW conservatively against the 5.5 mW that the first layout needs, so
layout can start. Without the SRAM lever, gating, the tree leaves and narrower enables give
4.82 mW conservatively, below the 5.07 mW that the release needs. The SRAM lever therefore has
to be built, under the identity checks of the release, or the load-duty groups without an
enable must be gated from an upstream valid.

Rerun on the datapath commits
-----------------------------

``make duty DUTY_COMMIT=060af2b`` measures the RTL after the datapath commits (held SRAM words,
per-lane return registers, lane, accumulator and normalizer enables). The workload still passes
with the same figures. The SRAMs now take 97,171 reads, 27,375 fewer than release 1.1's RTL, and
no read fetches a word that its bank's read register holds. The split of the base with this table
and release 1.1's as the reference (``POWER_DUTY`` and ``POWER_REFERENCE``) gives:

===========================================  ==========  =========================================
Lever on 060af2b                             mW          Basis
===========================================  ==========  =========================================
new gates, flops with a load enable                3.53  1,070 of them at measured enables
less 34 gates at 5 uW                             -0.17
clock tree leaves behind the new gates             1.05
existing gates at the measured enables             1.33  lanes 0.80, sums 0.34, bank reads 0.20
SRAM reads left out                                4.30  27,375 reads x 92 pJ
total (mW)                                        10.04
===========================================  ==========  =========================================

The return mux's lane registers and the lanes' colour registers were renamed, so their 588 flops
(1.4 mW behind u_return.u_lane_gate alone) are counted without a saving. The held-word registers
and comparators that the SRAM lever adds to each bank are not in the base's netlist, so their
power (eight gates and 88 flops, roughly 0.1 mW) is not subtracted.

What is open
------------

* The load duty is a lower bound on an enable's duty. Where a gate already exists, its measured
  enable replaces it, so the estimate should be taken again with ``make duty`` after each
  gating commit.
* The leaf share assumes that a leaf behind a new gate toggles with that gate. The rebuilt tree
  may cluster leaves differently, and reclustering beyond that is not estimated.
* The SRAM count assumes the return mux can route the held read register to the tap's lane in
  the same cycle, with the scheduler's grants unchanged. Whether the block can tell a held word
  in time, and what the comparators cost, is not estimated.
* The narrowed enables assume that no later stage reads a register in the cycles cut away. This
  must be shown by the differential run against release 1.1's RTL.
* The timing query was run by hand with the flow's corners script and is not kept. The slew and
  capacitance that removing a rebuffer would leave were not checked.
