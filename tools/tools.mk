# Tool commands for the build

# Pin the thread count so that layouts repeat exactly.
THREADS := 8

SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1 | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# synthesis: script KIT OUT SDC RTL..
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout: one stage script in OpenROAD's commands
PLACE_ROUTE = laypnr -exit -no_init -no_splash -threads $(THREADS)

# The tree builder spends skew on timing unless -max_skew bounds it. 0.15 ns keeps the registers
# on port paths near the mean arrival. The SRAMs' clock pins are not in its view (flow/cts.tcl).
# -load_ratio 0.8 raises its slew aim at the registers from 92.5 to about 123 ps at the slow corner,
# well inside the sign-off's 150 ps at the typical corner: on the placements of seeds 1 to 4 the
# tree then took 924 to 1,048 cells instead of 883 to 1,115, and its power on the workload had
# reached 6.09 mW on seed 2 against the 5.97 mW that the tree may take.
export CTS_TOOL_OPTIONS := -max_skew 0.15 -load_ratio 0.8

# equivalence: folder, netlist and RTL
PROVE_EQUIVALENCE = THREADS=$(THREADS) tclsh tools/equivalence.tcl

# simulation: files.. (four states, no specify blocks)
SIMULATE = poppy sim +nospecify
