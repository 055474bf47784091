PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# thread counts are pinned so that runs repeat exactly
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route; OpenROAD takes the same scripts as OPENROAD_RUN
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
OPENROAD_RUN = openroad -no_init -no_splash -threads $(PNR_THREADS) -exit

# options of the router's own commands, read by the flow scripts from the environment
# the tree builder spends skew on timing unless a limit is given
export CTS_ARGS = -max_skew 25
# The shard's scan chains run between gated and free branches, and every ps of
# skew there costs hold buffers: its tree takes a tighter limit.
export SHARD_CTS_ARGS = -max_skew 15

# equivalence
EQUIV = eqcheck
EQUIV_RUN = $(PYTHON) tools/equiv.py
# the line that the equivalence driver prints for a netlist that is not equal
EQUIV_FAILED = not equivalent (eqcheck exit 1)

# simulation
SIM = poppy

PYTHON ?= python3
