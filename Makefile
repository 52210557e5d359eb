# Paracas-TRR build

include tools/tools.mk

SHELL := /bin/bash
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KIT := $(BUILD)/kit/asap7
SLICE := $(BUILD)/trr_slice
TOP := $(BUILD)/trr

export KIT THREADS PNR_HOOKS
export FLOW := flow

.PHONY: eco-sources scan-shift-eco four-state-eco flat-timing-eco check-targets-eco own-checks-eco synth-eco final-eco abstract-eco frozen-except scan-shift four-state flat-timing check-targets check-utilization own-checks all kit synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top \
        cts-slice global-route-slice route-slice final-slice cts-top global-route-top route-top final-top \
        abstract-top views check-views ci-flow equivalence-slice check-floorplan check-floorplan-top pin-table check-pins-top check-withdrawn \
        check-withdrawn-signoff picture model bench ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place-top

# Sources
# The RTL files are those of designs/LEVEL.json when it exists, else all of rtl/.
design_files = $(or $(shell test -f designs/$(1).json && python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/$(1).json),$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(call design_files,trr_slice)
TOP_RTL := $(call design_files,trr)

# Content stamps
# A stamp is rewritten only when the contents of its inputs or its settings change, so stages follow contents, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one layout stage: level, stage, input database or netlist, constraints, corner, mode
define run_stage
	@echo "flow: $(1) $(2)$(if $(5), $(5))$(if $(6), $(6))"
	@mkdir -p $(BUILD)/$(1)/$(2)
	@DESIGN=$(1) OUT=$(BUILD)/$(1)/$(2) INPUT=$(3) SDC=$(4) CORNER=$(or $(5),SS) MODE=$(6) \
	  BLOCK_LEFS="$(if $(filter trr trr_error_clear,$(1)),$(SLICE_LEF))" BLOCK_LIBS="$(if $(filter trr trr_error_clear,$(1)),$(SLICE_LIB))" \
	  $(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2)$(5)$(6).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2)$(5)$(6).log; exit 1; }
	@grep -h '^\(floorplan\|scan\|place\|check\|clock\|route\|stage\):' $(BUILD)/$(1)/$(2)/$(2)$(5)$(6).log || true
endef

# Kit
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
$(BUILD)/kit/inputs.sum: flow/kit.tcl $(shell find $(KIT_SOURCE) -type f) FORCE
	$(call stamp,$(KIT_SOURCE))
$(KIT)/kit.done: $(BUILD)/kit/inputs.sum
	tclsh flow/kit.tcl $(KIT_SOURCE) $(KIT)
	@cp $< $@
kit: $(KIT)/kit.done
KIT_DONE := $(KIT)/kit.done

# Slice synthesis
$(SLICE)/synth/inputs.sum: $(SLICE_RTL) $(SYNTH_SCRIPT) constraints/trr_slice_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLICE_RTL))
$(SLICE)/synth/synth.v: $(SLICE)/synth/inputs.sum
	@echo "synthesis: trr_slice"
	@TOP=trr_slice OUT=$(SLICE)/synth SDC=constraints/trr_slice_func.sdc RTL="$(SLICE_RTL)" BLOCK_LIBS= BLACKBOXES= RESETS=rst_n \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(SLICE)/synth/synth.log 2>&1 || { tail -30 $(SLICE)/synth/synth.log; exit 1; }
	@cat $(SLICE)/synth/results.txt
synth-slice: $(SLICE)/synth/synth.v

# Slice floorplan
$(SLICE)/floorplan/inputs.sum: $(SLICE)/synth/synth.v flow/common.tcl $(PNR_HOOKS) flow/trr_slice/floorplan.tcl flow/trr_slice/settings.tcl constraints/trr_slice_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/floorplan/floorplan.odb: $(SLICE)/floorplan/inputs.sum
	$(call run_stage,trr_slice,floorplan,$(SLICE)/synth/synth.v,constraints/trr_slice_func.sdc)
floorplan-slice: $(SLICE)/floorplan/floorplan.odb

# Slice placement: scan swap, global placement, scan stitch, detailed placement
$(SLICE)/scan_swap/inputs.sum: $(SLICE)/floorplan/floorplan.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr_slice/scan_swap.tcl flow/trr_slice/settings.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/scan_swap/scan_swap.odb: $(SLICE)/scan_swap/inputs.sum
	$(call run_stage,trr_slice,scan_swap,$(SLICE)/floorplan/floorplan.odb,constraints/trr_slice_func.sdc)

$(SLICE)/global_place/inputs.sum: $(SLICE)/scan_swap/scan_swap.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/global_place.tcl flow/trr_slice/settings.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/global_place/global_place.odb: $(SLICE)/global_place/inputs.sum
	$(call run_stage,trr_slice,global_place,$(SLICE)/scan_swap/scan_swap.odb,constraints/trr_slice_func.sdc)

$(SLICE)/scan_stitch/inputs.sum: $(SLICE)/global_place/global_place.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr_slice/scan_stitch.tcl flow/trr_slice/settings.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/scan_stitch/scan_stitch.odb: $(SLICE)/scan_stitch/inputs.sum
	$(call run_stage,trr_slice,scan_stitch,$(SLICE)/global_place/global_place.odb,constraints/trr_slice_func.sdc)

$(SLICE)/detail_place/inputs.sum: $(SLICE)/scan_stitch/scan_stitch.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/detail_place.tcl flow/trr_slice/settings.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/detail_place/detail_place.odb: $(SLICE)/detail_place/inputs.sum
	$(call run_stage,trr_slice,detail_place,$(SLICE)/scan_stitch/scan_stitch.odb,constraints/trr_slice_func.sdc)
place-slice: $(SLICE)/detail_place/detail_place.odb

# Stream a final DEF with the cells' layouts: level, folder, block LEFs, block GDS
# KLayout reads the technology file's LEF paths relative to the DEF's folder, so its copy lists them from there.
# fakeram_256x64 has no layout in the kit and stays an empty cell.
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
define stream_gds
	@echo "gds: $(1)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(2)/$(1).lyt \
	  --lef-files $(KIT_LEFS) $(3) --reference-dir $(2)
	@GDS_ALLOW_EMPTY=fakeram_256x64 $(PIN) klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def -rd in_files="$(KIT_GDS) $(4)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(2)/$(1).lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
	@grep -h 'ERROR\|WARNING' $(2)/gds.log || true
endef

# Slice clock tree
$(SLICE)/cts/inputs.sum: $(SLICE)/detail_place/detail_place.odb flow/common.tcl flow/clock.tcl flow/scan.tcl $(PNR_HOOKS) flow/trr_slice/cts.tcl flow/trr_slice/settings.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/cts/cts.odb: $(SLICE)/cts/inputs.sum
	$(call run_stage,trr_slice,cts,$(SLICE)/detail_place/detail_place.odb,constraints/trr_slice_func.sdc)
cts-slice: $(SLICE)/cts/cts.odb

# Slice routing: global route, detailed route, fill and final views
$(SLICE)/global_route/inputs.sum: $(SLICE)/cts/cts.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/global_route.tcl flow/trr_slice/settings.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/global_route/global_route.odb: $(SLICE)/global_route/inputs.sum
	$(call run_stage,trr_slice,global_route,$(SLICE)/cts/cts.odb,constraints/trr_slice_func.sdc)
global-route-slice: $(SLICE)/global_route/global_route.odb

$(SLICE)/detail_route/inputs.sum: $(SLICE)/global_route/global_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/detail_route.tcl flow/trr_slice/settings.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/detail_route/detail_route.odb: $(SLICE)/detail_route/inputs.sum
	$(call run_stage,trr_slice,detail_route,$(SLICE)/global_route/global_route.odb,constraints/trr_slice_func.sdc)
route-slice: $(SLICE)/detail_route/detail_route.odb

$(SLICE)/final/inputs.sum: $(SLICE)/detail_route/detail_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/final.tcl flow/trr_slice/settings.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/final/final.odb: $(SLICE)/final/inputs.sum
	$(call run_stage,trr_slice,final,$(SLICE)/detail_route/detail_route.odb,constraints/trr_slice_func.sdc)
$(SLICE)/final/trr_slice.gds: $(SLICE)/final/final.odb
	$(call stream_gds,trr_slice,$(SLICE)/final)
final-slice: $(SLICE)/final/trr_slice.gds

# Slice views for the top
SLICE_LEF := $(SLICE)/abstract/trr_slice.lef
SLICE_LIB := $(SLICE)/abstract/trr_slice_ss.lib
SLICE_CORNER_LIBS := $(SLICE)/abstract/trr_slice_tt.lib $(SLICE)/abstract/trr_slice_ff.lib
# They are written from the routed slice, so the top is balanced against the slice's final clock latency.
$(SLICE)/abstract/inputs.sum: $(SLICE)/final/final.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/abstract.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) SS TT FF)
$(SLICE_LIB): $(SLICE)/abstract/inputs.sum
	$(call run_stage,trr_slice,abstract,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,SS)
	$(call run_stage,trr_slice,abstract,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,TT)
	$(call run_stage,trr_slice,abstract,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,FF)
$(SLICE_LEF) $(SLICE_CORNER_LIBS): $(SLICE_LIB)
abstract-slice: $(SLICE_LIB)

# Top synthesis
$(TOP)/synth/inputs.sum: $(TOP_RTL) $(SYNTH_SCRIPT) constraints/trr_func.sdc $(SLICE_LIB) $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TOP_RTL))
$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sum
	@echo "synthesis: trr"
	@TOP=trr OUT=$(TOP)/synth SDC=constraints/trr_func.sdc RTL="$(TOP_RTL)" BLOCK_LIBS=$(SLICE_LIB) BLACKBOXES=trr_slice RESETS="rst_n presetn" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(TOP)/synth/synth.log 2>&1 || { tail -30 $(TOP)/synth/synth.log; exit 1; }
	@cat $(TOP)/synth/results.txt
synth-top: $(TOP)/synth/synth.v

# Top floorplan and placement
$(TOP)/floorplan/inputs.sum: $(TOP)/synth/synth.v $(SLICE_LEF) $(SLICE_LIB) flow/common.tcl $(PNR_HOOKS) flow/trr/floorplan.tcl flow/trr/pins.tcl flow/trr/settings.tcl constraints/trr_pins.csv constraints/trr_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.sum
	$(call run_stage,trr,floorplan,$(TOP)/synth/synth.v,constraints/trr_func.sdc)
floorplan-top: $(TOP)/floorplan/floorplan.odb

$(TOP)/scan_swap/inputs.sum: $(TOP)/floorplan/floorplan.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr/scan_swap.tcl flow/trr/settings.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/scan_swap/scan_swap.odb: $(TOP)/scan_swap/inputs.sum
	$(call run_stage,trr,scan_swap,$(TOP)/floorplan/floorplan.odb,constraints/trr_func.sdc)

$(TOP)/global_place/inputs.sum: $(TOP)/scan_swap/scan_swap.odb flow/common.tcl $(PNR_HOOKS) flow/trr/global_place.tcl flow/trr/settings.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/global_place/global_place.odb: $(TOP)/global_place/inputs.sum
	$(call run_stage,trr,global_place,$(TOP)/scan_swap/scan_swap.odb,constraints/trr_func.sdc)

$(TOP)/scan_stitch/inputs.sum: $(TOP)/global_place/global_place.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr/scan_stitch.tcl flow/trr/settings.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/scan_stitch/scan_stitch.odb: $(TOP)/scan_stitch/inputs.sum
	$(call run_stage,trr,scan_stitch,$(TOP)/global_place/global_place.odb,constraints/trr_func.sdc)

$(TOP)/detail_place/inputs.sum: $(TOP)/scan_stitch/scan_stitch.odb flow/common.tcl $(PNR_HOOKS) flow/trr/detail_place.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/detail_place/detail_place.odb: $(TOP)/detail_place/inputs.sum
	$(call run_stage,trr,detail_place,$(TOP)/scan_stitch/scan_stitch.odb,constraints/trr_func.sdc)
place-top: $(TOP)/detail_place/detail_place.odb

# Top clock tree, routing, fill and final views
$(TOP)/cts/inputs.sum: $(TOP)/detail_place/detail_place.odb flow/common.tcl flow/clock.tcl flow/scan.tcl $(PNR_HOOKS) flow/trr/cts.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.sum
	$(call run_stage,trr,cts,$(TOP)/detail_place/detail_place.odb,constraints/trr_func.sdc)
cts-top: $(TOP)/cts/cts.odb

$(TOP)/global_route/inputs.sum: $(TOP)/cts/cts.odb flow/common.tcl $(PNR_HOOKS) flow/trr/global_route.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/global_route/global_route.odb: $(TOP)/global_route/inputs.sum
	$(call run_stage,trr,global_route,$(TOP)/cts/cts.odb,constraints/trr_func.sdc)
global-route-top: $(TOP)/global_route/global_route.odb

$(TOP)/detail_route/inputs.sum: $(TOP)/global_route/global_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr/detail_route.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/detail_route/detail_route.odb: $(TOP)/detail_route/inputs.sum
	$(call run_stage,trr,detail_route,$(TOP)/global_route/global_route.odb,constraints/trr_func.sdc)
route-top: $(TOP)/detail_route/detail_route.odb

$(TOP)/final/inputs.sum: $(TOP)/detail_route/detail_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr/final.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/final/final.odb: $(TOP)/final/inputs.sum
	$(call run_stage,trr,final,$(TOP)/detail_route/detail_route.odb,constraints/trr_func.sdc)
$(TOP)/final/trr.gds: $(TOP)/final/final.odb $(SLICE)/final/trr_slice.gds
	$(call stream_gds,trr,$(TOP)/final,$(SLICE_LEF),$(SLICE)/final/trr_slice.gds)
final-top: $(TOP)/final/trr.gds

# Top views for the chip
# Like the slice's, they are written from the routed layout, one corner a session.
TOP_LEF := $(TOP)/abstract/trr.lef
TOP_LIB := $(TOP)/abstract/trr_ss.lib
TOP_CORNER_LIBS := $(TOP)/abstract/trr_tt.lib $(TOP)/abstract/trr_ff.lib
$(TOP)/abstract/inputs.sum: $(TOP)/final/final.odb $(SLICE_LIB) $(SLICE_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) flow/trr/abstract.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) SS TT FF)
$(TOP_LIB): $(TOP)/abstract/inputs.sum
	$(call run_stage,trr,abstract,$(TOP)/final/final.odb,constraints/trr_func.sdc,SS)
	$(call run_stage,trr,abstract,$(TOP)/final/final.odb,constraints/trr_func.sdc,TT)
	$(call run_stage,trr,abstract,$(TOP)/final/final.odb,constraints/trr_func.sdc,FF)
$(TOP_LEF) $(TOP_CORNER_LIBS): $(TOP_LIB)
abstract-top: $(TOP_LIB)

# Hand-off views of both levels
# Each level's views folder gets the final GDS and netlist, the abstract and Liberty views, the SDC of each mode
# and the SPEF of each corner.
define copy_views
	@cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).gds
	@cp $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/views/$(1).v
	@cp $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) $(BUILD)/$(1)/views/
	@echo "views: $(1) GDS, netlist, abstract and Liberty copied"
endef

$(SLICE)/views/inputs.sum: $(SLICE)/final/final.odb $(SLICE)/final/trr_slice.gds $(SLICE_LEF) $(SLICE_LIB) $(SLICE_CORNER_LIBS) \
  flow/common.tcl $(PNR_HOOKS) flow/trr_slice/views.tcl constraints/trr_slice_func.sdc constraints/trr_slice_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) SS TT FF func shift)
$(SLICE)/views/views.done: $(SLICE)/views/inputs.sum
	$(call run_stage,trr_slice,views,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,SS)
	$(call run_stage,trr_slice,views,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,TT)
	$(call run_stage,trr_slice,views,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,FF)
	$(call run_stage,trr_slice,views,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,,func)
	$(call run_stage,trr_slice,views,$(SLICE)/final/final.odb,constraints/trr_slice_shift.sdc,,shift)
	$(call copy_views,trr_slice)
	@cp $< $@

$(TOP)/views/inputs.sum: $(TOP)/final/final.odb $(TOP)/final/trr.gds $(TOP_LEF) $(TOP_LIB) $(TOP_CORNER_LIBS) $(SLICE_LIB) $(SLICE_CORNER_LIBS) \
  flow/common.tcl $(PNR_HOOKS) flow/trr/views.tcl flow/trr/settings.tcl constraints/trr_func.sdc constraints/trr_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) SS TT FF func shift)
$(TOP)/views/views.done: $(TOP)/views/inputs.sum
	$(call run_stage,trr,views,$(TOP)/final/final.odb,constraints/trr_func.sdc,SS)
	$(call run_stage,trr,views,$(TOP)/final/final.odb,constraints/trr_func.sdc,TT)
	$(call run_stage,trr,views,$(TOP)/final/final.odb,constraints/trr_func.sdc,FF)
	$(call run_stage,trr,views,$(TOP)/final/final.odb,constraints/trr_func.sdc,,func)
	$(call run_stage,trr,views,$(TOP)/final/final.odb,constraints/trr_shift.sdc,,shift)
	$(call copy_views,trr)
	@cp $< $@
views: $(SLICE)/views/views.done $(TOP)/views/views.done

# Read every view back in the timer: level, block level
# VIEWS_LEF may name another abstract, such as a case under tests/cases.
define check_views
	@mkdir -p $(BUILD)/$(1)/views_check
	@status=0; for part in block func shift; do \
	  VIEWS_LEVEL=$(1) VIEWS_DIR=$(BUILD)/$(1)/views VIEWS_PART=$$part VIEWS_WORK=$(BUILD)/$(1)/views_check VIEWS_LEF=$(VIEWS_LEF) \
	  VIEWS_BLOCK=$(2) VIEWS_BLOCK_DIR=$(if $(2),$(BUILD)/$(2)/views) \
	  $(PIN) openroad -no_splash -exit scripts/check_views.tcl > $(BUILD)/$(1)/views_check/$$part.log 2>&1 || status=1; \
	  grep '^views:' $(BUILD)/$(1)/views_check/$$part.log || tail -5 $(BUILD)/$(1)/views_check/$$part.log; \
	done; exit $$status
endef
check-views: views
	$(call check_views,trr_slice,)
	$(call check_views,trr,trr_slice)

# Release 1.1: the error-clear change on the released top
# The patches of eco/ are applied to a copy of the released RTL, bench and model, which the change's synthesis and
# sign-off read. The released top's routed database is its start, so the 1.0 stages above stay as they are.
ECO := $(BUILD)/trr_error_clear
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_RTL := $(addprefix $(ECO)/src/,$(TOP_RTL))

$(ECO)/src/inputs.sum: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,)
$(ECO)/src/patched.done: $(ECO)/src/inputs.sum
	@rm -rf $(ECO)/src/rtl $(ECO)/src/tb $(ECO)/src/model
	@cp -r rtl tb model $(ECO)/src/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -s -p1 -d $(ECO)/src < $$patch || exit 1; done
	@cp $< $@
eco-sources: $(ECO)/src/patched.done

$(ECO)/synth/inputs.sum: $(ECO)/src/patched.done $(SYNTH_SCRIPT) constraints/trr_func.sdc $(SLICE_LIB) $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_RTL))
$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sum
	@echo "synthesis: trr with the error-clear change"
	@TOP=trr OUT=$(ECO)/synth SDC=constraints/trr_func.sdc RTL="$(ECO_RTL)" BLOCK_LIBS=$(SLICE_LIB) BLACKBOXES=trr_slice RESETS="rst_n presetn" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(ECO)/synth/synth.log 2>&1 || { tail -30 $(ECO)/synth/synth.log; exit 1; }
	@cat $(ECO)/synth/results.txt
synth-eco: $(ECO)/synth/synth.v

# Registers whose next state the change alters, by comparing the two synthesized netlists
$(ECO)/changed/inputs.sum: $(TOP)/synth/synth.v $(ECO)/synth/synth.v $(CHANGED_SCRIPT) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO)/changed/registers.txt: $(ECO)/changed/inputs.sum
	@echo "eco: registers that the change alters"
	@OUT=$(ECO)/changed OLD=$(TOP)/synth/synth.v NEW=$(ECO)/synth/synth.v RTL="$(ECO_RTL)" $(CHANGED_RUN) > $(ECO)/changed/changed.log 2>&1 \
	  || { tail -20 $(ECO)/changed/changed.log; exit 1; }
	@grep '^changed:' $(ECO)/changed/changed.log

# Their input cones in the new netlist
$(ECO)/cones/inputs.sum: $(ECO)/synth/synth.v $(ECO)/changed/registers.txt $(SLICE_LEF) flow/trr_error_clear/cones.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO)/cones/cones.txt: $(ECO)/cones/inputs.sum
	@mkdir -p $(ECO)/cones
	@OUT=$(ECO)/cones NETLIST=$(ECO)/synth/synth.v REGISTERS=$(ECO)/changed/registers.txt BLOCK_LEFS=$(SLICE_LEF) \
	  $(PNR) flow/trr_error_clear/cones.tcl > $(ECO)/cones/cones.log 2>&1 || { tail -20 $(ECO)/cones/cones.log; exit 1; }
	@grep '^cones:' $(ECO)/cones/cones.log

# The change on the released top's routed database, through routing, fill and GDS
$(ECO)/eco/inputs.sum: $(TOP)/final/final.odb $(ECO)/cones/cones.txt flow/common.tcl $(PNR_HOOKS) flow/trr_error_clear/eco.tcl \
  flow/trr_error_clear/settings.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO)/eco/final.odb: export CONES := $(ECO)/cones/cones.txt
$(ECO)/eco/final.odb: $(ECO)/eco/inputs.sum
	$(call run_stage,trr_error_clear,eco,$(TOP)/final/final.odb,constraints/trr_func.sdc)
	@grep -h '^eco:' $(ECO)/eco/eco.log
$(ECO)/eco/trr.gds: $(ECO)/eco/final.odb $(SLICE)/final/trr_slice.gds
	$(call stream_gds,trr,$(ECO)/eco,$(SLICE_LEF),$(SLICE)/final/trr_slice.gds)
final-eco: $(ECO)/eco/trr.gds

# Refill the sign-off configuration's list of removed cells, on purpose, after a change to the change's layout
frozen-except: $(ECO)/eco/final.odb
	tclsh scripts/frozen_except.tcl $(ECO)/eco/eco_cells.txt signoff/trr_error_clear.toml

# Views of the changed top, as the released top's
ECO_LIB := $(ECO)/abstract/trr_ss.lib
$(ECO)/abstract/inputs.sum: $(ECO)/eco/final.odb $(SLICE_LIB) $(SLICE_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) flow/trr/abstract.tcl \
  flow/trr_error_clear/abstract.tcl flow/trr_error_clear/settings.tcl flow/trr/settings.tcl constraints/trr_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) SS TT FF)
$(ECO_LIB): $(ECO)/abstract/inputs.sum
	$(call run_stage,trr_error_clear,abstract,$(ECO)/eco/final.odb,constraints/trr_func.sdc,SS)
	$(call run_stage,trr_error_clear,abstract,$(ECO)/eco/final.odb,constraints/trr_func.sdc,TT)
	$(call run_stage,trr_error_clear,abstract,$(ECO)/eco/final.odb,constraints/trr_func.sdc,FF)
abstract-eco: $(ECO_LIB)

$(ECO)/views/inputs.sum: $(ECO)/eco/final.odb $(ECO)/eco/trr.gds $(ECO_LIB) $(SLICE_LIB) $(SLICE_CORNER_LIBS) \
  flow/common.tcl $(PNR_HOOKS) flow/trr/views.tcl flow/trr_error_clear/views.tcl flow/trr_error_clear/settings.tcl flow/trr/settings.tcl \
  constraints/trr_func.sdc constraints/trr_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) SS TT FF func shift)
$(ECO)/views/views.done: $(ECO)/views/inputs.sum
	$(call run_stage,trr_error_clear,views,$(ECO)/eco/final.odb,constraints/trr_func.sdc,SS)
	$(call run_stage,trr_error_clear,views,$(ECO)/eco/final.odb,constraints/trr_func.sdc,TT)
	$(call run_stage,trr_error_clear,views,$(ECO)/eco/final.odb,constraints/trr_func.sdc,FF)
	$(call run_stage,trr_error_clear,views,$(ECO)/eco/final.odb,constraints/trr_func.sdc,,func)
	$(call run_stage,trr_error_clear,views,$(ECO)/eco/final.odb,constraints/trr_shift.sdc,,shift)
	@cp $(ECO)/eco/trr.gds $(ECO)/views/trr.gds
	@cp $(ECO)/eco/final.v $(ECO)/views/trr.v
	@cp $(ECO)/abstract/trr.lef $(foreach corner,ss tt ff,$(ECO)/abstract/trr_$(corner).lib) $(ECO)/views/
	@echo "views: trr_error_clear GDS, netlist, abstract and Liberty copied"
	@cp $< $@
views: $(ECO)/views/views.done

# Continuous integration
# The slice runs through global placement and scan stitching, then its constraints, macros and supplies are checked.
$(SLICE)/ci/inputs.sum: $(SLICE)/scan_stitch/scan_stitch.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/ci.tcl constraints/trr_slice_func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SLICE)/ci/ci.pass: $(SLICE)/ci/inputs.sum
	$(call run_stage,trr_slice,ci,$(SLICE)/scan_stitch/scan_stitch.odb,constraints/trr_slice_func.sdc)
	@touch $@
ci-flow: $(SLICE)/ci/ci.pass

$(SLICE)/equivalence/inputs.sum: $(SLICE)/scan_stitch/scan_stitch.odb $(SLICE_RTL) $(EQUIV_SCRIPT) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLICE_RTL))
$(SLICE)/equivalence/equivalence.pass: $(SLICE)/equivalence/inputs.sum
	@echo "equivalence: trr_slice"
	@TOP=trr_slice OUT=$(SLICE)/equivalence NETLIST=$(SLICE)/scan_stitch/scan_stitch.v STAGES=$(SLICE)/synth/stages RTL="$(SLICE_RTL)" \
	  $(EQUIV_RUN)
	@touch $@
equivalence-slice: $(SLICE)/equivalence/equivalence.pass

# Floorplan and scan check: level, settings, layout, block views, folder
# CHECK_SETTINGS and CHECK_DEF may name other inputs, such as a case under tests/cases.
define check_floorplan
	@mkdir -p $(5)
	@CHECK_LEVEL=$(1) CHECK_SETTINGS=$(2) CHECK_DEF=$(3) BLOCK_LEFS="$(4)" \
	  $(PIN) openroad -no_splash -exit scripts/check_floorplan.tcl > $(5)/check.log 2>&1; status=$$?; \
	  grep '^check:' $(5)/check.log; \
	  if [ $$status -ne 0 ]; then grep -q '^check: .* checks,' $(5)/check.log || tail -5 $(5)/check.log; exit 1; fi
endef
CHECK_SETTINGS ?= flow/trr_slice/settings.tcl
CHECK_DEF ?= $(SLICE)/scan_stitch/scan_stitch.def
check-floorplan: $(SLICE)/scan_stitch/scan_stitch.odb
	$(call check_floorplan,trr_slice,$(CHECK_SETTINGS),$(CHECK_DEF),,$(SLICE)/check)

check-floorplan-top: $(TOP)/detail_place/detail_place.odb
	$(call check_floorplan,trr,flow/trr/settings.tcl,$(TOP)/detail_place/detail_place.def,$(SLICE_LEF),$(TOP)/check)

# Top pin table
# The table is a committed source of the floorplan. Rewrite it only on purpose, from a floorplan DEF whose grid and slices
# are final, and check the next floorplan against it. PIN_TABLE and PIN_SETTINGS may name other files, such as cases
# under tests/cases.
PIN_TABLE ?= constraints/trr_pins.csv
PIN_SETTINGS ?= flow/trr/settings.tcl
PIN_FLOORPLAN ?= $(TOP)/floorplan/floorplan.def
pin-table:
	KIT=$(KIT) BLOCK_LEFS=$(SLICE_LEF) PIN_FLOORPLAN=$(PIN_FLOORPLAN) PIN_SETTINGS=$(PIN_SETTINGS) PIN_TABLE=$(PIN_TABLE) \
	  $(PIN) openroad -no_splash -exit constraints/write_trr_pins.tcl

check-pins-top: $(TOP)/floorplan/floorplan.odb
	@mkdir -p $(TOP)/check_pins
	@KIT=$(KIT) BLOCK_LEFS=$(SLICE_LEF) CHECK_DEF=$(TOP)/floorplan/floorplan.def PIN_TABLE=$(PIN_TABLE) \
	  $(PIN) openroad -no_splash -exit scripts/check_pins.tcl > $(TOP)/check_pins/check.log 2>&1; status=$$?; \
	  grep '^check:' $(TOP)/check_pins/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check: [0-9]* checks, 0 failed$$' $(TOP)/check_pins/check.log; then \
	    grep -q '^check: .* checks,' $(TOP)/check_pins/check.log || tail -5 $(TOP)/check_pins/check.log; exit 1; fi

# Withdrawn shape check on the flow's netlists, as far as they are built
check-withdrawn: $(SLICE)/synth/synth.v $(TOP)/synth/synth.v $(SLICE)/scan_stitch/scan_stitch.odb
	tclsh scripts/check_withdrawn_shape.tcl $(SLICE)/synth/synth.v $(SLICE)/scan_stitch/scan_stitch.v $(TOP)/synth/synth.v \
	  $(wildcard $(TOP)/detail_place/detail_place.v $(SLICE)/detail_place/detail_place.v $(SLICE)/final/final.v $(TOP)/final/final.v)

# Withdrawn shape check on every netlist that sign-off reads
# These are each level's synthesized and final netlists, and those that the sign-off command writes from the final
# layout and for gate-level simulation. No netlist is optional here: a missing one fails the check.
WITHDRAWN_SIGNOFF_DIRS ?= $(BUILD)/signoff/trr_slice $(BUILD)/signoff/trr $(BUILD)/signoff/trr_error_clear
SIGNOFF_WRITTEN_NETLISTS := layout/final.v layout/final.pg.v gatesim/synth/flat.sv gatesim/final/flat.sv
SIGNOFF_NETLISTS = $(SLICE)/synth/synth.v $(SLICE)/final/final.v $(TOP)/synth/synth.v $(TOP)/final/final.v $(ECO)/synth/synth.v $(ECO)/eco/final.v \
  $(foreach folder,$(WITHDRAWN_SIGNOFF_DIRS),$(addprefix $(folder)/,$(SIGNOFF_WRITTEN_NETLISTS)))
check-withdrawn-signoff:
	tclsh scripts/check_withdrawn_shape.tcl $(SIGNOFF_NETLISTS)

# Layout pictures of the routed top and slice for the README
# Standard cells are shaded by density; macros, slices and fenced regions are drawn as boxes, and the grid is left out.
PICTURE_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
picture: $(TOP)/final/final.odb $(SLICE)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(TOP)/final/final.def --lef $(PICTURE_LEFS) $(SLICE_LEF) --png doc/images/trr_routed.png
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SLICE)/final/final.def --lef $(PICTURE_LEFS) --png doc/images/trr_slice_routed.png --width 400

# Own checks: scan shift, four-state reset, flat timing, targets, slice utilization
latest = $(firstword $(wildcard $(1)))
SLICE_NETLIST = $(call latest,$(SLICE)/final/final.v $(SLICE)/detail_place/detail_place.v)
TOP_NETLIST = $(call latest,$(TOP)/final/final.v $(TOP)/detail_place/detail_place.v)

scan-shift:
	SCAN_LEVEL=trr_slice SCAN_NETLIST=$(SLICE_NETLIST) SCAN_WORK=$(SLICE)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl
	SCAN_LEVEL=trr SCAN_NETLIST=$(TOP_NETLIST) SCAN_BLOCK_NETLISTS=$(SLICE_NETLIST) SCAN_WORK=$(TOP)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl

four-state: $(TOP)/synth/synth.v
	FOUR_STATE_TOP=$(TOP)/synth/synth.v FOUR_STATE_WORK=$(TOP)/four_state SIMULATE=$(SIMULATE) $(PIN) tclsh scripts/four_state_reset.tcl

flat-timing:
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(TOP)/final/final.v FLAT_TOP_SPEF=$(TOP)/final/final.spef \
	  FLAT_SLICE_NETLIST=$(SLICE)/final/final.v FLAT_SLICE_SPEF=$(SLICE)/final/final.spef \
	  $(PNR) scripts/flat_timing.tcl > $(TOP)/flat_$$corner$$mode.log 2>&1 || status=1; grep '^flat:' $(TOP)/flat_$$corner$$mode.log; done; done; exit $$status

check-targets:
	TARGET_NETLIST=$(TOP_NETLIST) TARGET_SLICE_NETLIST=$(SLICE_NETLIST) $(PIN) openroad -no_splash -exit scripts/check_targets.tcl

check-utilization: $(SLICE)/detail_route/detail_route.odb
	tclsh scripts/check_utilization.tcl $(SLICE)/detail_place/detail_place.summary $(SLICE)/detail_route/detail_route.summary

own-checks: scan-shift four-state flat-timing check-targets check-utilization

# The same checks on the error-clear top, with the released slices
scan-shift-eco: $(ECO)/eco/final.odb
	SCAN_LEVEL=trr SCAN_NETLIST=$(ECO)/eco/final.v SCAN_BLOCK_NETLISTS=$(SLICE_NETLIST) SCAN_WORK=$(ECO)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl

four-state-eco: $(ECO)/synth/synth.v
	FOUR_STATE_TOP=$(ECO)/synth/synth.v FOUR_STATE_WORK=$(ECO)/four_state SIMULATE=$(SIMULATE) $(PIN) tclsh scripts/four_state_reset.tcl

flat-timing-eco: $(ECO)/eco/final.odb
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(ECO)/eco/final.v FLAT_TOP_SPEF=$(ECO)/eco/final.spef \
	  FLAT_SLICE_NETLIST=$(SLICE)/final/final.v FLAT_SLICE_SPEF=$(SLICE)/final/final.spef \
	  $(PNR) scripts/flat_timing.tcl > $(ECO)/flat_$$corner$$mode.log 2>&1 || status=1; grep '^flat:' $(ECO)/flat_$$corner$$mode.log; done; done; exit $$status

check-targets-eco: $(ECO)/eco/final.odb
	TARGET_NETLIST=$(ECO)/eco/final.v TARGET_SLICE_NETLIST=$(SLICE_NETLIST) $(PIN) openroad -no_splash -exit scripts/check_targets.tcl

own-checks-eco: scan-shift-eco four-state-eco flat-timing-eco check-targets-eco

# Cache models, outside CI
model:
	@command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }
	$(MAKE) -C murphi

# Function checks of both levels
bench:
	signoff run signoff/trr_slice.toml --only lock,design,bench --out $(BUILD)/signoff/trr_slice.bench
	signoff run signoff/trr.toml --only lock,design,bench --out $(BUILD)/signoff/trr.bench
	$(MAKE) eco-sources
	signoff run signoff/trr_error_clear.toml --only lock,design,bench --out $(BUILD)/signoff/trr_error_clear.bench

# Continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# Whole sign-off of every level
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: final-top check-withdrawn
	signoff run signoff/trr_slice.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr.toml $(SIGNOFF_ARGS)
	$(MAKE) final-eco
	signoff run signoff/trr_error_clear.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff
	$(MAKE) own-checks own-checks-eco

clean:
	rm -rf $(SLICE) $(TOP) $(BUILD)/kit
