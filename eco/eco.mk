# Key invert ECO on release 1.1's routed database
# Included by the root Makefile. Release 1.1's RTL, testbench, model and flow
# stay as they are; the ECO's changes to them are the patches in eco/, which
# are applied to a copy.

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.v)))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.v model/*.py)) tb/keyer_tb.sv

.PHONY: eco-source eco-synth

$(ECO_DIR)/%.hash: FORCE
	$(content_stamp)

# Patched copy
# The test cases are written again by the patched model.
$(ECO_DIR)/source.hash: $(ECO_ORIGINALS) $(ECO_PATCHES)

eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	cp -r rtl model $(ECO_SOURCE)/
	cp tb/keyer_tb.sv $(ECO_SOURCE)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 $(ECO_SOURCE)/model/make_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_DIR)/cases.log
	touch $@

$(ECO_RTL): $(ECO_SOURCE)/patched ;

# Patched synthesis, the reference for equivalence
eco-synth: $(ECO_SOURCE)/patched
	$(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) RTL="$(ECO_RTL)" $(ECO_FLOW_DIR)/1_synth.odb

# Layout ECO
# The start is release 1.1's database before fill, with its parasitics and
# chain list, so make builds release 1.1 first.
$(FLOW_DIR)/5_3_eco.spef: $(FLOW_DIR)/5_3_eco.odb ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/3_1_global_place.odb ;

$(ECO_DIR)/layout.hash: eco/key_invert.tcl flow/eco.tcl $(BACKEND_FILES) \
    $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.spef $(FLOW_DIR)/scan_chains.txt

$(ECO_FLOW_DIR)/5_3_eco.odb: $(ECO_DIR)/layout.hash
	@mkdir -p $(@D)
	FLOW_DIR=$(FLOW_DIR) ECO_FLOW_DIR=$(ECO_FLOW_DIR) timeout 3h $(OPENROAD) eco/key_invert.tcl 2>&1 \
	    | tee $(ECO_FLOW_DIR)/5_3_eco.log

# Fill, GDS and views of the ECO
# Release 1.1's finishing stages run on the ECO's folders. Its database is
# taken as built, so the inner make never looks behind it.
ECO_MAKE := $(MAKE) -o $(ECO_FLOW_DIR)/5_3_eco.odb FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)

.PHONY: eco eco-layout eco-views eco-signoff eco-own-checks eco-own-checks-fail

eco-layout: $(ECO_FLOW_DIR)/5_3_eco.odb

eco-views: eco-layout
	$(ECO_MAKE) views

eco: eco-synth eco-views

# Own checks on the ECO's build
ECO_CHECKS := FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_CHECK_DIR=$(ECO_DIR)/views-check \
    CHECKS_DIR=$(ECO_DIR)/checks CHECKS_RTL="$(ECO_RTL)" CHECKS_TB=$(ECO_SOURCE)/tb/keyer_tb.sv \
    CHECKS_CASES=$(ECO_SOURCE)/tests/cases SIGNOFF_OUT=build/signoff/keyer_invert

eco-own-checks: eco-source
	$(MAKE) -k $(ECO_CHECKS) own-checks

eco-own-checks-fail: eco-source
	$(MAKE) -k $(ECO_CHECKS) own-checks-fail

# Sign-off of the ECO, then its own checks
eco-signoff: eco
	status=0; \
	signoff run signoff/keyer_invert.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	$(MAKE) -k eco-own-checks-fail || status=1; \
	exit $$status
