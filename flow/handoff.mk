HANDOFF := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/$(LANE)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_FLAT := $(HANDOFF)/flat_timing
HANDOFF_MODES := func shift

handoff_copy = mkdir -p $(@D) && cp $< $@

# The top's layout and views are only made on the routed lane's views, which top.mk picks when the
# Makefile is read. Without them the top would be laid out again on the early lane views.
ifneq ($(filter handoff handoff-top handoff-reports check-handoff-sdc,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(LANE_VIEWS_DIR)/$(LANE)_fast.lib),)
$(error the top's hand-off needs the routed lane views in $(LANE_VIEWS_DIR), from make lane-views)
endif
endif

LANE_SPEFS := $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS_DIR)/$(LANE)_$(corner).spef)
$(LANE_SPEFS): %.spef: %.lib ;

# SESSIONS ON EACH LEVEL
# The top reads the lane's abstract and its Liberty views.
HANDOFF_ENV_$(LANE) = $(LANE_PNR_ENV)
HANDOFF_ENV_$(TOP) = $(TOP_VIEWS_ENV) LANE_LIB=$(LANE_VIEWS_DIR)/$(LANE)_slow.lib

# HAND-OFF CONSTRAINTS
# The committed constraints take their port budgets from a procedure of the sign-off command. The
# timer writes them out with every budget resolved on the routed level, and the file is read back
# in a fresh session, which must give the same worst and total slack and the same slack at every
# port (setup at SS, hold at FF).
# $(call handoff_sdc_session,level,views folder,action,sdc,figures,log[,more variables])
handoff_sdc_session = $(call pnr,scripts/handoff_sdc.tcl,$(6),$(HANDOFF_ENV_$(1)) SPEF_SLOW=$(2)/$(1)_slow.spef \
	SPEF_FAST=$(2)/$(1)_fast.spef ACTION=$(3) SDC=$(4) FIGURES=$(5) $(7))

# $(call same_figures,committed figures,hand-off figures,label)
same_figures = grep -E '^(setup|hold) ' $(2); \
	{ cmp -s $(1) $(2) && echo "PASS hand-off constraints $(3): same slack as the committed constraints"; } || \
	{ echo "FAIL hand-off constraints $(3): $$(diff $(1) $(2) | grep -c '^>') figures differ"; diff $(1) $(2) | head -20; false; }

# LEVELS
# Each level's views, its layout files and its constraints of each mode.
# $(call handoff_level,level,build folder,views folder,views,files beside the final database)
define handoff_level
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF)/$(1)/,$(notdir $(4)) $(1).gds $(addprefix $(1).,$(5)) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

$(addprefix $(HANDOFF)/$(1)/,$(notdir $(4))): $(HANDOFF)/$(1)/%: $(3)/%
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	$$(handoff_copy)

$(addprefix $(HANDOFF)/$(1)/$(1).,$(5)): $(HANDOFF)/$(1)/$(1).%: $(2)/final.odb
	mkdir -p $$(@D) && cp $(2)/final.$$* $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(2)/final.odb $(3)/$(1)_slow.spef $(3)/$(1)_fast.spef \
		scripts/handoff_sdc.tcl flow/lib/common.tcl
	mkdir -p $$(@D) $(HANDOFF_CHECKS)/$(1)
	$(call handoff_sdc_session,$(1),$(3),write,$$<,$(HANDOFF_CHECKS)/$(1)/$$*_committed.txt,$(HANDOFF_CHECKS)/$(1)/$$*_write.log,OUTPUT=$$@.new)
	! grep -n -E 'at_mean_arrival|mean_clock_arrival|^ *source ' $$@.new
	$(call handoff_sdc_session,$(1),$(3),read,$$@.new,$(HANDOFF_CHECKS)/$(1)/$$*_handoff.txt,$(HANDOFF_CHECKS)/$(1)/$$*_read.log)
	@$$(call same_figures,$(HANDOFF_CHECKS)/$(1)/$$*_committed.txt,$(HANDOFF_CHECKS)/$(1)/$$*_handoff.txt,$(1) $$*)
	mv $$@.new $$@
endef

$(eval $(call handoff_level,$(LANE),$(LANE_BUILD),$(LANE_VIEWS_DIR),$(LANE_ROUTED_VIEWS) $(LANE_SPEFS),v odb))
$(eval $(call handoff_level,$(TOP),$(TOP_BUILD),$(TOP_VIEWS_DIR),$(TOP_ROUTED_VIEWS) $(TOP_SPEFS),v))

# One pipe input budget of the lane is moved by 100 ps in a copy of its hand-off file, which must
# then read back with other figures than the committed constraints.
.PHONY: check-handoff-sdc check-handoff-sdc-damage
check-handoff-sdc: $(filter %.sdc,$(HANDOFF_FILES_$(LANE)) $(HANDOFF_FILES_$(TOP)))

check-handoff-sdc-damage: $(HANDOFF_LANE)/$(LANE)_func.sdc
	@mkdir -p $(HANDOFF_CHECKS)/damage
	sed -E 's/^set_input_delay 500\.0000 (.* -max .*\[get_ports \{alu_op_ready\}\])$$/set_input_delay 600.0000 \1/' \
		$< > $(HANDOFF_CHECKS)/damage/one_budget.sdc
	diff $< $(HANDOFF_CHECKS)/damage/one_budget.sdc | grep -c '^>' | grep -q '^1$$'
	$(call handoff_sdc_session,$(LANE),$(LANE_VIEWS_DIR),read,$(HANDOFF_CHECKS)/damage/one_budget.sdc,$(HANDOFF_CHECKS)/damage/one_budget.txt,$(HANDOFF_CHECKS)/damage/one_budget.log)
	@if $(call same_figures,$(HANDOFF_CHECKS)/$(LANE)/func_committed.txt,$(HANDOFF_CHECKS)/damage/one_budget.txt,$(LANE) func with one budget moved); \
	then echo "the check passed its damaged input"; exit 1; fi
	@echo "the hand-off constraint check failed on its damaged input"

# FLAT TIMING
# The worst paths through every lane port and the lane budgets by instance and port group, in each
# mode and corner, on the hand-off netlists and parasitics. These are reports: a run fails here only
# when it ends without its verdict, which check-flat-MODE and check-budgets-MODE-CORNER judge.
HANDOFF_FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(mode)_ss $(mode)_ff)
HANDOFF_FLAT_INPUTS := $(HANDOFF_LANE)/$(LANE).v $(HANDOFF_TOP)/$(TOP).v \
	$(foreach level,$(LANE) $(TOP),$(foreach corner,slow fast,$(HANDOFF)/$(level)/$(level)_$(corner).spef)) \
	scripts/flat_load.tcl
handoff_run_mode = $(firstword $(subst _, ,$(1)))
handoff_run_corner = $(lastword $(subst _, ,$(1)))
handoff_spef_corner = $(if $(filter ss,$(1)),slow,fast)
# $(call handoff_flat_env,mode,corner)
handoff_flat_env = PLATFORM=$(PLATFORM) LANE_NETLIST=$(HANDOFF_LANE)/$(LANE).v TOP_NETLIST=$(HANDOFF_TOP)/$(TOP).v \
	LANE_SPEF=$(HANDOFF_LANE)/$(LANE)_$(call handoff_spef_corner,$(2)).spef \
	TOP_SPEF=$(HANDOFF_TOP)/$(TOP)_$(call handoff_spef_corner,$(2)).spef PARASITICS=extracted MODE=$(1) CORNERS=$(2)

$(HANDOFF_FLAT)/paths_%.txt: $(HANDOFF_FLAT_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call pnr,scripts/flat_timing.tcl,$(HANDOFF_FLAT)/paths_$*.log,$(call handoff_flat_env,$(call handoff_run_mode,$*),$(call handoff_run_corner,$*)) \
		REPORT=$(HANDOFF_FLAT)/paths_$*.rpt); \
	grep -q -E '^(PASS|FAIL) flat timing' $(HANDOFF_FLAT)/paths_$*.log || { tail -5 $(HANDOFF_FLAT)/paths_$*.log; exit 1; }
	sed -n '/^lane port group/,$$p' $(HANDOFF_FLAT)/paths_$*.log | grep -v -E '^\[|^wrote ' > $@
	tail -1 $@

$(HANDOFF_FLAT)/ports_%.txt: $(HANDOFF_FLAT_INPUTS) scripts/budgets.tcl constraints/$(LANE)_func.sdc constraints/$(LANE)_shift.sdc
	@mkdir -p $(@D)
	$(call pnr,scripts/budgets.tcl,$(HANDOFF_FLAT)/ports_$*.log,$(call handoff_flat_env,$(call handoff_run_mode,$*),$(call handoff_run_corner,$*)) \
		LANE_SDC=constraints/$(LANE)_$(call handoff_run_mode,$*).sdc REPORT=$(HANDOFF_FLAT)/ports_$*.rpt SUMMARY=$@.new); \
	grep -q -E '^(PASS|FAIL) lane budgets' $@.new || { tail -5 $(HANDOFF_FLAT)/ports_$*.log; exit 1; }
	mv $@.new $@
	tail -1 $@

# VIEWS READ BACK
# The top's abstract and Liberty views as a macro in a one-cell wrapper, against flat timing of the
# hand-off netlists, in the functional mode.
HANDOFF_VIEWS_CHECK := $(HANDOFF_CHECKS)/views

$(HANDOFF_VIEWS_CHECK)/model_%.txt: $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/$(TOP)_slow.lib $(HANDOFF_TOP)/$(TOP)_fast.lib \
		$(HANDOFF_TOP)/$(TOP).v constraints/$(TOP)_func.sdc scripts/views_readback.tcl
	@mkdir -p $(@D)
	$(call pnr,scripts/views_readback.tcl,$(HANDOFF_VIEWS_CHECK)/model_$*.log,PLATFORM=$(PLATFORM) VIEW=model CORNER=$* \
		LEF=$(HANDOFF_TOP)/$(TOP).lef TOP_NETLIST=$(HANDOFF_TOP)/$(TOP).v FIGURES=$@)
	grep '^read back' $(HANDOFF_VIEWS_CHECK)/model_$*.log

# The flat session sets its own constraints, so it is given an empty file in place of the committed ones.
$(HANDOFF_VIEWS_CHECK)/flat_%.txt: $(HANDOFF_VIEWS_CHECK)/model_%.txt $(HANDOFF_FLAT_INPUTS) scripts/views_readback.tcl
	$(call pnr,scripts/views_readback.tcl,$(HANDOFF_VIEWS_CHECK)/flat_$*.log,$(call handoff_flat_env,func,$*) VIEW=flat CORNER=$* \
		SDC=/dev/null MODEL_FIGURES=$< FIGURES=$@)

$(HANDOFF)/liberty_vs_flat.rst: $(foreach view,model flat,$(foreach corner,ss ff,$(HANDOFF_VIEWS_CHECK)/$(view)_$(corner).txt)) \
		scripts/views_table.py
	python3 scripts/views_table.py --model-ss $(HANDOFF_VIEWS_CHECK)/model_ss.txt --flat-ss $(HANDOFF_VIEWS_CHECK)/flat_ss.txt \
		--model-ff $(HANDOFF_VIEWS_CHECK)/model_ff.txt --flat-ff $(HANDOFF_VIEWS_CHECK)/flat_ff.txt \
		--source "Hand-off of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with changes in the working tree')." \
		--output $@

HANDOFF_REPORTS := $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/paths_$(run).txt $(HANDOFF_FLAT)/ports_$(run).txt) \
	$(HANDOFF)/liberty_vs_flat.rst

.PHONY: handoff handoff-lane handoff-top handoff-reports
handoff-lane: $(HANDOFF_FILES_$(LANE))
handoff-top: $(HANDOFF_FILES_$(TOP))
handoff-reports: $(HANDOFF_REPORTS)
handoff: handoff-lane handoff-top handoff-reports
