# Keyer build: ORFS synthesis, then the flow/*.tcl stages through placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.v))
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/keyer/base
STAGE_FILES := flow/setup.tcl flow/settings.tcl constraints/keyer_flow.sdc

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

.PHONY: synth floorplan pdn place ci ci-flow check-placed test-checks ci-spare-checks model-test signoff signoff-1.1 signoff-1.2 signoff-early FORCE

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
place: $(FLOW_DIR)/3_place.odb check-placed

# Synthesis settings
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
settings_synth := $(DONT_USE)

# Content stamps
# A stage reruns when the hash of its inputs or settings changes, never for
# a date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(settings_$*)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi
endef

$(FLOW_DIR)/%.hash: FORCE
	$(content_stamp)

$(FLOW_DIR)/synth.hash: $(RTL) flow/config.mk constraints/keyer_flow.sdc
$(FLOW_DIR)/floorplan.hash: flow/floorplan.tcl $(STAGE_FILES) $(FLOW_DIR)/1_synth.odb
$(FLOW_DIR)/pdn.hash: flow/pdn.tcl $(STAGE_FILES) $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/scan.hash: flow/scan.tcl $(STAGE_FILES) $(FLOW_DIR)/2_2_pdn.odb
$(FLOW_DIR)/global_place.hash: flow/global_place.tcl $(STAGE_FILES) $(FLOW_DIR)/2_3_scan.odb
$(FLOW_DIR)/detail_place.hash: flow/detail_place.tcl $(STAGE_FILES) $(FLOW_DIR)/3_1_global_place.odb

# Synthesis
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.hash
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR))/orfs \
	    VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" clean_synth synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Own stages
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.hash
	FLOW_DIR=$(FLOW_DIR) SYNTH_ODB=$(FLOW_DIR)/1_synth.odb $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_1_floorplan.log

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/pdn.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/2_2_pdn.log

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/scan.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/2_3_scan.log

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/global_place.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/3_1_global_place.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/detail_place.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/3_place.log

# Checks
# Shift mode is held to matching constraints only: OpenSTA passes no clock
# through a clock gate whose SE is held at 1, so its endpoints look open.
define check_flow
FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_ENDPOINTS=$(3) $(OPENROAD) scripts/check_flow.tcl
endef

define check_floorplan
CHECK_SETTINGS=$(2) CHECK_DB=$(1) CHECK_START=$(3) $(OPENROAD) scripts/check_floorplan.tcl
endef

ci-flow: $(FLOW_DIR)/3_1_global_place.odb
	$(call check_flow,$<,constraints/keyer_func.sdc,1) 2>&1 | tee $(FLOW_DIR)/check_func.log
	$(call check_flow,$<,constraints/keyer_shift.sdc,0) 2>&1 | tee $(FLOW_DIR)/check_shift.log
	$(call check_flow,$<,constraints/keyer_flow.sdc,0) 2>&1 | tee $(FLOW_DIR)/check_flow.log
	$(call check_floorplan,$<,flow/settings.tcl,1) 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

check-placed: $(FLOW_DIR)/3_place.odb
	$(call check_flow,$<,constraints/keyer_func.sdc,1) 2>&1 | tee $(FLOW_DIR)/check_placed_func.log
	$(call check_floorplan,$<,flow/settings.tcl,0) 2>&1 | tee $(FLOW_DIR)/check_placed_floorplan.log

# Each check must fail on its bad inputs in tests/cases.
define expect_failure
@if $(1) > $(FLOW_DIR)/tests/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
@grep -q '$(3)' $(FLOW_DIR)/tests/$(2).log || { echo "$(2): failed without '$(3)'"; exit 1; }
@echo "$(2): failed as expected"
endef

test-checks: $(FLOW_DIR)/3_1_global_place.odb
	@mkdir -p $(FLOW_DIR)/tests
	$(call expect_failure,$(call check_flow,$<,tests/cases/unmatched_constraint.sdc,1),unmatched_constraint,not found)
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) tests/cases/open_supply.tcl > $(FLOW_DIR)/tests/open_supply_build.log 2>&1
	$(call expect_failure,$(call check_flow,$(FLOW_DIR)/tests/open_supply.odb,constraints/keyer_func.sdc,1),open_supply,is not on a POWER net)
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) tests/cases/broken_floorplan.tcl > $(FLOW_DIR)/tests/broken_floorplan_build.log 2>&1
	$(call expect_failure,$(call check_floorplan,$(FLOW_DIR)/tests/broken_floorplan.odb,flow/settings.tcl,1),broken_floorplan,FLOORPLAN CHECK FAIL)
	$(call expect_failure,$(call check_floorplan,$<,tests/cases/narrow_channel_settings.tcl,1),narrow_channel_settings,setting channel_width)

# Continuous integration: the model self-tests, function checks, the same on
# the key invert ECO's patched copy, the lock of the spare-cell
# configuration, the flow through global placement with its checks and the
# quick bad-input runs of the clock-rule and spare-reach checks, and the
# early sign-off run on the placed database.
ci: eco-source model-test
	signoff run signoff/keyer.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	signoff run signoff/keyer_invert.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-eco
	signoff run signoff/keyer_spare.toml -j $(THREADS) --only lock,design --out build/signoff-ci-spare
	$(MAKE) ci-flow test-checks ci-spare-checks
	signoff run signoff/keyer.toml -j $(THREADS) --early $(FLOW_DIR)/3_1_global_place.odb --out build/signoff-ci-early

# Clock-rule and spare-reach checks
# The CI build stops before the clock tree, so the clock-rule check runs on
# a small block built from the kit's LEFs, once clean and once with a signal
# wire at the kit's spacing beside the clock. The placed design holds no
# spares, so the reach check must fail on it.
define check_clock_rule
CHECK_DB=$(1) CHECK_REPORT=$(basename $(1)).rpt CHECK_MAX_BREAKS=0 $(OPENROAD) scripts/check_clock_spacing.tcl
endef

ci-spare-checks: $(FLOW_DIR)/3_1_global_place.odb
	@mkdir -p $(FLOW_DIR)/tests
	rm -f $(FLOW_DIR)/tests/clock_rule_clean.rpt
	CASE_MODE=clean CASE_OUTPUT=$(FLOW_DIR)/tests/clock_rule_clean.odb $(OPENROAD) tests/cases/clock_rule_block.tcl \
	    > $(FLOW_DIR)/tests/clock_rule_clean_build.log 2>&1
	$(call check_clock_rule,$(FLOW_DIR)/tests/clock_rule_clean.odb) > $(FLOW_DIR)/tests/clock_rule_clean.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/tests/clock_rule_clean.log; exit 1; }
	@test "$$(tail -n 1 $(FLOW_DIR)/tests/clock_rule_clean.rpt)" = PASS || { echo "clock_rule_clean: no PASS"; exit 1; }
	CASE_MODE=break CASE_OUTPUT=$(FLOW_DIR)/tests/clock_rule_break.odb $(OPENROAD) tests/cases/clock_rule_block.tcl \
	    > $(FLOW_DIR)/tests/clock_rule_break_build.log 2>&1
	$(call expect_failure,$(call check_clock_rule,$(FLOW_DIR)/tests/clock_rule_break.odb),clock_rule_break,breaks of the clock rule.*first: M4 clock data)
	$(call expect_failure,CHECK_DB=$< CHECK_REPORT=$(FLOW_DIR)/tests/spare_none.rpt $(OPENROAD) scripts/check_spare_distance.tcl,spare_none,holds no spare cells)

# Reference model self-tests, release 1.1's and the patched copy's
model-test: eco-source
	python3 model/test_model.py
	python3 $(ECO_SOURCE)/model/test_model.py

# Whole sign-off of the newest release, 1.3. Releases 1.1 and 1.2 are built
# to their views first, since 1.3 starts from 1.2's database and 1.2 from
# 1.1's, then the spare-cell ECO is built on them, the clock rule is
# measured on all three, and release 1.3 is signed off with its own checks
# and their runs on bad inputs. Every part runs even when an earlier one
# fails, and the target fails if any did.
# SIGNOFF_FLAGS=--release runs the sign-off with the release bars.
SIGNOFF_FLAGS ?=

signoff: views eco-views spare
	status=0; \
	$(MAKE) -k clock-spacing-releases || status=1; \
	$(MAKE) spare-signoff || status=1; \
	exit $$status

# Earlier releases signed off again, each with its own checks
signoff-1.1: views
	status=0; \
	signoff run signoff/keyer.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-fail || status=1; \
	exit $$status

signoff-1.2: eco-signoff

signoff-early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/keyer.toml -j $(THREADS) --early $< --out build/signoff-early

FORCE:

include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk
include eco/spare.mk
