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
