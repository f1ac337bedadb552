# The project's own checks on the grade's layout, with its RTL and its copy of the locked bench.
# Simulations run the engine clock at the grade's period, and an SRAM accessed every cycle counts
# 3.2 mW, the access energy of the specification's 3.0 mW at 1.5 GHz. GRADE_CHECK_FLOW may name
# another folder with a layout of the grade, which is then read as it stands. The sub-makes name
# that folder as the flow's, and -o keeps its netlist and database as they are.
GRADE_CHECK_FLOW ?= $(GRADE_FLOW)
GRADE_CHECK_DIR ?= build/targets-1g6
GRADE_HANDOFF_DIR ?= $(GRADE_CHECK_FLOW)/handoff
GRADE_VIEWS_DIR ?= views/1g6
GRADE_SIGNOFF_RUN ?= build/signoff/mxu_1g6
GRADE_PORT_CLOCKS_DIR ?= build/port-clocks-1g6
GRADE_CORRELATION_DIR ?= build/correlation-1g6
GRADE_IR_PROFILE ?= doc/ir_profile_1g6
GRADE_POWER_WINDOW ?= signoff/power_window_1g6.toml
GRADE_SRAM_ACTIVE_MW := 3.2
# The TAP bad case runs its clock 17% short of the grade's period, as 0.55 ns is of 1.0's, because
# the grade's layout can meet 0.55 ns on the paths that the test exercises.
GRADE_FAST_PERIOD_NS := 0.516

GRADE_LAYOUT = $(if $(filter $(GRADE_FLOW),$(GRADE_CHECK_FLOW)),grade-final)
GRADE_KEEP = -o $(GRADE_CHECK_FLOW)/6_final.odb -o $(GRADE_CHECK_FLOW)/1_synth.v
GRADE_FUNC_SDC = $(GRADE_SRC)/constraints/mxu_func.sdc
GRADE_CHECK_VARS = FLOW_DIR=$(GRADE_CHECK_FLOW) CHECK_DIR=$(GRADE_CHECK_DIR) CHECK_DB=$(GRADE_CHECK_FLOW)/6_final.odb \
    CHECK_SPEF=$(GRADE_CHECK_FLOW)/5_eco.spef CHECK_SDC=$(GRADE_FUNC_SDC) CHECK_RTL="$(GRADE_RTL)" \
    CHECK_RTL_DIR=$(GRADE_SRC)/rtl BENCH_DIR=$(GRADE_SRC)/tb CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
    SRAM_ACTIVE_MW=$(GRADE_SRAM_ACTIVE_MW) TAP_FAST_PERIOD_NS=$(GRADE_FAST_PERIOD_NS)

# The bench reads its cases from tests/cases under the working folder, so the grade's copy must
# equal that folder.
GRADE_CASES = diff -rq tests/cases $(GRADE_SRC)/tests/cases

ifneq ($(FLOW_DIR),$(GRADE_CHECK_FLOW))
.PHONY: grade-checks grade-checks-bad grade-ir-profile grade-handoff grade-views grade-check-handoff grade-port-clocks \
  grade-correlation

grade-checks: $(GRADE_LAYOUT)
	$(GRADE_CASES)
	$(MAKE) checks $(GRADE_CHECK_VARS) $(GRADE_KEEP)

grade-checks-bad: $(GRADE_LAYOUT)
	$(GRADE_CASES)
	$(MAKE) checks-bad $(GRADE_CHECK_VARS) $(GRADE_KEEP)

# the IR window from the grade's own workload, into its own window file and profile
grade-ir-profile: $(GRADE_LAYOUT)
	$(GRADE_CASES)
	$(MAKE) ir-profile $(GRADE_CHECK_VARS) IR_PROFILE_CSV=$(GRADE_IR_PROFILE).csv IR_PROFILE_PNG=$(GRADE_IR_PROFILE).png \
	    POWER_WINDOW=$(GRADE_POWER_WINDOW) $(GRADE_KEEP)

# hand-off views of the grade's layout, checked against it and against the sign-off run of mxu_1g6
GRADE_MODES = $(GRADE_FUNC_SDC) $(GRADE_SRC)/constraints/mxu_shift.sdc

grade-handoff: $(GRADE_LAYOUT)
	$(MAKE) handoff FLOW_DIR=$(GRADE_CHECK_FLOW) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_SDC=$(GRADE_FUNC_SDC) \
	    HANDOFF_MODES="$(GRADE_MODES)" -o $(GRADE_CHECK_FLOW)/6_final.odb

grade-views: grade-handoff
	@mkdir -p $(GRADE_VIEWS_DIR)
	cp $(addprefix $(GRADE_HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(GRADE_VIEWS_DIR)/

grade-check-handoff: grade-handoff
	$(MAKE) check-handoff FLOW_DIR=$(GRADE_CHECK_FLOW) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
	    HANDOFF_CHECK_DIR=$(GRADE_CHECK_DIR)/handoff HANDOFF_SDC_DIR=$(GRADE_SRC)/constraints \
	    HANDOFF_SIGNOFF_CONFIG=signoff/mxu_1g6.toml HANDOFF_SIGNOFF_REPORT=$(GRADE_SIGNOFF_RUN)/report.json \
	    HANDOFF_SIGNOFF_VARS="flow=$(GRADE_CHECK_FLOW) source=$(GRADE_SRC)" $(GRADE_KEEP)

# clock arrivals behind each port group, and the layout tool's slack beside sign-off's, on the
# sign-off run's extraction of the grade's layout
grade-port-clocks: $(GRADE_LAYOUT)
	$(MAKE) port-clocks FLOW_DIR=$(GRADE_CHECK_FLOW) PORT_CLOCKS_RUN=$(GRADE_SIGNOFF_RUN) \
	    PORT_CLOCKS_DIR=$(GRADE_PORT_CLOCKS_DIR) CHECK_SDC=$(GRADE_FUNC_SDC) $(GRADE_KEEP)

grade-correlation: $(GRADE_LAYOUT)
	$(MAKE) timing-correlation FLOW_DIR=$(GRADE_CHECK_FLOW) CORRELATION_RUN=$(GRADE_SIGNOFF_RUN) \
	    CORRELATION_DIR=$(GRADE_CORRELATION_DIR) CHECK_SDC=$(GRADE_FUNC_SDC) $(GRADE_KEEP)
endif
