DESIGN_TOP ?= mxu
FLOW_DIR ?= build/flow/$(DESIGN_TOP)
THREADS ?= 8

include tools/tools.mk

export PLATFORM_DIR
export DESIGN_TOP
export FLOW_DIR
export THREADS

MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_*
RTL_FILES ?= rtl/mxu_pkg.sv $(sort $(filter-out rtl/mxu_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/mxu_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
export MACROS DONT_USE_CELLS RTL_FILES SDC_FILE

SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST := $(FLOW_DIR)/1_synth.v
export SYNTH_DIR NETLIST
export SYNTH_SDC := $(SDC_FILE)

FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/regions.tcl $(CONSTRAINTS)

# A stage reruns when the content of its inputs changes: each one's input stamp is rewritten
# only when the hashes of its files and settings differ from the last run.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one layout stage: script, checkpoint name
define layout_stage
	@mkdir -p $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(LAYOUT_RUN) -log $(FLOW_DIR)/$(2).log $(1) > /dev/null || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/$(2).time
endef

FORCE:

.PHONY: synth floorplan scan power place flow-check flow-check-bad FORCE

$(FLOW_DIR)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) tools/tools.mk FORCE
	$(call stamp,$(MACROS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(NETLIST): $(FLOW_DIR)/1_synth.inputs
	@mkdir -p $(SYNTH_DIR) $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/1_synth.time

synth: $(NETLIST)

$(FLOW_DIR)/2_floorplan.inputs: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_scan.inputs: $(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.inputs
	$(call layout_stage,flow/scan_swap.tcl,2_scan)

scan: $(FLOW_DIR)/2_scan.odb

$(FLOW_DIR)/3_power.inputs: $(FLOW_DIR)/2_scan.odb flow/power.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/3_power.odb: $(FLOW_DIR)/3_power.inputs
	$(call layout_stage,flow/power.tcl,3_power)

power: $(FLOW_DIR)/3_power.odb

$(FLOW_DIR)/4_place.inputs: $(FLOW_DIR)/3_power.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.inputs
	$(call layout_stage,flow/place.tcl,4_place)

place: $(FLOW_DIR)/4_place.odb

flow-check: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/4_place.odb checks/floorplan_check.tcl
	CHECK_DEF=$(FLOW_DIR)/2_floorplan.def $(LAYOUT_RUN) checks/floorplan_check.tcl
	CHECK_DEF=$(FLOW_DIR)/4_place.def $(LAYOUT_RUN) checks/floorplan_check.tcl

# the check must reject a layout with a turned macro, a pin on the wrong edge and a cut chain
flow-check-bad: $(FLOW_DIR)/4_place.odb
	GOOD_DEF=$(FLOW_DIR)/4_place.def BAD_DEF=$(FLOW_DIR)/bad_layout.def $(LAYOUT_RUN) tests/cases/floorplan_bad_layout.tcl > /dev/null
	! CHECK_DEF=$(FLOW_DIR)/bad_layout.def $(LAYOUT_RUN) checks/floorplan_check.tcl
