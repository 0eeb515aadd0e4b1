# Spare-cell ECO on release 1.2's routed database (release 1.3)
# Included by the root Makefile after eco/eco.mk. The function is release
# 1.2's, so the patched copy and its synthesis serve as they are.

SPARE_DIR ?= build/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_VIEWS_DIR := $(SPARE_DIR)/views
SPARE_START := $(ECO_FLOW_DIR)/5_3_eco.odb
SPARE_SCRIPTS := eco/spare_procs.tcl flow/eco.tcl $(BACKEND_FILES)

.PHONY: spare spare-layout spare-views spare-own-checks spare-own-checks-fail spare-signoff spare-handoff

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

# Clock wires that the route left in place, as they stood
$(SPARE_DIR)/hold.hash: eco/spare_hold.tcl $(SPARE_SCRIPTS) $(SPARE_FLOW_DIR)/5_3_spare_route.odb $(SPARE_START)

$(SPARE_FLOW_DIR)/5_3_spare_hold.odb: $(SPARE_DIR)/hold.hash
	FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_START=$(SPARE_START) $(OPENROAD) eco/spare_hold.tcl 2>&1 \
	    | tee $(SPARE_FLOW_DIR)/5_3_spare_hold.log

# Second repair round, in a session of its own
# The hold moves no shape, so the route's parasitics still serve.
$(SPARE_DIR)/repair.hash: eco/spare_repair.tcl $(SPARE_SCRIPTS) \
    $(SPARE_FLOW_DIR)/5_3_spare_hold.odb $(SPARE_FLOW_DIR)/5_3_spare_route.spef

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

# Hand-off of the spares
# Each cluster's nearest clock leaves and the cluster map, from release
# 1.3's build, for the integration notes.
spare-handoff: spare-views
	@mkdir -p $(SPARE_DIR)/handoff
	LEAVES_DB=$(SPARE_FLOW_DIR)/6_final.odb LEAVES_SPEF=$(SPARE_FLOW_DIR)/6_final.spef \
	    LEAVES_CHAINS=$(SPARE_FLOW_DIR)/scan_chains.txt LEAVES_OUTPUT=$(SPARE_DIR)/handoff/spare_leaves.rst \
	    openroad -no_init -exit -threads 2 scripts/spare_leaves.tcl > $(SPARE_DIR)/handoff/spare_leaves.log 2>&1 \
	    || { tail -n 5 $(SPARE_DIR)/handoff/spare_leaves.log; exit 1; }
	cp $(SPARE_DIR)/handoff/spare_leaves.rst doc/spare_leaves.rst
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(SPARE_FLOW_DIR)/6_final.odb PICTURE_PNG=doc/spare_clusters.png \
	    PICTURE_HIGHLIGHT='spare_*' openroad -no_init -exit -threads 2 scripts/layout_picture.tcl \
	    > $(SPARE_DIR)/handoff/picture.log 2>&1 || { tail -n 5 $(SPARE_DIR)/handoff/picture.log; exit 1; }

# Clock rule on each release
# Releases 1.1 and 1.2 are measured for the record, 1.2 against 1.1's list
# and 1.3 against 1.2's, so the reports show which breaks each route made
# and mended. Only release 1.3 is held to the bar, release 1.1's count.
SPACING_DIR := build/clock-spacing
SPACING_RELEASES := 1.1:$(FLOW_DIR) 1.2:$(ECO_FLOW_DIR) 1.3:$(SPARE_FLOW_DIR)

.PHONY: clock-spacing-releases

clock-spacing-releases: views eco-views spare-views
	@mkdir -p $(SPACING_DIR)
	@status=0; reference=; bar=; \
	for entry in $(SPACING_RELEASES); do \
	    release=$${entry%%:*}; database=$${entry#*:}/6_final.odb; report=$(SPACING_DIR)/release_$$release.rpt; \
	    rm -f $$report; \
	    CHECK_DB=$$database CHECK_REPORT=$$report CHECK_BREAKS=$(SPACING_DIR)/release_$$release.breaks \
	        CHECK_REFERENCE=$$reference CHECK_MAX_BREAKS=$${bar:-1000000} $(CHECKS_OPENROAD) scripts/check_clock_spacing.tcl \
	        > $(SPACING_DIR)/release_$$release.log 2>&1; \
	    verdict=$$(tail -n 1 $$report 2>/dev/null); \
	    count=$$(sed -n 's/^breaks: \([0-9]*\).*/\1/p' $$report 2>/dev/null); \
	    echo "release $$release: $${count:-no count} breaks, $${verdict:-no report}"; \
	    if [ -z "$$count" ] || { [ "$$verdict" != PASS ] && [ "$$verdict" != FAIL ]; }; then status=1; fi; \
	    if [ $$release = 1.3 ] && [ "$$verdict" != PASS ]; then status=1; fi; \
	    if [ $$release = 1.1 ]; then bar=$$count; fi; \
	    reference=$(SPACING_DIR)/release_$$release.breaks; \
	done; \
	exit $$status
