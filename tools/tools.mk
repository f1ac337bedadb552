# synthesis, place and route, simulation and equivalence commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
export SYNTH_EFFORT
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
LAYOUT_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config
