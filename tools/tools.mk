# synthesis, place and route, simulation and equivalence commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
export SYNTH_EFFORT
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
LAYOUT_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# settings that the repair steps read before they run
REPAIR_TCL = tools/repair.tcl
export REPAIR_TCL

# extraction keeps its result when the router left shorts
EXTRACT_OPTIONS = -allow_connection_faults
export EXTRACT_OPTIONS
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config

# simulator options of the target checks, and the netlist ones (no timing)
CHECK_THREADS ?= 4
CHECK_SIM = $(SIM_RUN) --seed 1 --threads $(CHECK_THREADS) --no-assert
CHECK_SIM_NETLIST = -nospecify

# activity of one window of a dump of the netlist's nets, for the router's power analysis
ACTIVITY_OPTIONS = -nets -begin_time $(1) -end_time $(2)

# the netlist with the layout's delays: min or max, instance, SDF file, report of the timing checks
CHECK_SIM_SDF = -sdf $(1):$(2)=$(3) -tchk_report $(4)
# delays of the arcs that timing leaves out (set, reset, constant inputs), for simulation
SDF_OPTIONS = -compute_unused_arcs
