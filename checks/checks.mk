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

CHECK_RTL := rtl/mxu_pkg.sv $(sort $(filter-out rtl/mxu_pkg.sv,$(wildcard rtl/*.sv)))
MACRO_MODELS := $(wildcard tb/macros/*.sv)
BENCH_SOURCES := tb/mxu_tb_axi_memory.sv tb/mxu_tb_walker.sv tb/mxu_tb_ahb_master.sv tb/mxu_tb_tap_driver.sv \
  tb/mxu_tb_desc_driver.sv tb/mxu_tb.sv
CELL_MODELS := $(CHECK_DIR)/cells/asap7.v
LAYOUT_NETLIST := $(CHECK_DIR)/layout.v
SIM = $(CHECK_SIM)
GATE_SIM = $(SIM) $(CHECK_SIM_NETLIST) rtl/mxu_pkg.sv $(LAYOUT_NETLIST) $(MACRO_MODELS) -v $(CELL_MODELS) -Itb
RTL_SIM = $(SIM) $(CHECK_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) -Itb -Irtl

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
	$(SIM) --top xcheck_tb $(CHECK_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) tests/xcheck_tb.sv > $(CHECK_DIR)/xcheck/rtl.log 2>&1
	$(call verdict,$(CHECK_DIR)/xcheck/rtl.log,xcheck)
	$(SIM) $(CHECK_SIM_NETLIST) --top xcheck_tb $(SYNTH_NETLIST) $(MACRO_MODELS) -v $(CELL_MODELS) tests/xcheck_tb.sv \
	  +kind=netlist > $(CHECK_DIR)/xcheck/netlist.log 2>&1
	$(call verdict,$(CHECK_DIR)/xcheck/netlist.log,xcheck)

check-xcheck-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/xcheck
	python3 tests/cases/rtl_faults.py no_port_slot_reset rtl $(CHECK_DIR)/xcheck/rtl_no_reset
	$(SIM) --top xcheck_tb $(CHECK_DIR)/xcheck/rtl_no_reset/mxu_pkg.sv \
	  $$(ls $(CHECK_DIR)/xcheck/rtl_no_reset/*.sv | grep -v /mxu_pkg.sv) $(MACRO_MODELS) -v $(CELL_MODELS) tests/xcheck_tb.sv > $(CHECK_DIR)/xcheck/bad.log 2>&1
	@grep -E '^ |^xcheck' $(CHECK_DIR)/xcheck/bad.log
	grep -q '^xcheck_rtl .*FAIL$$' $(CHECK_DIR)/xcheck/bad.log

# macro enables in the idle and workload runs, counted by a monitor bound into the bench
check-enables: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/enables
	checks/run_window.sh idle $(CHECK_DIR)/enables/idle.log $(RTL_SIM) $(BENCH_SOURCES) tests/enable_monitor.sv \
	  --top mxu_tb +enable_mode=idle
	checks/run_window.sh workload $(CHECK_DIR)/enables/workload.log $(RTL_SIM) $(BENCH_SOURCES) \
	  tests/enable_monitor.sv --top mxu_tb +enable_mode=load
	@sed -n '/^memory enables/,/^memory_enables/p' $(CHECK_DIR)/enables/workload.log | grep -v '^memory_enables'
	$(call verdict,$(CHECK_DIR)/enables/idle.log $(CHECK_DIR)/enables/workload.log,memory_enables)

check-enables-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/enables
	python3 tests/cases/rtl_faults.py abuf_always_enabled rtl $(CHECK_DIR)/enables/rtl_always_enabled
	checks/run_window.sh idle $(CHECK_DIR)/enables/bad.log $(SIM) $(CHECK_DIR)/enables/rtl_always_enabled/mxu_pkg.sv \
	  $$(ls $(CHECK_DIR)/enables/rtl_always_enabled/*.sv | grep -v /mxu_pkg.sv) $(MACRO_MODELS) \
	  -v $(CELL_MODELS) -Itb $(BENCH_SOURCES) tests/enable_monitor.sv --top mxu_tb +enable_mode=idle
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
	  +dump_file=$@

# the frozen window is where the registered fault flag (freeze[0] of mxu_fault) is high. Only an RTL run has
# the hierarchy to find it, and the netlist run must then show the same port handshakes in it
$(CHECK_DIR)/power/frozen.vcd: $(LAYOUT_NETLIST) $(CELL_MODELS) $(POWER_DUMP) tests/freeze_monitor.sv
	@mkdir -p $(dir $@)
	FIRST_RUN="$(RTL_SIM) $(BENCH_SOURCES) $(POWER_DUMP) tests/freeze_monitor.sv --top mxu_tb" WINDOW=freeze \
	  checks/run_window.sh frozen $(CHECK_DIR)/power/frozen.log $(GATE_SIM) $(BENCH_SOURCES) $(POWER_DUMP) \
	  --top mxu_tb +dump_file=$@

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
	python3 checks/power_ratio.py --netlist $(LAYOUT_NETLIST) --source "$(POWER_SOURCE)" \
	  $(foreach run,$(POWER_RUNS),$(run):$(CHECK_DIR)/power/$(run).log:$(CHECK_DIR)/power/$(run).vcd:$(CHECK_DIR)/power/$(run).report)

# the workload's activity given as the idle run's
check-power-bad: $(foreach run,workload frozen,$(CHECK_DIR)/power/$(run).report)
	python3 checks/power_ratio.py --netlist $(LAYOUT_NETLIST) --source "workload activity in place of idle" \
	  workload:$(CHECK_DIR)/power/workload.log:$(CHECK_DIR)/power/workload.vcd:$(CHECK_DIR)/power/workload.report \
	  idle:$(CHECK_DIR)/power/workload.log:$(CHECK_DIR)/power/workload.vcd:$(CHECK_DIR)/power/workload.report \
	  frozen:$(CHECK_DIR)/power/frozen.log:$(CHECK_DIR)/power/frozen.vcd:$(CHECK_DIR)/power/frozen.report \
	  > $(CHECK_DIR)/power/bad.log || true
	@cat $(CHECK_DIR)/power/bad.log
	grep -q '^power_idle_ratio .*FAIL$$' $(CHECK_DIR)/power/bad.log

# MBIST and the TAP through the bench on the netlist
define tap_run
	@mkdir -p $(CHECK_DIR)/tap
	$(SIM) $(CHECK_SIM_NETLIST) rtl/mxu_pkg.sv $(1) $(MACRO_MODELS) -v $(CELL_MODELS) -Itb $(BENCH_SOURCES) \
	  --top mxu_tb +test=tap > $(2) 2>&1 || true
	@grep -E '^tap|^FIGURE' $(2) || true
	@if grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2); then \
	  echo "mbist_tap_netlist bench run tap on $(1), limit BENCH PASS PASS"; \
	else \
	  grep '^BENCH FAIL' $(2) | head -5; \
	  echo "mbist_tap_netlist bench run tap on $(1), limit BENCH PASS FAIL"; \
	fi | tee -a $(2)
endef

check-tap-netlist: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(call tap_run,$(LAYOUT_NETLIST),$(CHECK_DIR)/tap/netlist.log)
	$(call verdict,$(CHECK_DIR)/tap/netlist.log,mbist_tap_netlist)

# the same run with tdo left undriven
check-tap-netlist-bad: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/tap
	python3 tests/cases/cut_port.py $(LAYOUT_NETLIST) $(CHECK_DIR)/tap/no_tdo.v tdo
	$(call tap_run,$(CHECK_DIR)/tap/no_tdo.v,$(CHECK_DIR)/tap/no_tdo.log)
	grep -q '^mbist_tap_netlist .*FAIL$$' $(CHECK_DIR)/tap/no_tdo.log

# power of each step of 1,024 clk cycles by 50 um tile of the die, from the workload's dump, and the window of
# the hottest tile for the drop analysis
IR_PROFILE_DIR = $(CHECK_DIR)/ir_profile
IR_PROFILE_SOURCE = extracted parasitics $(CHECK_SPEF) of $(CHECK_DB), activity of test=workload on that netlist

.PHONY: ir-profile ir-profile-bad

ir-profile: $(CHECK_DIR)/power/workload.vcd $(CHECK_DB) $(CHECK_SPEF) checks/power_tiles.tcl checks/ir_profile.py
	@rm -rf $(IR_PROFILE_DIR)
	python3 checks/ir_profile.py steps --log $(CHECK_DIR)/power/workload.log --vcd $< --netlist $(LAYOUT_NETLIST) \
	  --out $(IR_PROFILE_DIR)
	LAYOUT_DB=$(CHECK_DB) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC) VCD_FILE=$< \
	  STEPS_FILE=$(IR_PROFILE_DIR)/steps.txt ACTIVITY_OPTIONS="$(call ACTIVITY_OPTIONS,BEGIN,END)" \
	  RESULT_DIR=$(IR_PROFILE_DIR) $(LAYOUT_RUN) checks/power_tiles.tcl > $(IR_PROFILE_DIR)/power_tiles.log \
	  || { tail -5 $(IR_PROFILE_DIR)/power_tiles.log; exit 1; }
	python3 checks/ir_profile.py profile --dir $(IR_PROFILE_DIR) --array-box $(ARRAY_BOX) --source "$(IR_PROFILE_SOURCE)" \
	  --csv doc/ir_profile.csv --png doc/ir_profile.png --toml signoff/power_window.toml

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

# the review cases' directed tests against copies of the RTL with one fault each, assertions off, so that
# the tests' own checks must catch them. Every pair must end in a BENCH FAIL verdict, and the same tests on
# the RTL as it stands in BENCH PASS. Run without -j, since each run takes CHECK_THREADS.
BENCH_FAULT_DIR = $(CHECK_DIR)/bench_faults
BENCH_FAULT_TIMEOUT ?= 900
BENCH_FAULT_PAIRS := admit_without_slot:slots inv_keeps_walks:registers inv_skips_drain:registers inv_skips_stale_walks:registers \
  store_before_loads:late_fault barrier_ignored:slots short_kblock_spacing:shapes \
  command_ignores_epoch:reset_engine command_ignores_epoch:review_cases save_keeps_bank:review_cases \
  release_by_tag:review_cases command_ignores_full:review_cases walk_match_id_only:review_cases \
  short_walk_hold:review_cases
BENCH_FAULT_TESTS := $(sort $(foreach pair,$(BENCH_FAULT_PAIRS),$(lastword $(subst :, ,$(pair)))))
BENCH_FAULT_LOGS := $(foreach pair,$(BENCH_FAULT_PAIRS),$(BENCH_FAULT_DIR)/logs/$(subst :,.,$(pair)).log)
BENCH_CLEAN_LOGS := $(foreach test,$(BENCH_FAULT_TESTS),$(BENCH_FAULT_DIR)/clean/$(test).log)

# one bench run and its result line: check name, RTL folder, test, log, expected verdict. A crash, a
# time-out or a log without a verdict gives no match with either verdict.
define bench_run
	@mkdir -p $(dir $(4))
	@start=$$(date +%s); \
	timeout $(BENCH_FAULT_TIMEOUT) $(SIM) $(2)/mxu_pkg.sv $$(ls $(2)/*.sv | grep -v /mxu_pkg.sv) $(MACRO_MODELS) \
	  -v $(CELL_MODELS) -Itb $(BENCH_SOURCES) --top mxu_tb +test=$(3) > $(4) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^BENCH (PASS$$|FAIL [0-9]+ errors in test |FAIL watchdog$$)' $(4) | tail -1 | cut -c1-10); \
	[ $$status -eq 0 ] || verdict="exit $$status"; \
	if [ "$$verdict" = "BENCH PASS" ] && grep -q '^BENCH FAIL' $(4); then verdict="BENCH FAIL"; fi; \
	first=$$(grep -m1 '^BENCH FAIL' $(4) | sed -E 's/^BENCH FAIL [0-9]+ (cycle [0-9]+: )?//' | cut -c1-100); \
	result=$$([ "$$verdict" = "$(5)" ] && echo PASS || echo FAIL); \
	echo "$(1) $(notdir $(2)) test=$(3) $$seconds s: $${verdict:-no verdict}$${first:+ ($$first)}, limit $(5) $$result" >> $(4)
endef

.PHONY: bench-faults bench-faults-clean $(BENCH_FAULT_LOGS) $(BENCH_CLEAN_LOGS)

$(BENCH_FAULT_DIR)/%/patched: tests/cases/rtl_faults.py $(CHECK_RTL)
	python3 tests/cases/rtl_faults.py $* rtl $(BENCH_FAULT_DIR)/$*
	touch $@

$(foreach pair,$(BENCH_FAULT_PAIRS),$(eval $(BENCH_FAULT_DIR)/logs/$(subst :,.,$(pair)).log: \
  $(BENCH_FAULT_DIR)/$(firstword $(subst :, ,$(pair)))/patched))

$(BENCH_FAULT_LOGS): $(BENCH_FAULT_DIR)/logs/%.log: $(CELL_MODELS)
	$(call bench_run,bench_fault,$(BENCH_FAULT_DIR)/$(basename $*),$(subst .,,$(suffix $*)),$@,BENCH FAIL)

$(BENCH_CLEAN_LOGS): $(BENCH_FAULT_DIR)/clean/%.log: $(CELL_MODELS)
	$(call bench_run,bench_clean,rtl,$*,$@,BENCH PASS)

# a fault counts as caught only by a test that passes on the RTL as it stands
bench-faults: $(BENCH_CLEAN_LOGS) $(BENCH_FAULT_LOGS)
	$(call verdict,$^,bench_fault)

bench-faults-clean: $(BENCH_CLEAN_LOGS)
	$(call verdict,$^,bench_clean)
