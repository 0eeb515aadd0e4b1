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

# Layout picture for the run records
picture-%: $(FLOW_DIR)/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$(FLOW_DIR)/$*.png openroad -no_init -exit scripts/layout_picture.tcl
