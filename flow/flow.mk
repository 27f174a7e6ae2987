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

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-route flow-final flow-eco flow-check flow-ci flow-clean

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

# timing and electrical ECO on the routed database of ECO_FROM, in a variant of its own, with the
# parasitics of the final report or those that sign-off extracted (ECO_SPEF_SLOW, ECO_SPEF_FAST)
ECO_FROM ?= base
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/aec/$(ECO_FROM)
ECO_SPEF_SLOW ?= $(ECO_RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(ECO_RESULTS)/6_final.spef

flow-eco:
	mkdir -p $(FLOW_RESULTS)
	cp $(addprefix $(ECO_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb scan_chains.txt 5_route.sdc) $(FLOW_RESULTS)/
	cp $(ECO_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/eco_in.odb
	cp $(ECO_RESULTS)/5_route.sdc $(FLOW_RESULTS)/eco_in.sdc
	rm -f $(FLOW_RESULTS)/6_*
	# OpenROAD reads its script as it goes, so the round runs a copy that no edit can reach: run
	# r10's second and third rounds read garbage at their last lines, after the script had been
	# edited while they routed, and stopped there
	cp $(AEC_ROOT)/flow/eco.tcl $(FLOW_RESULTS)/eco.tcl
	AEC_ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) AEC_ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_RESULTS)/eco.tcl RUN_LOG_NAME_STEM=eco
	test -f $(FLOW_RESULTS)/6_1_fill.odb.done
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds

flow-check: flow-place
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  openroad -no_init -no_splash -threads 1 -exit -log $(FLOW_LOGS)/check_floorplan.log $(AEC_ROOT)/scripts/check_floorplan.tcl

# placement without setup repair, which takes a quarter of an hour here, and the floorplan check on it
flow-ci:
	$(MAKE) --no-print-directory -f $(AEC_ROOT)/flow/flow.mk flow-check FLOW_VARIANT=ci AEC_PLACE_REPAIR=0

flow-clean:
	rm -rf $(FLOW_BUILD)/results/asap7/aec/$(FLOW_VARIANT) $(FLOW_BUILD)/logs/asap7/aec/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/reports/asap7/aec/$(FLOW_VARIANT) $(FLOW_BUILD)/objects/asap7/aec/$(FLOW_VARIANT)
