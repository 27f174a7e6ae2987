# make handoff VIEWS_RUN_NAME=r3 writes the views of the routed database in VIEWS_RESULTS, with
# the parasitics and timing that sign-off left in VIEWS_SIGNOFF for that database

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_RESULTS ?= build/flow/results/asap7/aec/base
VIEWS_SIGNOFF ?= build/signoff/aec
VIEWS_RUN_NAME ?= unnamed
VIEWS_OUT ?= build/handoff
VIEWS_PENDING ?= $(VIEWS_ROOT)/signoff/handoff_pending

VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS = $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST = $(VIEWS_RESULTS)/6_final.v
VIEWS_CHAINS = $(VIEWS_RESULTS)/scan_chains.txt
VIEWS_SPEF_ss = $(VIEWS_SIGNOFF)/parasitics/SS.spef
VIEWS_SPEF_ff = $(VIEWS_SIGNOFF)/parasitics/FF.spef
VIEWS_SDC_func = $(VIEWS_ROOT)/constraints/func.sdc $(VIEWS_ROOT)/constraints/groups.sdc
VIEWS_SDC_shift = $(VIEWS_ROOT)/constraints/shift.sdc
VIEWS_STA = $(VIEWS_SIGNOFF)/timing/$(1)/$(2)/sta.tsv
VIEWS_INPUTS = $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_CHAINS) $(VIEWS_SPEF_ss) $(VIEWS_SPEF_ff) \
	$(VIEWS_SIGNOFF)/report.json $(VIEWS_SDC_func) $(VIEWS_SDC_shift) $(VIEWS_PENDING) \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call VIEWS_STA,$(mode),$(corner))))

VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_TABLES = $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_LOGS)/original_$(mode)_$(corner).tsv))
VIEWS_CHECKS = $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_LOGS)/standalone_$(mode)_$(corner).tsv))
VIEWS_MODELS = $(VIEWS_LOGS)/aec_ss_written.lib $(VIEWS_LOGS)/aec_ff_written.lib
VIEWS_OPENROAD = VIEWS_PLATFORM=$(abspath $(VIEWS_LOGS))/platform.txt VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	openroad -no_init -no_splash -exit

.PHONY: handoff views-tables views-checks views-models

handoff:
	@test -n "$$FLOW_HOME" || { echo "FAIL FLOW_HOME is not set: it must name the flow folder of OpenROAD-flow-scripts"; exit 1; }
	@for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "FAIL hand-off input $$input is missing or empty"; exit 1; }; \
	done
	@for input in $(VIEWS_ODB) $(VIEWS_GDS); do \
	  sum=$$(sha256sum $$input | cut -d ' ' -f 1); \
	  grep -q "\"$$sum\"" $(VIEWS_SIGNOFF)/report.json \
	    || { echo "FAIL $$input is not the file that $(VIEWS_SIGNOFF)/report.json judged"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_LOGS)
	$(MAKE) --no-print-directory -C $$FLOW_HOME DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
	  WORK_HOME=$(abspath $(VIEWS_LOGS))/orfs print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
	  print-TECH_LEF > $(VIEWS_LOGS)/platform.txt
	mkdir -p $(VIEWS_LOGS)/liberty
	tclsh $(VIEWS_ROOT)/scripts/handoff_libraries.tcl $(VIEWS_LOGS)/platform.txt $(VIEWS_LOGS)/liberty

# layout, netlist and parasitics as they are
	cp $(VIEWS_GDS) $(VIEWS_OUT)/aec.gds
	cp $(VIEWS_NETLIST) $(VIEWS_OUT)/aec.v
	cp $(VIEWS_CHAINS) $(VIEWS_OUT)/aec_scan_chains.txt
	cp $(VIEWS_SPEF_ss) $(VIEWS_OUT)/aec_ss.spef
	cp $(VIEWS_SPEF_ff) $(VIEWS_OUT)/aec_ff.spef

# abstract
	VIEWS_VIEW=lef VIEWS_OUT=$(abspath $(VIEWS_OUT)) $(VIEWS_OPENROAD) -threads 1 $(VIEWS_ROOT)/scripts/write_views.tcl \
	  > $(VIEWS_LOGS)/lef.log 2>&1 || { tail -n 3 $(VIEWS_LOGS)/lef.log; echo "FAIL abstract LEF, see $(VIEWS_LOGS)/lef.log"; exit 1; }
	VIEWS_LEF=$(abspath $(VIEWS_OUT))/aec.lef $(VIEWS_OPENROAD) -threads 1 $(VIEWS_ROOT)/scripts/handoff_check_lef.tcl \
	  > $(VIEWS_LOGS)/check_lef.log 2>&1; code=$$?; cat $(VIEWS_LOGS)/check_lef.log; test $$code = 0

# port slacks of the routed block with the committed SDC, which the standalone SDC must repeat
	$(MAKE) --no-print-directory -j2 views-tables
	tclsh $(VIEWS_ROOT)/scripts/handoff_sdc.tcl func $(VIEWS_OUT)/aec_func.sdc $(VIEWS_RUN_NAME) \
	  ss=$(VIEWS_LOGS)/original_func_ss.tsv ff=$(VIEWS_LOGS)/original_func_ff.tsv $(VIEWS_SDC_func)
	tclsh $(VIEWS_ROOT)/scripts/handoff_sdc.tcl shift $(VIEWS_OUT)/aec_shift.sdc $(VIEWS_RUN_NAME) \
	  ss=$(VIEWS_LOGS)/original_shift_ss.tsv ff=$(VIEWS_LOGS)/original_shift_ff.tsv $(VIEWS_SDC_shift)
	$(MAKE) --no-print-directory -j2 views-checks

# timing models, shifted to the block's port slacks and checked against them
	$(MAKE) --no-print-directory -j2 views-models
	@for corner in ss ff; do \
	  run="VIEWS_CORNER=$$corner VIEWS_PLATFORM=$(abspath $(VIEWS_LOGS))/platform.txt VIEWS_LEF=$(abspath $(VIEWS_OUT))/aec.lef \
	    VIEWS_SDC=$(abspath $(VIEWS_OUT))/aec_func.sdc VIEWS_REFERENCE=$(abspath $(VIEWS_LOGS))/standalone_func_$$corner.tsv \
	    VIEWS_MODEL=$(abspath $(VIEWS_LOGS))/aec_$${corner}_written.lib VIEWS_WORK=$(abspath $(VIEWS_LOGS))"; \
	  env $$run VIEWS_LIBERTY=$(abspath $(VIEWS_OUT))/aec_$$corner.lib \
	    openroad -no_init -no_splash -threads 1 -exit $(VIEWS_ROOT)/scripts/handoff_liberty.tcl \
	    > $(VIEWS_LOGS)/liberty_$$corner.log 2>&1 \
	    || { tail -n 3 $(VIEWS_LOGS)/liberty_$$corner.log; echo "FAIL aec_$$corner.lib, see $(VIEWS_LOGS)/liberty_$$corner.log"; exit 1; }; \
	  sed -n '/^group/,$$p' $(VIEWS_LOGS)/liberty_$$corner.log; \
	  env $$run VIEWS_LIBERTY=$(abspath $(VIEWS_OUT))/aec_$$corner.lib VIEWS_PENDING=$(abspath $(VIEWS_PENDING)) \
	    openroad -no_init -no_splash -threads 1 -exit $(VIEWS_ROOT)/scripts/check_liberty.tcl \
	    > $(VIEWS_LOGS)/check_$$corner.log 2>&1; code=$$?; \
	  grep -E '^(OPEN|FAIL|PASS|note|group)|^[a-z_]+ +(input|output) ' $(VIEWS_LOGS)/check_$$corner.log; \
	  test $$code = 0 || exit 1; \
	done

	@for view in aec.gds aec.v aec_scan_chains.txt aec.lef aec_ss.spef aec_ff.spef aec_func.sdc aec_shift.sdc aec_ss.lib aec_ff.lib; do \
	  test -s $(VIEWS_OUT)/$$view || { echo "FAIL $(VIEWS_OUT)/$$view was not written"; exit 1; }; \
	done

	@commit=$$(git -C $(VIEWS_ROOT) rev-parse --short HEAD) || exit 1; \
	git -C $(VIEWS_ROOT) diff --quiet HEAD || commit="$$commit with uncommitted changes"; \
	odb=$(abspath $(VIEWS_ODB)); \
	verdict=$$(grep -o '"verdict": "[A-Z]*"' $(VIEWS_SIGNOFF)/report.json | cut -d '"' -f 4); \
	macros=$$(sed -n 's/^macros //p' $(VIEWS_LOGS)/lef.log); \
	{ \
	  echo "aec hand-off views of run $(VIEWS_RUN_NAME), commit $$commit"; \
	  echo "database $$odb, sha256 $$(sha256sum $$odb | cut -d ' ' -f 1)"; \
	  echo "sign-off $(abspath $(VIEWS_SIGNOFF)), verdict $$verdict"; \
	  echo; \
	  printf '%-20s %s\n' aec.gds "$(abspath $(VIEWS_GDS)), the layout streamed by the flow from the database"; \
	  printf '%-20s %s\n' "" "SRAM cells without layout ($$macros): merge each from its own GDS at the top"; \
	  printf '%-20s %s\n' aec.v "$(abspath $(VIEWS_NETLIST)), the scan-inserted netlist of the database"; \
	  printf '%-20s %s\n' aec_scan_chains.txt "$(abspath $(VIEWS_CHAINS)), the chain order of that netlist"; \
	  printf '%-20s %s\n' aec.lef "abstract of $$odb"; \
	  printf '%-20s %s\n' aec_ss.spef "$(abspath $(VIEWS_SPEF_ss)), sign-off's extraction of the database"; \
	  printf '%-20s %s\n' aec_ff.spef "$(abspath $(VIEWS_SPEF_ff)), sign-off's extraction of the database"; \
	  printf '%-20s %s\n' aec_func.sdc "constraints/func.sdc and groups.sdc, clock arrivals of $$odb at SS and FF"; \
	  printf '%-20s %s\n' aec_shift.sdc "constraints/shift.sdc, clock arrivals of $$odb at SS and FF"; \
	  printf '%-20s %s\n' aec_ss.lib "timing model of $$odb with aec_ss.spef and aec_func.sdc, arcs at the block's port slacks"; \
	  printf '%-20s %s\n' aec_ff.lib "timing model of $$odb with aec_ff.spef and aec_func.sdc, arcs at the block's port slacks"; \
	} > $(VIEWS_OUT)/MANIFEST.txt
	@cat $(VIEWS_OUT)/MANIFEST.txt
	@echo "PASS hand-off views in $(VIEWS_OUT): $$(du -sh --exclude=logs $(VIEWS_OUT) | cut -f1)"

# one session a corner and mode, two at a time on two threads each
views-tables: $(VIEWS_TABLES)
views-checks: $(VIEWS_CHECKS)
views-models: $(VIEWS_MODELS)

views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_upper = $(if $(filter ss,$(1)),SS,FF)

$(VIEWS_LOGS)/original_%.tsv:
	VIEWS_CORNER=$(call views_corner,$*) VIEWS_SPEF=$(abspath $(VIEWS_SPEF_$(call views_corner,$*))) \
	  VIEWS_SDC="$(VIEWS_SDC_$(call views_mode,$*))" VIEWS_TABLE=$(abspath $@) \
	  VIEWS_SIGNOFF_TABLE=$(abspath $(call VIEWS_STA,$(call views_mode,$*),$(call views_upper,$(call views_corner,$*)))) \
	  $(VIEWS_OPENROAD) -threads 2 $(VIEWS_ROOT)/scripts/handoff_timing.tcl > $(VIEWS_LOGS)/original_$*.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL)|ports timed' $(VIEWS_LOGS)/original_$*.log; test $$code = 0

$(VIEWS_LOGS)/standalone_%.tsv:
	VIEWS_CORNER=$(call views_corner,$*) VIEWS_SPEF=$(abspath $(VIEWS_SPEF_$(call views_corner,$*))) \
	  VIEWS_SDC=$(abspath $(VIEWS_OUT))/aec_$(call views_mode,$*).sdc VIEWS_TABLE=$(abspath $@) \
	  VIEWS_REFERENCE=$(abspath $(VIEWS_LOGS))/original_$*.tsv VIEWS_TOLERANCE=0.01 \
	  $(VIEWS_OPENROAD) -threads 2 $(VIEWS_ROOT)/scripts/handoff_timing.tcl > $(VIEWS_LOGS)/standalone_$*.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL)|ports timed' $(VIEWS_LOGS)/standalone_$*.log; test $$code = 0

# One corner per session, because with both loaded the fast model takes the slow clock-to-output.
$(VIEWS_LOGS)/aec_%_written.lib:
	VIEWS_VIEW=$* VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF_$*)) \
	  VIEWS_SDC=$(abspath $(VIEWS_OUT))/aec_func.sdc VIEWS_MODEL=$(abspath $@) \
	  $(VIEWS_OPENROAD) -threads 2 $(VIEWS_ROOT)/scripts/write_views.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	  || { tail -n 3 $(VIEWS_LOGS)/model_$*.log; echo "FAIL model at $*, see $(VIEWS_LOGS)/model_$*.log"; exit 1; }
	grep -E '^(aec|leakage)' $(VIEWS_LOGS)/model_$*.log
