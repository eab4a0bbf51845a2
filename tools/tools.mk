# Tools of the flow, with their command lines. Everything outside tools/ refers to the steps only.
THREADS ?= 8
PLATFORM := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VT := LVT SLVT
SYNTH_LIB_GROUPS := SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(SYNTH_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L

# $(call synthesize,top,rtl files,sdc,out dir,dont use[,registers kept without clock gates])
# A constraint that synthesis can't apply is only a warning there (SDC-002), so the step fails on it.
synthesize = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(5)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_UNGATED='$(6)' \
	SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 && \
	! grep 'SDC-0' $(4)/synth.log
# $(call synthesis_summary,out dir): the layout estimate against the clock (FLOW-040) and the totals
synthesis_summary = grep -E 'FLOW-040|^cells|^registers|^area' $(1)/synth.log

# PLACE AND ROUTE
# The pictures are drawn by the open tool, since the router draws none.
OPENROAD := openroad
PNR_TOOL := laypnr
# Hook scripts of the router's own commands, which the flow's scripts pick up by stage.
# Hold repair pads only the ends that miss the margin (-hold_missed_only). By default the router
# also keeps slack in hand at ends that meet it, which took 845 buffers at the top for one end.
# The crosstalk delay repair sizes cells and does nothing else (-sequence size).
PNR_OPTIONS := PNR_HOOKS=tools/pnr_hooks PNR_OPTIONS_repair_timing_hold=-hold_missed_only \
	PNR_OPTIONS_repair_timing_sizing="-sequence size"

PNR_HOOK_FILES := $(wildcard tools/pnr_hooks/*.tcl)
# $(call pnr,script,log,variables)
pnr = env $(3) $(PNR_OPTIONS) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# eqcheck refuses inputs in its working folder or behind a link, so it runs in the real folder with
# its inputs one level down. Scan outputs leave both designs, and scan_en is held at 0. Datapath
# registers have no reset, so their start value is picked once the reset has been seen.
EQ_TOOL := eqcheck
EQ_WALL := 1800
# $(call equivalence,top,rtl files,netlist,work dir,hints dir,reset port)
equivalence = rm -rf $(4) && mkdir -p $(4)/in && \
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 && \
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9:]*\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
		-e 's/(scan_out\[[0-9]*\])/()/' $(3) > $(4)/in/net.v && \
	cp -r $(5) $(4)/in/hints && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(6): 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: eqcheck.json"; } > $(4)/job.yaml && \
	cd $$(realpath $(4)) && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -3 eqcheck.log; exit $$status
comma := ,
space := $(subst ,, )

# NETLIST SIMULATION
# Four states from X, with the kit's cell models and their timing left out. A run that is to go on
# past a model's own error messages gets keep_going as its fourth argument, and its log decides.
SIM_TOOL := poppy
# $(call simulate,file list,top,log[,keep_going])
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 \
	$(if $(4),--error-exit 0) > $(3) 2>&1
