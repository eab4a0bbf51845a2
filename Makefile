include tools/tools.mk
-include model/model.mk

BUILD := build
LANE := vrf_lane
LANE_BUILD := $(BUILD)/$(LANE)
LANE_DESIGN := designs/$(LANE).json
LANE_RTL := $(if $(wildcard $(LANE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))'))
LANE_FUNC_SDC := constraints/$(LANE)_func.sdc
LANE_SETUP := flow/lib/common.tcl flow/$(LANE)/setup.tcl $(PNR_HOOK_FILES)

# Cells kept out of the netlist and of repair: flops without a scan twin, latches, asynchronous
# flops, scan cells (swapped in by the flow), large clock gates and the platform's barred sizes.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* TAPCELL* FILLER* DECAP*

# Delay cells, freed from the bar on the xp sizes for hold repair alone. Hold repair along the scan
# chains and the input registers took over 10,000 plain buffers at the top without them, and as
# port buffers or in slew and setup repair they cost the lane budgets up to 45 ps.
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

.PHONY: all lane lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-cts lane-groute lane-route lane-final lane-views lane-gds lane-signoff lane-signoff-quick lane-equiv lane-early lane-ci clean-lane FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: lane

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes. Each stage keeps a digest of its
# input files and settings, rewritten only when it differs.
INPUTS_synth := $(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl
SETTINGS_synth := $(DONT_USE) $(SYNTH_LIBS) $(SYNTH_CLOCK_GATE)
INPUTS_floorplan := $(LANE_BUILD)/synth.v $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/floorplan.tcl flow/$(LANE)/floorplan.tcl
INPUTS_scan_swap := $(LANE_BUILD)/floorplan.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/scan/swap.tcl
INPUTS_pdn := $(LANE_BUILD)/scan_swap.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/pdn.tcl flow/$(LANE)/pins.tcl doc/pins/$(LANE).csv
INPUTS_global_place := $(LANE_BUILD)/pdn.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/place.tcl
SETTINGS_global_place := $(DONT_USE)
INPUTS_scan_stitch := $(LANE_BUILD)/global_place.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/scan/stitch.tcl flow/$(LANE)/scan.tcl
INPUTS_placed := $(LANE_BUILD)/scan_stitch.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/placed.tcl
SETTINGS_placed := $(DONT_USE)
INPUTS_cts := $(LANE_BUILD)/placed.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/cts.tcl flow/$(LANE)/clock.tcl flow/scan/reorder.tcl \
	flow/scan/synchronizers.tcl
SETTINGS_cts := $(DONT_USE) $(HOLD_CELLS) $(PNR_OPTIONS)
INPUTS_global_route := $(LANE_BUILD)/cts.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/groute.tcl
SETTINGS_global_route := $(DONT_USE) $(HOLD_CELLS) $(PNR_OPTIONS)
INPUTS_route := $(LANE_BUILD)/global_route.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/route.tcl
INPUTS_eco := $(LANE_BUILD)/route.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/eco.tcl flow/$(LANE)/eco.tcl flow/lib/glitch_repair.tcl
SETTINGS_eco := $(DONT_USE) $(HOLD_CELLS) $(PNR_OPTIONS)
LANE_CORNERS := slow typical fast
$(foreach corner,$(LANE_CORNERS),$(eval INPUTS_views_$(corner) := $(LANE_BUILD)/final.odb $(LANE_SETUP) $(LANE_BUILD)/views.sdc flow/lib/views.tcl))

$(LANE_BUILD)/%.inputs: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS_$*)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LANE_PNR_ENV := BLOCK=$(LANE) BUILD_DIR=$(LANE_BUILD) PLATFORM=$(PLATFORM) DONT_USE='$(DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
	RTL_FILES='$(LANE_RTL)'

# SYNTHESIS
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.inputs
	rm -rf $(LANE_BUILD)/synth_stages $(LANE_BUILD)/synth_hints
	$(call synthesize,$(LANE),$(LANE_RTL),$(LANE_FUNC_SDC),$(LANE_BUILD),$(DONT_USE))
	$(call synthesis_summary,$(LANE_BUILD))

# LAYOUT
$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.inputs
	$(call pnr,flow/lib/floorplan.tcl,$(LANE_BUILD)/floorplan.log,$(LANE_PNR_ENV))

$(LANE_BUILD)/scan_swap.odb: $(LANE_BUILD)/scan_swap.inputs
	$(call pnr,flow/scan/swap.tcl,$(LANE_BUILD)/scan_swap.log,$(LANE_PNR_ENV))

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.inputs
	$(call pnr,flow/lib/pdn.tcl,$(LANE_BUILD)/pdn.log,$(LANE_PNR_ENV))

$(LANE_BUILD)/global_place.odb: $(LANE_BUILD)/global_place.inputs
	$(call pnr,flow/lib/place.tcl,$(LANE_BUILD)/global_place.log,$(LANE_PNR_ENV))

$(LANE_BUILD)/scan_stitch.odb: $(LANE_BUILD)/scan_stitch.inputs
	$(call pnr,flow/scan/stitch.tcl,$(LANE_BUILD)/scan_stitch.log,$(LANE_PNR_ENV))

$(LANE_BUILD)/placed.odb: $(LANE_BUILD)/placed.inputs
	$(call pnr,flow/lib/placed.tcl,$(LANE_BUILD)/placed.log,$(LANE_PNR_ENV))
	cat $(LANE_BUILD)/placed.timing.rpt

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.inputs
	$(call pnr,flow/lib/cts.tcl,$(LANE_BUILD)/cts.log,$(LANE_PNR_ENV))
	cat $(LANE_BUILD)/cts.timing.rpt

$(LANE_BUILD)/global_route.odb: $(LANE_BUILD)/global_route.inputs
	$(call pnr,flow/lib/groute.tcl,$(LANE_BUILD)/global_route.log,$(LANE_PNR_ENV))
	cat $(LANE_BUILD)/global_route.timing.rpt

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.inputs
	$(call pnr,flow/lib/route.tcl,$(LANE_BUILD)/route.log,$(LANE_PNR_ENV))

# ECO
# Every clock net above the registers must carry the clock rule that flow/lib/common.tcl names, and
# at most a tenth of that wire may be written as taper. The router tapers a wire that its layer
# cannot take at the rule's width and goes on with a warning.
CLOCK_RULE := clock_double_space
$(LANE_BUILD)/final.odb: $(LANE_BUILD)/eco.inputs
	$(call pnr,flow/lib/eco.tcl,$(LANE_BUILD)/eco.log,$(LANE_PNR_ENV))
	cat $(LANE_BUILD)/eco_before_repair.timing.rpt $(LANE_BUILD)/final.timing.rpt
	python3 scripts/clock_rule.py $(LANE_BUILD)/final.def --rule $(CLOCK_RULE)

# The empty recipes make make look at these files again once the stage has written them.
$(LANE_BUILD)/final.def $(LANE_BUILD)/final.v: $(LANE_BUILD)/final.odb ;

# VIEWS
# An abstract, and per corner a Liberty view and the extracted parasitics, each corner in a
# session of its own.
LANE_VIEWS_DIR := $(LANE_BUILD)/views
LANE_ROUTED_VIEWS := $(LANE_VIEWS_DIR)/$(LANE).lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS_DIR)/$(LANE)_$(corner).lib)

$(LANE_VIEWS_DIR)/$(LANE)_%.lib: $(LANE_BUILD)/views_%.inputs
	$(call pnr,flow/lib/views.tcl,$(LANE_BUILD)/views_$*.log,$(LANE_PNR_ENV) CORNER=$* VIEWS_DIR=$(LANE_VIEWS_DIR) VIEWS_SDC=$(LANE_BUILD)/views.sdc)

$(LANE_VIEWS_DIR)/$(LANE).lef: $(LANE_VIEWS_DIR)/$(LANE)_slow.lib ;
$(LANE_VIEWS_DIR)/$(LANE)_%.insertion_slew: $(LANE_VIEWS_DIR)/$(LANE)_%.lib ;

# The digests of the views are kept, or every call would make the views again.
.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(LANE_BUILD)/views_$(corner).inputs)

# GDS AND PICTURE
# The cells' layouts are merged under the DEF with the platform's layer map. The macro has no
# layout of its own and stays an empty cell, which the merge must be told to allow.
FLOW_HOME ?= /opt/orfs/flow
LANE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
LANE_CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LANE_BUILD)/layout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def $(LANE_BUILD)/layout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(LANE) -rd in_def=$< \
		-rd in_files='$(LANE_CELL_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(LANE_BUILD)/layout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/gds.log 2>&1

$(LANE_BUILD)/layout.png: $(LANE_BUILD)/final.def flow/lib/picture.tcl flow/lib/read_def.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) MACRO_LEFS=$(PLATFORM)/lef/fakeregfile_128x64.lef \
		DEF=$< PNG=$@ ROUTED=1 $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

# DOCUMENT PICTURES
# The README's picture and a larger one of each level, committed with these rules as their
# generator. They are drawn from the present DEF and start no layout run. A cell narrower than a
# pixel is not drawn at all, so the layout is drawn fine into PICTURE_DIR and then scaled down.
PICTURE_DIR ?= $(BUILD)/pictures
MAGICK ?= magick
# $(call scale_picture,fine picture,percent,picture,make target)
scale_picture = $(MAGICK) $(1) -scale $(2)% -colors 64 -define png:exclude-chunks=date,time -set comment 'make $(4)' PNG8:$(3)

$(PICTURE_DIR)/$(LANE).png: flow/lib/picture.tcl flow/lib/read_def.tcl FORCE
	@mkdir -p $(@D)
	test -s $(LANE_BUILD)/final.def
	env QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) MACRO_LEFS=$(PLATFORM)/lef/fakeregfile_128x64.lef \
		DEF=$(LANE_BUILD)/final.def PNG=$@ RESOLUTION=0.05 NAMES=0 \
		$(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(PICTURE_DIR)/$(LANE).log 2>&1

doc/images/vrf_lane.png: $(PICTURE_DIR)/$(LANE).png
	$(call scale_picture,$<,20,$@,lane-picture)

doc/images/vrf_lane_large.png: $(PICTURE_DIR)/$(LANE).png
	$(call scale_picture,$<,50,$@,lane-picture)

lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-scan: $(LANE_BUILD)/scan_swap.odb
lane-pdn: $(LANE_BUILD)/pdn.odb
lane-place: $(LANE_BUILD)/placed.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-groute: $(LANE_BUILD)/global_route.odb
lane-route: $(LANE_BUILD)/route.odb
lane-final: $(LANE_BUILD)/final.odb
lane-views: $(LANE_ROUTED_VIEWS)
lane-gds: $(LANE_BUILD)/final.gds $(LANE_BUILD)/layout.png
lane-picture: doc/images/vrf_lane.png doc/images/vrf_lane_large.png
lane: lane-place

# CHECKS
lane-equiv: $(LANE_BUILD)/placed.odb
	$(call equivalence,$(LANE),$(LANE_RTL),$(LANE_BUILD)/placed.v,$(LANE_BUILD)/equiv,$(LANE_BUILD)/synth_hints,spine_rst_n)

lane-early: $(LANE_BUILD)/placed.odb
	signoff run signoff/$(LANE).toml --early $(LANE_BUILD)/placed.def

# A whole run takes long and empties its folder, so the quick checks between layouts go to a
# folder of their own.
lane-signoff: lane-final lane-gds
	signoff run signoff/$(LANE).toml --out $(BUILD)/signoff/$(LANE)_full -j $(THREADS) > $(LANE_BUILD)/signoff_full.log 2>&1; \
		status=$$?; tail -3 $(LANE_BUILD)/signoff_full.log; exit $$status

lane-signoff-quick: lane-final lane-gds
	signoff run signoff/$(LANE).toml --out $(BUILD)/signoff/$(LANE)_quick --only slack,electrical,clocks -j $(THREADS) \
		> $(LANE_BUILD)/signoff_quick.log 2>&1; status=$$?; tail -3 $(LANE_BUILD)/signoff_quick.log; exit $$status

lane-ci: lane-place lane-equiv lane-early

clean-lane:
	rm -rf $(LANE_BUILD)

FORCE:

# OTHER LEVELS AND CHECKS
include flow/sempach_vrf/top.mk
include flow/glitch.mk
include scripts/checks.mk
include scripts/own.mk

# HAND-OFF
include flow/handoff.mk

# SIGN-OFF OF BOTH LEVELS
# Both levels from RTL to GDS, the whole sign-off run of each, and the own checks on the routed
# netlists. Each step is a make of its own, so that the top reads the lane views that the lane step
# has just written. Steps joined by a plus sign run side by side, the lane's run then on the cores
# that the top's layout leaves free. Every step runs even after a failure, and the count decides the
# exit status.
SIGNOFF_STEPS := lane-layout signoff-lane+top-gds signoff-top check-own-routed
SIGNOFF_LOGS := $(BUILD)/signoff_steps
LANE_RUN := $(BUILD)/signoff/$(LANE)
TOP_RUN := $(BUILD)/signoff/$(TOP)
SIGNOFF_SIDE_JOBS := $(shell echo $$(( $$(nproc) - $(THREADS) > 1 ? $$(nproc) - $(THREADS) : 1 )))

.PHONY: signoff lane-layout signoff-lane signoff-top check-own-routed

lane-layout: lane-gds lane-views

# The top is laid out only after the lane step has passed, since otherwise it would be built on the
# early lane views.
signoff:
	@mkdir -p $(SIGNOFF_LOGS); passed=0; failed=0; lane=passed; \
	echo "step logs in $(SIGNOFF_LOGS)"; \
	for group in $(SIGNOFF_STEPS); do \
	  begin=$$(date +%s); pids=""; \
	  for step in $$(echo $$group | tr '+' ' '); do \
	    log=$(SIGNOFF_LOGS)/$$step.log; rm -f $$log.status; \
	    jobs=$(THREADS); [ $$step = signoff-lane ] && [ $$group != $$step ] && jobs=$(SIGNOFF_SIDE_JOBS); \
	    if [ $$step = top-gds ] && [ $$lane != passed ]; then \
	      echo "not run, since the lane step failed" > $$log; echo 1 > $$log.status; \
	    else \
	      { $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$$jobs > $$log 2>&1; echo $$? > $$log.status; } & pids="$$pids $$!"; \
	    fi; \
	  done; \
	  for pid in $$pids; do wait $$pid; done; \
	  for step in $$(echo $$group | tr '+' ' '); do \
	    log=$(SIGNOFF_LOGS)/$$step.log; \
	    if [ "$$(cat $$log.status 2>/dev/null)" = 0 ]; then verdict=passed; else verdict=FAILED; fi; \
	    if [ $$step = lane-layout ]; then lane=$$verdict; fi; \
	    if [ $$verdict = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    summary=$$(grep -h -E '^SIGNOFF [A-Z]+ |^[0-9]+ passed, [0-9]+ failed$$|^not run' $$log | tail -1 | sed -E 's/^(SIGNOFF [A-Z]+ [^ ]+).*/\1/'); \
	    [ -n "$$summary" ] || summary=$$(grep -h -o '\*\*\* .*' $$log | tail -1); \
	    printf '%-18s %-7s %4d min  %s\n' $$step $$verdict $$((($$(date +%s) - begin) / 60)) "$$summary"; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The sign-off configurations name the layouts under build/, and the top's levels check reads the
# lane's run from build/signoff, so these runs stand only for that folder.
signoff_build_check = [ "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" ] || \
	{ echo "not run, since the sign-off configurations read build/ and not $(BUILD)"; exit 1; }

# A run judges the layout as it stands and builds nothing. OPEN ends with status 0 while items of
# the pending list still fail, so only PASS passes here.
# $(call signoff_whole,configuration and variables,out folder,jobs,options after the jobs)
signoff_whole = mkdir -p $(dir $(2)) && signoff run $(1) --out $(2) -j $(3) $(4) > $(2).log 2>&1; \
	tail -1 $(2).log | grep -q '^SIGNOFF PASS'

# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv, after a change that moves them.
# The release runs leave it out, because they compare their figures with that record.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RECORD ?=

signoff-lane:
	@$(signoff_build_check)
	$(call signoff_whole,signoff/$(LANE).toml,$(LANE_RUN),$(SIGNOFF_JOBS),$(SIGNOFF_RECORD)); \
		status=$$?; tail -3 $(LANE_RUN).log; exit $$status

signoff-top:
	@$(signoff_build_check)
	$(call signoff_whole,signoff/$(TOP).toml $(TOP_SIGNOFF_VIEWS),$(TOP_RUN),$(SIGNOFF_JOBS),$(SIGNOFF_RECORD)); \
		status=$$?; tail -3 $(TOP_RUN).log; exit $$status

# RELEASE
# After make signoff: the release run of both levels on the same build, side by side, the lane's on
# the cores that the top's run leaves free. Nothing may be open, and each run compares its figures
# with runs/signoff.csv.
LANE_RELEASE := $(BUILD)/signoff/$(LANE)_release
TOP_RELEASE := $(BUILD)/signoff/$(TOP)_release

.PHONY: release
release:
	@$(signoff_build_check)
	@{ $(call signoff_whole,signoff/$(LANE).toml --release,$(LANE_RELEASE),$(SIGNOFF_SIDE_JOBS)); } & lane=$$!; \
	{ $(call signoff_whole,signoff/$(TOP).toml $(TOP_SIGNOFF_VIEWS) --release,$(TOP_RELEASE),$(THREADS)); } & top=$$!; \
	failed=0; wait $$lane || failed=1; wait $$top || failed=1; \
	for run in $(LANE_RELEASE) $(TOP_RELEASE); do echo "$$(basename $$run): $$(tail -1 $$run.log)"; done; \
	[ $$failed -eq 0 ]

# Netlists, parasitics and layouts as the sign-off runs wrote them. The timing scripts take the FF
# parasitics from LANE_SPEF_FF and TOP_SPEF_FF. The top's views abstract is made first for the pin
# check, from the final database, which starts no layout run.
check-own-routed:
	$(OWN_MAKE) top-views || echo "the top's views were not made"
	env LANE_SPEF_SS=$(LANE_RUN)/parasitics/SS.spef LANE_SPEF_FF=$(LANE_RUN)/parasitics/FF.spef \
		TOP_SPEF_SS=$(TOP_RUN)/parasitics/SS.spef TOP_SPEF_FF=$(TOP_RUN)/parasitics/FF.spef \
		$(OWN_MAKE) check-own OWN_BUILD=$(BUILD)/own_routed OWN_PARASITICS=extracted \
		OWN_LANE_NETLIST=$(LANE_RUN)/layout/final.v OWN_TOP_NETLIST=$(TOP_RUN)/layout/final.v \
		OWN_LANE_SPEF=$(LANE_RUN)/parasitics/SS.spef OWN_TOP_SPEF=$(TOP_RUN)/parasitics/SS.spef \
		XTALK_LANE_DEF=$(LANE_RUN)/layout/final.def XTALK_TOP_DEF=$(TOP_RUN)/layout/final.def
