# Own sign-off checks, included by the root Makefile

# CHECKS_DIR, CHECKS_RTL, CHECKS_TB, CHECKS_CASES and SIGNOFF_OUT point the
# checks at another build of the block, such as the ECO's.
CHECKS_DIR ?= build/checks
CHECKS_RTL ?= $(sort $(wildcard rtl/*.v))
CHECKS_TB ?= tb/keyer_tb.sv
CHECKS_CASES ?= tests/cases
SIGNOFF_OUT ?= build/signoff/keyer
export CHECKS_DIR CHECKS_TB CHECKS_CASES SIGNOFF_OUT VIEWS_DIR
CHECKS_OPENROAD := openroad -no_init -exit -threads 2
CHECKS_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_FLOW_DIR := $(if $(FLOW_DIR),$(FLOW_DIR),build/flow)
CHECK_NETLIST ?=
CHECK_DB ?= $(CHECKS_FLOW_DIR)/6_final.odb
SCAN_CUT_CHAIN ?= 3

.PHONY: own-checks check-power check-gated check-slvt check-utilization check-reset check-scan check-gating
.PHONY: own-checks-fail check-power-fails check-gated-fails check-slvt-fails check-utilization-fails
.PHONY: check-reset-fails check-scan-fails check-gating-fails

own-checks: check-power check-gated check-slvt check-utilization check-reset check-scan check-gating check-views

# Each report ends in PASS or FAIL, and a report that is missing or cut short fails.
define checks_verdict
@test "$$(tail -n 1 $(1) 2>/dev/null)" = PASS || { echo "$(1): no PASS"; exit 1; }
endef

# Power ratios at SS, from the bench's three power runs on the netlist
check-power:
	@mkdir -p $(CHECKS_DIR)
	FLOW_DIR=$(CHECKS_FLOW_DIR) CHECK_NETLIST=$(CHECK_NETLIST) scripts/check_power.sh
	$(call checks_verdict,$(CHECKS_DIR)/power.rpt)

# Gated-flop share and SLVT share of the netlist
check-gated:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/gated_flops.rpt
	FLOW_DIR=$(CHECKS_FLOW_DIR) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_REPORT=$(CHECKS_DIR)/gated_flops.rpt \
	    $(CHECKS_OPENROAD) scripts/check_gated_flops.tcl \
	    > $(CHECKS_DIR)/gated_flops.log 2>&1; cat $(CHECKS_DIR)/gated_flops.rpt
	$(call checks_verdict,$(CHECKS_DIR)/gated_flops.rpt)

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/slvt_share.rpt
	FLOW_DIR=$(CHECKS_FLOW_DIR) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_REPORT=$(CHECKS_DIR)/slvt_share.rpt \
	    $(CHECKS_OPENROAD) scripts/check_slvt_share.tcl \
	    > $(CHECKS_DIR)/slvt_share.log 2>&1; cat $(CHECKS_DIR)/slvt_share.rpt
	$(call checks_verdict,$(CHECKS_DIR)/slvt_share.rpt)

# Utilization and the M7 reservation on the routed database
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/utilization.rpt
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_DIR)/utilization.rpt $(CHECKS_OPENROAD) scripts/check_utilization.tcl \
	    > $(CHECKS_DIR)/utilization.log 2>&1; \
	    cat $(CHECKS_DIR)/utilization.rpt
	$(call checks_verdict,$(CHECKS_DIR)/utilization.rpt)

# Four-state reset simulation of the RTL
# $(1) is the RTL and $(2) the name of the run.
define checks_reset_sim
@mkdir -p $(CHECKS_DIR)/$(2)
rm -f $(CHECKS_DIR)/$(2).rpt
tclsh scripts/cell_models.tcl $(CHECKS_DIR)/$(2)/cells.v $(1)
scripts/fakeram_model.sh $(CHECKS_DIR)/$(2)/fakeram7_2048x39.v
iverilog -g2012 -o $(CHECKS_DIR)/$(2)/reset.vvp -s reset_check_tb scripts/reset_check_tb.v $(1) \
    $(CHECKS_DIR)/$(2)/cells.v $(CHECKS_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECKS_DIR)/$(2)/fakeram7_2048x39.v \
    > $(CHECKS_DIR)/$(2)/compile.log 2>&1 || { cat $(CHECKS_DIR)/$(2)/compile.log; exit 1; }
vvp -n $(CHECKS_DIR)/$(2)/reset.vvp +report=$(CHECKS_DIR)/$(2).rpt > $(CHECKS_DIR)/$(2)/sim.log 2>&1; \
    cat $(CHECKS_DIR)/$(2).rpt
endef

check-reset:
	$(call checks_reset_sim,$(CHECKS_RTL),reset)
	$(call checks_verdict,$(CHECKS_DIR)/reset.rpt)

# Scan shift simulation through every chain
check-scan:
	FLOW_DIR=$(CHECKS_FLOW_DIR) CHECK_NETLIST=$(CHECK_NETLIST) scripts/check_scan.sh
	$(call checks_verdict,$(CHECKS_DIR)/scan_shift.rpt)

# Clock-gate and memory-enable rules on the RTL, over every test case
check-gating:
	scripts/check_gating.sh gating $(patsubst %/,%,$(dir $(firstword $(CHECKS_RTL))))
	$(call checks_verdict,$(CHECKS_DIR)/gating.rpt)

# Bad inputs
# Each check must fail on its bad input, for the reason named.
define checks_expect_failure
@if $(1) > $(CHECKS_DIR)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
@grep -q '$(3)' $(CHECKS_DIR)/$(2).log || { echo "$(2): failed, but not with '$(3)'"; cat $(CHECKS_DIR)/$(2).log; exit 1; }
@echo "$(2): failed as expected"
endef

own-checks-fail: check-power-fails check-gated-fails check-slvt-fails check-utilization-fails check-reset-fails check-scan-fails \
    check-gating-fails test-abstract-check check-views-fails

check-power-fails:
	@mkdir -p $(CHECKS_DIR)
	$(call checks_expect_failure,tclsh scripts/check_power.tcl $(CHECKS_DIR)/power_fails.rpt - tests/cases/power_busy_idle.fig,power_fails,idle is 36.2% of full load)
	$(call checks_expect_failure,tclsh scripts/check_power.tcl $(CHECKS_DIR)/power_ceiling_fails.rpt - tests/cases/power_heavy_full.fig,power_ceiling_fails,full load is 10.163 mW)

check-gated-fails:
	@mkdir -p $(CHECKS_DIR)
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/gated_fails.rpt CHECK_NETLIST=tests/cases/ungated_slvt_netlist.v \
	    $(CHECKS_OPENROAD) scripts/check_gated_flops.tcl,gated_fails,20.0% of flops gated)

check-slvt-fails:
	@mkdir -p $(CHECKS_DIR)
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/slvt_fails.rpt CHECK_NETLIST=tests/cases/ungated_slvt_netlist.v \
	    $(CHECKS_OPENROAD) scripts/check_slvt_share.tcl,slvt_fails,46.7% of cells are SLVT)

check-utilization-fails:
	@mkdir -p $(CHECKS_DIR)
	CASE_DB=$(CHECK_DB) CASE_OUTPUT=$(CHECKS_DIR)/m7_reserved_wire.odb $(CHECKS_OPENROAD) tests/cases/m7_reserved_wire.tcl \
	    > $(CHECKS_DIR)/m7_reserved_wire_build.log 2>&1
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/utilization_fails.rpt CHECK_DB=$(CHECKS_DIR)/m7_reserved_wire.odb \
	    $(CHECKS_OPENROAD) scripts/check_utilization.tcl,utilization_fails,in a band: via of vin_valid)

check-reset-fails:
	$(call checks_reset_sim,$(filter-out %/reset_sync.v,$(CHECKS_RTL)) tests/cases/reset_sync_stuck.v,reset_fails)
	@test "$$(tail -n 1 $(CHECKS_DIR)/reset_fails.rpt)" = FAIL || { echo "reset_fails: the check passed a bad input"; exit 1; }
	@grep -q 'unknown control output' $(CHECKS_DIR)/reset_fails.rpt || { echo "reset_fails: failed for another reason"; exit 1; }
	@echo "reset_fails: failed as expected"

check-scan-fails:
	$(call checks_expect_failure,FLOW_DIR=$(CHECKS_FLOW_DIR) CHECK_NETLIST=$(CHECK_NETLIST) scripts/check_scan.sh --cut $(SCAN_CUT_CHAIN),scan_fails,failure: 1 chains broken)

GATING_BAD_RTL := $(CHECKS_DIR)/gating_fails_rtl

check-gating-fails:
	@rm -rf $(GATING_BAD_RTL) && mkdir -p $(GATING_BAD_RTL)
	cp $(CHECKS_RTL) $(GATING_BAD_RTL)/
	sed -i -f tests/cases/gating_keyer_enable_stuck.sed $(GATING_BAD_RTL)/line_control.v
	@! cmp -s $(filter %/line_control.v,$(CHECKS_RTL)) $(GATING_BAD_RTL)/line_control.v || { echo "gating_fails: the sed script changed nothing"; exit 1; }
	$(call checks_expect_failure,scripts/check_gating.sh gating_fails $(GATING_BAD_RTL),gating_fails,violations of keyer_clock)

# Spare cells on the layout
# The reach of the clusters and the spare flops' ties hold only on a build
# with spares, such as release 1.3's. Release 1.2's database holds none.
SPARE_BASE_DB ?= build/eco/flow/5_3_eco.odb

.PHONY: spare-checks spare-checks-fail check-spare-distance check-spare-distance-fails check-scan-spare-fails
.PHONY: check-spare-ties check-spare-ties-fails
.PHONY: check-clock-spacing check-clock-spacing-fails

spare-checks: check-spare-distance check-spare-ties check-clock-spacing

spare-checks-fail: check-spare-distance-fails check-spare-ties-fails check-scan-spare-fails check-clock-spacing-fails

check-spare-distance:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/spare_distance.rpt
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_DIR)/spare_distance.rpt $(CHECKS_OPENROAD) scripts/check_spare_distance.tcl \
	    > $(CHECKS_DIR)/spare_distance.log 2>&1; cat $(CHECKS_DIR)/spare_distance.rpt
	$(call checks_verdict,$(CHECKS_DIR)/spare_distance.rpt)

check-spare-distance-fails:
	@mkdir -p $(CHECKS_DIR)
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/spare_none_fails.rpt CHECK_DB=$(SPARE_BASE_DB) \
	    $(CHECKS_OPENROAD) scripts/check_spare_distance.tcl,spare_none_fails,holds no spare cells)
	CASE_DB=$(CHECK_DB) CASE_OUTPUT=$(CHECKS_DIR)/spare_cluster_missing.odb $(CHECKS_OPENROAD) tests/cases/spare_cluster_missing.tcl \
	    > $(CHECKS_DIR)/spare_cluster_missing_build.log 2>&1
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/spare_missing_fails.rpt CHECK_DB=$(CHECKS_DIR)/spare_cluster_missing.odb \
	    $(CHECKS_OPENROAD) scripts/check_spare_distance.tcl,spare_missing_fails,more than 25.0 um from every cluster centre)

# Every spare input on its own cluster's tie net at the integration notes'
# level, every output open, each cluster's mix, names and dont_touch
check-spare-ties:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/spare_ties.rpt
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_DIR)/spare_ties.rpt $(CHECKS_OPENROAD) scripts/check_spare_ties.tcl \
	    > $(CHECKS_DIR)/spare_ties.log 2>&1; head -n 5 $(CHECKS_DIR)/spare_ties.rpt; tail -n 3 $(CHECKS_DIR)/spare_ties.rpt
	$(call checks_verdict,$(CHECKS_DIR)/spare_ties.rpt)

# Three copies of the build, each with one wrong connection: an input on the
# next cluster's tie, an input at the wrong level, and a flop's QN on a tie.
SPARE_TIE_CASES := crossed:'spare_b03_NAND2x1_0/A is on spare_b04_tie_low' \
    level:'spare_b05_NOR2x1_0/A is on spare_b05_tie_low, not on spare_b05_tie_high' \
    output:'spare_m02_SDFHx1_0/QN is not open'

check-spare-ties-fails:
	@mkdir -p $(CHECKS_DIR)
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/spare_ties_none_fails.rpt CHECK_DB=$(SPARE_BASE_DB) \
	    $(CHECKS_OPENROAD) scripts/check_spare_ties.tcl,spare_ties_none_fails,holds no spare cells)
	@set -e; for case in $(SPARE_TIE_CASES); do \
	    edit=$${case%%:*}; expected=$${case#*:}; \
	    CASE_EDIT=$$edit CASE_DB=$(CHECK_DB) CASE_OUTPUT=$(CHECKS_DIR)/spare_tie_$$edit.odb \
	        $(CHECKS_OPENROAD) tests/cases/spare_tie_wrong.tcl > $(CHECKS_DIR)/spare_tie_$${edit}_build.log 2>&1 \
	        || { tail -n 5 $(CHECKS_DIR)/spare_tie_$${edit}_build.log; exit 1; }; \
	    if CHECK_DB=$(CHECKS_DIR)/spare_tie_$$edit.odb CHECK_REPORT=$(CHECKS_DIR)/spare_tie_$${edit}_fails.rpt \
	        $(CHECKS_OPENROAD) scripts/check_spare_ties.tcl > $(CHECKS_DIR)/spare_tie_$${edit}_fails.log 2>&1; then \
	        echo "spare_tie_$${edit}_fails: the check passed a bad input"; exit 1; fi; \
	    grep -q "$$expected" $(CHECKS_DIR)/spare_tie_$${edit}_fails.log \
	        || { echo "spare_tie_$${edit}_fails: failed, but not with '$$expected'"; cat $(CHECKS_DIR)/spare_tie_$${edit}_fails.log; exit 1; }; \
	    echo "spare_tie_$${edit}_fails: failed as expected"; \
	    rm -f $(CHECKS_DIR)/spare_tie_$$edit.odb; \
	done

# A spare flop whose SE is moved onto scan_en must fail the scan check. The
# bad run writes into a folder of its own, so the good run's report stays.
check-scan-spare-fails:
	@mkdir -p $(CHECKS_DIR)
	CASE_DB=$(CHECK_DB) CASE_OUTPUT=$(CHECKS_DIR)/spare_flop_untied.odb $(CHECKS_OPENROAD) tests/cases/spare_flop_untied.tcl \
	    > $(CHECKS_DIR)/spare_flop_untied_build.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/spare_flop_untied_build.log; exit 1; }
	$(call checks_expect_failure,FLOW_DIR=$(CHECKS_FLOW_DIR) CHECKS_DIR=$(CHECKS_DIR)/spare_fails \
	    CHECK_NETLIST=$(CHECKS_DIR)/spare_flop_untied.odb scripts/check_scan.sh,scan_spare_fails,SE is not tied low)

# Clock-rule spacing and width on the final layout
# Release 1.1's whole-block route left 357 breaks (run r14), each at a
# clock wire end that the router wrote without the rule beside a pin, so a
# later release may have no more.
CLOCK_SPACING_MAX_BREAKS ?= 357

check-clock-spacing:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/clock_spacing.rpt
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_DIR)/clock_spacing.rpt CHECK_BREAKS=$(CHECKS_DIR)/clock_spacing.breaks \
	    CHECK_MAX_BREAKS=$(CLOCK_SPACING_MAX_BREAKS) $(CHECKS_OPENROAD) scripts/check_clock_spacing.tcl \
	    > $(CHECKS_DIR)/clock_spacing.log 2>&1; cat $(CHECKS_DIR)/clock_spacing.rpt
	$(call checks_verdict,$(CHECKS_DIR)/clock_spacing.rpt)

# The database as built sets the count and the list that the bad input
# exceeds by its one break, so the check must name that break as new.
check-clock-spacing-fails:
	@mkdir -p $(CHECKS_DIR)
	CASE_DB=$(CHECK_DB) CASE_OUTPUT=$(CHECKS_DIR)/clock_spacing_break.odb $(CHECKS_OPENROAD) tests/cases/clock_spacing_break.tcl \
	    > $(CHECKS_DIR)/clock_spacing_break_build.log 2>&1
	-CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_DIR)/clock_spacing_start.rpt CHECK_BREAKS=$(CHECKS_DIR)/clock_spacing_start.breaks \
	    $(CHECKS_OPENROAD) scripts/check_clock_spacing.tcl > $(CHECKS_DIR)/clock_spacing_start.log 2>&1
	$(call checks_expect_failure,CHECK_REPORT=$(CHECKS_DIR)/clock_spacing_fails.rpt CHECK_DB=$(CHECKS_DIR)/clock_spacing_break.odb \
	    CHECK_REFERENCE=$(CHECKS_DIR)/clock_spacing_start.breaks \
	    CHECK_MAX_BREAKS=$$(sed -n 's/^breaks: \([0-9]*\).*/\1/p' $(CHECKS_DIR)/clock_spacing_start.rpt) \
	    $(CHECKS_OPENROAD) scripts/check_clock_spacing.tcl,clock_spacing_fails,new: M4 [^ ]* clock_spacing_case )

# Hand-off figures
# The tables of doc/integration.rst and the power report are written from a
# build. HANDOFF_RUN and HANDOFF_COMMIT name the run that made that build,
# HANDOFF_BUILD may point at a build kept elsewhere, such as the ECO's, and
# HANDOFF_SIGNOFF at its sign-off run.
HANDOFF_RUN ?= r16
HANDOFF_COMMIT ?= 8ba8dd5
HANDOFF_BUILD ?= build/spare
HANDOFF_SIGNOFF ?= build/signoff/keyer_spare
HANDOFF_WORK ?= build/handoff
HANDOFF_OPENROAD := openroad -no_init -exit -threads 1
HANDOFF_SESSIONS := layout $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))

.PHONY: handoff-figures

handoff-figures: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session).fig)
	$(PYTHON_EXE) scripts/handoff_figures.py --build $(HANDOFF_BUILD) --signoff $(HANDOFF_SIGNOFF) --work $(HANDOFF_WORK) \
	    --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) --tables doc/integration_tables.rst --power doc/power_report.rst

# Each session reads the build afresh, so a figure file never outlives its build.
$(HANDOFF_WORK)/layout.fig: FORCE
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_PART=layout HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff_figures.tcl \
	    > $(@D)/layout.log 2>&1 || { tail -n 5 $(@D)/layout.log; exit 1; }

$(HANDOFF_WORK)/%.fig: FORCE
	@mkdir -p $(@D)
	rm -f $@ $@.sdc
	HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_PART=timing HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) \
	    HANDOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff_figures.tcl \
	    > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }
