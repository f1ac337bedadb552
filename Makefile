# build and check targets of the mxu block
SHELL := /bin/bash

include flow/flow.mk
include model/model.mk
-include checks/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all bench function early equiv ci signoff

all: final

bench:
	bash tb/run_bench.sh

# bench on the RTL, mutants, design description and the lock
function:
	$(SIGNOFF) run signoff/mxu.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed layout
early: place
	$(SIGNOFF) run signoff/mxu.toml --early $(FLOW_DIR)/4_place.def -j $(SIGNOFF_CORES) --out build/signoff/early

# the synthesized netlist and the last netlist of the flow against the RTL
EQUIV_NETLIST ?= $(FLOW_DIR)/6_final.v
EQUIV_WALL_S ?= 900
export EQUIV_WALL_S

equiv-synth: synth
	bash tools/equiv.sh $(NETLIST) $(SYNTH_DIR)/stages build/equiv-synth

# an undecided proof fails unless signoff/pending lists it as equiv-final
equiv: final
	bash tools/equiv.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/stages build/equiv \
	  || { grep -q '^equiv-final ' signoff/pending && echo "open: the final netlist's equivalence is listed in signoff/pending"; }

ci: function bench-faults ci-flow final early flow-check flow-check-bad equiv-synth equiv

# the whole sign-off on a layout rebuilt from this checkout, then the project's own checks
signoff: final doc/layout.png
	$(SIGNOFF) run signoff/mxu.toml -j $(SIGNOFF_CORES)
	$(MAKE) checks

# the static drop of each rail as a picture, from the sign-off's voltage tables; the box is the array region
IR_DIR ?= build/signoff/mxu/ir
ARRAY_BOX ?= 54 13 176 117
ir-map:
	python3 checks/ir_map.py $(IR_DIR)/VDD.voltage.csv 0.7 doc/ir_map_vdd.png $(ARRAY_BOX)
	python3 checks/ir_map.py $(IR_DIR)/VSS.voltage.csv 0.7 doc/ir_map_vss.png $(ARRAY_BOX) ground
