# keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 4000000000 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16 -std=c11

# Each run is one model with some constants replaced: name, model, sed script.
MODEL_RUNS := messages_p2 messages_p3 lane_depth4 lane_depth8
messages_p2_SOURCE := vrf_chain_messages.m
messages_p2_SED :=
messages_p3_SOURCE := vrf_chain_messages.m
messages_p3_SED := -e 's/^  PROGRAM: 2;/  PROGRAM: 3;/' -e 's/^  LANE_ELEMS: 2;/  LANE_ELEMS: 1;/' \
  -e 's/^  DRAW_ALU: true;/  DRAW_ALU: false;/' -e 's/^  SHORT_STORE: true;/  SHORT_STORE: false;/' \
  -e 's/^  FMA_TWO_SOURCES: true;/  FMA_TWO_SOURCES: false;/' -e 's/^  SHORT_FMA: true;/  SHORT_FMA: false;/'
lane_depth4_SOURCE := vrf_lane_cycle.m
lane_depth4_SED :=
lane_depth8_SOURCE := vrf_lane_cycle.m
lane_depth8_SED := -e 's/^  COLLECTOR_DEPTH: 4;/  COLLECTOR_DEPTH: 8;/' -e 's/^  RATE_CHECK: false;/  RATE_CHECK: true;/'

.PHONY: model model-depth
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS))) model-depth
	@for run in $(MODEL_RUNS); do \
	  printf '%-12s ' $$run; grep -h 'states, ' $(MODEL_BUILD)/$$run.log || echo 'no result'; \
	done
	@! grep -L 'No error found' $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS))) | grep .

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/vrf_chain_messages.m $(MODEL_DIR)/vrf_lane_cycle.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $($*_SED) $(MODEL_DIR)/$($*_SOURCE) > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run that times out or finds an error leaves its log and fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@

model-depth:
	mkdir -p $(MODEL_BUILD)
	python3 model/collector_depth.py | tee $(MODEL_BUILD)/collector_depth.txt

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
