LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DB ?= build/flow/results/asap7/aec/base/6_final.odb
LAYOUT_SYNTH_DB ?= $(dir $(LAYOUT_DB))1_synth.odb
LAYOUT_SPEF ?=
LAYOUT_OUT ?= build/layout

.PHONY: check-layout

# Targets that sign-off does not measure, on the routed database. The slow Liberty, extraction
# rules and wire RC are printed by the flow's make, so that they follow flow/config.mk.
check-layout:
	mkdir -p $(LAYOUT_OUT)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
	  WORK_HOME=$(abspath $(LAYOUT_OUT))/orfs print-SLOW_LIB_FILES print-RCX_RULES print-SET_RC_TCL \
	  print-PLATFORM_DIR print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  print-MIN_CLK_ROUTING_LAYER > $(LAYOUT_OUT)/platform.txt
	LAYOUT_DB=$(abspath $(LAYOUT_DB)) LAYOUT_SYNTH_DB=$(abspath $(LAYOUT_SYNTH_DB)) \
	  LAYOUT_SPEF=$(if $(LAYOUT_SPEF),$(abspath $(LAYOUT_SPEF))) LAYOUT_PLATFORM=$(LAYOUT_OUT)/platform.txt \
	  openroad -no_init -no_splash -threads 4 -exit -log $(LAYOUT_OUT)/check_layout.log \
	  $(LAYOUT_ROOT)/scripts/check_layout.tcl
