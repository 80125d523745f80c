# Tool commands for the reset start check

# simulation: the testbench in four states and blr in two, one thread a run
RESET_START_SIMULATE = poppy sim +nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --two-state-module blr

# start values of one run, drawn from the seed that the script puts for SEED
RESET_START_FROM_SEED = --seed SEED --two-state=random:SEED
