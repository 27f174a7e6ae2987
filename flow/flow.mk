FLOW_HOME ?= /opt/orfs/flow
AEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(AEC_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/aec/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/aec/$(FLOW_VARIANT)

# the platform sets DONT_USE_CELLS itself, so only make's command line overrides it
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(AEC_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-route flow-final flow-check flow-ci flow-clean

# ORFS judges by file dates: stages whose inputs are unchanged in content are kept, the first
# changed one and all after it are removed
STAGES = python3 $(AEC_ROOT)/flow/stages.py

flow-synth:
	$(STAGES) restore $(FLOW_RESULTS)
	$(ORFS) synth
	$(STAGES) record $(FLOW_RESULTS)

flow-floorplan: flow-synth
	$(ORFS) floorplan
	$(STAGES) record $(FLOW_RESULTS)

flow-gp: flow-floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(STAGES) record $(FLOW_RESULTS)

flow-place: flow-gp
	$(ORFS) place
	$(STAGES) record $(FLOW_RESULTS)

flow-cts: flow-place
	$(ORFS) cts
	$(STAGES) record $(FLOW_RESULTS)

flow-route: flow-cts
	$(ORFS) route
	$(STAGES) record $(FLOW_RESULTS)

# filled, reported and streamed to GDS with the platform's layer map
flow-final: flow-route
	$(ORFS) finish
	$(STAGES) record $(FLOW_RESULTS)

flow-check: flow-place
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  openroad -no_init -no_splash -threads 1 -exit -log $(FLOW_LOGS)/check_floorplan.log $(AEC_ROOT)/scripts/check_floorplan.tcl

# placement without setup repair, which takes a quarter of an hour here, and the floorplan check on it
flow-ci:
	$(MAKE) --no-print-directory -f $(AEC_ROOT)/flow/flow.mk flow-check FLOW_VARIANT=ci AEC_PLACE_REPAIR=0

flow-clean:
	rm -rf $(FLOW_BUILD)/results/asap7/aec/$(FLOW_VARIANT) $(FLOW_BUILD)/logs/asap7/aec/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/reports/asap7/aec/$(FLOW_VARIANT) $(FLOW_BUILD)/objects/asap7/aec/$(FLOW_VARIANT)
