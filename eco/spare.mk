# Spare-cell ECO on release 1.2's routed database (release 1.3)
# Included by the root Makefile after eco/eco.mk. The function is release
# 1.2's, so the patched copy and its synthesis serve as they are.

SPARE_DIR ?= build/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_VIEWS_DIR := $(SPARE_DIR)/views
SPARE_START := $(ECO_FLOW_DIR)/5_3_eco.odb
SPARE_SCRIPTS := eco/spare_procs.tcl flow/eco.tcl $(BACKEND_FILES)

.PHONY: spare spare-layout spare-views spare-own-checks spare-own-checks-fail spare-signoff

$(SPARE_DIR)/%.hash: FORCE
	$(content_stamp)

$(ECO_FLOW_DIR)/scan_chains.txt $(ECO_FLOW_DIR)/5_3_eco.spef: $(ECO_FLOW_DIR)/5_3_eco.odb ;

# Clusters, placed and tied
$(SPARE_DIR)/place.hash: eco/spare_place.tcl $(BACKEND_FILES) $(SPARE_START)

$(SPARE_FLOW_DIR)/5_3_spare_place.odb: $(SPARE_DIR)/place.hash
	@mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW_DIR) SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) $(OPENROAD) eco/spare_place.tcl 2>&1 \
	    | tee $(SPARE_FLOW_DIR)/5_3_spare_place.log

$(SPARE_FLOW_DIR)/spare_clusters.txt: $(SPARE_FLOW_DIR)/5_3_spare_place.odb ;

# Route with the clock rule kept, then the judge
$(SPARE_DIR)/route.hash: eco/spare_route.tcl $(SPARE_SCRIPTS) $(SPARE_FLOW_DIR)/5_3_spare_place.odb

$(SPARE_FLOW_DIR)/5_3_spare_route.odb: $(SPARE_DIR)/route.hash
	FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) timeout 3h $(OPENROAD) eco/spare_route.tcl 2>&1 \
	    | tee $(SPARE_FLOW_DIR)/5_3_spare_route.log

$(SPARE_FLOW_DIR)/5_3_spare_route.spef: $(SPARE_FLOW_DIR)/5_3_spare_route.odb ;

# Second repair round, in a session of its own
$(SPARE_DIR)/repair.hash: eco/spare_repair.tcl $(SPARE_SCRIPTS) \
    $(SPARE_FLOW_DIR)/5_3_spare_route.odb $(SPARE_FLOW_DIR)/5_3_spare_route.spef

$(SPARE_FLOW_DIR)/5_3_eco.odb: $(SPARE_DIR)/repair.hash
	FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) timeout 3h $(OPENROAD) eco/spare_repair.tcl 2>&1 \
	    | tee $(SPARE_FLOW_DIR)/5_3_eco.log

# The chains are release 1.2's, since no spare joins one.
$(SPARE_FLOW_DIR)/scan_chains.txt: $(ECO_FLOW_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Fill, GDS and views
# Release 1.1's finishing stages run on the spare build's folders, with its
# database taken as built.
SPARE_MAKE := $(MAKE) -o $(SPARE_FLOW_DIR)/5_3_eco.odb FLOW_DIR=$(SPARE_FLOW_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR)

spare-layout: $(SPARE_FLOW_DIR)/5_3_eco.odb $(SPARE_FLOW_DIR)/scan_chains.txt

spare-views: spare-layout
	$(SPARE_MAKE) views

spare: eco-synth spare-views

# Own checks on the spare build
SPARE_CHECKS := FLOW_DIR=$(SPARE_FLOW_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEWS_CHECK_DIR=$(SPARE_DIR)/views-check \
    CHECKS_DIR=$(SPARE_DIR)/checks CHECKS_RTL="$(ECO_RTL)" CHECKS_TB=$(ECO_SOURCE)/tb/keyer_tb.sv \
    CHECKS_CASES=$(ECO_SOURCE)/tests/cases SIGNOFF_OUT=build/signoff/keyer_spare

spare-own-checks: eco-source
	$(MAKE) -k $(SPARE_CHECKS) own-checks spare-checks

spare-own-checks-fail: eco-source
	$(MAKE) -k $(SPARE_CHECKS) own-checks-fail spare-checks-fail

# Sign-off of the spare build, then its own checks
spare-signoff: spare
	status=0; \
	signoff run signoff/keyer_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k spare-own-checks || status=1; \
	$(MAKE) -k spare-own-checks-fail || status=1; \
	exit $$status
