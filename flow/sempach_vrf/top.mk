TOP := sempach_vrf
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DESIGN := designs/$(TOP).json
TOP_FUNC_SDC := constraints/$(TOP)_func.sdc
TOP_SETUP := flow/lib/common.tcl flow/$(TOP)/setup.tcl

# The top is synthesized with the lanes as black boxes bound to their Liberty, so the lane's own
# module file stays out of its sources.
TOP_RTL = $(filter-out rtl/vrf_lane.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# LANE VIEWS
# An abstract and one Liberty file per corner, from the lane's placed database until the lane
# flow hands over its routed views. The timing views come from constraints without the port
# drivers, which would otherwise be counted into every arc.
LANE_VIEW_DB ?= $(LANE_BUILD)/placed.odb
LANE_LEF := $(LANE_BUILD)/vrf_lane.lef
LANE_LIB_SS := $(LANE_BUILD)/vrf_lane_ss.lib
LANE_VIEWS := $(LANE_LEF) $(LANE_LIB_SS) $(LANE_BUILD)/vrf_lane_tt.lib $(LANE_BUILD)/vrf_lane_ff.lib
LANE_VIEWS_ENV = PLATFORM=$(PLATFORM) LANE_DB=$(LANE_VIEW_DB) VIEWS_DIR=$(LANE_BUILD) VIEWS_SDC=$(LANE_BUILD)/views.sdc

$(LANE_BUILD)/views.sdc: $(LANE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_LEF) $(LANE_LIB_SS) &: $(LANE_VIEW_DB) $(LANE_BUILD)/views.sdc flow/$(TOP)/lane_views.tcl
	$(call pnr,flow/$(TOP)/lane_views.tcl,$(LANE_BUILD)/views_ss.log,$(LANE_VIEWS_ENV) CORNER=SS)

$(LANE_BUILD)/vrf_lane_%.lib: $(LANE_VIEW_DB) $(LANE_BUILD)/views.sdc flow/$(TOP)/lane_views.tcl
	$(call pnr,flow/$(TOP)/lane_views.tcl,$(LANE_BUILD)/views_$*.log,$(LANE_VIEWS_ENV) CORNER=$(shell echo $* | tr a-z A-Z))

# The reset synchronizers are the top's only flops with an asynchronous clear.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

# STAGE INPUTS
TOP_INPUTS_synth = $(TOP_RTL) $(TOP_FUNC_SDC) $(LANE_LIB_SS) tools/synth.tcl
TOP_SETTINGS_synth = $(TOP_DONT_USE) $(SYNTH_LIBS) $(SYNTH_CLOCK_GATE)
TOP_INPUTS_floorplan = $(TOP_BUILD)/synth.v $(LANE_LEF) $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/floorplan.tcl \
	flow/$(TOP)/floorplan.tcl flow/$(TOP)/clock.tcl
TOP_INPUTS_scan_swap = $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/scan/swap.tcl
TOP_INPUTS_pdn = $(TOP_BUILD)/scan_swap.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/$(TOP)/pdn.tcl
TOP_INPUTS_global_place = $(TOP_BUILD)/pdn.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/place.tcl
TOP_SETTINGS_global_place = $(TOP_DONT_USE)
TOP_INPUTS_scan_stitch = $(TOP_BUILD)/global_place.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/$(TOP)/stitch.tcl
TOP_INPUTS_placed = $(TOP_BUILD)/scan_stitch.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/$(TOP)/placed.tcl
TOP_SETTINGS_placed = $(TOP_DONT_USE)

$(TOP_BUILD)/%.inputs: $$(TOP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); echo '$(TOP_SETTINGS_$*)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_PNR_ENV = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) PLATFORM=$(PLATFORM) DONT_USE='$(TOP_DONT_USE)' \
	LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB_SS)

# SYNTHESIS
$(TOP_BUILD)/synth.v: SYNTH_LIBS += $(LANE_LIB_SS)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	rm -rf $(TOP_BUILD)/synth_stages $(TOP_BUILD)/synth_hints
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_BUILD),$(TOP_DONT_USE))
	grep -E 'FLOW-040|^cells|^registers|^area' $(TOP_BUILD)/synth.log

# LAYOUT
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call pnr,flow/lib/floorplan.tcl,$(TOP_BUILD)/floorplan.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/scan_swap.inputs
	$(call pnr,flow/scan/swap.tcl,$(TOP_BUILD)/scan_swap.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call pnr,flow/$(TOP)/pdn.tcl,$(TOP_BUILD)/pdn.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.inputs
	$(call pnr,flow/lib/place.tcl,$(TOP_BUILD)/global_place.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/scan_stitch.inputs
	$(call pnr,flow/$(TOP)/stitch.tcl,$(TOP_BUILD)/scan_stitch.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.inputs
	$(call pnr,flow/$(TOP)/placed.tcl,$(TOP_BUILD)/placed.log,$(TOP_PNR_ENV))
	cat $(TOP_BUILD)/placed.timing.rpt

# PICTURE
# The picture is drawn from the DEF, since the drawing tool cannot read the router's database.
OPENROAD ?= openroad
$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/placed.odb flow/$(TOP)/picture.tcl
	env QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE_LEF) PLATFORM=$(PLATFORM) DEF=$(TOP_BUILD)/placed.def PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/$(TOP)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

.PHONY: top top-lane-views top-synth top-floorplan top-scan top-pdn top-stitch top-place top-picture top-early clean-top
top-lane-views: $(LANE_VIEWS)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan_swap.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-stitch: $(TOP_BUILD)/scan_stitch.odb
top-place: $(TOP_BUILD)/placed.odb
top-picture: $(TOP_BUILD)/floorplan.png
top: top-place top-picture

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/placed.def

clean-top:
	rm -rf $(TOP_BUILD)
