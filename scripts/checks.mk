CHECKS_BUILD := $(BUILD)/checks

# Mutants and coverage join the bench run once the testbench passes; 0 leaves them out.
CI_MUTANTS ?= 1
CI_SIGNOFF_0 := lock,design,bench
CI_SIGNOFF_1 := lock,design,bench,coverage,mutants

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-damage check-scan-damage ci ci-bench ci-early-lane ci-early-top ci-tool-list \
	pin-tables check-pin-tables

# PIN TABLES
# The tables are made from the plan (flow/pins/plan.tcl) and the settings of both levels, and the
# committed ones must be exactly what the plan gives.
pin-tables:
	PLATFORM=$(PLATFORM) tclsh scripts/pin_table.tcl doc/pins

check-pin-tables:
	@mkdir -p $(CHECKS_BUILD)/pins
	PLATFORM=$(PLATFORM) tclsh scripts/pin_table.tcl $(CHECKS_BUILD)/pins
	@for level in $(LANE) $(TOP); do \
	  if ! cmp -s doc/pins/$$level.csv $(CHECKS_BUILD)/pins/$$level.csv; then \
	    diff doc/pins/$$level.csv $(CHECKS_BUILD)/pins/$$level.csv | head -10; \
	    echo "FAIL doc/pins/$$level.csv differs from the plan (make pin-tables)"; exit 1; \
	  fi; \
	done; echo "PASS pin tables as the plan gives them"

# FLOORPLAN CHECKS
# The check prints a PASS or FAIL line for each target and exits 1 on any failure.
check-floorplan-lane: $(LANE_BUILD)/placed.odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call pnr,scripts/check_floorplan.tcl,$(CHECKS_BUILD)/floorplan_lane.log,$(LANE_PNR_ENV)); \
	status=$$?; grep -E '^(PASS|FAIL) |passed, ' $(CHECKS_BUILD)/floorplan_lane.log; exit $$status

check-floorplan-top: $(TOP_BUILD)/placed.odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call pnr,scripts/check_floorplan.tcl,$(CHECKS_BUILD)/floorplan_top.log,$(TOP_PNR_ENV)); \
	status=$$?; grep -E '^(PASS|FAIL) |passed, ' $(CHECKS_BUILD)/floorplan_top.log; exit $$status

# The damaged copy must fail each of these checks, and the check must end by itself with status 1.
DAMAGE_FAILS := macro_orientation pipe_pins scan_chains layers_above
DAMAGED_DEF := $(CHECKS_BUILD)/damaged_lane.def
check-floorplan-damage: $(LANE_BUILD)/placed.odb tests/cases/damage_lane_def.tcl
	@mkdir -p $(CHECKS_BUILD)
	tclsh tests/cases/damage_lane_def.tcl $(LANE_BUILD)/placed.def $(DAMAGED_DEF)
	@$(call pnr,scripts/check_floorplan.tcl,$(CHECKS_BUILD)/damaged_lane.log,$(LANE_PNR_ENV) DEF=$(DAMAGED_DEF)); \
	status=$$?; grep -E '^(PASS|FAIL) |passed, ' $(CHECKS_BUILD)/damaged_lane.log; \
	if [ $$status -ne 1 ] || ! grep -q ' passed, [0-9]* failed$$' $(CHECKS_BUILD)/damaged_lane.log; then \
	  echo "the check ended with status $$status on the damaged copy"; exit 1; \
	fi; \
	for name in $(DAMAGE_FAILS); do \
	  grep -q "^FAIL $$name: " $(CHECKS_BUILD)/damaged_lane.log || { echo "the damaged copy passed $$name"; exit 1; }; \
	done; \
	echo "damaged copy failed $(DAMAGE_FAILS) as it should"

# SCAN ORDER CHECK
# A synchronizer pair split across two chains must stop the scan order behind the tree with
# FLW-0036. The top is not placed in CI, so this runs by hand on the top's tree database.
check-scan-damage: $(TOP_BUILD)/cts.odb tests/cases/damage_scan_pairs.tcl
	@mkdir -p $(CHECKS_BUILD)
	@$(call pnr,tests/cases/damage_scan_pairs.tcl,$(CHECKS_BUILD)/damaged_scan.log,$(TOP_PNR_ENV)); \
	status=$$?; grep -E 'FLW-00(3[3-9]|7[67])' $(CHECKS_BUILD)/damaged_scan.log; \
	if [ $$status -eq 0 ] || ! grep -q 'ERROR FLW-0036' $(CHECKS_BUILD)/damaged_scan.log; then \
	  echo "the scan order did not stop on the split pair (status $$status)"; exit 1; \
	fi; \
	echo "split pair stopped the scan order as it should"

# GLITCH REPAIR SIZES
# The size files of the glitch repair (flow/glitch.mk) on a small netlist: one round's sizes go in,
# and a wrong master, a missing instance or a short row stops the repair.
.PHONY: check-glitch-sizes
check-glitch-sizes: scripts/crosstalk.py tests/cases/glitch_sizes.py
	@python3 tests/cases/glitch_sizes.py $(CHECKS_BUILD)/glitch_sizes

# SIGN-OFF STEPS
# Each run gets its own folder, because a run empties the folder that it writes to.
ci-bench:
	signoff run signoff/$(TOP).toml --only $(CI_SIGNOFF_$(CI_MUTANTS)) -j $(THREADS) --out $(CHECKS_BUILD)/signoff_bench

ci-early-lane: $(LANE_BUILD)/placed.odb
	signoff run signoff/$(LANE).toml --early $(LANE_BUILD)/placed.def -j $(THREADS) --out $(CHECKS_BUILD)/signoff_early_lane

# The top is not placed in CI, so its early run takes the synthesized netlist and the lane's views
# at every corner.
ci-early-top: $(TOP_BUILD)/synth.v $(LANE_VIEWS)
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v -j $(THREADS) --out $(CHECKS_BUILD)/signoff_early_top

# CI
# Every step runs even after a failure, and the count decides the exit status.
CI_STEPS := check-pin-tables check-glitch-sizes ci-bench lane-place lane-equiv ci-early-lane ci-early-top check-floorplan-lane check-floorplan-damage

ci:
	@mkdir -p $(CHECKS_BUILD)
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  echo "==== $$step $$verdict in $$(($$(date +%s) - begin)) s"; \
	done; \
	echo "CI took $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Commands that CI needs on the machine.
ci-tool-list:
	@echo $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) signoff tclsh python3 sha256sum
