# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
EQUIVALENCE = eqcheck --config

# ECO
SYNTHESIZE_DIFFERENCE = gatesyn tools/difference.tcl
