# The Makefile sets these after it includes this file.
.SECONDEXPANSION:
BUILD ?= build
LANE ?= vrf_lane
LANE_BUILD ?= $(BUILD)/$(LANE)
LANE_FUNC_SDC ?= constraints/$(LANE)_func.sdc

TOP := sempach_vrf
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DESIGN := designs/$(TOP).json
TOP_FUNC_SDC := constraints/$(TOP)_func.sdc
TOP_SETUP := flow/lib/common.tcl flow/$(TOP)/setup.tcl $(PNR_HOOK_FILES)

# The top is synthesized with the lanes as black boxes bound to their Liberty, so the lane's own
# module file stays out of its sources.
TOP_RTL = $(filter-out rtl/vrf_lane.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# LANE VIEWS
# The top reads the routed lane's abstract and Liberty views from the lane flow once they exist.
# Until then it makes its own, a corner a session, from an earlier lane database (LANE_VIEW_DB)
# into a folder of its own. They are made once, and the folder is removed to take a newer
# database. The timing views come from constraints without the port drivers, which would
# otherwise be counted into every arc.
LANE_VIEW_DB ?= $(firstword $(wildcard $(LANE_BUILD)/cts.odb) $(LANE_BUILD)/placed.odb)
LANE_EARLY_DIR := $(TOP_BUILD)/lane_views
LANE_VIEWS_ENV = PLATFORM=$(PLATFORM) LANE_DB=$(LANE_VIEW_DB) VIEWS_DIR=$(LANE_EARLY_DIR) VIEWS_SDC=$(LANE_BUILD)/views.sdc

ifneq ($(wildcard $(LANE_BUILD)/views/$(LANE)_fast.lib),)
LANE_LEF := $(LANE_BUILD)/views/$(LANE).lef
LANE_LIBS := $(foreach corner,slow typical fast,$(LANE_BUILD)/views/$(LANE)_$(corner).lib)
else
LANE_LEF := $(LANE_EARLY_DIR)/$(LANE).lef
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE_EARLY_DIR)/$(LANE)_$(corner).lib)
endif
LANE_LIB_SS := $(word 1,$(LANE_LIBS))
LANE_LIB_FF := $(word 3,$(LANE_LIBS))
LANE_VIEWS := $(LANE_LEF) $(LANE_LIBS)

$(LANE_BUILD)/views.sdc: $(LANE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_EARLY_DIR)/vrf_lane.lef $(LANE_EARLY_DIR)/vrf_lane_ss.lib &: $(LANE_BUILD)/views.sdc flow/$(TOP)/lane_views.tcl
	@mkdir -p $(@D)
	$(call pnr,flow/$(TOP)/lane_views.tcl,$(LANE_EARLY_DIR)/views_ss.log,$(LANE_VIEWS_ENV) CORNER=SS)

$(LANE_EARLY_DIR)/vrf_lane_%.lib: $(LANE_BUILD)/views.sdc flow/$(TOP)/lane_views.tcl
	@mkdir -p $(@D)
	$(call pnr,flow/$(TOP)/lane_views.tcl,$(LANE_EARLY_DIR)/views_$*.log,$(LANE_VIEWS_ENV) CORNER=$(shell echo $* | tr a-z A-Z))

# The reset synchronizers are the top's only flops with an asynchronous clear.
TOP_DONT_USE = $(filter-out DFFASRHQN*,$(DONT_USE))

# The registers that the top edge's late inputs reach keep their enables as multiplexers. Behind
# clock gates their tree started late and their enables early, which cost both the input hold and
# the st_ready setup.
TOP_UNGATED := u_load_stage.input_data* u_link.* u_store_stage.output_data* u_store_stage.skid_data*

# STAGE INPUTS
TOP_INPUTS_synth = $(TOP_RTL) $(TOP_FUNC_SDC) $(LANE_LIB_SS) tools/synth.tcl
TOP_SETTINGS_synth = $(TOP_DONT_USE) $(SYNTH_LIBS) $(SYNTH_CLOCK_GATE) $(TOP_UNGATED)
TOP_INPUTS_floorplan = $(TOP_BUILD)/synth.v $(LANE_LEF) $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/floorplan.tcl \
	flow/$(TOP)/floorplan.tcl flow/$(TOP)/trunk.tcl doc/pins/$(TOP).csv
TOP_INPUTS_scan_swap = $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/scan/swap.tcl
TOP_INPUTS_pdn = $(TOP_BUILD)/scan_swap.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/$(TOP)/pdn.tcl
TOP_INPUTS_global_place = $(TOP_BUILD)/pdn.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/$(TOP)/place.tcl
TOP_SETTINGS_global_place = $(TOP_DONT_USE)
TOP_INPUTS_scan_stitch = $(TOP_BUILD)/global_place.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/scan/stitch.tcl flow/$(TOP)/scan.tcl \
	flow/scan/synchronizers.tcl
TOP_INPUTS_placed = $(TOP_BUILD)/scan_stitch.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/placed.tcl
TOP_SETTINGS_placed = $(TOP_DONT_USE)
TOP_INPUTS_cts = $(TOP_BUILD)/placed.odb $(LANE_LIB_FF) $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/cts.tcl flow/$(TOP)/clock.tcl flow/scan/reorder.tcl \
	flow/scan/synchronizers.tcl
TOP_SETTINGS_cts = $(TOP_DONT_USE) $(HOLD_CELLS) $(PNR_OPTIONS)
TOP_INPUTS_global_route = $(TOP_BUILD)/cts.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/groute.tcl
TOP_SETTINGS_global_route = $(TOP_DONT_USE) $(HOLD_CELLS) $(PNR_OPTIONS)
TOP_INPUTS_route = $(TOP_BUILD)/global_route.odb $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/route.tcl
TOP_INPUTS_eco = $(TOP_BUILD)/route.odb $(LANE_LIB_SS) $(LANE_LIB_FF) $(TOP_SETUP) $(TOP_FUNC_SDC) flow/lib/eco.tcl flow/$(TOP)/eco.tcl \
	flow/lib/glitch_repair.tcl $(TOP_BUILD)/glitch/repair.tsv \
	flow/$(TOP)/taps.tcl flow/lib/signoff_extract.tcl flow/lib/read_def.tcl \
	$(foreach corner,slow fast,$(dir $(LANE_LEF))$(LANE)_$(corner).insertion_slew) $(LANE_FUNC_SDC)
TOP_SETTINGS_eco = $(TOP_DONT_USE) $(HOLD_CELLS) $(PNR_OPTIONS)

$(TOP_BUILD)/%.inputs: $$(TOP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); echo '$(TOP_SETTINGS_$*)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_PNR_ENV = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) PLATFORM=$(PLATFORM) DONT_USE='$(TOP_DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
	LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB_SS) LANE_LIB_FAST=$(LANE_LIB_FF) LANE_VIEWS_DIR=$(dir $(LANE_LEF)) \
	RTL_FILES='$(TOP_RTL)'

# SYNTHESIS
$(TOP_BUILD)/synth.v: SYNTH_LIBS += $(LANE_LIB_SS)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	rm -rf $(TOP_BUILD)/synth_stages $(TOP_BUILD)/synth_hints
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_BUILD),$(TOP_DONT_USE),$(TOP_UNGATED))
	$(call synthesis_summary,$(TOP_BUILD))

# LAYOUT
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call pnr,flow/lib/floorplan.tcl,$(TOP_BUILD)/floorplan.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/scan_swap.inputs
	$(call pnr,flow/scan/swap.tcl,$(TOP_BUILD)/scan_swap.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call pnr,flow/$(TOP)/pdn.tcl,$(TOP_BUILD)/pdn.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.inputs
	$(call pnr,flow/$(TOP)/place.tcl,$(TOP_BUILD)/global_place.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/scan_stitch.inputs
	$(call pnr,flow/scan/stitch.tcl,$(TOP_BUILD)/scan_stitch.log,$(TOP_PNR_ENV))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.inputs
	$(call pnr,flow/lib/placed.tcl,$(TOP_BUILD)/placed.log,$(TOP_PNR_ENV))
	cat $(TOP_BUILD)/placed.timing.rpt

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call pnr,flow/lib/cts.tcl,$(TOP_BUILD)/cts.log,$(TOP_PNR_ENV))
	cat $(TOP_BUILD)/cts.timing.rpt $(TOP_BUILD)/cts.clock.rpt

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.inputs
	$(call pnr,flow/lib/groute.tcl,$(TOP_BUILD)/global_route.log,$(TOP_PNR_ENV))
	cat $(TOP_BUILD)/global_route.timing.rpt

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call pnr,flow/lib/route.tcl,$(TOP_BUILD)/route.log,$(TOP_PNR_ENV))

# ECO
# No signal wire may lie on M1 or above M7. A via from M1 up to a cell pin is one point on M1.
# The trunk is balanced, and the final layout's taps are reported, on sign-off's extraction, which
# OpenROAD makes for the stage.
TOP_WIRE_OFF_LAYERS := '(ROUTED|NEW) (M1|M8|M9)( TAPER)? \( [-0-9* ]+\) (\(|RECT)|(ROUTED|NEW) (M8|M9) '
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.inputs
	$(call pnr,flow/lib/eco.tcl,$(TOP_BUILD)/eco.log,$(TOP_PNR_ENV) OPENROAD_EXE=$(OPENROAD))
	cat $(TOP_BUILD)/eco_before_repair.timing.rpt $(TOP_BUILD)/final.timing.rpt
	test -s $(TOP_BUILD)/final.def
	! awk '/^NETS /,/^END NETS/' $(TOP_BUILD)/final.def | grep -E $(TOP_WIRE_OFF_LAYERS)
	python3 scripts/clock_rule.py $(TOP_BUILD)/final.def --rule $(CLOCK_RULE) clock_trunk_space --ports clk pclk

$(TOP_BUILD)/final.taps.rpt: $(TOP_BUILD)/final.odb flow/$(TOP)/tap_report.tcl flow/$(TOP)/taps.tcl flow/lib/signoff_extract.tcl flow/lib/read_def.tcl
	$(call pnr,flow/$(TOP)/tap_report.tcl,$(TOP_BUILD)/tap_report.log,$(TOP_PNR_ENV) OPENROAD_EXE=$(OPENROAD))
	cat $@

# GDS
# The lanes' GDS holds the register file macros as empty cells, since the kit has no layout for them.
TOP_GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(LANE_BUILD)/final.gds
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LANE_LEF)
KLAYOUT ?= klayout
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(LANE_BUILD)/final.gds flow/$(TOP)/gds.py
	env PLATFORM=$(PLATFORM) DESIGN=$(TOP) DEF=$(TOP_BUILD)/final.def GDS=$@ LEFS='$(TOP_GDS_LEFS)' \
		CELL_GDS='$(TOP_GDS_CELLS)' ALLOW_EMPTY='^fakeregfile_128x64$$' \
		$(KLAYOUT) -zz -r flow/$(TOP)/gds.py > $(TOP_BUILD)/gds.log 2>&1
	tail -3 $(TOP_BUILD)/gds.log

# PICTURE
# The picture is drawn from the DEF, since the drawing tool cannot read the router's database.
OPENROAD ?= openroad
$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/placed.odb flow/lib/picture.tcl flow/lib/read_def.tcl
	env QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(LANE_LEF) OUTLINE_BLOCKAGES=1 RESOLUTION=0.2 PLATFORM=$(PLATFORM) DEF=$(TOP_BUILD)/placed.def PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

$(TOP_BUILD)/layout.png: $(TOP_BUILD)/final.odb flow/lib/picture.tcl flow/lib/read_def.tcl
	env QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(LANE_LEF) OUTLINE_BLOCKAGES=1 RESOLUTION=0.2 PLATFORM=$(PLATFORM) DEF=$(TOP_BUILD)/final.def PNG=$@ ROUTED=1 \
		$(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(TOP_BUILD)/layout_picture.log 2>&1

# The README's picture and a larger one, drawn and scaled as the lane's are (PICTURE_DIR and
# scale_picture in the Makefile).
$(PICTURE_DIR)/$(TOP).png: flow/lib/picture.tcl flow/lib/read_def.tcl FORCE
	@mkdir -p $(@D)
	test -s $(TOP_BUILD)/final.def
	env QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(LANE_LEF) OUTLINE_BLOCKAGES=1 PLATFORM=$(PLATFORM) DEF=$(TOP_BUILD)/final.def PNG=$@ RESOLUTION=0.1 NAMES=0 \
		$(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(PICTURE_DIR)/$(TOP).log 2>&1

doc/images/sempach_vrf.png: $(PICTURE_DIR)/$(TOP).png
	$(call scale_picture,$<,10,$@,top-doc-picture)

doc/images/sempach_vrf_large.png: $(PICTURE_DIR)/$(TOP).png
	$(call scale_picture,$<,25,$@,top-doc-picture)

.PHONY: top top-lane-views top-synth top-floorplan top-scan top-pdn top-stitch top-place top-cts top-groute top-route top-eco top-gds top-picture top-layout-picture top-doc-picture top-early top-signoff top-slack clean-top
top-lane-views: $(LANE_VIEWS)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan_swap.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-stitch: $(TOP_BUILD)/scan_stitch.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.taps.rpt
top-gds: $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/floorplan.png
top-layout-picture: $(TOP_BUILD)/layout.png
top-doc-picture: doc/images/sempach_vrf.png doc/images/sempach_vrf_large.png
top: top-place top-picture

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/placed.def

# SIGN-OFF
# The whole run needs the lane's own whole run. Until the rest passes, SIGNOFF_ONLY names the groups
# to run, and drc is left out (project,function,logic,layout,timing,lvs). Between layouts only slack
# and the electrical limits are run, into a folder of their own. The lane views are the ones that
# the layout was made with.
TOP_SIGNOFF_VIEWS = -D lane_lef=$(LANE_LEF) -D lane_slow=$(word 1,$(LANE_LIBS)) -D lane_typical=$(word 2,$(LANE_LIBS)) \
	-D lane_fast=$(word 3,$(LANE_LIBS))
SIGNOFF_ONLY ?=

top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/$(TOP).toml $(TOP_SIGNOFF_VIEWS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
		--out $(BUILD)/signoff/$(TOP)_full -j $(THREADS) > $(TOP_BUILD)/signoff_full.log 2>&1; \
		status=$$?; tail -3 $(TOP_BUILD)/signoff_full.log; exit $$status

top-slack: $(TOP_BUILD)/final.odb
	signoff run signoff/$(TOP).toml $(TOP_SIGNOFF_VIEWS) --only slack,electrical --out $(BUILD)/signoff/$(TOP)_slack \
		-j $(THREADS) > $(TOP_BUILD)/signoff_slack.log 2>&1; status=$$?; tail -3 $(TOP_BUILD)/signoff_slack.log; exit $$status

clean-top:
	rm -rf $(TOP_BUILD)

# VIEWS
# The top's abstract, and per corner a Liberty view and the extracted parasitics, each corner in a
# session of its own with the routed lane's view of that corner.
TOP_CORNERS := slow typical fast
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_ROUTED_VIEWS := $(TOP_VIEWS_DIR)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS_DIR)/$(TOP)_$(corner).lib)
TOP_SPEFS := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS_DIR)/$(TOP)_$(corner).spef)
TOP_VIEWS_ENV = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) PLATFORM=$(PLATFORM) LANE_LEF=$(LANE_VIEWS_DIR)/$(LANE).lef \
	LANE_LIB_FAST=$(LANE_VIEWS_DIR)/$(LANE)_fast.lib VIEWS_DIR=$(TOP_VIEWS_DIR) VIEWS_SDC=$(TOP_BUILD)/views.sdc

$(TOP_BUILD)/views.sdc: $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS_DIR)/$(TOP)_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views.sdc $(LANE_VIEWS_DIR)/$(LANE)_%.lib \
		$(TOP_SETUP) flow/lib/views.tcl
	$(call pnr,flow/lib/views.tcl,$(TOP_BUILD)/views_$*.log,$(TOP_VIEWS_ENV) CORNER=$* LANE_LIB=$(LANE_VIEWS_DIR)/$(LANE)_$*.lib)
	cat $(TOP_VIEWS_DIR)/$(TOP)_$*.timing.rpt

$(TOP_VIEWS_DIR)/$(TOP).lef: $(TOP_VIEWS_DIR)/$(TOP)_slow.lib ;
$(TOP_SPEFS): %.spef: %.lib ;

.PHONY: top-views
top-views: $(TOP_ROUTED_VIEWS)
