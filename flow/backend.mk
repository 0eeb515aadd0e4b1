# Keyer back end: clock trees to GDS and the hand-off views
# Included by the root Makefile, which gives FLOW_DIR, THREADS, OPENROAD, the
# content-hash rule for $(FLOW_DIR)/%.hash and FORCE.

VIEWS_DIR ?= build/views
PYTHON_EXE ?= python3
ASAP7 := $(FLOW_HOME)/platforms/asap7
BACKEND_FILES := flow/setup.tcl flow/settings.tcl constraints/keyer_flow.sdc
VIEW_CORNERS := SS TT FF

.PHONY: cts groute droute eco finish gds views check-abstract test-abstract-check

cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
droute: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(VIEWS_DIR)/keyer.lef $(VIEWS_DIR)/keyer.sdc $(VIEWS_DIR)/keyer.v $(VIEWS_DIR)/keyer.spef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/keyer_$(corner).lib) $(FLOW_DIR)/6_final.gds

# Content stamps
$(FLOW_DIR)/cts.hash: flow/cts.tcl $(BACKEND_FILES) $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/groute.hash: flow/groute.tcl $(BACKEND_FILES) $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/droute.hash: flow/droute.tcl $(BACKEND_FILES) $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/eco.hash: flow/eco.tcl $(BACKEND_FILES) $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.spef
$(FLOW_DIR)/finish.hash: flow/finish.tcl $(BACKEND_FILES) $(FLOW_DIR)/5_3_eco.odb
$(FLOW_DIR)/gds.hash: flow/backend.mk $(FLOW_DIR)/6_final.def
$(FLOW_DIR)/abstract.hash: flow/abstract.tcl flow/settings.tcl constraints/keyer_func.sdc scripts/check_abstract.py \
    $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
$(FLOW_DIR)/liberty.hash: flow/liberty.tcl constraints/keyer_func.sdc $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef

# Clock trees and timing repair
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/4_cts.log

# Global route
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/groute.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(FLOW_DIR)/5_1_grt.log

# Detailed route
# A route that has not finished in three hours is not converging.
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/droute.hash
	FLOW_DIR=$(FLOW_DIR) timeout 3h $(OPENROAD) flow/droute.tcl 2>&1 | tee $(FLOW_DIR)/5_2_route.log

$(FLOW_DIR)/5_2_route.def $(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.odb ;

# ECO on the routed database
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.hash
	FLOW_DIR=$(FLOW_DIR) timeout 3h $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/5_3_eco.log

# Fill, final database, DEF, netlist and parasitics
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/finish.hash
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/6_final.log

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# GDS
# KLayout reads the technology's LEF paths relative to the DEF, so the
# technology file is written beside it. Cells stay instances of the kit's
# GDS, and the memories have no layout of their own.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt \
	    --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	        $(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(ASAP7)/lef/fakeram7_2048x39.lef \
	    --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram7_2048x39' klayout -zz \
	    -rd design_name=keyer \
	    -rd in_def=$(FLOW_DIR)/6_final.def \
	    -rd in_files="$(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	    -rd seal_file= \
	    -rd layer_map= \
	    -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	    -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/6_final_gds.log

# Abstract and hand-off constraints
# The abstract is checked as it is written, so a faulty one never stays.
$(VIEWS_DIR)/keyer.lef: $(FLOW_DIR)/abstract.hash
	FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(FLOW_DIR)/abstract.log
	$(PYTHON_EXE) scripts/check_abstract.py $@

$(VIEWS_DIR)/keyer.sdc: $(VIEWS_DIR)/keyer.lef ;

# Timing views, one session a corner
$(VIEWS_DIR)/keyer_%.lib: $(FLOW_DIR)/liberty.hash
	FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* $(OPENROAD) flow/liberty.tcl 2>&1 | tee $(FLOW_DIR)/liberty_$*.log

# Netlist and parasitics
$(VIEWS_DIR)/keyer.v: $(FLOW_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/keyer.spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Abstract check
check-abstract: $(VIEWS_DIR)/keyer.lef
	$(PYTHON_EXE) scripts/check_abstract.py $<

test-abstract-check:
	@mkdir -p $(FLOW_DIR)/tests
	$(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_m7_kept.lef
	$(call expect_failure,$(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_m7_covered.lef,abstract_m7_covered,reserved track 0 )
	$(call expect_failure,$(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_m7_open.lef,abstract_m7_open,track 191 )

# Hand-off views at a one-instance top level
# Run after make views. The block is timed first at each corner, because the
# top level takes the clock arrival at the reference registers from it.
VIEWS_CHECK_DIR ?= build/views-check
VIEWS_CHECK_OPENROAD := openroad -no_init -exit -threads 2

define views_check
FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) VIEW_CORNER=$(1) CHECK_SIDE=$(2) $(VIEWS_CHECK_OPENROAD) scripts/check_views.tcl
endef

.PHONY: check-views check-views-fails

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    rm -f $(VIEWS_CHECK_DIR)/block_$$corner.txt $(VIEWS_CHECK_DIR)/views_$$corner.rpt; \
	    echo "views check at $$corner"; \
	    if ! $(call views_check,$$corner,block) > $(VIEWS_CHECK_DIR)/block_$$corner.log 2>&1; then \
	        tail -n 5 $(VIEWS_CHECK_DIR)/block_$$corner.log; status=1; continue; \
	    fi; \
	    $(call views_check,$$corner,top) > $(VIEWS_CHECK_DIR)/top_$$corner.log 2>&1; \
	    if [ -f $(VIEWS_CHECK_DIR)/views_$$corner.rpt ]; then cat $(VIEWS_CHECK_DIR)/views_$$corner.rpt; \
	    else tail -n 5 $(VIEWS_CHECK_DIR)/top_$$corner.log; fi; \
	    test "$$(tail -n 1 $(VIEWS_CHECK_DIR)/views_$$corner.rpt 2>/dev/null)" = PASS || status=1; \
	done; \
	exit $$status

# Bad input: the FF view with the kout_sof clock-to-output arc 20 ps late
# The fidelity comparison must fail on kout_* setup, and the same row must
# pass on the view as written, so the failure comes from the edit alone.
check-views-fails:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/views_fails.rpt $(VIEWS_CHECK_DIR)/views_fails_good.rpt
	awk '/^    pin\(/ {pin = /"kout_sof"/} pin && /cell_(rise|fall)\(/ {arc = 1} \
	    arc && /values\(/ {split($$0, part, "\""); count = split(part[2], value, ","); text = ""; \
	        for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", value[i] + 20); \
	        sub(/"[^"]*"/, "\"" text "\""); arc = 0} \
	    {print}' $(VIEWS_DIR)/keyer_FF.lib > $(VIEWS_CHECK_DIR)/keyer_FF_late_kout_sof.lib
	@! cmp -s $(VIEWS_DIR)/keyer_FF.lib $(VIEWS_CHECK_DIR)/keyer_FF_late_kout_sof.lib || { echo "views_fails: the Liberty is unchanged"; exit 1; }
	$(call views_check,FF,block) > $(VIEWS_CHECK_DIR)/block_FF.log 2>&1
	@CHECK_REPORT=$(VIEWS_CHECK_DIR)/views_fails_good.rpt $(call views_check,FF,top) > $(VIEWS_CHECK_DIR)/views_fails_good.log 2>&1 || true
	@grep -Eq '^kout_\* +out +setup .* pass$$' $(VIEWS_CHECK_DIR)/views_fails_good.rpt || { echo "views_fails: kout_* setup does not pass on the view as written"; cat $(VIEWS_CHECK_DIR)/views_fails_good.log; exit 1; }
	@if CHECK_LIBERTY=$(VIEWS_CHECK_DIR)/keyer_FF_late_kout_sof.lib CHECK_REPORT=$(VIEWS_CHECK_DIR)/views_fails.rpt \
	    $(call views_check,FF,top) > $(VIEWS_CHECK_DIR)/views_fails.log 2>&1; then echo "views_fails: the check passed a bad input"; exit 1; fi
	@grep -Eq '^kout_\* +out +setup .* FAIL$$' $(VIEWS_CHECK_DIR)/views_fails.rpt && grep -q '^failure: fidelity kout_\* out setup at FF' $(VIEWS_CHECK_DIR)/views_fails.rpt || \
	    { echo "views_fails: failed, but not on kout_* setup in the fidelity comparison"; cat $(VIEWS_CHECK_DIR)/views_fails.log; exit 1; }
	@echo "views_fails: kout_* setup passes on the view as written and fails with the late arc"

# Layout picture for the run records
picture-%: $(FLOW_DIR)/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$(FLOW_DIR)/$*.png openroad -no_init -exit scripts/layout_picture.tcl
