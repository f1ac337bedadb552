# Speed grade mxu_1g6: the block's function at a 625 ps engine clock, laid out again in the same
# outline. Its sources are the block's copy (make copy), with every mend of the RTL, and the patches
# below applied in this order, one for each class of timing change and named for it. None of them
# takes a mend out. The copy has its own constraints and design description.
GRADE_DIR := build/1g6
GRADE_SRC := $(GRADE_DIR)/src
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_PATCHES := grade/period.patch grade/array.patch grade/tlb.patch grade/agu.patch grade/mbist.patch grade/buffers.patch grade/reset_gate.patch
GRADE_RTL = $(GRADE_SRC)/rtl/mxu_pkg.sv $(sort $(filter-out $(GRADE_SRC)/rtl/mxu_pkg.sv,$(wildcard $(GRADE_SRC)/rtl/*.sv)))
# a fault of the grade's sign-off: one more patch, applied after the grade's own
GRADE_FAULT ?=
GRADE_PERIOD_NS := 0.625

.PHONY: grade-src grade-directed grade-synth grade-place grade-final grade-function grade-period-report grade-equiv grade-equiv-run grade-early grade-early-run ci-grade signoff-1g6

$(GRADE_DIR)/src.inputs: $(COPY_DIR)/design.json $(COPY_DIR)/src.inputs $(GRADE_PATCHES) $(GRADE_FAULT) grade/design_json.py FORCE
	$(call stamp,$(GRADE_PATCHES) $(GRADE_FAULT))

$(GRADE_DIR)/design.json: $(GRADE_DIR)/src.inputs
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(COPY_SRC)/. $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES) $(GRADE_FAULT); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) grade/design_json.py $(COPY_DIR)/design.json $(COPY_SRC) $(GRADE_SRC) $(GRADE_PERIOD_NS) > $@

grade-src: $(GRADE_DIR)/design.json

# the block's directed tests on the grade's copy at its period, built without optimization as make directed does
grade-directed: grade-src
	cd $(GRADE_SRC) && MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS="$(DIRECTED_TESTS)" BUILD_DIR=build/directed-1g6-O0 \
	  PERIOD_NS=$(GRADE_PERIOD_NS) bash tb/run_bench.sh

# the layout flow in the grade's folder, with its RTL, constraints and settings
GRADE_FLOW_VARS = FLOW_DIR=$(GRADE_FLOW) RTL_FILES="$(GRADE_RTL)" SDC_FILE=$(GRADE_SRC)/constraints/mxu_layout.sdc \
    CONSTRAINTS="$(wildcard $(GRADE_SRC)/constraints/*.sdc)"

ifneq ($(FLOW_DIR),$(GRADE_FLOW))
grade-synth: grade-src
	$(MAKE) synth $(GRADE_FLOW_VARS)

grade-place: grade-src
	$(MAKE) place $(GRADE_FLOW_VARS)

grade-final: grade-src
	$(MAKE) final $(GRADE_FLOW_VARS)

# sign-off's function checks of the grade's copy: the locked bench at the grade's period
grade-function: grade-src
	$(SIGNOFF) run signoff/mxu_1g6.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/1g6-function

# the grade's netlists proved as the block's are: the synthesized one against the copy's RTL, the
# routed one against the synthesized one
grade-equiv: grade-final
	$(MAKE) grade-equiv-run

grade-equiv-run:
	RTL_FILES="$(GRADE_RTL)" bash tools/equiv.sh $(GRADE_FLOW)/1_synth.v $(GRADE_FLOW)/1_synth/stages build/equiv-1g6
	bash tools/equiv.sh --against $(GRADE_FLOW)/1_synth.v $(GRADE_FLOW)/6_final.v build/equiv-1g6-final

# sign-off's constraint and tap checks on the grade's placed layout
grade-early: grade-place
	$(MAKE) grade-early-run

grade-early-run:
	$(SIGNOFF) run signoff/mxu_1g6.toml --early $(GRADE_FLOW)/4_place.def -j $(SIGNOFF_CORES) --out build/signoff/1g6-early

# CI: the route check's bad cases, the grade's placed layout through the floorplan and scan check,
# then its route with the route check, the last stage and both proofs, while the early sign-off runs
# beside them on the placed layout. The floorplan and route checks read the grade's own rows of
# signoff/pending. The copy is made before the branches start, so this branch leaves its stamps
# alone.
GRADE_EARLY_LOG := build/ci-grade-early.log

ci-grade:
	$(MAKE) route-check-bad
	$(MAKE) flow-check $(GRADE_FLOW_VARS) CHECK_DESIGN=mxu_1g6
	$(MAKE) grade-early-run > $(GRADE_EARLY_LOG) 2>&1 & early=$$!; \
	$(MAKE) ci-flow final $(GRADE_FLOW_VARS) CHECK_DESIGN=mxu_1g6 && $(MAKE) grade-equiv-run; status=$$?; \
	wait $$early; early_status=$$?; \
	echo "== grade early sign-off (exit $$early_status)"; cat $(GRADE_EARLY_LOG); \
	test $$status -eq 0 && test $$early_status -eq 0

# the grade's routed layout as a picture, written by the flow's last stage
doc/layout_1g6.png: grade-final
	cp $(GRADE_FLOW)/layout.png $@

# the whole sign-off of the grade, then its own checks, hand-off checks and tables
signoff-1g6: grade-final grade-handoff doc/layout_1g6.png
	$(SIGNOFF) run signoff/mxu_1g6.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Every endpoint's setup slack at SS against the grade's constraints, on a routed layout and its
# sign-off extraction (by default the block's), one corner a session, then counted by class
PERIOD_REPORT_DB ?= $(FLOW_DIR)/6_final.odb
PERIOD_REPORT_SPEF ?= build/signoff/mxu/parasitics/SS.spef
PERIOD_REPORT_DIR ?= build/period-report
PERIOD_REPORT_LIMIT_PS ?= 50
grade-period-report: grade-src grade/period_report.tcl grade/path_classes.py
	@mkdir -p $(PERIOD_REPORT_DIR)
	SLACK_LIMIT_PS=$(PERIOD_REPORT_LIMIT_PS) CORNER=SS CHECK_DB=$(PERIOD_REPORT_DB) CHECK_SPEF=$(PERIOD_REPORT_SPEF) SDC_FILE=$(GRADE_SRC)/constraints/mxu_func.sdc \
	    CHECK_OUT=$(PERIOD_REPORT_DIR)/endpoints.tsv $(LAYOUT_RUN) grade/period_report.tcl > $(PERIOD_REPORT_DIR)/SS.log 2>&1 \
	    || { tail -20 $(PERIOD_REPORT_DIR)/SS.log; exit 1; }
	$(PYTHON_EXE) grade/path_classes.py $(PERIOD_REPORT_DIR)/endpoints.tsv | tee $(PERIOD_REPORT_DIR)/classes.txt
endif

include grade/checks.mk
