# build and check targets of the mxu block
SHELL := /bin/bash

include flow/flow.mk
include model/model.mk
-include checks/checks.mk
-include checks/handoff.mk
include eco/eco.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --release for the release bars, --record to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all bench function early equiv equiv-final equiv-final-bad ci signoff eco1-function eco1-equiv

all: final

bench:
	bash tb/run_bench.sh

# bench on the RTL, mutants, design description and the lock
function:
	$(SIGNOFF) run signoff/mxu.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed layout
early: place
	$(SIGNOFF) run signoff/mxu.toml --early $(FLOW_DIR)/4_place.def -j $(SIGNOFF_CORES) --out build/signoff/early

# the synthesized netlist against the RTL; an undecided proof fails
EQUIV_WALL_S ?= 900
export EQUIV_WALL_S

equiv: synth
	bash tools/equiv.sh $(NETLIST) $(SYNTH_DIR)/stages build/equiv

# The routed netlist register by register against the synthesized one, which equiv proves
# against the RTL. The bad case swaps one gate of a copy and must end in a difference (exit 1).
equiv-final: final equiv
	bash tools/equiv.sh --against $(NETLIST) $(FLOW_DIR)/6_final.v build/equiv-final

equiv-final-bad: final
	@mkdir -p build/equiv-final-bad-input
	awk '!done && /^ *AND2x2_ASAP7_75t_R / { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1 } { print }' \
	  $(FLOW_DIR)/6_final.v > build/equiv-final-bad-input/6_final.v
	! cmp -s $(FLOW_DIR)/6_final.v build/equiv-final-bad-input/6_final.v
	status=0; bash tools/equiv.sh --against $(NETLIST) build/equiv-final-bad-input/6_final.v build/equiv-final-bad \
	  > build/equiv-final-bad-input/result.log 2>&1 || status=$$?; \
	tail -1 build/equiv-final-bad-input/result.log; test $$status -eq 1

ci: function ci-flow final early flow-check flow-check-bad equiv equiv-final equiv-final-bad eco1-function eco1 eco1-equiv

# ECO 1: the patched copy's bench, and its netlists proved as the block's are
eco1-function: eco1-src
	$(SIGNOFF) run signoff/mxu_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco1-function

eco1-equiv: eco1
	RTL_FILES="$(ECO1_RTL)" bash tools/equiv.sh $(ECO1_NETLIST) $(ECO1_FLOW)/1_synth/stages build/equiv-eco1
	bash tools/equiv.sh --against $(ECO1_NETLIST) $(ECO1_FLOW)/6_final.v build/equiv-eco1-final

# the whole sign-off on a layout rebuilt from this checkout, then the project's own checks
signoff: final handoff doc/layout.png
	$(SIGNOFF) run signoff/mxu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) checks check-handoff CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_SPEF=$(FLOW_DIR)/5_eco.spef
	$(MAKE) port-clocks timing-correlation PORT_CLOCKS_RUN=build/signoff/mxu CORRELATION_RUN=build/signoff/mxu

# the static drop of each rail as a picture, from the sign-off's voltage tables; the box is the array region
IR_DIR ?= build/signoff/mxu/ir
ARRAY_BOX ?= 54 13 176 117
ir-map:
	python3 checks/ir_map.py $(IR_DIR)/VDD.voltage.csv 0.7 doc/ir_map_vdd.png $(ARRAY_BOX)
	python3 checks/ir_map.py $(IR_DIR)/VSS.voltage.csv 0.7 doc/ir_map_vss.png $(ARRAY_BOX) ground
