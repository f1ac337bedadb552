include tools/tools.mk

FLOW_DIR ?= build/flow/mxu
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/checks
HANDOFF_THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# the sign-off configuration and its report on the layout that the views come from
HANDOFF_SIGNOFF_CONFIG ?= signoff/mxu.toml
HANDOFF_SIGNOFF_REPORT ?= build/signoff/mxu/report.json
HANDOFF_SIGNOFF_VARS ?= flow=$(FLOW_DIR)

HANDOFF_SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_TIMED_CORNERS := SS FF
HANDOFF_SDC_DIR ?= constraints
HANDOFF_FUNC_SDC = $(HANDOFF_SDC_DIR)/mxu_func.sdc
HANDOFF_MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)/bad

# the synthesis tool, without the synthesis script
NETLIST_READ = $(firstword $(SYNTH_RUN))

.PHONY: check-handoff check-handoff-bad check-handoff-lef check-handoff-lef-bad check-handoff-liberty \
  check-handoff-liberty-bad check-handoff-netlist check-handoff-netlist-bad check-handoff-sdc check-handoff-sdc-bad

check-handoff: check-handoff-lef check-handoff-liberty check-handoff-netlist check-handoff-sdc

check-handoff-bad: check-handoff-lef-bad check-handoff-liberty-bad check-handoff-netlist-bad check-handoff-sdc-bad

# run a check, keep its lines, and fail with it
define handoff_check
	@mkdir -p $(dir $(2))
	$(1) > $(2) || { cat $(2); exit 1; }
	@cat $(2)
endef

# the check must fail on the bad input, on each named item
define handoff_check_bad
	@mkdir -p $(dir $(2))
	! $(1) > $(2)
	@cat $(2)
	$(foreach item,$(3),grep -q '^$(item) .*FAIL$$' $(2)$(newline))
endef

define newline


endef

# LEF against the final DEF
HANDOFF_LEF_CHECK = python3 checks/handoff_lef.py $(1) $(FLOW_DIR)/6_final.def --config $(HANDOFF_SIGNOFF_CONFIG) \
  --obstruct $(HANDOFF_SIGNAL_LAYERS)

check-handoff-lef:
	$(call handoff_check,$(call HANDOFF_LEF_CHECK,$(HANDOFF_DIR)/mxu.lef),$(HANDOFF_CHECK_DIR)/lef.log)

check-handoff-lef-bad:
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_lef_bad.py $(HANDOFF_DIR)/mxu.lef $(HANDOFF_BAD)/mxu.lef
	$(call handoff_check_bad,$(call HANDOFF_LEF_CHECK,$(HANDOFF_BAD)/mxu.lef),$(HANDOFF_BAD)/lef.log,lef_pin_shapes lef_obstructions lef_supply_pins)

# Liberty against the layout, one session a corner. The session reads the functional SDC without
# its driving cells, as the views are written.
$(HANDOFF_CHECK_DIR)/sdc/mxu_func.sdc: $(wildcard $(HANDOFF_SDC_DIR)/*.sdc)
	@mkdir -p $(dir $@)
	for file in $(HANDOFF_SDC_DIR)/*.sdc; do sed '/^\s*set_driving_cell/d' $$file > $(dir $@)$$(basename $$file); done

$(HANDOFF_CHECK_DIR)/layout_%.tsv: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_CHECK_DIR)/layout_%.tsv: checks/handoff_liberty.tcl $(HANDOFF_CHECK_DIR)/sdc/mxu_func.sdc $(HANDOFF_DIR)/mxu.v
	CHECK_CORNER=$* CHECK_OUT=$@.new CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_SPEF=$(FLOW_DIR)/5_eco.spef \
	  CHECK_SDC=$(HANDOFF_CHECK_DIR)/sdc/mxu_func.sdc FLOW_DIR=$(FLOW_DIR) \
	  $(LAYOUT_RUN) -log $(HANDOFF_CHECK_DIR)/layout_$*.log checks/handoff_liberty.tcl > /dev/null
	mv $@.new $@

HANDOFF_LIBERTY_CHECK = python3 checks/handoff_liberty.py $(1) $(2) --sdc $(HANDOFF_FUNC_SDC) $(HANDOFF_SDC_DIR)/mxu_common.sdc

check-handoff-liberty: $(foreach corner,$(HANDOFF_TIMED_CORNERS),$(HANDOFF_CHECK_DIR)/layout_$(corner).tsv)
	$(foreach corner,$(HANDOFF_TIMED_CORNERS),$(call handoff_check,$(call HANDOFF_LIBERTY_CHECK,$(HANDOFF_DIR)/mxu_$(shell echo $(corner) | tr A-Z a-z).lib,$(HANDOFF_CHECK_DIR)/layout_$(corner).tsv) \
	  --table $(HANDOFF_CHECK_DIR)/liberty_$(corner).tsv,$(HANDOFF_CHECK_DIR)/liberty_$(corner).log)$(newline))

check-handoff-liberty-bad: $(HANDOFF_CHECK_DIR)/layout_SS.tsv
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_liberty_bad.py $(HANDOFF_DIR)/mxu_ss.lib $(HANDOFF_BAD)/mxu_ss.lib
	$(call handoff_check_bad,$(call HANDOFF_LIBERTY_CHECK,$(HANDOFF_BAD)/mxu_ss.lib,$(HANDOFF_CHECK_DIR)/layout_SS.tsv),$(HANDOFF_BAD)/liberty.log,liberty_descriptor liberty_tap)

# Netlist, read by synthesis and equal to the DEF that sign-off read. Cells without a connection
# (fill and taps) get empty modules.
define handoff_stubs
	grep -E '^ [A-Za-z0-9_]+ [^ ]+ \(\);$$' $(1) | awk '{print $$1}' | sort -u \
	  | awk '{print "module " $$1 " ();"; print "endmodule"}' > $(2)
endef
HANDOFF_READ = HANDOFF_NETLIST=$(1) HANDOFF_STUBS=$(2) THREADS=$(HANDOFF_THREADS) MACROS="$(HANDOFF_MACROS)" \
  DESIGN_TOP=mxu $(NETLIST_READ) checks/handoff_netlist_read.tcl
HANDOFF_NETLIST_CHECK = python3 checks/handoff_netlist.py $(1) --config $(HANDOFF_SIGNOFF_CONFIG) \
  $(addprefix --var ,$(HANDOFF_SIGNOFF_VARS)) --report $(HANDOFF_SIGNOFF_REPORT)

check-handoff-netlist:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_stubs,$(HANDOFF_DIR)/mxu.v,$(HANDOFF_CHECK_DIR)/physical.v)
	$(call HANDOFF_READ,$(HANDOFF_DIR)/mxu.v,$(HANDOFF_CHECK_DIR)/physical.v) > $(HANDOFF_CHECK_DIR)/netlist_read.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/netlist_read.log; exit 1; }
	grep -E '^netlist_read .*PASS$$' $(HANDOFF_CHECK_DIR)/netlist_read.log
	$(call handoff_check,$(call HANDOFF_NETLIST_CHECK,$(HANDOFF_DIR)/mxu.v),$(HANDOFF_CHECK_DIR)/netlist.log)

check-handoff-netlist-bad:
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_netlist_bad.py $(HANDOFF_DIR)/mxu.v $(HANDOFF_BAD)/mxu.v
	$(call handoff_stubs,$(HANDOFF_BAD)/mxu.v,$(HANDOFF_BAD)/physical.v)
	! $(call HANDOFF_READ,$(HANDOFF_BAD)/mxu.v,$(HANDOFF_BAD)/physical.v) > $(HANDOFF_BAD)/netlist_read.log 2>&1
	grep -E 'BUFx2_MISSING_CELL' $(HANDOFF_BAD)/netlist_read.log
	$(call handoff_check_bad,$(call HANDOFF_NETLIST_CHECK,$(HANDOFF_BAD)/mxu.v),$(HANDOFF_BAD)/netlist.log,netlist_instances netlist_nets)

# each mode's SDC against the sign-off configuration and report
HANDOFF_SDC_CHECK = python3 checks/handoff_sdc.py $(1) --config $(HANDOFF_SIGNOFF_CONFIG) --report $(HANDOFF_SIGNOFF_REPORT) \
  --corners SS TT FF $(addprefix --var ,$(HANDOFF_SIGNOFF_VARS))

check-handoff-sdc:
	$(call handoff_check,$(call HANDOFF_SDC_CHECK,$(HANDOFF_DIR)),$(HANDOFF_CHECK_DIR)/sdc.log)

check-handoff-sdc-bad:
	python3 tests/cases/handoff_sdc_bad.py $(HANDOFF_DIR) $(HANDOFF_BAD)/sdc
	$(call handoff_check_bad,$(call HANDOFF_SDC_CHECK,$(HANDOFF_BAD)/sdc),$(HANDOFF_BAD)/sdc.log,sdc_func sdc_shift sdc_view_ss)
