include tools/tools.mk

FLOW_DIR ?= build/flow/mxu
CHECK_DIR ?= build/targets
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# the layout whose netlist is checked: the placed one until the design is routed
CHECK_DB ?= $(FLOW_DIR)/4_place.odb
CHECK_SPEF ?=
CHECK_SDC ?= constraints/mxu_func.sdc
SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
FLOORPLAN_DEF ?= $(FLOW_DIR)/2_floorplan.def
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt

# RTL and bench folders, and the engine clock of the simulations (the benches' own when empty)
CHECK_RTL_DIR ?= rtl
BENCH_DIR ?= build/copy/src/tb
CHECK_PERIOD_NS ?=
PERIOD_PLUSARG = $(if $(CHECK_PERIOD_NS),+period_ns=$(CHECK_PERIOD_NS))
TAP_PERIOD_PLUSARG = $(if $(CHECK_PERIOD_NS),+clk_period=$(CHECK_PERIOD_NS))

# power of an SRAM accessed every cycle, in mW (the scripts' own figure when empty)
SRAM_ACTIVE_MW ?=
SRAM_OPTIONS = $(if $(SRAM_ACTIVE_MW),--sram-active-mw $(SRAM_ACTIVE_MW))

CHECK_RTL := $(CHECK_RTL_DIR)/mxu_pkg.sv $(sort $(filter-out $(CHECK_RTL_DIR)/mxu_pkg.sv,$(wildcard $(CHECK_RTL_DIR)/*.sv)))
MACRO_MODELS := $(wildcard $(BENCH_DIR)/macros/*.sv)
BENCH_SOURCES := $(addprefix $(BENCH_DIR)/,mxu_tb_axi_memory.sv mxu_tb_walker.sv mxu_tb_ahb_master.sv mxu_tb_tap_driver.sv \
  mxu_tb_desc_driver.sv mxu_tb.sv)
CELL_MODELS := $(CHECK_DIR)/cells/asap7.v
LAYOUT_NETLIST := $(CHECK_DIR)/layout.v
SIM = $(CHECK_SIM)
GATE_SIM = $(SIM) $(CHECK_SIM_NETLIST) $(CHECK_RTL_DIR)/mxu_pkg.sv $(LAYOUT_NETLIST) $(MACRO_MODELS) -v $(CELL_MODELS) -I$(BENCH_DIR)
RTL_SIM = $(SIM) $(CHECK_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) -I$(BENCH_DIR) -I$(CHECK_RTL_DIR)

# a result line ends in PASS; none, or a FAIL, fails the target
define verdict
	@grep -hE '^[a-z_]+ .*(PASS|FAIL)$$' $(1) || { echo "$(2) no result in $(1)"; exit 1; }
	@! grep -hE '^[a-z_]+ .*FAIL$$' $(1) > /dev/null
endef

.PHONY: checks checks-bad check-cells check-cells-bad check-scan check-scan-bad check-xcheck check-xcheck-bad \
  check-enables check-enables-bad check-power check-power-bad check-tap-netlist check-tap-netlist-bad

checks: check-cells check-scan check-xcheck check-enables check-power check-tap-netlist

checks-bad: check-cells-bad check-scan-bad check-xcheck-bad check-enables-bad check-power-bad check-tap-netlist-bad

$(CELL_MODELS): checks/cell_models.py checks/netlist.py
	@mkdir -p $(dir $@)
	python3 checks/cell_models.py $@

$(LAYOUT_NETLIST): $(CHECK_DB) checks/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DB=$(CHECK_DB) NETLIST_OUT=$@ $(LAYOUT_RUN) checks/write_netlist.tcl > $(CHECK_DIR)/layout_netlist.log

# clock gating, threshold mix, starting utilization
check-cells: $(SYNTH_NETLIST) $(LAYOUT_NETLIST) $(FLOORPLAN_DEF)
	python3 checks/cell_targets.py --gating $(SYNTH_NETLIST) --floorplan $(FLOORPLAN_DEF)
	python3 checks/cell_targets.py --gating $(LAYOUT_NETLIST) --vt $(LAYOUT_NETLIST)

check-cells-bad: $(SYNTH_NETLIST) $(FLOORPLAN_DEF)
	@mkdir -p $(CHECK_DIR)/cells_bad
	python3 tests/cases/cell_targets_bad.py $(SYNTH_NETLIST) $(FLOORPLAN_DEF) $(CHECK_DIR)/cells_bad/netlist.v $(CHECK_DIR)/cells_bad/floorplan.def
	python3 checks/cell_targets.py --gating $(CHECK_DIR)/cells_bad/netlist.v --vt $(CHECK_DIR)/cells_bad/netlist.v \
	  --floorplan $(CHECK_DIR)/cells_bad/floorplan.def > $(CHECK_DIR)/cells_bad/result.log || true
	@cat $(CHECK_DIR)/cells_bad/result.log
	grep -q '^clock_gating .*FAIL$$' $(CHECK_DIR)/cells_bad/result.log
	grep -q '^slvt_share .*FAIL$$' $(CHECK_DIR)/cells_bad/result.log
	grep -q '^utilization .*FAIL$$' $(CHECK_DIR)/cells_bad/result.log

# scan shift through every chain of a netlist
define scan_shift
	@mkdir -p $(2)
	python3 checks/scan_trace.py $(1) $(2)/scan_chains.svh --report $(SCAN_REPORT) > $(2)/trace.log
	@grep broken $(2)/trace.log || true
	$(SIM) $(CHECK_SIM_NETLIST) -I$(2) --top scan_shift_tb $(1) $(MACRO_MODELS) -v $(CELL_MODELS) tests/scan_shift_tb.sv > $(2)/shift.log 2>&1
	@grep -v ' 0 wrong, 0 unknown$$' $(2)/shift.log | grep '^chain' || true
endef

check-scan: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(LAYOUT_NETLIST),$(CHECK_DIR)/scan)
	$(call verdict,$(CHECK_DIR)/scan/shift.log,scan_shift)

check-scan-bad: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_bad
	python3 tests/cases/scan_cut_chain.py $(LAYOUT_NETLIST) $(CHECK_DIR)/scan_bad/cut.v
	$(call scan_shift,$(CHECK_DIR)/scan_bad/cut.v,$(CHECK_DIR)/scan_bad)
	grep '^scan_shift .*FAIL$$' $(CHECK_DIR)/scan_bad/shift.log

# control outputs known after reset, on the RTL and the synthesized netlist
check-xcheck: $(SYNTH_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/xcheck
	$(SIM) --top xcheck_tb $(CHECK_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) tests/xcheck_tb.sv $(PERIOD_PLUSARG) \
	  > $(CHECK_DIR)/xcheck/rtl.log 2>&1
	$(call verdict,$(CHECK_DIR)/xcheck/rtl.log,xcheck)
	$(SIM) $(CHECK_SIM_NETLIST) --top xcheck_tb $(SYNTH_NETLIST) $(MACRO_MODELS) -v $(CELL_MODELS) tests/xcheck_tb.sv \
	  +kind=netlist $(PERIOD_PLUSARG) > $(CHECK_DIR)/xcheck/netlist.log 2>&1
	$(call verdict,$(CHECK_DIR)/xcheck/netlist.log,xcheck)

check-xcheck-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/xcheck
	python3 tests/cases/rtl_faults.py no_port_slot_reset $(CHECK_RTL_DIR) $(CHECK_DIR)/xcheck/rtl_no_reset
	$(SIM) --top xcheck_tb $(CHECK_DIR)/xcheck/rtl_no_reset/mxu_pkg.sv \
	  $$(ls $(CHECK_DIR)/xcheck/rtl_no_reset/*.sv | grep -v /mxu_pkg.sv) $(MACRO_MODELS) -v $(CELL_MODELS) tests/xcheck_tb.sv \
	  $(PERIOD_PLUSARG) > $(CHECK_DIR)/xcheck/bad.log 2>&1
	@grep -E '^ |^xcheck' $(CHECK_DIR)/xcheck/bad.log
	grep -q '^xcheck_rtl .*FAIL$$' $(CHECK_DIR)/xcheck/bad.log

# macro enables in the idle and workload runs, counted by a monitor bound into the bench
check-enables: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/enables
	checks/run_window.sh idle $(CHECK_DIR)/enables/idle.log $(RTL_SIM) $(BENCH_SOURCES) tests/enable_monitor.sv \
	  --top mxu_tb +enable_mode=idle $(PERIOD_PLUSARG)
	checks/run_window.sh workload $(CHECK_DIR)/enables/workload.log $(RTL_SIM) $(BENCH_SOURCES) \
	  tests/enable_monitor.sv --top mxu_tb +enable_mode=load $(PERIOD_PLUSARG)
	@sed -n '/^memory enables/,/^memory_enables/p' $(CHECK_DIR)/enables/workload.log | grep -v '^memory_enables'
	$(call verdict,$(CHECK_DIR)/enables/idle.log $(CHECK_DIR)/enables/workload.log,memory_enables)

check-enables-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/enables
	python3 tests/cases/rtl_faults.py abuf_always_enabled $(CHECK_RTL_DIR) $(CHECK_DIR)/enables/rtl_always_enabled
	checks/run_window.sh idle $(CHECK_DIR)/enables/bad.log $(SIM) $(CHECK_DIR)/enables/rtl_always_enabled/mxu_pkg.sv \
	  $$(ls $(CHECK_DIR)/enables/rtl_always_enabled/*.sv | grep -v /mxu_pkg.sv) $(MACRO_MODELS) \
	  -v $(CELL_MODELS) -I$(BENCH_DIR) $(BENCH_SOURCES) tests/enable_monitor.sv --top mxu_tb +enable_mode=idle $(PERIOD_PLUSARG)
	@grep '^memory_enables' $(CHECK_DIR)/enables/bad.log
	grep -q '^memory_enables_idle .*FAIL$$' $(CHECK_DIR)/enables/bad.log

# standard-cell power of the idle and frozen windows against the workload's, from the netlist
# simulation and the layout's parasitics
POWER_RUNS := workload idle frozen
.PRECIOUS: $(CHECK_DIR)/power/%.vcd $(CHECK_DIR)/power/%.report

POWER_DUMP := tests/port_events.sv tests/power_dump.sv

$(CHECK_DIR)/power/%.vcd: $(LAYOUT_NETLIST) $(CELL_MODELS) $(POWER_DUMP)
	@mkdir -p $(dir $@)
	checks/run_window.sh $* $(CHECK_DIR)/power/$*.log $(GATE_SIM) $(BENCH_SOURCES) $(POWER_DUMP) --top mxu_tb \
	  +dump_file=$@ $(PERIOD_PLUSARG)

# the frozen window is where the registered fault flag (freeze[0] of mxu_fault) is high. Only an RTL run has
# the hierarchy to find it, and the netlist run must then show the same port handshakes in it
$(CHECK_DIR)/power/frozen.vcd: $(LAYOUT_NETLIST) $(CELL_MODELS) $(POWER_DUMP) tests/freeze_monitor.sv
	@mkdir -p $(dir $@)
	FIRST_RUN="$(RTL_SIM) $(BENCH_SOURCES) $(POWER_DUMP) tests/freeze_monitor.sv --top mxu_tb $(PERIOD_PLUSARG)" WINDOW=freeze \
	  checks/run_window.sh frozen $(CHECK_DIR)/power/frozen.log $(GATE_SIM) $(BENCH_SOURCES) $(POWER_DUMP) \
	  --top mxu_tb +dump_file=$@ $(PERIOD_PLUSARG)

$(CHECK_DIR)/power/%.report: $(CHECK_DIR)/power/%.vcd $(CHECK_DB) $(CHECK_SPEF) checks/power.tcl
	start=$$(awk '$$2 == "dump_start_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(CHECK_DIR)/power/$*.log); \
	end=$$(awk '$$2 == "dump_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(CHECK_DIR)/power/$*.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "$*: no dump window in $(CHECK_DIR)/power/$*.log"; exit 1; }; \
	LAYOUT_DB=$(CHECK_DB) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC) VCD_FILE=$< \
	  ACTIVITY_OPTIONS="$(call ACTIVITY_OPTIONS,$$start,$$end)" RESULT_FILE=$(CHECK_DIR)/power/$* \
	  $(LAYOUT_RUN) checks/power.tcl > $(CHECK_DIR)/power/$*.power.log

POWER_SOURCE = $(if $(CHECK_SPEF),extracted parasitics $(CHECK_SPEF),parasitics estimated from placement) \
  of $(CHECK_DB), activity from the simulation of that netlist

check-power: $(foreach run,$(POWER_RUNS),$(CHECK_DIR)/power/$(run).report)
	python3 checks/power_ratio.py --netlist $(LAYOUT_NETLIST) $(SRAM_OPTIONS) --source "$(POWER_SOURCE)" \
	  $(foreach run,$(POWER_RUNS),$(run):$(CHECK_DIR)/power/$(run).log:$(CHECK_DIR)/power/$(run).vcd:$(CHECK_DIR)/power/$(run).report)

# the workload's activity given as the idle run's
check-power-bad: $(foreach run,workload frozen,$(CHECK_DIR)/power/$(run).report)
	python3 checks/power_ratio.py --netlist $(LAYOUT_NETLIST) $(SRAM_OPTIONS) --source "workload activity in place of idle" \
	  workload:$(CHECK_DIR)/power/workload.log:$(CHECK_DIR)/power/workload.vcd:$(CHECK_DIR)/power/workload.report \
	  idle:$(CHECK_DIR)/power/workload.log:$(CHECK_DIR)/power/workload.vcd:$(CHECK_DIR)/power/workload.report \
	  frozen:$(CHECK_DIR)/power/frozen.log:$(CHECK_DIR)/power/frozen.vcd:$(CHECK_DIR)/power/frozen.report \
	  > $(CHECK_DIR)/power/bad.log || true
	@cat $(CHECK_DIR)/power/bad.log
	grep -q '^power_idle_ratio .*FAIL$$' $(CHECK_DIR)/power/bad.log

# TAP and MBIST on the layout's netlist: once without delays, and with the delays of the slow and the
# fast corner, written from the layout and its extracted parasitics (CHECK_SPEF)
TAP_DIR = $(CHECK_DIR)/tap
TAP_BENCH := tests/tap_netlist_tb.sv
TAP_SCOPE := tap_netlist_tb.dut
.PRECIOUS: $(TAP_DIR)/%.sdf

$(TAP_DIR)/%.sdf: $(CHECK_DB) tests/tap_sdf.tcl
	@mkdir -p $(dir $@)
	@[ -n "$(CHECK_SPEF)" ] || { echo "tap_netlist no extracted parasitics for $(CHECK_DB) (CHECK_SPEF) FAIL"; exit 1; }
	SDF_CORNER=$* LAYOUT_DB=$(CHECK_DB) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC) SDF_OPTIONS="$(SDF_OPTIONS)" SDF_OUT=$@ \
	  $(LAYOUT_RUN) tests/tap_sdf.tcl > $(TAP_DIR)/$*.sdf.log 2>&1 || { tail -5 $(TAP_DIR)/$*.sdf.log; exit 1; }

# one run: sources, log, simulator options and plusargs. A nonzero exit or a log without the bench's
# summary line fails.
define tap_run
	@mkdir -p $(dir $(2))
	$(SIM) $(3) $(1) -v $(CELL_MODELS) $(TAP_BENCH) --top tap_netlist_tb $(TAP_PERIOD_PLUSARG) > $(2) 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || echo "tap_netlist exit $$status FAIL" >> $(2)
	@grep -q '^tap_netlist [0-9]* checks' $(2) || echo "tap_netlist no summary in $(2) FAIL" >> $(2)
	@grep -E '^tap_[a-z_]+ .*FAIL$$|^tap_netlist ' $(2) || true
endef

# one run with a corner's delays: sources, corner, min or max, log, plusargs. A timing check may only fail
# at the first stage of a synchronizer, whose data comes from another clock, or, at any stage of a
# synchronizer, as the removal or recovery of its asynchronous reset (checks/timing_hits.py).
define tap_timed_run
	$(if $(value CHECK_SIM_SDF),,$(error CHECK_SIM_SDF, the simulator's options for an SDF file, is not set))
	@rm -f $(4).violations
	$(call tap_run,$(1),$(4),$(call CHECK_SIM_SDF,$(3),$(TAP_SCOPE),$(TAP_DIR)/$(2).sdf,$(4).violations) $(5))
	@python3 checks/timing_hits.py $(2) $(4).violations | tee -a $(4)
endef

check-tap-netlist: $(LAYOUT_NETLIST) $(CELL_MODELS) $(TAP_DIR)/SS.sdf $(TAP_DIR)/FF.sdf checks/timing_hits.py
	$(call tap_run,$(LAYOUT_NETLIST) $(MACRO_MODELS),$(TAP_DIR)/zero_delay.log,$(CHECK_SIM_NETLIST))
	$(call tap_timed_run,$(LAYOUT_NETLIST) $(MACRO_MODELS),SS,max,$(TAP_DIR)/SS.log)
	$(call tap_timed_run,$(LAYOUT_NETLIST) $(MACRO_MODELS),FF,min,$(TAP_DIR)/FF.log)
	$(call verdict,$(TAP_DIR)/zero_delay.log $(TAP_DIR)/SS.log $(TAP_DIR)/FF.log,tap_netlist)

# tdo and desc_ready cut, where every check must fail; wrong expectations with a stuck read bit in weight
# macro 1 (status bit 11); the engine clock 17% short of the period (0.55 ns for 1.0) with the slow
# corner's delays
TAP_BAD = $(TAP_DIR)/bad
TAP_FAST_PERIOD_NS ?= 0.55
check-tap-netlist-bad: $(LAYOUT_NETLIST) $(CELL_MODELS) $(TAP_DIR)/SS.sdf
	@mkdir -p $(TAP_BAD)
	python3 tests/cases/cut_port.py $(LAYOUT_NETLIST) $(TAP_BAD)/no_tdo.v tdo
	python3 tests/cases/cut_port.py $(TAP_BAD)/no_tdo.v $(TAP_BAD)/cut.v desc_ready
	$(call tap_run,$(TAP_BAD)/cut.v $(MACRO_MODELS),$(TAP_BAD)/cut.log,$(CHECK_SIM_NETLIST))
	grep -q '^tap_netlist .*FAIL$$' $(TAP_BAD)/cut.log
	! grep -E '^tap_[a-z_]+ .*PASS$$' $(TAP_BAD)/cut.log

	python3 tests/cases/macro_stuck.py $(BENCH_DIR)/macros/fakeram_256x64.sv $(TAP_BAD)/fakeram_256x64.sv 'u_wbuf.g_mem[1].' 5
	$(call tap_run,$(LAYOUT_NETLIST) $(filter-out %/fakeram_256x64.sv,$(MACRO_MODELS)) $(TAP_BAD)/fakeram_256x64.sv,\
	  $(TAP_BAD)/expectations.log,$(CHECK_SIM_NETLIST) $$(cat tests/cases/tap_wrong_expectations.txt))
	test $$(grep -c '^tap_register .*FAIL$$' $(TAP_BAD)/expectations.log) -eq 16
	test $$(grep -c '^tap_reset_tms .*FAIL$$' $(TAP_BAD)/expectations.log) -eq 4
	test $$(grep -c '^tap_reset_trst .*-bit register.*FAIL$$' $(TAP_BAD)/expectations.log) -eq 3
	grep -q '^tap_ir_capture .*FAIL$$' $(TAP_BAD)/expectations.log
	test $$(grep -c '^tap_mbist.* pass 0, fail bits 000200, .*FAIL$$' $(TAP_BAD)/expectations.log) -eq 2

	$(call tap_timed_run,$(LAYOUT_NETLIST) $(MACRO_MODELS),SS,max,$(TAP_BAD)/fast_clock.log,+clk_period=$(TAP_FAST_PERIOD_NS))
	grep -q '^tap_timing_checks .*FAIL$$' $(TAP_BAD)/fast_clock.log

	@# a data hold hit at a later synchronizer stage and a removal hit outside synchronizers must fail
	python3 checks/timing_hits.py bad tests/cases/tap_timing_hits_bad.tsv > $(TAP_BAD)/hits.log || true
	@cat $(TAP_BAD)/hits.log
	grep -q '^tap_timing_checks bad corner: 4 violations, 2 of them .*FAIL$$' $(TAP_BAD)/hits.log

# power of each step of 1,024 clk cycles by 50 um tile of the die, from the workload's dump, and the window of
# the hottest tile for the drop analysis
IR_PROFILE_DIR = $(CHECK_DIR)/ir_profile
IR_PROFILE_SOURCE = extracted parasitics $(CHECK_SPEF) of $(CHECK_DB), activity of test=workload on that netlist
IR_PROFILE_CSV ?= doc/ir_profile.csv
IR_PROFILE_PNG ?= doc/ir_profile.png
POWER_WINDOW ?= signoff/power_window.toml

.PHONY: ir-profile ir-profile-bad

ir-profile: $(CHECK_DIR)/power/workload.vcd $(CHECK_DB) $(CHECK_SPEF) checks/power_tiles.tcl checks/ir_profile.py
	@rm -rf $(IR_PROFILE_DIR)
	python3 checks/ir_profile.py steps --log $(CHECK_DIR)/power/workload.log --vcd $< --netlist $(LAYOUT_NETLIST) \
	  --out $(IR_PROFILE_DIR)
	LAYOUT_DB=$(CHECK_DB) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC) VCD_FILE=$< \
	  STEPS_FILE=$(IR_PROFILE_DIR)/steps.txt ACTIVITY_OPTIONS="$(call ACTIVITY_OPTIONS,BEGIN,END)" \
	  RESULT_DIR=$(IR_PROFILE_DIR) $(LAYOUT_RUN) checks/power_tiles.tcl > $(IR_PROFILE_DIR)/power_tiles.log \
	  || { tail -5 $(IR_PROFILE_DIR)/power_tiles.log; exit 1; }
	python3 checks/ir_profile.py profile --dir $(IR_PROFILE_DIR) --array-box $(ARRAY_BOX) $(SRAM_OPTIONS) \
	  --source "$(IR_PROFILE_SOURCE)" --csv $(IR_PROFILE_CSV) --png $(IR_PROFILE_PNG) --toml $(POWER_WINDOW)

# the workload's dump cut short at 5,000 ns, inside step 7
ir-profile-bad: $(CHECK_DIR)/power/workload.vcd
	@mkdir -p $(CHECK_DIR)/ir_profile_bad
	python3 tests/cases/vcd_cut.py $< 5000 $(CHECK_DIR)/ir_profile_bad/cut.vcd
	python3 checks/ir_profile.py steps --log $(CHECK_DIR)/power/workload.log --vcd $(CHECK_DIR)/ir_profile_bad/cut.vcd \
	  --netlist $(LAYOUT_NETLIST) --out $(CHECK_DIR)/ir_profile_bad > $(CHECK_DIR)/ir_profile_bad/result.log; \
	  echo "exit $$?" >> $(CHECK_DIR)/ir_profile_bad/result.log
	@cat $(CHECK_DIR)/ir_profile_bad/result.log
	grep -q '^exit 1$$' $(CHECK_DIR)/ir_profile_bad/result.log
	grep -q 'has no activity in the dump' $(CHECK_DIR)/ir_profile_bad/result.log

# the flow's slack beside sign-off's on sign-off's worst endpoints, one corner a session
CORRELATION_RUN ?= build/signoff/slack
CORRELATION_DIR ?= build/correlation
.PHONY: timing-correlation
timing-correlation: $(FLOW_DIR)/6_final.odb checks/timing_correlation.tcl
	@mkdir -p $(CORRELATION_DIR)
	for corner in SS FF; do \
	  CORNER=$$corner SIGNOFF_TIMING=$(CORRELATION_RUN)/timing CHECK_DB=$(FLOW_DIR)/6_final.odb \
	    CHECK_SPEF=$(CORRELATION_RUN)/parasitics/$$corner.spef CHECK_OUT=$(CORRELATION_DIR)/$$corner.tsv \
	    SDC_FILE=$(CHECK_SDC) FLOW_DIR=$(CORRELATION_DIR)/$$corner DONT_USE_CELLS= \
	    $(LAYOUT_RUN) checks/timing_correlation.tcl > $(CORRELATION_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(CORRELATION_DIR)/$$corner.log; exit 1; }; \
	done
	awk -F'\t' 'FNR > 1 { d = $$6 < 0 ? -$$6 : $$6; n++; if (d <= 2) ok++ } END { printf "%d of %d endpoints within 2 ps\n", ok, n }' \
	  $(CORRELATION_DIR)/SS.tsv $(CORRELATION_DIR)/FF.tsv

# clock arrivals at the ports' registers and the budgets' reference register, one corner a session,
# on sign-off's extraction of the layout
PORT_CLOCKS_RUN ?= build/signoff/mxu
PORT_CLOCKS_DIR ?= build/port-clocks
.PHONY: port-clocks
port-clocks: $(FLOW_DIR)/6_final.odb checks/port_clocks.tcl checks/corner_session.tcl
	@mkdir -p $(PORT_CLOCKS_DIR)
	for corner in SS TT FF; do \
	  CORNER=$$corner CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_SPEF=$(PORT_CLOCKS_RUN)/parasitics/$$corner.spef \
	    CHECK_OUT=$(PORT_CLOCKS_DIR)/$$corner.tsv SDC_FILE=$(CHECK_SDC) FLOW_DIR=$(PORT_CLOCKS_DIR)/$$corner DONT_USE_CELLS= \
	    $(LAYOUT_RUN) checks/port_clocks.tcl > $(PORT_CLOCKS_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(PORT_CLOCKS_DIR)/$$corner.log; exit 1; }; \
	done
	{ head -1 $(PORT_CLOCKS_DIR)/SS.tsv; for corner in SS TT FF; do tail -n +2 $(PORT_CLOCKS_DIR)/$$corner.tsv; done; } > $(PORT_CLOCKS_DIR)/all.tsv
	cat $(PORT_CLOCKS_DIR)/all.tsv
