# ORFS settings for keyer synthesis, which the flow/*.tcl stages follow

export KEYER_ROOT   ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = keyer
export DESIGN_NICKNAME = keyer
export VERILOG_FILES  ?= $(sort $(wildcard $(KEYER_ROOT)/rtl/*.v))
export SDC_FILE        = $(KEYER_ROOT)/constraints/keyer_flow.sdc

# Line memories
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

# Libraries
# LVT comes first because the first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow multipliers at this size, so it is left empty.
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 0
export ABC_CLOCK_PERIOD_IN_PS  = 740
