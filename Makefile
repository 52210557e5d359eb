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
        check-withdrawn-signoff picture model bench ci signoff clean grade-sources scan-stitch-slice-1g synth-top-1g place-slice-1g route-slice-1g final-slice-1g abstract-slice-1g \
        place-top-1g route-top-1g final-top-1g abstract-top-1g final-1g \
        scan-shift-1g four-state-1g flat-timing-1g check-targets-1g check-utilization-1g own-checks-1g signoff-1g \
        crosstalk-slice crosstalk-top crosstalk-eco crosstalk-slice-1g crosstalk-top-1g crosstalk views-1g check-views-1g picture-1g \
        long-routes long-routes-eco long-routes-1g equivalence-grade si-sources synth-si final-slice-si final-si views-si check-views-si \
        frozen-except-si crosstalk-si crosstalk-start scan-shift-si four-state-si flat-timing-si check-targets-si check-utilization-si \
        long-routes-si own-checks-si signoff-si picture-si final-slice-spare final-spare views-spare check-views-spare \
        frozen-except-spare crosstalk-spare spare-maps check-spares scan-shift-spare flat-timing-spare check-targets-spare \
        check-utilization-spare long-routes-spare own-checks-spare signoff-spare picture-spare metal-change-trial \
        overflow-sources synth-overflow place-top-overflow global-route-top-overflow final-overflow check-spares-overflow \
        views-overflow check-views-overflow crosstalk-overflow overflow-reach scan-shift-overflow four-state-overflow flat-timing-overflow \
        check-targets-overflow long-routes-overflow own-checks-overflow signoff-overflow picture-overflow \
        lp-sources slice-pin-table scan-stitch-slice-lp abstract-slice-lp synth-top-lp equivalence-slice-lp place-slice-lp global-route-slice-lp final-slice-lp place-top-lp global-route-top-lp final-lp check-spares-lp views-lp check-views-lp \
        crosstalk-lp equivalence-lp macro-gates-bad macro-clocks-lp scan-shift-lp four-state-lp flat-timing-lp check-targets-lp check-utilization-lp long-routes-lp \
        own-checks-lp signoff-lp picture-lp FORCE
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

# Run one layout stage: part, stage, input database or netlist, constraints, corner, mode
# A grade of a level (NAME_1g), its crosstalk repair (NAME_si), its spares (NAME_spare), release 1.5's top
# (trr_error_overflow_route, trr_error_overflow) or the low-power revision (NAME_lp_route, NAME_lp) runs the level's
# stage scripts with its own settings. A part's own stage script, where flow/PART holds one, takes the level's place.
stage_scripts = $(patsubst %_lp,%,$(patsubst trr_error_overflow,trr,$(patsubst %_route,%,$(patsubst %_spare,%,$(patsubst %_si,%,$(patsubst %_1g,%,$(1)))))))
define run_stage
	@echo "flow: $(1) $(2)$(if $(5), $(5))$(if $(6), $(6))"
	@mkdir -p $(BUILD)/$(1)/$(2)
	@DESIGN=$(stage_scripts) PART=$(1) OUT=$(BUILD)/$(1)/$(2) INPUT=$(3) SDC=$(4) CORNER=$(or $(5),SS) MODE=$(6) \
	  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	  $(PNR) $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(stage_scripts)/$(2).tcl) > $(BUILD)/$(1)/$(2)/$(2)$(5)$(6).log 2>&1 \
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

# Copy a part's hand-off views: part, module
# Each views folder gets the final GDS and netlist, the abstract and Liberty views, the SDC of each mode and the SPEF
# of each corner.
define copy_views
	@cp $(BUILD)/$(1)/final/$(2).gds $(BUILD)/$(1)/views/$(2).gds
	@cp $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/views/$(2).v
	@cp $(BUILD)/$(1)/abstract/$(2).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/abstract/$(2)_$(corner).lib) $(BUILD)/$(1)/views/
	@echo "views: $(1) GDS, netlist, abstract and Liberty copied"
endef

# Slice stages of one part: part, RTL, functional constraints, shift constraints, settings files, source stamp, clock stage files
# The released slice and its grades run the same stage scripts of flow/trr_slice, each with its own settings and build folder.
define slice_part
$(1)_DIR := $(BUILD)/$(1)
$(1)_FUNC := $(3)

# Synthesis
$(BUILD)/$(1)/synth/inputs.sum: $(2) $(SYNTH_SCRIPT) $(3) $(KIT_DONE) $(6) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(2) $($(1)_SYNTH_OPTIONS))
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sum
	@echo "synthesis: $(1)"
	@TOP=trr_slice OUT=$(BUILD)/$(1)/synth SDC=$(3) RTL="$(2)" BLOCK_LIBS= BLACKBOXES= RESETS=rst_n SYNTH_OPTIONS="$($(1)_SYNTH_OPTIONS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/results.txt

# Floorplan
$(BUILD)/$(1)/floorplan/inputs.sum: $(BUILD)/$(1)/synth/synth.v flow/common.tcl $(PNR_HOOKS) flow/trr_slice/floorplan.tcl $(5) $(3) $(KIT_DONE) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sum
	$$(call run_stage,$(1),floorplan,$(BUILD)/$(1)/synth/synth.v,$(3))

# Placement: scan swap, global placement, scan stitch, detailed placement
$(BUILD)/$(1)/scan_swap/inputs.sum: $(BUILD)/$(1)/floorplan/floorplan.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr_slice/scan_swap.tcl $(5) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/scan_swap/scan_swap.odb: $(BUILD)/$(1)/scan_swap/inputs.sum
	$$(call run_stage,$(1),scan_swap,$(BUILD)/$(1)/floorplan/floorplan.odb,$(3))

$(BUILD)/$(1)/global_place/inputs.sum: $(BUILD)/$(1)/scan_swap/scan_swap.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/global_place.tcl $(5) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/global_place/global_place.odb: $(BUILD)/$(1)/global_place/inputs.sum
	$$(call run_stage,$(1),global_place,$(BUILD)/$(1)/scan_swap/scan_swap.odb,$(3))

$(BUILD)/$(1)/scan_stitch/inputs.sum: $(BUILD)/$(1)/global_place/global_place.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr_slice/scan_stitch.tcl $(5) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/scan_stitch/scan_stitch.odb: $(BUILD)/$(1)/scan_stitch/inputs.sum
	$$(call run_stage,$(1),scan_stitch,$(BUILD)/$(1)/global_place/global_place.odb,$(3))

$(BUILD)/$(1)/detail_place/inputs.sum: $(BUILD)/$(1)/scan_stitch/scan_stitch.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/detail_place.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/detail_place/detail_place.odb: $(BUILD)/$(1)/detail_place/inputs.sum
	$$(call run_stage,$(1),detail_place,$(BUILD)/$(1)/scan_stitch/scan_stitch.odb,$(3))

# Clock tree
$(BUILD)/$(1)/cts/inputs.sum: $(BUILD)/$(1)/detail_place/detail_place.odb flow/common.tcl flow/clock.tcl flow/scan.tcl $(PNR_HOOKS) flow/trr_slice/cts.tcl $(5) $(3) $(7) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.sum
	$$(call run_stage,$(1),cts,$(BUILD)/$(1)/detail_place/detail_place.odb,$(3))

# Routing: global route, detailed route, fill and final views
$(BUILD)/$(1)/global_route/inputs.sum: $(BUILD)/$(1)/cts/cts.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/global_route.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/global_route/global_route.odb: $(BUILD)/$(1)/global_route/inputs.sum
	$$(call run_stage,$(1),global_route,$(BUILD)/$(1)/cts/cts.odb,$(3))

$(BUILD)/$(1)/detail_route/inputs.sum: $(BUILD)/$(1)/global_route/global_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/detail_route.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/detail_route/detail_route.odb: $(BUILD)/$(1)/detail_route/inputs.sum
	$$(call run_stage,$(1),detail_route,$(BUILD)/$(1)/global_route/global_route.odb,$(3))

$(BUILD)/$(1)/final/inputs.sum: $(BUILD)/$(1)/detail_route/detail_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/final.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/final/inputs.sum
	$$(call run_stage,$(1),final,$(BUILD)/$(1)/detail_route/detail_route.odb,$(3))
$(BUILD)/$(1)/final/trr_slice.gds: $(BUILD)/$(1)/final/final.odb
	$$(call stream_gds,trr_slice,$(BUILD)/$(1)/final)
endef

# Slice views of one part: part, functional constraints, shift constraints
define slice_views
$(1)_LEF := $(BUILD)/$(1)/abstract/trr_slice.lef
$(1)_LIB := $(BUILD)/$(1)/abstract/trr_slice_ss.lib
$(1)_CORNER_LIBS := $(BUILD)/$(1)/abstract/trr_slice_tt.lib $(BUILD)/$(1)/abstract/trr_slice_ff.lib

# Views for the top
# They are written from the routed slice, so the top is balanced against the slice's final clock latency.
$(BUILD)/$(1)/abstract/inputs.sum: $(BUILD)/$(1)/final/final.odb flow/common.tcl $(PNR_HOOKS) flow/trr_slice/abstract.tcl $(2) FORCE
	$$(call stamp,$(TOOL_VERSIONS) SS TT FF)
$(BUILD)/$(1)/abstract/trr_slice_ss.lib: $(BUILD)/$(1)/abstract/inputs.sum
	$$(call run_stage,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$(2),SS)
	$$(call run_stage,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$(2),TT)
	$$(call run_stage,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$(2),FF)
$(BUILD)/$(1)/abstract/trr_slice.lef $(BUILD)/$(1)/abstract/trr_slice_tt.lib $(BUILD)/$(1)/abstract/trr_slice_ff.lib: $(BUILD)/$(1)/abstract/trr_slice_ss.lib

# Hand-off views
$(BUILD)/$(1)/views/inputs.sum: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/trr_slice.gds $(BUILD)/$(1)/abstract/trr_slice_ss.lib \
  $(BUILD)/$(1)/abstract/trr_slice.lef $(BUILD)/$(1)/abstract/trr_slice_tt.lib $(BUILD)/$(1)/abstract/trr_slice_ff.lib \
  flow/common.tcl $(PNR_HOOKS) flow/trr_slice/views.tcl $(2) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS) SS TT FF func shift)
$(BUILD)/$(1)/views/views.done: $(BUILD)/$(1)/views/inputs.sum
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),SS)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),TT)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),FF)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),,func)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(3),,shift)
	$$(call copy_views,$(1),trr_slice)
	@cp $$< $$@
endef

# Top stages of one part: part, RTL, functional constraints, shift constraints, settings files, slice part, source stamp,
# clock stage files
# The released top and its grades run the same stage scripts of flow/trr, each with its own settings, slices and build folder.
define top_part
$(1)_DIR := $(BUILD)/$(1)
$(1)_FUNC := $(3)
$(1)_BLOCK_LEFS := $$($(6)_LEF)
$(1)_BLOCK_LIBS := $$($(6)_LIB)

# Synthesis
$(BUILD)/$(1)/synth/inputs.sum: $(2) $(SYNTH_SCRIPT) $(3) $$($(6)_LIB) $(KIT_DONE) $(7) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(2))
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sum
	@echo "synthesis: $(1)"
	@TOP=trr OUT=$(BUILD)/$(1)/synth SDC=$(3) RTL="$(2)" BLOCK_LIBS=$$($(6)_LIB) BLACKBOXES=trr_slice RESETS="rst_n presetn" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/results.txt

# Floorplan and placement
$(BUILD)/$(1)/floorplan/inputs.sum: $(BUILD)/$(1)/synth/synth.v $$($(6)_LEF) $$($(6)_LIB) flow/common.tcl $(PNR_HOOKS) flow/trr/floorplan.tcl flow/trr/pins.tcl $(5) constraints/trr_pins.csv $(3) $(KIT_DONE) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sum
	$$(call run_stage,$(1),floorplan,$(BUILD)/$(1)/synth/synth.v,$(3))

$(BUILD)/$(1)/scan_swap/inputs.sum: $(BUILD)/$(1)/floorplan/floorplan.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr/scan_swap.tcl $(5) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/scan_swap/scan_swap.odb: $(BUILD)/$(1)/scan_swap/inputs.sum
	$$(call run_stage,$(1),scan_swap,$(BUILD)/$(1)/floorplan/floorplan.odb,$(3))

$(BUILD)/$(1)/global_place/inputs.sum: $(BUILD)/$(1)/scan_swap/scan_swap.odb flow/common.tcl $(PNR_HOOKS) flow/trr/global_place.tcl $(5) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/global_place/global_place.odb: $(BUILD)/$(1)/global_place/inputs.sum
	$$(call run_stage,$(1),global_place,$(BUILD)/$(1)/scan_swap/scan_swap.odb,$(3))

$(BUILD)/$(1)/scan_stitch/inputs.sum: $(BUILD)/$(1)/global_place/global_place.odb flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/trr/scan_stitch.tcl $(5) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/scan_stitch/scan_stitch.odb: $(BUILD)/$(1)/scan_stitch/inputs.sum
	$$(call run_stage,$(1),scan_stitch,$(BUILD)/$(1)/global_place/global_place.odb,$(3))

$(BUILD)/$(1)/detail_place/inputs.sum: $(BUILD)/$(1)/scan_stitch/scan_stitch.odb flow/common.tcl $(PNR_HOOKS) flow/trr/detail_place.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/detail_place/detail_place.odb: $(BUILD)/$(1)/detail_place/inputs.sum
	$$(call run_stage,$(1),detail_place,$(BUILD)/$(1)/scan_stitch/scan_stitch.odb,$(3))

# Clock tree, routing, fill and final views
$(BUILD)/$(1)/cts/inputs.sum: $(BUILD)/$(1)/detail_place/detail_place.odb flow/common.tcl flow/clock.tcl flow/scan.tcl $(PNR_HOOKS) flow/trr/cts.tcl $(5) $(3) $(8) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.sum
	$$(call run_stage,$(1),cts,$(BUILD)/$(1)/detail_place/detail_place.odb,$(3))

$(BUILD)/$(1)/global_route/inputs.sum: $(BUILD)/$(1)/cts/cts.odb flow/common.tcl $(PNR_HOOKS) flow/trr/global_route.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/global_route/global_route.odb: $(BUILD)/$(1)/global_route/inputs.sum
	$$(call run_stage,$(1),global_route,$(BUILD)/$(1)/cts/cts.odb,$(3))

$(BUILD)/$(1)/detail_route/inputs.sum: $(BUILD)/$(1)/global_route/global_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr/detail_route.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/detail_route/detail_route.odb: $(BUILD)/$(1)/detail_route/inputs.sum
	$$(call run_stage,$(1),detail_route,$(BUILD)/$(1)/global_route/global_route.odb,$(3))

$(BUILD)/$(1)/final/inputs.sum: $(BUILD)/$(1)/detail_route/detail_route.odb flow/common.tcl $(PNR_HOOKS) flow/trr/final.tcl $(5) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/final/inputs.sum
	$$(call run_stage,$(1),final,$(BUILD)/$(1)/detail_route/detail_route.odb,$(3))
$(BUILD)/$(1)/final/trr.gds: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(6)/final/trr_slice.gds
	$$(call stream_gds,trr,$(BUILD)/$(1)/final,$$($(6)_LEF),$(BUILD)/$(6)/final/trr_slice.gds)
endef

# Top views of one part: part, functional constraints, shift constraints, settings files, slice part
define top_views

# Views for the chip
# Like the slice's, they are written from the routed layout, one corner a session.
$(BUILD)/$(1)/abstract/inputs.sum: $(BUILD)/$(1)/final/final.odb $$($(5)_LIB) $$($(5)_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) flow/trr/abstract.tcl $(4) $(2) FORCE
	$$(call stamp,$(TOOL_VERSIONS) SS TT FF)
$(BUILD)/$(1)/abstract/trr_ss.lib: $(BUILD)/$(1)/abstract/inputs.sum
	$$(call run_stage,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$(2),SS)
	$$(call run_stage,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$(2),TT)
	$$(call run_stage,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$(2),FF)
$(BUILD)/$(1)/abstract/trr.lef $(BUILD)/$(1)/abstract/trr_tt.lib $(BUILD)/$(1)/abstract/trr_ff.lib: $(BUILD)/$(1)/abstract/trr_ss.lib

# Hand-off views
$(BUILD)/$(1)/views/inputs.sum: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/trr.gds $(BUILD)/$(1)/abstract/trr_ss.lib \
  $(BUILD)/$(1)/abstract/trr.lef $(BUILD)/$(1)/abstract/trr_tt.lib $(BUILD)/$(1)/abstract/trr_ff.lib $$($(5)_LIB) $$($(5)_CORNER_LIBS) \
  flow/common.tcl $(PNR_HOOKS) flow/trr/views.tcl $(4) $(2) $(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS) SS TT FF func shift)
$(BUILD)/$(1)/views/views.done: $(BUILD)/$(1)/views/inputs.sum
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),SS)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),TT)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),FF)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(2),,func)
	$$(call run_stage,$(1),views,$(BUILD)/$(1)/final/final.odb,$(3),,shift)
	$$(call copy_views,$(1),trr)
	@cp $$< $$@
endef

# Released slice and top
$(eval $(call slice_part,trr_slice,$(SLICE_RTL),constraints/trr_slice_func.sdc,constraints/trr_slice_shift.sdc,flow/trr_slice/settings.tcl,))
$(eval $(call slice_views,trr_slice,constraints/trr_slice_func.sdc,constraints/trr_slice_shift.sdc))
SLICE_LEF := $(trr_slice_LEF)
SLICE_LIB := $(trr_slice_LIB)
SLICE_CORNER_LIBS := $(trr_slice_CORNER_LIBS)
synth-slice: $(SLICE)/synth/synth.v
floorplan-slice: $(SLICE)/floorplan/floorplan.odb
place-slice: $(SLICE)/detail_place/detail_place.odb
cts-slice: $(SLICE)/cts/cts.odb
global-route-slice: $(SLICE)/global_route/global_route.odb
route-slice: $(SLICE)/detail_route/detail_route.odb
final-slice: $(SLICE)/final/trr_slice.gds
abstract-slice: $(SLICE_LIB)

$(eval $(call top_part,trr,$(TOP_RTL),constraints/trr_func.sdc,constraints/trr_shift.sdc,flow/trr/settings.tcl,trr_slice,))
$(eval $(call top_views,trr,constraints/trr_func.sdc,constraints/trr_shift.sdc,flow/trr/settings.tcl,trr_slice))
TOP_LEF := $(TOP)/abstract/trr.lef
TOP_LIB := $(TOP)/abstract/trr_ss.lib
TOP_CORNER_LIBS := $(TOP)/abstract/trr_tt.lib $(TOP)/abstract/trr_ff.lib
synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/detail_place/detail_place.odb
cts-top: $(TOP)/cts/cts.odb
global-route-top: $(TOP)/global_route/global_route.odb
route-top: $(TOP)/detail_route/detail_route.odb
final-top: $(TOP)/final/trr.gds
abstract-top: $(TOP_LIB)
views: $(SLICE)/views/views.done $(TOP)/views/views.done


# Read every view back in the timer: part, block part
# A part's module drops the grade's suffix. VIEWS_LEF may name another abstract, such as a case under tests/cases.
define check_views
	@mkdir -p $(BUILD)/$(1)/views_check
	@status=0; for part in block func shift; do \
	  VIEWS_LEVEL=$(call stage_scripts,$(1)) VIEWS_SETTINGS=flow/$(1)/settings.tcl VIEWS_DIR=$(BUILD)/$(1)/views VIEWS_PART=$$part \
	  VIEWS_WORK=$(BUILD)/$(1)/views_check VIEWS_LEF=$(VIEWS_LEF) \
	  VIEWS_BLOCK=$(call stage_scripts,$(2)) VIEWS_BLOCK_DIR=$(if $(2),$(BUILD)/$(2)/views) \
	  $(PIN) openroad -no_splash -exit scripts/check_views.tcl > $(BUILD)/$(1)/views_check/$$part.log 2>&1 || status=1; \
	  grep '^views:' $(BUILD)/$(1)/views_check/$$part.log || tail -5 $(BUILD)/$(1)/views_check/$$part.log; \
	done; exit $$status
endef
check-views: views
	$(call check_views,trr_slice,)
	$(call check_views,trr,trr_slice)

# Copy the released sources and patch them: folder, patches, label
define patch_sources
	@rm -rf $(1)/rtl $(1)/tb $(1)/model
	@cp -r rtl tb model $(1)/
	@for patch in $(2); do echo "$(3): applying $$patch"; patch -s -p1 -d $(1) < $$patch || exit 1; done
	@cp $< $@
endef

# Release 1.1: the error-clear change on the released top
# The patches of eco/ are applied to a copy of the released RTL, bench and model, which the change's synthesis and
# sign-off read. The released top's routed database is its start, so the 1.0 stages above stay as they are.
ECO := $(BUILD)/trr_error_clear
ECO_PATCHES := $(sort $(wildcard eco/error_clear_*.patch))
# The configuration copy mend of releases 1.2 and 1.5, applied after each one's own patches
MEND_PATCHES := $(sort $(wildcard eco/copy_reset_*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_RTL := $(addprefix $(ECO)/src/,$(TOP_RTL))
trr_error_clear_BLOCK_LEFS = $(SLICE_LEF)
trr_error_clear_BLOCK_LIBS = $(SLICE_LIB)

$(ECO)/src/inputs.sum: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,)
$(ECO)/src/patched.done: $(ECO)/src/inputs.sum
	$(call patch_sources,$(ECO)/src,$(ECO_PATCHES),eco)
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

# Release 1.2: the 1 GHz grade
# The grade builds release 1.1's function at 1 GHz as parts of its own, trr_slice_1g and trr_1g, beside the 800 MHz part.
# Its sources are release 1.1's patched copy with the grade's own restructuring patches from grade_1g/ on top, which keep
# every register and its next-state function, and then the configuration copy mend. Release 1.3 builds on the grade's
# sources without the mend.
GRADE := $(BUILD)/trr_1g
GRADE_BASE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade_1g/*.patch))
GRADE_PATCHES := $(GRADE_BASE_PATCHES) $(MEND_PATCHES)
GRADE_SLICE_RTL := $(addprefix $(GRADE)/src/,$(SLICE_RTL))
GRADE_TOP_RTL := $(addprefix $(GRADE)/src/,$(TOP_RTL))

$(GRADE)/src/inputs.sum: $(ECO_SOURCES) $(GRADE_PATCHES) FORCE
	$(call stamp,)
$(GRADE)/src/patched.done: $(GRADE)/src/inputs.sum
	$(call patch_sources,$(GRADE)/src,$(GRADE_PATCHES),grade)
grade-sources: $(GRADE)/src/patched.done

$(GRADE_SLICE_RTL) $(GRADE_TOP_RTL): $(GRADE)/src/patched.done

$(eval $(call slice_part,trr_slice_1g,$(GRADE_SLICE_RTL),constraints/trr_slice_1g_func.sdc,constraints/trr_slice_shift.sdc,flow/trr_slice/settings.tcl flow/trr_slice_1g/settings.tcl,$(GRADE)/src/patched.done))
$(eval $(call slice_views,trr_slice_1g,constraints/trr_slice_1g_func.sdc,constraints/trr_slice_shift.sdc))
$(eval $(call top_part,trr_1g,$(GRADE_TOP_RTL),constraints/trr_1g_func.sdc,constraints/trr_1g_shift.sdc,flow/trr/settings.tcl flow/trr_1g/settings.tcl,trr_slice_1g,$(GRADE)/src/patched.done))
$(eval $(call top_views,trr_1g,constraints/trr_1g_func.sdc,constraints/trr_1g_shift.sdc,flow/trr/settings.tcl flow/trr_1g/settings.tcl,trr_slice_1g))
GRADE_SLICE := $(BUILD)/trr_slice_1g
scan-stitch-slice-1g: $(GRADE_SLICE)/scan_stitch/scan_stitch.odb
place-slice-1g: $(GRADE_SLICE)/detail_place/detail_place.odb
route-slice-1g: $(GRADE_SLICE)/detail_route/detail_route.odb
final-slice-1g: $(GRADE_SLICE)/final/trr_slice.gds
abstract-slice-1g: $(trr_slice_1g_LIB)
synth-top-1g: $(GRADE)/synth/synth.v
place-top-1g: $(GRADE)/detail_place/detail_place.odb
route-top-1g: $(GRADE)/detail_route/detail_route.odb
final-top-1g: $(GRADE)/final/trr.gds
abstract-top-1g: $(GRADE)/abstract/trr_ss.lib
final-1g: final-top-1g
views-1g: $(GRADE_SLICE)/views/views.done $(GRADE)/views/views.done
views: views-1g
check-views-1g: views-1g
	$(call check_views,trr_slice_1g,)
	$(call check_views,trr_1g,trr_slice_1g)
check-views: check-views-1g
views: $(ECO)/views/views.done

# The grade's RTL against release 1.1's
# Each grade netlist, synthesized from the grade's patched sources, is proved against release 1.1's RTL. Sign-off's rtl
# check pairs the same netlist's registers by name with the patched RTL, so together they show that the grade's patches
# change no design logic.
# The top is proved against release 1.1's RTL with the configuration copy mend, in a copy of its own.
GRADE_REFERENCE := $(GRADE)/reference
GRADE_REFERENCE_PATCHES := $(ECO_PATCHES) $(filter %_rtl.patch,$(MEND_PATCHES))
$(GRADE_REFERENCE)/src/inputs.sum: $(ECO_SOURCES) $(GRADE_REFERENCE_PATCHES) FORCE
	$(call stamp,)
$(GRADE_REFERENCE)/src/patched.done: $(GRADE_REFERENCE)/src/inputs.sum
	$(call patch_sources,$(GRADE_REFERENCE)/src,$(GRADE_REFERENCE_PATCHES),release 1.1 with the mend)
equivalence-grade: $(GRADE_SLICE)/synth/synth.v $(GRADE)/synth/synth.v $(ECO)/src/patched.done $(GRADE_REFERENCE)/src/patched.done
	@echo "equivalence: trr_slice_1g against release 1.1"
	@TOP=trr_slice OUT=$(GRADE_SLICE)/equivalence NETLIST=$(GRADE_SLICE)/synth/synth.v STAGES=$(GRADE_SLICE)/synth/stages \
	  RTL="$(addprefix $(ECO)/src/,$(SLICE_RTL))" $(EQUIV_RUN)
	@echo "equivalence: trr_1g against release 1.1 with the configuration copy mend"
	@TOP=trr OUT=$(GRADE)/equivalence NETLIST=$(GRADE)/synth/synth.v STAGES=$(GRADE)/synth/stages \
	  RTL="$(addprefix $(GRADE_REFERENCE)/src/,$(TOP_RTL))" BLACKBOXES=trr_slice BLOCK_LIBS=$(trr_slice_1g_LIB) CLOCKS="clk pclk" $(EQUIV_RUN)

# Release 1.3: crosstalk repair of the 800 MHz part
# The repair works on the released slice's and release 1.1's routed databases, so the stages above stay as they are.
# Each mode is repaired in a stage of its own, functional first, and only new and resized cells are placed. The top's
# sources are release 1.1's patched copy with the grade's patches, which arm its RTL checks at reset and add bench tests,
# and the bench tests of si/.
SI_SLICE := $(BUILD)/trr_slice_si
SI := $(BUILD)/trr_si
SI_PATCHES := $(GRADE_BASE_PATCHES) $(sort $(wildcard si/*.patch))
SI_RTL := $(addprefix $(SI)/src/,$(TOP_RTL))
REPAIR_SCRIPT := flow/crosstalk_repair.tcl
trr_slice_si_FUNC := constraints/trr_slice_func.sdc
trr_si_FUNC := constraints/trr_func.sdc
trr_si_BLOCK_LEFS = $(trr_slice_si_LEF)
trr_si_BLOCK_LIBS = $(trr_slice_si_LIB)

$(SI)/src/inputs.sum: $(ECO_SOURCES) $(SI_PATCHES) FORCE
	$(call stamp,)
$(SI)/src/patched.done: $(SI)/src/inputs.sum
	$(call patch_sources,$(SI)/src,$(SI_PATCHES),crosstalk repair)
si-sources: $(SI)/src/patched.done

# Synthesis of the top's sources
# The added checks are for simulation alone, so the netlist must equal release 1.1's byte for byte.
$(SI)/synth/inputs.sum: $(SI)/src/patched.done $(SYNTH_SCRIPT) constraints/trr_func.sdc $(SLICE_LIB) $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SI_RTL))
$(SI)/synth/synth.v: $(SI)/synth/inputs.sum $(ECO)/synth/synth.v
	@echo "synthesis: trr with the crosstalk repair's sources"
	@TOP=trr OUT=$(SI)/synth SDC=constraints/trr_func.sdc RTL="$(SI_RTL)" BLOCK_LIBS=$(SLICE_LIB) BLACKBOXES=trr_slice RESETS="rst_n presetn" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(SI)/synth/synth.log 2>&1 || { tail -30 $(SI)/synth/synth.log; exit 1; }
	@if cmp -s $@ $(ECO)/synth/synth.v; then echo "synthesis: equal to release 1.1's netlist"; \
	  else echo "synthesis: FAIL  $@ differs from $(ECO)/synth/synth.v"; rm -f $@; exit 1; fi
synth-si: $(SI)/synth/synth.v

# Repair one mode of a routed database: part, level, stage, input database, constraints, mode, start cell list, start DEF
# The first mode's stage writes the list of start cells, which the second reads. A start DEF is read with the repaired
# blocks' abstracts in place of the input database.
define run_repair
	@echo "repair: $(1) $(6)"
	@mkdir -p $(BUILD)/$(1)/$(3)
	@DESIGN=$(2) PART=$(1) OUT=$(BUILD)/$(1)/$(3) INPUT=$(4) SDC=$(5) MODE=$(6) START_CELLS=$(7) START_DEF=$(8) \
	  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	  $(PNR) $(REPAIR_SCRIPT) > $(BUILD)/$(1)/$(3)/repair_$(6).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(3)/repair_$(6).log; exit 1; }
	@grep -h '^repair: \(start\|final\|cells\)' $(BUILD)/$(1)/$(3)/repair_$(6).log
endef

# Slice repair, functional mode, then shift mode with fill and final views
$(SI_SLICE)/repair/inputs.sum: $(SLICE)/final/final.odb flow/common.tcl $(PNR_HOOKS) $(REPAIR_SCRIPT) flow/trr_slice/settings.tcl \
  flow/trr_slice_si/settings.tcl flow/crosstalk_settings.tcl constraints/trr_slice_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SI_SLICE)/repair/final.odb: $(SI_SLICE)/repair/inputs.sum
	$(call run_repair,trr_slice_si,trr_slice,repair,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,func)
$(SI_SLICE)/final/inputs.sum: $(SI_SLICE)/repair/final.odb flow/common.tcl $(PNR_HOOKS) $(REPAIR_SCRIPT) flow/trr_slice/settings.tcl \
  flow/trr_slice_si/settings.tcl flow/crosstalk_settings.tcl constraints/trr_slice_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SI_SLICE)/final/final.odb: $(SI_SLICE)/final/inputs.sum
	$(call run_repair,trr_slice_si,trr_slice,final,$(SI_SLICE)/repair/final.odb,constraints/trr_slice_shift.sdc,shift,$(SI_SLICE)/repair/start_cells.txt)
$(SI_SLICE)/final/trr_slice.gds: $(SI_SLICE)/final/final.odb
	$(call stream_gds,trr_slice,$(SI_SLICE)/final)
$(eval $(call slice_views,trr_slice_si,constraints/trr_slice_func.sdc,constraints/trr_slice_shift.sdc))

# Top repair on the repaired slice's views, in the same two stages
# The top starts from release 1.1's DEF read with the repaired slice's abstract, and first routes again the nets that
# meet the slice's new edge shapes.
$(SI)/repair/inputs.sum: $(ECO)/eco/final.odb $(trr_slice_si_LEF) $(trr_slice_si_LIB) $(trr_slice_si_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) $(REPAIR_SCRIPT) \
  flow/trr/settings.tcl flow/trr_si/settings.tcl flow/crosstalk_settings.tcl constraints/trr_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SI)/repair/final.odb: $(SI)/repair/inputs.sum
	$(call run_repair,trr_si,trr,repair,$(ECO)/eco/final.odb,constraints/trr_func.sdc,func,,$(ECO)/eco/final.def)
$(SI)/final/inputs.sum: $(SI)/repair/final.odb $(trr_slice_si_LEF) $(trr_slice_si_LIB) $(trr_slice_si_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) $(REPAIR_SCRIPT) \
  flow/trr/settings.tcl flow/trr_si/settings.tcl flow/crosstalk_settings.tcl constraints/trr_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SI)/final/final.odb: $(SI)/final/inputs.sum
	$(call run_repair,trr_si,trr,final,$(SI)/repair/final.odb,constraints/trr_shift.sdc,shift,$(SI)/repair/start_cells.txt)
$(SI)/final/trr.gds: $(SI)/final/final.odb $(SI_SLICE)/final/trr_slice.gds
	$(call stream_gds,trr,$(SI)/final,$(trr_slice_si_LEF),$(SI_SLICE)/final/trr_slice.gds)
$(eval $(call top_views,trr_si,constraints/trr_func.sdc,constraints/trr_shift.sdc,flow/trr/settings.tcl flow/trr_si/settings.tcl,trr_slice_si))
final-slice-si: $(SI_SLICE)/final/trr_slice.gds
final-si: $(SI)/final/trr.gds $(SI)/synth/synth.v
views-si: $(SI_SLICE)/views/views.done $(SI)/views/views.done
	@cp constraints/trr_pins.csv $(SI)/views/trr_pins.csv
views: views-si
check-views-si: views-si
	$(call check_views,trr_slice_si,)
	$(call check_views,trr_si,trr_slice_si)
check-views: check-views-si

# Refill the configurations' lists of moved and removed start cells, on purpose, after a change to the repair
frozen-except-si: $(SI)/final/final.odb
	tclsh scripts/frozen_except.tcl $(SI_SLICE)/final/repair_cells.txt signoff/trr_slice_si.toml
	tclsh scripts/frozen_except.tcl $(SI)/final/repair_cells.txt signoff/trr_si.toml

# Coupling estimate of the repaired layouts in both modes
crosstalk-si: $(SI)/final/final.odb
	$(call run_crosstalk,trr_slice_si,$(SI_SLICE)/final/final.odb,constraints/trr_slice_func.sdc)
	$(call run_crosstalk,trr_slice_si,$(SI_SLICE)/final/final.odb,constraints/trr_slice_shift.sdc,_shift)
	$(call run_crosstalk,trr_si,$<,constraints/trr_func.sdc)
	$(call run_crosstalk,trr_si,$<,constraints/trr_shift.sdc,_shift)

# Own checks of the repaired top, with the repaired slices
SI_SLICE_NETLIST = $(SI_SLICE)/final/final.v
scan-shift-si: $(SI)/final/final.odb
	SCAN_LEVEL=trr_slice SCAN_NETLIST=$(SI_SLICE_NETLIST) SCAN_WORK=$(SI_SLICE)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl
	SCAN_LEVEL=trr SCAN_NETLIST=$(SI)/final/final.v SCAN_BLOCK_NETLISTS=$(SI_SLICE_NETLIST) SCAN_WORK=$(SI)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl

four-state-si: $(SI)/synth/synth.v
	FOUR_STATE_TOP=$(SI)/synth/synth.v FOUR_STATE_WORK=$(SI)/four_state SIMULATE=$(SIMULATE) $(PIN) tclsh scripts/four_state_reset.tcl

flat-timing-si: $(SI)/final/final.odb
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(SI)/final/final.v FLAT_TOP_SPEF=$(SI)/final/final.spef \
	  FLAT_SLICE_NETLIST=$(SI_SLICE_NETLIST) FLAT_SLICE_SPEF=$(SI_SLICE)/final/final.spef \
	  $(PNR) scripts/flat_timing.tcl > $(SI)/flat_$$corner$$mode.log 2>&1 || status=1; grep '^flat:' $(SI)/flat_$$corner$$mode.log; done; done; exit $$status

check-targets-si: $(SI)/final/final.odb
	TARGET_NETLIST=$(SI)/final/final.v TARGET_SLICE_NETLIST=$(SI_SLICE_NETLIST) $(PIN) openroad -no_splash -exit scripts/check_targets.tcl

check-utilization-si: $(SI_SLICE)/final/final.odb
	tclsh scripts/check_utilization.tcl $(SLICE)/detail_place/detail_place.summary $(SI_SLICE)/final/repaired.summary

long-routes-si: $(SI)/final/final.odb
	$(call run_long_routes,trr_si,$<,constraints/trr_func.sdc)

own-checks-si: scan-shift-si four-state-si flat-timing-si check-targets-si check-utilization-si long-routes-si

# Whole sign-off of the repaired part alone
# Its rows of runs/signoff.csv are recorded by this target with SIGNOFF_ARGS=--record.
SI_FLOW_NETLISTS = $(SI_SLICE)/final/final.v $(SI)/synth/synth.v $(SI)/final/final.v
signoff-si: final-si
	signoff run signoff/trr_slice_si.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_si.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff WITHDRAWN_SIGNOFF_DIRS="$(BUILD)/signoff/trr_slice_si $(BUILD)/signoff/trr_si" SIGNOFF_NETLISTS_OF_FLOW="$(SI_FLOW_NETLISTS)"
	$(MAKE) own-checks-si

# Release 1.4: spare cells in the 800 MHz part
# Groups of spare gates and flops go into release 1.3's routed slice and top with every other cell held, and only their
# tie nets are routed. Sources, bench and patches are release 1.3's, so the synthesized netlists are release 1.3's too.
SPARE_SLICE := $(BUILD)/trr_slice_spare
SPARE := $(BUILD)/trr_spare
SPARE_SCRIPT := flow/spare_insert.tcl
trr_slice_spare_FUNC := constraints/trr_slice_func.sdc
trr_spare_FUNC := constraints/trr_func.sdc
trr_spare_BLOCK_LEFS = $(trr_slice_spare_LEF)
trr_spare_BLOCK_LIBS = $(trr_slice_spare_LIB)

# Plan the groups of one part and their cells' places on its start layout: part, start DEF, block LEFs
SPARE_MAP_SCRIPT := scripts/spare_map.py
define spare_sites
	@mkdir -p $(BUILD)/$(1)/sites
	@python3 $(SPARE_MAP_SCRIPT) sites --part $(1) --def $(2) --lef $(PICTURE_LEFS) $(3) --map $(BUILD)/$(1)/sites/spare_sites.txt \
	  > $(BUILD)/$(1)/sites/sites.log 2>&1 || { tail -5 $(BUILD)/$(1)/sites/sites.log; exit 1; }
	@grep -h '^spare: [0-9]* groups' $(BUILD)/$(1)/sites/sites.log
endef

# Insert the spares of one part at their planned places: part, level, input database, constraints, start DEF
define run_spare
	@echo "spare: $(1)"
	@mkdir -p $(BUILD)/$(1)/final
	@DESIGN=$(2) PART=$(1) OUT=$(BUILD)/$(1)/final INPUT=$(3) SDC=$(4) START_DEF=$(5) SPARE_SITES=$(BUILD)/$(1)/sites/spare_sites.txt \
	  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	  $(PNR) $(SPARE_SCRIPT) > $(BUILD)/$(1)/final/spare.log 2>&1 || { tail -30 $(BUILD)/$(1)/final/spare.log; exit 1; }
	@grep -h '^spare: [0-9]* groups\|^spare: cells\|^stage: \(slow\|fast\)' $(BUILD)/$(1)/final/spare.log
endef

# Slice with spares, and its views
$(SPARE_SLICE)/sites/inputs.sum: $(SI_SLICE)/final/final.odb $(SPARE_MAP_SCRIPT) flow/trr_slice/settings.tcl flow/trr_slice_spare/settings.tcl \
  flow/spare_settings.tcl $(KIT_DONE) FORCE
	$(call stamp,)
$(SPARE_SLICE)/sites/spare_sites.txt: $(SPARE_SLICE)/sites/inputs.sum
	$(call spare_sites,trr_slice_spare,$(SI_SLICE)/final/final.def,)
$(SPARE_SLICE)/final/inputs.sum: $(SI_SLICE)/final/final.odb $(SPARE_SLICE)/sites/spare_sites.txt flow/common.tcl $(PNR_HOOKS) $(SPARE_SCRIPT) flow/trr_slice/settings.tcl \
  flow/trr_slice_spare/settings.tcl flow/spare_settings.tcl constraints/trr_slice_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SPARE_SLICE)/final/final.odb: $(SPARE_SLICE)/final/inputs.sum
	$(call run_spare,trr_slice_spare,trr_slice,$(SI_SLICE)/final/final.odb,constraints/trr_slice_func.sdc,)
$(SPARE_SLICE)/final/trr_slice.gds: $(SPARE_SLICE)/final/final.odb
	$(call stream_gds,trr_slice,$(SPARE_SLICE)/final)
$(eval $(call slice_views,trr_slice_spare,constraints/trr_slice_func.sdc,constraints/trr_slice_shift.sdc))

# Top with spares on the spare slice's views
# The top starts from release 1.3's DEF read with the spare slice's abstract, so that a route that meets the slice's
# new shapes is routed again.
$(SPARE)/sites/inputs.sum: $(SI)/final/final.odb $(trr_slice_spare_LEF) $(SPARE_MAP_SCRIPT) flow/trr/settings.tcl flow/trr_spare/settings.tcl \
  flow/spare_settings.tcl $(KIT_DONE) FORCE
	$(call stamp,)
$(SPARE)/sites/spare_sites.txt: $(SPARE)/sites/inputs.sum
	$(call spare_sites,trr_spare,$(SI)/final/final.def,$(trr_slice_spare_LEF))
$(SPARE)/final/inputs.sum: $(SI)/final/final.odb $(SPARE)/sites/spare_sites.txt $(trr_slice_spare_LEF) $(trr_slice_spare_LIB) $(trr_slice_spare_CORNER_LIBS) flow/common.tcl \
  $(PNR_HOOKS) $(SPARE_SCRIPT) flow/trr/settings.tcl flow/trr_spare/settings.tcl flow/spare_settings.tcl constraints/trr_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(SPARE)/final/final.odb: $(SPARE)/final/inputs.sum
	$(call run_spare,trr_spare,trr,$(SI)/final/final.odb,constraints/trr_func.sdc,$(SI)/final/final.def)
$(SPARE)/final/trr.gds: $(SPARE)/final/final.odb $(SPARE_SLICE)/final/trr_slice.gds
	$(call stream_gds,trr,$(SPARE)/final,$(trr_slice_spare_LEF),$(SPARE_SLICE)/final/trr_slice.gds)
$(eval $(call top_views,trr_spare,constraints/trr_func.sdc,constraints/trr_shift.sdc,flow/trr/settings.tcl flow/trr_spare/settings.tcl,trr_slice_spare))
final-slice-spare: $(SPARE_SLICE)/final/trr_slice.gds
final-spare: $(SPARE)/final/trr.gds $(SI)/synth/synth.v

# Spare maps and their reach
# SPARE_MAP may name another map, such as a case under tests/cases, for the slice's check.
define spare_map
	@python3 $(SPARE_MAP_SCRIPT) write --part $(1) --def $(BUILD)/$(1)/final/final.def --lef $(PICTURE_LEFS) $($(1)_BLOCK_LEFS) \
	  --map $(BUILD)/$(1)/final/spare_map.csv --figures $(BUILD)/$(1)/final/spare_figures.txt
endef
define check_spare_map
	@python3 $(SPARE_MAP_SCRIPT) check --part $(1) --def $(BUILD)/$(1)/final/final.def --lef $(PICTURE_LEFS) $($(1)_BLOCK_LEFS) --map $(2)
endef
$(SPARE_SLICE)/final/spare_map.csv: $(SPARE_SLICE)/final/final.odb $(SPARE_MAP_SCRIPT)
	$(call spare_map,trr_slice_spare)
$(SPARE)/final/spare_map.csv: $(SPARE)/final/final.odb $(SPARE_MAP_SCRIPT)
	$(call spare_map,trr_spare)
spare-maps: $(SPARE_SLICE)/final/spare_map.csv $(SPARE)/final/spare_map.csv
SPARE_MAP ?= $(SPARE_SLICE)/final/spare_map.csv
check-spares: spare-maps
	$(call check_spare_map,trr_slice_spare,$(SPARE_MAP))
	$(call check_spare_map,trr_spare,$(SPARE)/final/spare_map.csv)

# Hand-off views, with the spare maps
views-spare: $(SPARE_SLICE)/views/views.done $(SPARE)/views/views.done spare-maps
	@cp constraints/trr_pins.csv $(SPARE)/views/trr_pins.csv
	@cp $(SPARE_SLICE)/final/spare_map.csv $(SPARE_SLICE)/views/trr_slice_spare_map.csv
	@cp $(SPARE)/final/spare_map.csv $(SPARE)/views/trr_spare_map.csv
views: views-spare
check-views-spare: views-spare
	$(call check_views,trr_slice_spare,)
	$(call check_views,trr_spare,trr_slice_spare)
	@test -s $(SPARE_SLICE)/views/trr_slice_spare_map.csv && test -s $(SPARE)/views/trr_spare_map.csv \
	  && echo "views: spare maps present" || { echo "views: FAIL  a spare map is missing"; exit 1; }
check-views: check-views-spare

# Refill the configurations' lists of excepted cells, on purpose, after a change to the insertion
frozen-except-spare: $(SPARE)/final/final.odb
	tclsh scripts/frozen_except.tcl $(SPARE_SLICE)/final/spare_cells.txt signoff/trr_slice_spare.toml
	tclsh scripts/frozen_except.tcl $(SPARE)/final/spare_cells.txt signoff/trr_spare.toml

# Coupling estimate of the layouts with spares in both modes
crosstalk-spare: $(SPARE)/final/final.odb
	$(call run_crosstalk,trr_slice_spare,$(SPARE_SLICE)/final/final.odb,constraints/trr_slice_func.sdc)
	$(call run_crosstalk,trr_slice_spare,$(SPARE_SLICE)/final/final.odb,constraints/trr_slice_shift.sdc,_shift)
	$(call run_crosstalk,trr_spare,$<,constraints/trr_func.sdc)
	$(call run_crosstalk,trr_spare,$<,constraints/trr_shift.sdc,_shift)

# Own checks of a top on spare slices: the top's build folder, and the slice's, release 1.4's by default
# Release 1.4's top with spares and release 1.5's changed top run the same scan flush, flat timing and target checks.
SPARE_SLICE_NETLIST = $(SPARE_SLICE)/final/final.v
define scan_shift_spare_top
	SCAN_LEVEL=trr SCAN_NETLIST=$(1)/final/final.v SCAN_BLOCK_NETLISTS=$(or $(2),$(SPARE_SLICE))/final/final.v SCAN_WORK=$(1)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl
endef
define flat_timing_spare_top
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(1)/final/final.v FLAT_TOP_SPEF=$(1)/final/final.spef \
	  FLAT_SLICE_NETLIST=$(or $(2),$(SPARE_SLICE))/final/final.v FLAT_SLICE_SPEF=$(or $(2),$(SPARE_SLICE))/final/final.spef \
	  $(PNR) scripts/flat_timing.tcl > $(1)/flat_$$corner$$mode.log 2>&1 || status=1; grep '^flat:' $(1)/flat_$$corner$$mode.log; done; done; exit $$status
endef
define check_targets_spare_top
	TARGET_NETLIST=$(1)/final/final.v TARGET_SLICE_NETLIST=$(or $(2),$(SPARE_SLICE))/final/final.v $(PIN) openroad -no_splash -exit scripts/check_targets.tcl
endef

# Own checks of the top with spares, with the spare slices
scan-shift-spare: $(SPARE)/final/final.odb
	SCAN_LEVEL=trr_slice SCAN_NETLIST=$(SPARE_SLICE_NETLIST) SCAN_WORK=$(SPARE_SLICE)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl
	$(call scan_shift_spare_top,$(SPARE))

flat-timing-spare: $(SPARE)/final/final.odb
	$(call flat_timing_spare_top,$(SPARE))

check-targets-spare: $(SPARE)/final/final.odb
	$(call check_targets_spare_top,$(SPARE))

check-utilization-spare: $(SPARE_SLICE)/final/final.odb
	tclsh scripts/check_utilization.tcl $(SLICE)/detail_place/detail_place.summary $(SPARE_SLICE)/final/spared.summary

long-routes-spare: $(SPARE)/final/final.odb
	$(call run_long_routes,trr_spare,$<,constraints/trr_func.sdc)

own-checks-spare: scan-shift-spare four-state-si flat-timing-spare check-targets-spare check-utilization-spare long-routes-spare check-spares

# Whole sign-off of the part with spares alone
# Its rows of runs/signoff.csv are recorded by this target with SIGNOFF_ARGS=--record.
SPARE_FLOW_NETLISTS = $(SPARE_SLICE)/final/final.v $(SPARE)/final/final.v
signoff-spare: final-spare
	signoff run signoff/trr_slice_spare.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_spare.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff WITHDRAWN_SIGNOFF_DIRS="$(BUILD)/signoff/trr_slice_spare $(BUILD)/signoff/trr_spare" SIGNOFF_NETLISTS_OF_FLOW="$(SPARE_FLOW_NETLISTS)"
	$(MAKE) own-checks-spare

# Metal-only change trial on the top with spares, not released
# An inverter pair of one group goes into a net by wiring alone, and sign-off's frozen check then holds the base layers
# and the logic against the top with spares.
METAL_TRIAL := $(BUILD)/metal_trial
metal-change-trial: $(SPARE)/final/final.odb
	@mkdir -p $(METAL_TRIAL)/top
	@ROUTE_METHOD=whole DESIGN=trr PART=trr_spare OUT=$(METAL_TRIAL)/top INPUT=$< SDC=constraints/trr_func.sdc CHANGE=tests/metal_change/inverter_pair.change \
	  BLOCK_LEFS="$(trr_spare_BLOCK_LEFS)" BLOCK_LIBS="$(trr_spare_BLOCK_LIBS)" \
	  $(PNR) flow/spare_change.tcl > $(METAL_TRIAL)/top/change.log 2>&1 || { tail -30 $(METAL_TRIAL)/top/change.log; exit 1; }
	@grep -h '^change:\|^stage: \(slow\|fast\)' $(METAL_TRIAL)/top/change.log
	signoff run tests/metal_change/trr_spare_metal.toml --only frozen --out $(METAL_TRIAL)/signoff

# Layout picture of the 800 MHz top with spares, with the spare cells marked
picture-spare: $(SPARE)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SPARE)/final/final.def --lef $(PICTURE_LEFS) $(trr_slice_spare_LEF) \
	  --mark $(SPARE)/final/spare_cells.txt --png doc/images/trr_spare_routed.png

# Crosstalk repair, spares, GDS and views of a top laid out from RTL: part, routed part, slice part, settings
# The repair runs in functional mode, then in shift mode, as in release 1.3, and the spares go in as in release 1.4.
define top_repair_spare
$(1)_BLOCK_LEFS = $$($(3)_LEF)
$(1)_BLOCK_LIBS = $$($(3)_LIB)
$(BUILD)/$(1)/repair/inputs.sum: $(BUILD)/$(2)/final/final.odb $$($(3)_LEF) $$($(3)_LIB) $$($(3)_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) \
  $(REPAIR_SCRIPT) $(4) constraints/trr_func.sdc $(KIT_DONE) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/repair/final.odb: $(BUILD)/$(1)/repair/inputs.sum
	$$(call run_repair,$(1),trr,repair,$(BUILD)/$(2)/final/final.odb,constraints/trr_func.sdc,func)
$(BUILD)/$(1)/repaired/inputs.sum: $(BUILD)/$(1)/repair/final.odb $$($(3)_LEF) $$($(3)_LIB) $$($(3)_CORNER_LIBS) flow/common.tcl $(PNR_HOOKS) \
  $(REPAIR_SCRIPT) $(4) constraints/trr_shift.sdc FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/repaired/final.odb: $(BUILD)/$(1)/repaired/inputs.sum
	$$(call run_repair,$(1),trr,repaired,$(BUILD)/$(1)/repair/final.odb,constraints/trr_shift.sdc,shift,$(BUILD)/$(1)/repair/start_cells.txt)
$(BUILD)/$(1)/sites/inputs.sum: $(BUILD)/$(1)/repaired/final.odb $$($(3)_LEF) $(SPARE_MAP_SCRIPT) $(4) $(KIT_DONE) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/sites/spare_sites.txt: $(BUILD)/$(1)/sites/inputs.sum
	$$(call spare_sites,$(1),$(BUILD)/$(1)/repaired/final.def,$$($(3)_LEF))
$(BUILD)/$(1)/final/inputs.sum: $(BUILD)/$(1)/repaired/final.odb $(BUILD)/$(1)/sites/spare_sites.txt $$($(3)_LEF) $$($(3)_LIB) $$($(3)_CORNER_LIBS) \
  flow/common.tcl $(PNR_HOOKS) $(SPARE_SCRIPT) $(4) constraints/trr_func.sdc $(KIT_DONE) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/final/inputs.sum
	$$(call run_spare,$(1),trr,$(BUILD)/$(1)/repaired/final.odb,constraints/trr_func.sdc,)
$(BUILD)/$(1)/final/trr.gds: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(3)/final/trr_slice.gds
	$$(call stream_gds,trr,$(BUILD)/$(1)/final,$$($(3)_LEF),$(BUILD)/$(3)/final/trr_slice.gds)
$$(eval $$(call top_views,$(1),constraints/trr_func.sdc,constraints/trr_shift.sdc,$(4),$(3)))
endef

# Release 1.5: the overflow flag and the configuration copy mend, on release 1.4's floorplan and slices
# The patches of metal/ and the mend go on a copy of release 1.4's sources. The top is laid out again from that RTL into
# trr_error_overflow_route with release 1.4's floorplan, pins and settings, on release 1.4's slices, then repaired for
# crosstalk and given spares as in releases 1.3 and 1.4, into trr_error_overflow. The metal-only change of release 1.5's
# first layout (flow/spare_change.tcl with flow/trr_error_overflow/overflow.change) is no longer built.
OVF := $(BUILD)/trr_error_overflow
OVF_ROUTE := $(BUILD)/trr_error_overflow_route
OVF_BASE_PATCHES := $(SI_PATCHES) $(sort $(wildcard metal/*.patch))
OVF_PATCHES := $(OVF_BASE_PATCHES) $(MEND_PATCHES)
OVF_RTL := $(addprefix $(OVF)/src/,$(TOP_RTL))
OVF_SETTINGS := flow/trr/settings.tcl flow/trr_spare/settings.tcl flow/spare_settings.tcl flow/crosstalk_settings.tcl \
  flow/trr_error_overflow/settings.tcl

$(OVF)/src/inputs.sum: $(ECO_SOURCES) $(OVF_PATCHES) FORCE
	$(call stamp,)
$(OVF)/src/patched.done: $(OVF)/src/inputs.sum
	$(call patch_sources,$(OVF)/src,$(OVF_PATCHES),release 1.5)
overflow-sources: $(OVF)/src/patched.done
$(OVF_RTL): $(OVF)/src/patched.done

# Top through routing on release 1.4's slice views
$(eval $(call top_part,trr_error_overflow_route,$(OVF_RTL),constraints/trr_func.sdc,constraints/trr_shift.sdc,$(OVF_SETTINGS) flow/trr_error_overflow_route/settings.tcl,trr_slice_spare,$(OVF)/src/patched.done,flow/trr_error_overflow_route/cts.tcl flow/scan_enable.tcl))
$(eval $(call top_repair_spare,trr_error_overflow,trr_error_overflow_route,trr_slice_spare,$(OVF_SETTINGS)))
synth-overflow: $(OVF_ROUTE)/synth/synth.v
place-top-overflow: $(OVF_ROUTE)/detail_place/detail_place.odb
global-route-top-overflow: $(OVF_ROUTE)/global_route/global_route.odb
final-overflow: $(OVF)/final/trr.gds $(OVF_ROUTE)/synth/synth.v

# Spare map and hand-off views
$(OVF)/final/spare_map.csv: $(OVF)/final/final.odb $(SPARE_MAP_SCRIPT)
	$(call spare_map,trr_error_overflow)
check-spares-overflow: $(OVF)/final/spare_map.csv
	$(call check_spare_map,trr_error_overflow,$<)
views-overflow: $(SPARE_SLICE)/views/views.done $(OVF)/views/views.done $(OVF)/final/spare_map.csv
	@cp constraints/trr_pins.csv $(OVF)/views/trr_pins.csv
	@cp $(OVF)/final/spare_map.csv $(OVF)/views/trr_error_overflow_spare_map.csv
views: views-overflow
check-views-overflow: views-overflow
	$(call check_views,trr_error_overflow,trr_slice_spare)
	@test -s $(OVF)/views/trr_error_overflow_spare_map.csv && echo "views: spare map present" \
	  || { echo "views: FAIL  the spare map is missing"; exit 1; }
check-views: check-views-overflow

# Coupling estimate in both modes
crosstalk-overflow: $(OVF)/final/final.odb
	$(call run_crosstalk,trr_error_overflow,$<,constraints/trr_func.sdc)
	$(call run_crosstalk,trr_error_overflow,$<,constraints/trr_shift.sdc,_shift)

# Same-edge cases of the overflow flag reached by the bench, counted by a monitor beside it
overflow-reach: $(OVF)/src/patched.done $(KIT_DONE)
	KIT=$(KIT) SIMULATE=$(SIMULATE) $(PIN) scripts/overflow_reach.sh

# Own checks of the top, with release 1.4's slices
scan-shift-overflow: $(OVF)/final/final.odb
	$(call scan_shift_spare_top,$(OVF))

four-state-overflow: $(OVF_ROUTE)/synth/synth.v
	FOUR_STATE_TOP=$(OVF_ROUTE)/synth/synth.v FOUR_STATE_WORK=$(OVF)/four_state SIMULATE=$(SIMULATE) $(PIN) tclsh scripts/four_state_reset.tcl

flat-timing-overflow: $(OVF)/final/final.odb
	$(call flat_timing_spare_top,$(OVF))

check-targets-overflow: $(OVF)/final/final.odb
	$(call check_targets_spare_top,$(OVF))

long-routes-overflow: $(OVF)/final/final.odb
	$(call run_long_routes,trr_error_overflow,$<,constraints/trr_func.sdc)

own-checks-overflow: scan-shift-overflow four-state-overflow flat-timing-overflow check-targets-overflow long-routes-overflow \
  check-spares-overflow overflow-reach

# Whole sign-off of the top alone
# Its row of runs/signoff.csv is recorded by this target with SIGNOFF_ARGS=--record.
OVF_FLOW_NETLISTS = $(OVF_ROUTE)/synth/synth.v $(OVF)/final/final.v
signoff-overflow: final-overflow final-spare
	signoff run signoff/trr_error_overflow.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff WITHDRAWN_SIGNOFF_DIRS="$(BUILD)/signoff/trr_error_overflow" SIGNOFF_NETLISTS_OF_FLOW="$(OVF_FLOW_NETLISTS)"
	$(MAKE) own-checks-overflow

# Layout picture of release 1.5's top, with its spares marked
picture-overflow: $(OVF)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(OVF)/final/final.def --lef $(PICTURE_LEFS) $(trr_slice_spare_LEF) \
	  --mark $(OVF)/final/spare_cells.txt --png doc/images/trr_error_overflow_routed.png

# Release 1.6: the low-power revision of the 800 MHz part
# Release 1.5's function is built again from RTL with each SRAM's clock gated by its enable. The patches of lp/ go on a
# copy of release 1.5's sources. Each level is laid out by the released stage scripts into NAME_lp_route, with the
# revision's clock step, then repaired for crosstalk and given spares as in releases 1.3 and 1.4, into NAME_lp.
LP := $(BUILD)/trr_lp
LP_SLICE := $(BUILD)/trr_slice_lp
LP_ROUTE := $(BUILD)/trr_lp_route
LP_SLICE_ROUTE := $(BUILD)/trr_slice_lp_route
LP_PATCHES := $(OVF_BASE_PATCHES) $(sort $(wildcard lp/*.patch))
LP_SLICE_RTL := $(addprefix $(LP)/src/,$(SLICE_RTL))
LP_TOP_RTL := $(addprefix $(LP)/src/,$(TOP_RTL))
LP_SLICE_SETTINGS := flow/trr_slice/settings.tcl flow/trr_slice_spare/settings.tcl flow/spare_settings.tcl flow/crosstalk_settings.tcl \
  flow/trr_slice_lp/settings.tcl
LP_TOP_SETTINGS := flow/trr/settings.tcl flow/trr_spare/settings.tcl flow/spare_settings.tcl flow/crosstalk_settings.tcl flow/trr_lp/settings.tcl
trr_slice_lp_FUNC := constraints/trr_slice_func.sdc
trr_lp_FUNC := constraints/trr_func.sdc

$(LP)/src/inputs.sum: $(ECO_SOURCES) $(LP_PATCHES) FORCE
	$(call stamp,)
$(LP)/src/patched.done: $(LP)/src/inputs.sum
	$(call patch_sources,$(LP)/src,$(LP_PATCHES),low-power revision)
lp-sources: $(LP)/src/patched.done

# Release 1.5's sources without the configuration copy mend, which the revision is built on and proved against
LP_BASE := $(LP)/base
$(LP_BASE)/src/inputs.sum: $(ECO_SOURCES) $(OVF_BASE_PATCHES) FORCE
	$(call stamp,)
$(LP_BASE)/src/patched.done: $(LP_BASE)/src/inputs.sum
	$(call patch_sources,$(LP_BASE)/src,$(OVF_BASE_PATCHES),release 1.5 without the mend)
$(LP_SLICE_RTL) $(LP_TOP_RTL): $(LP)/src/patched.done

# Slice through routing, with release 1.4's pins and the revision's clock stage
# The pin table is written from release 1.4's routed slice, on purpose, by make slice-pin-table.
LP_SLICE_PINS := flow/trr_slice_lp_route/floorplan.tcl flow/trr/pins.tcl constraints/trr_slice_pins.csv flow/lp_gates.tcl
slice-pin-table: $(SPARE_SLICE)/final/final.odb
	python3 constraints/write_slice_pins.py --def $(SPARE_SLICE)/final/final.def --out constraints/trr_slice_pins.csv
$(eval $(call slice_part,trr_slice_lp_route,$(LP_SLICE_RTL),constraints/trr_slice_func.sdc,constraints/trr_slice_shift.sdc,$(LP_SLICE_SETTINGS) flow/trr_slice_lp_route/settings.tcl $(LP_SLICE_PINS),$(LP)/src/patched.done,flow/trr_slice_lp_route/cts.tcl flow/lp_clock.tcl flow/lp_gates.tcl))

# Slice crosstalk repair, functional mode then shift mode
$(LP_SLICE)/repair/inputs.sum: $(LP_SLICE_ROUTE)/final/final.odb flow/common.tcl $(PNR_HOOKS) $(REPAIR_SCRIPT) $(LP_SLICE_SETTINGS) \
  constraints/trr_slice_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LP_SLICE)/repair/final.odb: $(LP_SLICE)/repair/inputs.sum
	$(call run_repair,trr_slice_lp,trr_slice,repair,$(LP_SLICE_ROUTE)/final/final.odb,constraints/trr_slice_func.sdc,func)
$(LP_SLICE)/repaired/inputs.sum: $(LP_SLICE)/repair/final.odb flow/common.tcl $(PNR_HOOKS) $(REPAIR_SCRIPT) $(LP_SLICE_SETTINGS) \
  constraints/trr_slice_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LP_SLICE)/repaired/final.odb: $(LP_SLICE)/repaired/inputs.sum
	$(call run_repair,trr_slice_lp,trr_slice,repaired,$(LP_SLICE)/repair/final.odb,constraints/trr_slice_shift.sdc,shift,$(LP_SLICE)/repair/start_cells.txt)

# Slice spares, and its views
$(LP_SLICE)/sites/inputs.sum: $(LP_SLICE)/repaired/final.odb $(SPARE_MAP_SCRIPT) $(LP_SLICE_SETTINGS) $(KIT_DONE) FORCE
	$(call stamp,)
$(LP_SLICE)/sites/spare_sites.txt: $(LP_SLICE)/sites/inputs.sum
	$(call spare_sites,trr_slice_lp,$(LP_SLICE)/repaired/final.def,)
$(LP_SLICE)/final/inputs.sum: $(LP_SLICE)/repaired/final.odb $(LP_SLICE)/sites/spare_sites.txt flow/common.tcl $(PNR_HOOKS) $(SPARE_SCRIPT) \
  $(LP_SLICE_SETTINGS) constraints/trr_slice_func.sdc $(KIT_DONE) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LP_SLICE)/final/final.odb: $(LP_SLICE)/final/inputs.sum
	$(call run_spare,trr_slice_lp,trr_slice,$(LP_SLICE)/repaired/final.odb,constraints/trr_slice_func.sdc,)
$(LP_SLICE)/final/trr_slice.gds: $(LP_SLICE)/final/final.odb
	$(call stream_gds,trr_slice,$(LP_SLICE)/final)
$(eval $(call slice_views,trr_slice_lp,constraints/trr_slice_func.sdc,constraints/trr_slice_shift.sdc))

# Top through routing on the revision's slice views, with the revision's clock stage
$(eval $(call top_part,trr_lp_route,$(LP_TOP_RTL),constraints/trr_func.sdc,constraints/trr_shift.sdc,$(LP_TOP_SETTINGS) flow/trr_lp_route/settings.tcl flow/trr_lp_route/floorplan.tcl flow/lp_gates.tcl,trr_slice_lp,$(LP)/src/patched.done,flow/trr_lp_route/cts.tcl flow/lp_clock.tcl flow/lp_gates.tcl flow/scan_enable.tcl))
$(eval $(call top_repair_spare,trr_lp,trr_lp_route,trr_slice_lp,$(LP_TOP_SETTINGS)))
scan-stitch-slice-lp: $(LP_SLICE_ROUTE)/scan_stitch/scan_stitch.odb
place-slice-lp: $(LP_SLICE_ROUTE)/detail_place/detail_place.odb
abstract-slice-lp: $(trr_slice_lp_LIB)
synth-top-lp: $(LP_ROUTE)/synth/synth.v
global-route-slice-lp: $(LP_SLICE_ROUTE)/global_route/global_route.odb
final-slice-lp: $(LP_SLICE)/final/trr_slice.gds
place-top-lp: $(LP_ROUTE)/detail_place/detail_place.odb
global-route-top-lp: $(LP_ROUTE)/global_route/global_route.odb
final-lp: $(LP)/final/trr.gds $(LP_ROUTE)/synth/synth.v

# Spare maps and hand-off views
$(LP_SLICE)/final/spare_map.csv: $(LP_SLICE)/final/final.odb $(SPARE_MAP_SCRIPT)
	$(call spare_map,trr_slice_lp)
$(LP)/final/spare_map.csv: $(LP)/final/final.odb $(SPARE_MAP_SCRIPT)
	$(call spare_map,trr_lp)
check-spares-lp: $(LP_SLICE)/final/spare_map.csv $(LP)/final/spare_map.csv
	$(call check_spare_map,trr_slice_lp,$(LP_SLICE)/final/spare_map.csv)
	$(call check_spare_map,trr_lp,$(LP)/final/spare_map.csv)
views-lp: $(LP_SLICE)/views/views.done $(LP)/views/views.done $(LP_SLICE)/final/spare_map.csv $(LP)/final/spare_map.csv
	@cp constraints/trr_pins.csv $(LP)/views/trr_pins.csv
	@cp $(LP_SLICE)/final/spare_map.csv $(LP_SLICE)/views/trr_slice_lp_spare_map.csv
	@cp $(LP)/final/spare_map.csv $(LP)/views/trr_lp_spare_map.csv
views: views-lp
check-views-lp: views-lp
	$(call check_views,trr_slice_lp,)
	$(call check_views,trr_lp,trr_slice_lp)
	@test -s $(LP_SLICE)/views/trr_slice_lp_spare_map.csv && test -s $(LP)/views/trr_lp_spare_map.csv \
	  && echo "views: spare maps present" || { echo "views: FAIL  a spare map is missing"; exit 1; }
check-views: check-views-lp

# Coupling estimate in both modes
crosstalk-lp: $(LP)/final/final.odb
	$(call run_crosstalk,trr_slice_lp,$(LP_SLICE)/final/final.odb,constraints/trr_slice_func.sdc)
	$(call run_crosstalk,trr_slice_lp,$(LP_SLICE)/final/final.odb,constraints/trr_slice_shift.sdc,_shift)
	$(call run_crosstalk,trr_lp,$<,constraints/trr_func.sdc)
	$(call run_crosstalk,trr_lp,$<,constraints/trr_shift.sdc,_shift)

# The revision's netlists against release 1.5's RTL without the mend
# With the macros compared at their pins, each gated macro clock pin differs from release 1.5's, whatever the gates are
# taken for, so the proof runs on a copy of each netlist in which every macro is clocked from its gate's input and the
# gates are gone. The copy is made only where each macro's gate is enabled by the macro's own ce_in and opened by scan_en.
BYPASS_GATES := python3 scripts/bypass_macro_gates.py
equivalence-lp: $(LP_SLICE_ROUTE)/synth/synth.v $(LP_ROUTE)/synth/synth.v $(LP_BASE)/src/patched.done
	@mkdir -p $(LP_SLICE_ROUTE)/bypass $(LP_ROUTE)/bypass
	@$(BYPASS_GATES) --netlist $(LP_SLICE_ROUTE)/synth/synth.v --out $(LP_SLICE_ROUTE)/bypass/synth.v --expect 4
	@$(BYPASS_GATES) --netlist $(LP_ROUTE)/synth/synth.v --out $(LP_ROUTE)/bypass/synth.v --expect 2
	@echo "equivalence: trr_slice_lp against release 1.5, macro gates bypassed"
	@TOP=trr_slice OUT=$(LP_SLICE_ROUTE)/equivalence NETLIST=$(LP_SLICE_ROUTE)/bypass/synth.v STAGES=$(LP_SLICE_ROUTE)/synth/stages \
	  RTL="$(addprefix $(LP_BASE)/src/,$(SLICE_RTL))" $(EQUIV_RUN)
	@echo "equivalence: trr_lp against release 1.5, macro gates bypassed"
	@TOP=trr OUT=$(LP_ROUTE)/equivalence NETLIST=$(LP_ROUTE)/bypass/synth.v STAGES=$(LP_ROUTE)/synth/stages RTL="$(addprefix $(LP_BASE)/src/,$(TOP_RTL))" \
	  BLACKBOXES=trr_slice BLOCK_LIBS=$(trr_slice_lp_LIB) CLOCKS="clk pclk" $(EQUIV_RUN)

# The revision's stitched slice netlist against the revision's own RTL, gates and all
equivalence-slice-lp: $(LP_SLICE_ROUTE)/scan_stitch/scan_stitch.odb $(LP)/src/patched.done
	@echo "equivalence: trr_slice_lp stitched netlist against its RTL"
	@TOP=trr_slice OUT=$(LP_SLICE_ROUTE)/equivalence_stitched NETLIST=$(LP_SLICE_ROUTE)/scan_stitch/scan_stitch.v \
	  STAGES=$(LP_SLICE_ROUTE)/synth/stages RTL="$(LP_SLICE_RTL)" $(EQUIV_RUN)

# The gate check must fail on a copy of the slice netlist whose first macro gate is enabled by the write enable
macro-gates-bad: $(LP_SLICE_ROUTE)/synth/synth.v
	@mkdir -p $(LP_SLICE_ROUTE)/bypass
	@python3 tests/cases/make_wrong_gate_enable.py --netlist $< --out $(LP_SLICE_ROUTE)/bypass/wrong_enable.v
	@$(BYPASS_GATES) --netlist $(LP_SLICE_ROUTE)/bypass/wrong_enable.v --out $(LP_SLICE_ROUTE)/bypass/wrong_enable_bypassed.v --expect 4; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "macro gates: the wrong enable fails the check, as it must"; \
	  else echo "macro gates: FAIL  the wrong enable gave exit $$status, not 1"; exit 1; fi

# Clock arrival at each macro's clock pin and the worst hold of its inputs, release 1.5 against the revision
# The slice's four macros stand for their copies in all four slices, and the top's two are the cache's.
define macro_clocks
	@DESIGN=$(1) PART=$(2) OUT=$(BUILD)/macro_clocks INPUT=$(3) SDC=$(4) REPORT=$(BUILD)/macro_clocks/$(5).tsv \
	  BLOCK_LEFS="$(6)" BLOCK_LIBS="$(7)" $(PNR) scripts/macro_clocks.tcl > $(BUILD)/macro_clocks/$(5).log 2>&1 \
	  || { tail -20 $(BUILD)/macro_clocks/$(5).log; exit 1; }
endef
macro-clocks-lp: $(LP)/final/final.odb $(OVF)/final/final.odb
	@mkdir -p $(BUILD)/macro_clocks
	$(call macro_clocks,trr_slice,trr_slice_spare,$(SPARE_SLICE)/final/final.odb,constraints/trr_slice_func.sdc,slice_before,,)
	$(call macro_clocks,trr_slice,trr_slice_lp,$(LP_SLICE)/final/final.odb,constraints/trr_slice_func.sdc,slice_after,,)
	$(call macro_clocks,trr,trr_error_overflow,$(OVF)/final/final.odb,constraints/trr_func.sdc,top_before,$(trr_slice_spare_LEF),$(trr_slice_spare_LIB))
	$(call macro_clocks,trr,trr_lp,$(LP)/final/final.odb,constraints/trr_func.sdc,top_after,$(trr_slice_lp_LEF),$(trr_slice_lp_LIB))
	@for level in slice top; do join -t "$$(printf '\t')" <(tail -n +2 $(BUILD)/macro_clocks/$${level}_before.tsv | sort) \
	  <(tail -n +2 $(BUILD)/macro_clocks/$${level}_after.tsv | sort) -o 0,1.2,2.2,1.3,2.3,1.4,2.4; done \
	  | sed '1i macro\tSS before\tSS after\tFF before\tFF after\thold FF before\thold FF after' > $(BUILD)/macro_clocks/macro_clocks.tsv
	@echo "macro clocks: clock arrival (ps) and worst input hold at FF (ps), release 1.5 against the revision"
	@column -t -s "$$(printf '\t')" $(BUILD)/macro_clocks/macro_clocks.tsv

# Own checks of the revision
LP_SLICE_NETLIST = $(LP_SLICE)/final/final.v
scan-shift-lp: $(LP)/final/final.odb
	SCAN_LEVEL=trr_slice SCAN_NETLIST=$(LP_SLICE_NETLIST) SCAN_WORK=$(LP_SLICE)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl
	$(call scan_shift_spare_top,$(LP),$(LP_SLICE))

four-state-lp: $(LP_ROUTE)/synth/synth.v
	FOUR_STATE_TOP=$(LP_ROUTE)/synth/synth.v FOUR_STATE_WORK=$(LP)/four_state SIMULATE=$(SIMULATE) $(PIN) tclsh scripts/four_state_reset.tcl

flat-timing-lp: $(LP)/final/final.odb
	$(call flat_timing_spare_top,$(LP),$(LP_SLICE))

check-targets-lp: $(LP)/final/final.odb
	$(call check_targets_spare_top,$(LP),$(LP_SLICE))

check-utilization-lp: $(LP_SLICE)/final/final.odb
	tclsh scripts/check_utilization.tcl $(LP_SLICE_ROUTE)/detail_place/detail_place.summary $(LP_SLICE)/final/spared.summary

long-routes-lp: $(LP)/final/final.odb
	$(call run_long_routes,trr_lp,$<,constraints/trr_func.sdc)

own-checks-lp: scan-shift-lp four-state-lp flat-timing-lp check-targets-lp check-utilization-lp long-routes-lp check-spares-lp \
  own-power-lp own-power-bad macro-gates-bad equivalence-lp macro-clocks-lp

# Whole sign-off of the revision alone
# Its rows of runs/signoff.csv are recorded by this target with SIGNOFF_ARGS=--record.
LP_FLOW_NETLISTS = $(LP_SLICE_ROUTE)/synth/synth.v $(LP_SLICE)/final/final.v $(LP_ROUTE)/synth/synth.v $(LP)/final/final.v
signoff-lp: final-lp
	signoff run signoff/trr_slice_lp.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_lp.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff WITHDRAWN_SIGNOFF_DIRS="$(BUILD)/signoff/trr_slice_lp $(BUILD)/signoff/trr_lp" SIGNOFF_NETLISTS_OF_FLOW="$(LP_FLOW_NETLISTS)"
	$(MAKE) own-checks-lp

# Layout picture of the revision's top, with the macro clock gates marked
picture-lp: $(LP)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(LP)/final/final.def --lef $(PICTURE_LEFS) $(trr_slice_lp_LEF) \
	  --mark $(LP)/final/spare_cells.txt --png doc/images/trr_lp_routed.png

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
WITHDRAWN_SIGNOFF_DIRS ?= $(BUILD)/signoff/trr_slice $(BUILD)/signoff/trr $(BUILD)/signoff/trr_error_clear $(BUILD)/signoff/trr_slice_si $(BUILD)/signoff/trr_si \
  $(BUILD)/signoff/trr_slice_spare $(BUILD)/signoff/trr_spare $(BUILD)/signoff/trr_error_overflow $(BUILD)/signoff/trr_slice_1g $(BUILD)/signoff/trr_1g \
  $(BUILD)/signoff/trr_slice_lp $(BUILD)/signoff/trr_lp
SIGNOFF_WRITTEN_NETLISTS := layout/final.v layout/final.pg.v gatesim/synth/flat.sv gatesim/final/flat.sv
GRADE_FLOW_NETLISTS = $(GRADE_SLICE)/synth/synth.v $(GRADE_SLICE)/final/final.v $(GRADE)/synth/synth.v $(GRADE)/final/final.v
SIGNOFF_NETLISTS_OF_FLOW ?= $(SLICE)/synth/synth.v $(SLICE)/final/final.v $(TOP)/synth/synth.v $(TOP)/final/final.v $(ECO)/synth/synth.v $(ECO)/eco/final.v \
  $(GRADE_FLOW_NETLISTS) $(SI_FLOW_NETLISTS) $(SPARE_FLOW_NETLISTS) $(OVF_FLOW_NETLISTS) $(LP_FLOW_NETLISTS)
SIGNOFF_NETLISTS = $(SIGNOFF_NETLISTS_OF_FLOW) $(foreach folder,$(WITHDRAWN_SIGNOFF_DIRS),$(addprefix $(folder)/,$(SIGNOFF_WRITTEN_NETLISTS)))
check-withdrawn-signoff:
	tclsh scripts/check_withdrawn_shape.tcl $(SIGNOFF_NETLISTS)

# Layout pictures of the routed top and slice for the README
# Standard cells are shaded by density; macros, slices and fenced regions are drawn as boxes, and the grid is left out.
PICTURE_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
picture: $(TOP)/final/final.odb $(SLICE)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(TOP)/final/final.def --lef $(PICTURE_LEFS) $(SLICE_LEF) --png doc/images/trr_routed.png
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SLICE)/final/final.def --lef $(PICTURE_LEFS) --png doc/images/trr_slice_routed.png --width 400

# Layout picture of the routed 1 GHz grade top
picture-1g: $(GRADE)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(GRADE)/final/final.def --lef $(PICTURE_LEFS) $(trr_slice_1g_LEF) --png doc/images/trr_1g_routed.png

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

own-checks: scan-shift four-state flat-timing check-targets check-utilization long-routes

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

own-checks-eco: scan-shift-eco four-state-eco flat-timing-eco check-targets-eco long-routes-eco

# The same checks on the 1 GHz grade, with its own slices and constraints
GRADE_SLICE_NETLIST = $(GRADE_SLICE)/final/final.v
scan-shift-1g: $(GRADE)/final/final.odb
	SCAN_LEVEL=trr_slice SCAN_NETLIST=$(GRADE_SLICE_NETLIST) SCAN_WORK=$(GRADE_SLICE)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl
	SCAN_LEVEL=trr SCAN_NETLIST=$(GRADE)/final/final.v SCAN_BLOCK_NETLISTS=$(GRADE_SLICE_NETLIST) SCAN_WORK=$(GRADE)/scan_shift SIMULATE=$(SIMULATE) $(PIN) openroad -no_splash -exit scripts/scan_shift_sim.tcl

four-state-1g: $(GRADE)/synth/synth.v
	FOUR_STATE_TOP=$(GRADE)/synth/synth.v FOUR_STATE_WORK=$(GRADE)/four_state SIMULATE=$(SIMULATE) $(PIN) tclsh scripts/four_state_reset.tcl

flat-timing-1g: $(GRADE)/final/final.odb
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/trr_1g_$$mode.sdc FLAT_TOP_NETLIST=$(GRADE)/final/final.v FLAT_TOP_SPEF=$(GRADE)/final/final.spef \
	  FLAT_SLICE_NETLIST=$(GRADE_SLICE_NETLIST) FLAT_SLICE_SPEF=$(GRADE_SLICE)/final/final.spef \
	  $(PNR) scripts/flat_timing.tcl > $(GRADE)/flat_$$corner$$mode.log 2>&1 || status=1; grep '^flat:' $(GRADE)/flat_$$corner$$mode.log; done; done; exit $$status

check-targets-1g: $(GRADE)/final/final.odb
	TARGET_NETLIST=$(GRADE)/final/final.v TARGET_SLICE_NETLIST=$(GRADE_SLICE_NETLIST) $(PIN) openroad -no_splash -exit scripts/check_targets.tcl

check-utilization-1g: $(GRADE_SLICE)/detail_route/detail_route.odb
	tclsh scripts/check_utilization.tcl $(GRADE_SLICE)/detail_place/detail_place.summary $(GRADE_SLICE)/detail_route/detail_route.summary

own-checks-1g: scan-shift-1g four-state-1g flat-timing-1g check-targets-1g check-utilization-1g long-routes-1g

# Coupling-aware timing estimate of a routed layout: part, database, constraints
# The layout tool's coupling terms alone, at the slow and fast corner, without and with coupling. The database is not
# saved. These figures are the layout tool's estimate: sign-off does not time crosstalk.
# A fourth argument names the folder's suffix, for a second mode. CROSSTALK_COUNT sets how many ends each check lists.
CROSSTALK_COUNT ?= 20
define run_crosstalk
	@echo "crosstalk: $(1)$(4) $(2)"
	@mkdir -p $(BUILD)/crosstalk/$(1)$(4)
	@DESIGN=$(1) OUT=$(BUILD)/crosstalk/$(1)$(4) INPUT=$(2) SDC=$(3) COUNT=$(CROSSTALK_COUNT) \
	  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	  $(PNR) $(CROSSTALK_SCRIPT) > $(BUILD)/crosstalk/$(1)$(4)/crosstalk.log 2>&1 \
	  || { tail -30 $(BUILD)/crosstalk/$(1)$(4)/crosstalk.log; exit 1; }
	@grep -h '^crosstalk: [a-z]* [a-z]* with\|^crosstalk: [a-z]* [a-z]* without\|^crosstalk: done' $(BUILD)/crosstalk/$(1)$(4)/crosstalk.log
endef
crosstalk-slice: $(SLICE)/final/final.odb
	$(call run_crosstalk,trr_slice,$<,$(trr_slice_FUNC))
crosstalk-top: $(TOP)/final/final.odb
	$(call run_crosstalk,trr,$<,$(trr_FUNC))
crosstalk-eco: $(ECO)/eco/final.odb
	$(call run_crosstalk,trr_error_clear,$<,$(trr_FUNC))
crosstalk-slice-1g: $(GRADE_SLICE)/final/final.odb
	$(call run_crosstalk,trr_slice_1g,$<,$(trr_slice_1g_FUNC))
crosstalk-top-1g: $(GRADE)/final/final.odb
	$(call run_crosstalk,trr_1g,$<,$(trr_1g_FUNC))
crosstalk: crosstalk-eco crosstalk-slice-1g crosstalk-top-1g

# The same estimate of the repair's start databases in both modes, with the worst 50 ends of each check
crosstalk-start: $(SLICE)/final/final.odb $(ECO)/eco/final.odb
	$(call run_crosstalk,trr_slice,$(SLICE)/final/final.odb,constraints/trr_slice_func.sdc,_start)
	$(call run_crosstalk,trr_slice,$(SLICE)/final/final.odb,constraints/trr_slice_shift.sdc,_start_shift)
	$(call run_crosstalk,trr_error_clear,$(ECO)/eco/final.odb,constraints/trr_func.sdc,_start)
	$(call run_crosstalk,trr_error_clear,$(ECO)/eco/final.odb,constraints/trr_shift.sdc,_start_shift)
crosstalk-start: CROSSTALK_COUNT = 50

# Long top-level routes of a routed top on extracted wires: part, database, constraints
# The return bus to each slice and the pass-through are timed at the slow corner with the kit's extraction rules, then
# with M4 to M7 at the references' resistance times LONG_ROUTE_SCALE. A negative slack at that resistance fails.
LONG_ROUTE_SCALE ?= 1
define run_long_routes
	@echo "long routes: $(1) $(2)"
	@mkdir -p $(BUILD)/long_routes/$(1)
	@DESIGN=trr PART=$(1) OUT=$(BUILD)/long_routes/$(1) INPUT=$(2) SDC=$(3) LONG_ROUTE_SCALE=$(LONG_ROUTE_SCALE) \
	  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	  $(PNR) scripts/long_routes.tcl > $(BUILD)/long_routes/$(1)/long_routes.log 2>&1; status=$$?; \
	  grep -h '^route:' $(BUILD)/long_routes/$(1)/long_routes.log || tail -30 $(BUILD)/long_routes/$(1)/long_routes.log; exit $$status
endef
long-routes: $(TOP)/final/final.odb
	$(call run_long_routes,trr,$<,$(trr_FUNC))
long-routes-eco: $(ECO)/eco/final.odb
	$(call run_long_routes,trr_error_clear,$<,constraints/trr_func.sdc)
long-routes-1g: $(GRADE)/final/final.odb
	$(call run_long_routes,trr_1g,$<,$(trr_1g_FUNC))

# Layout picture of the repaired 800 MHz top, with the repair's cells marked
picture-si: $(SI)/final/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SI)/final/final.def --lef $(PICTURE_LEFS) $(trr_slice_si_LEF) \
	  --mark $(SI)/final/repair_cells.txt --png doc/images/trr_si_routed.png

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
	$(MAKE) final-si
	signoff run signoff/trr_slice_si.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_si.toml $(SIGNOFF_ARGS)
	$(MAKE) final-spare
	signoff run signoff/trr_slice_spare.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_spare.toml $(SIGNOFF_ARGS)
	$(MAKE) final-overflow
	signoff run signoff/trr_error_overflow.toml $(SIGNOFF_ARGS)
	$(MAKE) final-1g
	signoff run signoff/trr_slice_1g.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_1g.toml $(SIGNOFF_ARGS)
	$(MAKE) final-lp
	signoff run signoff/trr_slice_lp.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_lp.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff
	$(MAKE) own-checks own-checks-eco own-checks-si own-checks-spare own-checks-overflow own-checks-1g own-checks-lp

# Whole sign-off of the 1 GHz grade alone
# Its rows of runs/signoff.csv are recorded by this target with SIGNOFF_ARGS=--record, so that a release run without
# --record compares every configuration with its rows.
signoff-1g: final-1g
	signoff run signoff/trr_slice_1g.toml $(SIGNOFF_ARGS)
	signoff run signoff/trr_1g.toml $(SIGNOFF_ARGS)
	$(MAKE) check-withdrawn-signoff WITHDRAWN_SIGNOFF_DIRS="$(BUILD)/signoff/trr_slice_1g $(BUILD)/signoff/trr_1g" SIGNOFF_NETLISTS_OF_FLOW="$(GRADE_FLOW_NETLISTS)"
	$(MAKE) own-checks-1g

clean:
	rm -rf $(SLICE) $(TOP) $(BUILD)/kit

# Release 1.6: power
# The tables read sign-off's power reports, by default those of the two release 1.6 configurations. The own check
# takes the top's power outside its slices, and must fail on release 1.5's top (19.7 mW against 18.4 mW).
POWER_TABLE := python3 scripts/power_table.py
POWER_LP := $(BUILD)/signoff/trr_slice_lp $(BUILD)/signoff/trr_lp
POWER_REPORT ?= $(POWER_LP)
OWN_POWER_MW := 18.4
.PHONY: power-table power-lp macro-enables own-power-lp own-power-bad
power-table:
	@$(POWER_TABLE) $(POWER_REPORT)
power-lp:
	@$(POWER_TABLE) $(POWER_LP)
macro-enables: $(OVF)/src/patched.done $(KIT_DONE)
	KIT=$(KIT) SIMULATE=$(SIMULATE) $(PIN) scripts/macro_enables.sh
own-power-lp:
	@$(POWER_TABLE) --own $(OWN_POWER_MW) $(BUILD)/signoff/trr_lp
own-power-bad:
	@$(POWER_TABLE) --own $(OWN_POWER_MW) $(BUILD)/signoff/trr_error_overflow; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "own power: release 1.5's top fails the check, as it must"; \
	  else echo "own power: FAIL  release 1.5's top gave exit $$status, not 1"; exit 1; fi
