# Tool commands for the identity checks

# The checks run side by side in CI, so they keep to four threads.
IDENTITY_THREADS := 4

# simulation: four states, no specify blocks, one thread a run, the same seed for both copies
IDENTITY_SIMULATE = poppy sim +nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --seed 1

# synthesis of a copy: script KIT OUT SDC RTL..
IDENTITY_SYNTHESIZE = THREADS=$(IDENTITY_THREADS) gatesyn tools/identity_synth.tcl

# proof: folder, netlist, synthesis stages and the reference RTL
PROVE_IDENTITY = THREADS=$(IDENTITY_THREADS) tclsh tools/identity_equivalence.tcl
