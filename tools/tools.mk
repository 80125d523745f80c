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
# on port paths near the mean arrival. -latency_as_skew builds the latency that flow/cts.tcl sets
# on the SRAMs' A_CLK pins as skew and removes it, so the macros are clocked early in the tree.
export CTS_TOOL_OPTIONS := -max_skew 0.15 -latency_as_skew

# equivalence: folder, netlist and RTL
PROVE_EQUIVALENCE = THREADS=$(THREADS) tclsh tools/equivalence.tcl

# simulation: files.. (four states, no specify blocks)
SIMULATE = poppy sim +nospecify
