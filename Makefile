# build and check targets of the mxu block
SHELL := /bin/bash

include flow/flow.mk

# The bench's copy of the sources: the RTL and constraints as they are, and the locked testbench
# with the two patches of release 1.1 and the directed tests. Sign-off, the faults and the grade
# read the copy.
COPY_DIR ?= build/copy
COPY_SRC := $(COPY_DIR)/src
COPY_PATCHES := eco/status_bench.patch eco/status_bench_script.patch tests/bench/directed.patch
COPY_RTL = $(COPY_SRC)/rtl/mxu_pkg.sv $(sort $(filter-out $(COPY_SRC)/rtl/mxu_pkg.sv,$(wildcard $(COPY_SRC)/rtl/*.sv)))

$(COPY_DIR)/src.inputs: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/macros/* constraints/* tests/cases/* tests/bench/*) \
    $(COPY_PATCHES) design.json FORCE
	$(call stamp,)

$(COPY_DIR)/design.json: $(COPY_DIR)/src.inputs
	rm -rf $(COPY_SRC)
	mkdir -p $(COPY_SRC)/tests
	cp -r rtl tb constraints $(COPY_SRC)/
	cp -r tests/cases $(COPY_SRC)/tests/
	for patch in $(COPY_PATCHES); do patch -s -p1 -d $(COPY_SRC) < $$patch || exit 1; done
	cp tests/bench/*.svh $(COPY_SRC)/tb/
	$(PYTHON_EXE) tests/bench/design_json.py design.json $(COPY_SRC) > $@

copy: $(COPY_DIR)/design.json

include model/model.mk
-include checks/checks.mk
-include checks/handoff.mk
include grade/grade.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --release for the release bars, --record to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all copy bench directed function early equiv equiv-final equiv-final-bad ci ci-function ci-layout signoff

all: final

bench: copy
	cd $(COPY_SRC) && bash tb/run_bench.sh

# The directed tests of the mends after release 1.1 and of the interface's crossing bounds. Sign-off's
# bench takes twelve runs, which the locked bench fills, so these run here and in CI, and each has a
# fault in sign-off that it must catch.
DIRECTED_TESTS := feed_late_beat slot_reuse check_reuse precheck_cancel parked_weight_stage inv_drain_wrap bus_err_pair late_fault_pair \
  stopped_after_ctrl stopped_after_reissue host_reset_state crossing_bounds
# the bench is compiled without optimization, since its build takes minutes and these runs seconds
directed: copy
	cd $(COPY_SRC) && MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS="$(DIRECTED_TESTS)" BUILD_DIR=build/directed-O0 \
	  bash tb/run_bench.sh

# bench on the RTL, mutants, design description and the lock
function: copy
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

# CI runs three branches side by side, each in a make of its own: the directed tests on the
# block's copy and on the 1.6 GHz grade's, and sign-off's function checks (the block's, and lock,
# design and bench of the grade), the layout with its checks and the equivalence proofs, and the
# grade's layout through the route check with its two proofs. The copies are made first, so that
# no branch writes them.
CI_FUNCTION_1G6 := lock,design,bench
CI_LOG := build/ci-function.log
CI_GRADE_LOG := build/ci-grade.log

ci: copy grade-src
	@mkdir -p $(dir $(CI_LOG))
	$(MAKE) ci-function > $(CI_LOG) 2>&1 & function=$$!; \
	$(MAKE) ci-grade > $(CI_GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$function; status=$$?; \
	wait $$grade; grade_status=$$?; \
	echo "== function branch (exit $$status)"; cat $(CI_LOG); \
	echo "== grade branch (exit $$grade_status)"; cat $(CI_GRADE_LOG); \
	echo "== layout branch exit $$layout, function branch exit $$status, grade branch exit $$grade_status"; \
	test $$layout -eq 0 && test $$status -eq 0 && test $$grade_status -eq 0

ci-function: copy
	$(MAKE) directed
	$(MAKE) grade-directed
	$(SIGNOFF) run signoff/mxu.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function
	$(SIGNOFF) run signoff/mxu_1g6.toml --only $(CI_FUNCTION_1G6) -j $(SIGNOFF_CORES) --out build/signoff/1g6-function

ci-layout: ci-flow final early flow-check flow-check-bad equiv equiv-final equiv-final-bad

# The whole sign-off of the block: its layout rebuilt from this checkout with its views, sign-off
# of mxu, then the project's own checks, the hand-off checks and the port-clock and correlation
# tables on the routed layout
signoff: copy final handoff doc/layout.png
	$(SIGNOFF) run signoff/mxu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) checks check-handoff CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_SPEF=$(FLOW_DIR)/5_eco.spef
	$(MAKE) port-clocks timing-correlation PORT_CLOCKS_RUN=build/signoff/mxu CORRELATION_RUN=build/signoff/mxu

# the static drop of each rail as a picture, from the sign-off's voltage tables; the box is the array region
IR_DIR ?= build/signoff/mxu/ir
ARRAY_BOX ?= 54 13 176 117
ir-map:
	python3 checks/ir_map.py $(IR_DIR)/VDD.voltage.csv 0.7 doc/ir_map_vdd.png $(ARRAY_BOX)
	python3 checks/ir_map.py $(IR_DIR)/VSS.voltage.csv 0.7 doc/ir_map_vss.png $(ARRAY_BOX) ground
