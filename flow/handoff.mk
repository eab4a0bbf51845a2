HANDOFF := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/$(LANE)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_MODES := func shift

handoff_copy = mkdir -p $(@D) && cp $< $@

# The top's layout and views are only made on the routed lane's views, which top.mk picks when the
# Makefile is read. Without them the top would be laid out again on the early lane views.
ifneq ($(filter handoff handoff-top,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(LANE_VIEWS_DIR)/$(LANE)_fast.lib),)
$(error the top's hand-off needs the routed lane views in $(LANE_VIEWS_DIR), from make lane-views)
endif
endif

# LANE
LANE_SPEFS := $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS_DIR)/$(LANE)_$(corner).spef)
HANDOFF_LANE_VIEWS := $(addprefix $(HANDOFF_LANE)/,$(notdir $(LANE_ROUTED_VIEWS) $(LANE_SPEFS)))
HANDOFF_LANE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LANE)/$(LANE)_$(mode).sdc)
HANDOFF_LANE_FILES := $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE_SDC) $(addprefix $(HANDOFF_LANE)/$(LANE).,gds v odb)

$(LANE_SPEFS): %.spef: %.lib ;

$(HANDOFF_LANE_VIEWS): $(HANDOFF_LANE)/%: $(LANE_VIEWS_DIR)/%
	$(handoff_copy)

$(HANDOFF_LANE_SDC): $(HANDOFF_LANE)/%: constraints/%
	$(handoff_copy)

$(HANDOFF_LANE)/$(LANE).gds: $(LANE_BUILD)/final.gds
	$(handoff_copy)

$(HANDOFF_LANE)/$(LANE).v: $(LANE_BUILD)/final.v
	$(handoff_copy)

$(HANDOFF_LANE)/$(LANE).odb: $(LANE_BUILD)/final.odb
	$(handoff_copy)

# TOP
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/,$(notdir $(TOP_ROUTED_VIEWS) $(TOP_SPEFS)))
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(TOP)_$(mode).sdc)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SDC) $(addprefix $(HANDOFF_TOP)/$(TOP).,gds v)

$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/%: $(TOP_VIEWS_DIR)/%
	$(handoff_copy)

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/%: constraints/%
	$(handoff_copy)

$(HANDOFF_TOP)/$(TOP).gds: $(TOP_BUILD)/final.gds
	$(handoff_copy)

# The ECO stage writes the final netlist beside its database.
$(HANDOFF_TOP)/$(TOP).v: $(TOP_BUILD)/eco.odb
	mkdir -p $(@D) && cp $(TOP_BUILD)/final.v $@

.PHONY: handoff handoff-lane handoff-top
handoff-lane: $(HANDOFF_LANE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff: handoff-lane handoff-top
