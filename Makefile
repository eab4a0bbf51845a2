include tools/tools.mk
-include model/model.mk
include flow/sempach_vrf/top.mk

BUILD := build
LANE := vrf_lane
LANE_BUILD := $(BUILD)/$(LANE)
LANE_DESIGN := designs/$(LANE).json
LANE_RTL := $(if $(wildcard $(LANE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))'))
LANE_FUNC_SDC := constraints/$(LANE)_func.sdc
LANE_SETUP := flow/lib/common.tcl flow/$(LANE)/setup.tcl

# Cells kept out of the netlist and of repair: flops without a scan twin, latches, asynchronous
# flops, scan cells (swapped in by the flow), large clock gates and the platform's barred sizes.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* TAPCELL* FILLER* DECAP*

.PHONY: all lane lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-equiv lane-early lane-ci clean-lane FORCE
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
INPUTS_pdn := $(LANE_BUILD)/scan_swap.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/pdn.tcl
INPUTS_global_place := $(LANE_BUILD)/pdn.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/place.tcl
SETTINGS_global_place := $(DONT_USE)
INPUTS_scan_stitch := $(LANE_BUILD)/global_place.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/scan/stitch.tcl
INPUTS_placed := $(LANE_BUILD)/scan_stitch.odb $(LANE_SETUP) $(LANE_FUNC_SDC) flow/lib/placed.tcl
SETTINGS_placed := $(DONT_USE)

$(LANE_BUILD)/%.inputs: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS_$*)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LANE_PNR_ENV := BLOCK=$(LANE) BUILD_DIR=$(LANE_BUILD) PLATFORM=$(PLATFORM) DONT_USE='$(DONT_USE)'

# SYNTHESIS
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.inputs
	rm -rf $(LANE_BUILD)/synth_stages $(LANE_BUILD)/synth_hints
	$(call synthesize,$(LANE),$(LANE_RTL),$(LANE_FUNC_SDC),$(LANE_BUILD),$(DONT_USE))
	grep -E 'FLOW-040|^cells|^registers|^area' $(LANE_BUILD)/synth.log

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

lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-scan: $(LANE_BUILD)/scan_swap.odb
lane-pdn: $(LANE_BUILD)/pdn.odb
lane-place: $(LANE_BUILD)/placed.odb
lane: lane-place

# CHECKS
lane-equiv: $(LANE_BUILD)/placed.odb
	$(call equivalence,$(LANE),$(LANE_RTL),$(LANE_BUILD)/placed.v,$(LANE_BUILD)/equiv,$(LANE_BUILD)/synth_hints,spine_rst_n)

lane-early: $(LANE_BUILD)/placed.odb
	signoff run signoff/$(LANE).toml --early $(LANE_BUILD)/placed.def

lane-ci: lane-place lane-equiv lane-early

clean-lane:
	rm -rf $(LANE_BUILD)

FORCE:
