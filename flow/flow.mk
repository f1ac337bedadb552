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
SDC_FILE ?= constraints/mxu_layout.sdc
GDS_ALLOW_EMPTY := fake.*
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
OPENROAD_RUN = openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
CONSTRAINTS := $(wildcard constraints/*.sdc)
export MACROS DONT_USE_CELLS RTL_FILES SDC_FILE

SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST := $(FLOW_DIR)/1_synth.v
export SYNTH_DIR NETLIST
export SYNTH_SDC := $(SDC_FILE)

# a grade's own settings, read after flow/settings.tcl; none for release 1.0
FLOW_SETTINGS ?=
export FLOW_SETTINGS
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/regions.tcl flow/vt_budget.tcl $(CONSTRAINTS) $(FLOW_SETTINGS)
CLOCK_COMMON := flow/clocks.tcl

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

.PHONY: synth floorplan scan power place cts route eco final clock-report clock-report-route power-sources ci-flow route-check-bad flow-check flow-check-bad FORCE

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

$(FLOW_DIR)/4_cts.inputs: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(REPAIR_TCL) $(CLOCK_COMMON) $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(call layout_stage,flow/cts.tcl,4_cts)

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/5_route.inputs: $(FLOW_DIR)/4_cts.odb flow/route.tcl $(REPAIR_TCL) $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.inputs
	$(call layout_stage,flow/route.tcl,5_route)

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_eco.inputs: $(FLOW_DIR)/5_route.odb flow/eco.tcl $(REPAIR_TCL) $(FLOW_COMMON) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco.inputs
	$(call layout_stage,flow/eco.tcl,5_eco)

eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/5_eco.odb flow/final.tcl flow/merge_gds.py flow/picture.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(GDS_ALLOW_EMPTY))

# the merge and the picture take the DEF, which the open tools read
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(call layout_stage,flow/final.tcl,6_final)
	$(PYTHON_EXE) flow/merge_gds.py --def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) $(FLOW_DIR)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_FILE=$(FLOW_DIR)/layout.png \
	    PICTURE_WIDTH=640 $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/reports/picture.log 2>&1

final: $(FLOW_DIR)/6_final.odb

doc/layout.png: $(FLOW_DIR)/6_final.odb
	cp $(FLOW_DIR)/layout.png $@

doc/placed.png: $(FLOW_DIR)/4_place.odb flow/placed_picture.py
	$(PYTHON_EXE) flow/placed_picture.py --def $(FLOW_DIR)/4_place.def $(addprefix --lef ,$(LEF_FILES)) $@

# feed points for the drop analysis, on the M9 straps under each bump
power-sources: $(FLOW_DIR)/3_power.odb
	SOURCES_DEF=$(FLOW_DIR)/3_power.def SOURCES_BUMPS=$(FLOW_DIR)/reports/bumps.rpt \
	    SOURCES_FILE=$(FLOW_DIR)/reports/power_sources.toml $(LAYOUT_RUN) flow/power_sources.tcl > /dev/null
	cat $(FLOW_DIR)/reports/power_sources.toml

clock-report: $(FLOW_DIR)/4_cts.odb
	CHECK_STAGE=4_cts $(LAYOUT_RUN) checks/clock_report.tcl

clock-report-route: $(FLOW_DIR)/5_route.odb
	CHECK_STAGE=5_route $(LAYOUT_RUN) checks/clock_report.tcl

# the design whose rows of signoff/pending the route and floorplan checks read
CHECK_DESIGN ?= mxu

# the whole flow at full size through detailed routing, held to the open sign-off items
ci-flow: $(FLOW_DIR)/5_eco.odb
	tclsh checks/route_check.tcl $(FLOW_DIR)/reports/eco_summary.rpt signoff/pending $(CHECK_DESIGN)

# The route check must reject an end that no row names, a listed end worse than its row, a second
# failing end behind a listed one and a summary without end names, and pass the good case.
ROUTE_CASES := tests/cases/route_pending.txt
route-check-bad:
	tclsh checks/route_check.tcl tests/cases/route_summary_good.rpt $(ROUTE_CASES) mxu_1g6
	for case in tests/cases/route_summary_bad_*.rpt; do \
	  output=$$(tclsh checks/route_check.tcl $$case $(ROUTE_CASES) mxu_1g6 2>&1); status=$$?; \
	  echo "$$case:"; echo "$$output" | grep '^FAIL'; \
	  test $$status -eq 1 && echo "$$output" | grep -q '^FAILED: ' || { echo "$$case was not rejected"; exit 1; }; \
	done

flow-check: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/4_place.odb checks/floorplan_check.tcl
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_DEF=$(FLOW_DIR)/2_floorplan.def $(LAYOUT_RUN) checks/floorplan_check.tcl
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_DEF=$(FLOW_DIR)/4_place.def $(LAYOUT_RUN) checks/floorplan_check.tcl

# the check must reject a layout with a turned macro, a pin on the wrong edge, a cut chain
# and scan enables taken off their buffer tree
flow-check-bad: $(FLOW_DIR)/4_place.odb
	GOOD_DEF=$(FLOW_DIR)/4_place.def BAD_DEF=$(FLOW_DIR)/bad_layout.def $(LAYOUT_RUN) tests/cases/floorplan_bad_layout.tcl > /dev/null
	! CHECK_DESIGN=$(CHECK_DESIGN) CHECK_DEF=$(FLOW_DIR)/bad_layout.def $(LAYOUT_RUN) checks/floorplan_check.tcl

# hand-off views: GDS, abstract LEF, netlist, SPEF, each mode's SDC, and Liberty for each corner
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_SDC ?= constraints/mxu_func.sdc
HANDOFF_MODES ?= constraints/mxu_func.sdc constraints/mxu_shift.sdc
HANDOFF_CORNERS := SS TT FF
export HANDOFF_DIR HANDOFF_SDC

# The tool's own stamp on the first line of the LEF and Liberty views gives way to the
# project's, so that the committed copies are the built files byte for byte.
HANDOFF_HEADER := generated by make handoff (flow/handoff.tcl) from the routed layout; do not edit

# A layout that an earlier checkout built is read as it stands with make's -o $(FLOW_DIR)/6_final.odb,
# or a changed flow script reruns its stages in that folder.
handoff: $(FLOW_DIR)/6_final.odb flow/handoff.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(LAYOUT_RUN) -log $(HANDOFF_DIR)/$$corner.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  sed -i -e '1i /* $(HANDOFF_HEADER) */' -e '1{\|^/\* generated|d}' $(HANDOFF_DIR)/mxu_$$(echo $$corner | tr A-Z a-z).lib; \
	done
	sed -i -e '1i # $(HANDOFF_HEADER)' -e '1{/^# generated/d}' $(HANDOFF_DIR)/mxu.lef
	cp $(HANDOFF_MODES) $(dir $(firstword $(HANDOFF_MODES)))mxu_common.sdc $(HANDOFF_DIR)/
	ls $(HANDOFF_DIR)

# the committed LEF and Liberty, copied from a hand-off build
HANDOFF_VIEWS := mxu.lef mxu_ss.lib mxu_tt.lib mxu_ff.lib

handoff-views:
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) views/

.PHONY: handoff handoff-views
