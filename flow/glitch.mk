# GLITCH REPAIR
# Between the route and the ECO stage of each level: the routed level is extracted as sign-off
# extracts it and timed at SS and FF in both modes with the crosstalk check's settings (every
# coupling twice late, none early) for its drivers' slews, and scripts/crosstalk.py repair picks a
# stronger size for the driver of each net whose glitch bound is over its noise limit. A stronger
# driver gives its neighbours sharper edges, so each further round times the netlist with the
# sizes so far and sizes again. The ECO stage applies the sizes of all rounds in order
# (flow/lib/glitch_repair.tcl). Each level is repaired on its own extraction; the coupling to the
# other level is left to the check.
GLITCH_MARGIN := 10
# Behind the glitch rounds, the level's setup at SS is repaired by sizing on the check's doubled
# coupling (flow/lib/crosstalk_sizing.tcl), aiming at the check's own limit.
GLITCH_DELAY_FLOOR := 0
GLITCH_ROUNDS := 1 2 3
GLITCH_THRESHOLDS := $(BUILD)/crosstalk/thresholds.txt
# In the last round, a net whose driver has no size of its kind that holds the margin gets one of
# these buffers at its driver, of the driver's threshold.
GLITCH_BUFFERS := $(foreach vt,L SL,$(foreach size,BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f,$(size)_ASAP7_75t_$(vt)))
glitch_word = $(word $(2),$(subst -, ,$(1)))
glitch_slews = $(1)/slews-$(2)-func-$(3).txt $(1)/slews-$(2)-shift-$(3).txt
glitch_before = $(wordlist 1,$(words $(filter-out $(1),$(wordlist 1,$(1),$(GLITCH_ROUNDS)))),$(GLITCH_ROUNDS))

$(GLITCH_THRESHOLDS): scripts/crosstalk.py
	@mkdir -p $(@D)
	python3 scripts/crosstalk.py thresholds --pdk $(PDK_ROOT)/asap7 --work $(@D)/transfer --output $@

# $(call glitch_rules,level,build folder,macro LEFs,netlist variable,spef variable,lane views,cells not used)
define glitch_rules
$(2)/glitch/route.spef: $(2)/route.odb flow/lib/signoff_extract.tcl flow/lib/read_def.tcl
	@mkdir -p $$(@D)
	env PLATFORM=$(PLATFORM) MACRO_LEFS='$(3)' DEF=$(2)/route.def SPEF=$$@.new $(OPENROAD) -no_splash -no_init \
		-threads $(THREADS) -exit flow/lib/signoff_extract.tcl > $$(@D)/extract.log 2>&1
	mv $$@.new $$@

$(2)/glitch/netlist-1.v: $(2)/route.odb
	@mkdir -p $$(@D)
	cp $(2)/route.v $$@

$(2)/glitch/delay.tsv: $(2)/route.odb $(2)/glitch/route.spef $(foreach round,$(GLITCH_ROUNDS),$(2)/glitch/repair-$(round).tsv) \
		flow/lib/crosstalk_sizing.tcl flow/lib/read_def.tcl $(6)
	$$(call pnr,flow/lib/crosstalk_sizing.tcl,$(2)/glitch/delay.log,PLATFORM=$(PLATFORM) MACRO_LEFS='$(3)' \
		DEF=$(2)/route.def SPEF=$(2)/glitch/route.spef MACRO_LIBS='$(firstword $(6))' DONT_USE='$(7)' \
		SIZES='$(foreach round,$(GLITCH_ROUNDS),$(2)/glitch/repair-$(round).tsv)' HELD=$(2)/route.held \
		SDC=constraints/$(if $(filter top,$(1)),$(TOP),$(LANE))_func.sdc FLOOR=$(GLITCH_DELAY_FLOOR) OUTPUT=$$@.new)
	grep 'FLW-0122' $(2)/glitch/delay.log
	mv $$@.new $$@

$(2)/glitch/repair.tsv: $(foreach round,$(GLITCH_ROUNDS),$(2)/glitch/repair-$(round).tsv) $(2)/glitch/delay.tsv
	cat $$^ > $$@

$(foreach round,$(GLITCH_ROUNDS),$(eval $(call glitch_round,$(1),$(2),$(4),$(5),$(6),$(7),$(round))))
endef

# $(call glitch_round,level,build folder,netlist variable,spef variable,lane views,cells not used,round)
define glitch_round
$(if $(call glitch_before,$(7)),
$(2)/glitch/netlist-$(7).v: $(2)/glitch/netlist-$(lastword $(call glitch_before,$(7))).v \
		$(2)/glitch/repair-$(lastword $(call glitch_before,$(7))).tsv scripts/crosstalk.py
	python3 scripts/crosstalk.py sized-netlist --netlist $$< --sizes $(2)/glitch/repair-$(lastword $(call glitch_before,$(7))).tsv \
		--output $$@.new
	mv $$@.new $$@
)

$(2)/glitch/slews-$(7)-%.txt: $(2)/glitch/netlist-$(7).v $(2)/glitch/route.spef scripts/crosstalk_timing.tcl $(5)
	$$(call pnr,scripts/crosstalk_timing.tcl,$(2)/glitch/timing-$(7)-$$*.log,PLATFORM=$(PLATFORM) LEVEL=$(1) \
		MODE=$$(call glitch_word,$$*,1) CORNER=$$(call glitch_word,$$*,2) $(3)=$(2)/glitch/netlist-$(7).v \
		$(4)=$(2)/glitch/route.spef LATE_FACTOR=2 EARLY_FACTOR=0 SLEWS=$$@.new \
		$$(if $(5),LANE_LIB=$$(if $$(filter ss,$$(call glitch_word,$$*,2)),$(LANE_LIB_SS),$(LANE_LIB_FF))))
	grep -q '^RESULT ' $(2)/glitch/timing-$(7)-$$*.log
	mv $$@.new $$@

$(2)/glitch/repair-$(7).tsv: $(2)/glitch/route.spef $(call glitch_slews,$(2)/glitch,$(7),ss) \
		$(call glitch_slews,$(2)/glitch,$(7),ff) $(foreach round,$(call glitch_before,$(7)),$(2)/glitch/repair-$(round).tsv) \
		$(GLITCH_THRESHOLDS) scripts/crosstalk.py
	python3 scripts/crosstalk.py repair --platform $(PLATFORM) --spef $(2)/glitch/route.spef \
		$(if $(5),--lib-ss $(LANE_LIB_SS) --lib-ff $(LANE_LIB_FF)) \
		--slews-ss $(call glitch_slews,$(2)/glitch,$(7),ss) --slews-ff $(call glitch_slews,$(2)/glitch,$(7),ff) \
		--changes $(foreach round,$(call glitch_before,$(7)),$(2)/glitch/repair-$(round).tsv) \
		--held $(2)/route.held \
		--thresholds $(GLITCH_THRESHOLDS) --margin $(GLITCH_MARGIN) \
		$(if $(filter $(7),$(lastword $(GLITCH_ROUNDS))),--buffers $(GLITCH_BUFFERS)) \
		--dont-use $(foreach pattern,$(filter-out SDF*,$(6)),'$(pattern)') --output $$@.new > $(2)/glitch/repair-$(7).log 2>&1
	sed 's/^/round $(7): /' $(2)/glitch/repair-$(7).log
	mv $$@.new $$@
endef

$(eval $(call glitch_rules,lane,$(LANE_BUILD),$(PLATFORM)/lef/fakeregfile_128x64.lef,LANE_NETLIST,LANE_SPEF,,$(DONT_USE)))
$(eval $(call glitch_rules,top,$(TOP_BUILD),$(LANE_LEF),TOP_NETLIST,TOP_SPEF,$(LANE_LIB_SS) $(LANE_LIB_FF),$(TOP_DONT_USE)))
