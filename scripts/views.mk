# make handoff VIEWS_RESULTS=... builds the views from another run, and VIEWS_ODB, VIEWS_GDS, VIEWS_NETLIST and
# VIEWS_SPEF name single inputs

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
VIEWS_RESULTS ?= build/flow/results/asap7/aec/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_OUT ?= build/handoff
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_SDC = $(addprefix $(VIEWS_ROOT)/constraints/,func.sdc groups.sdc shift.sdc)

# the final report's SPEF when there is one, else OpenRCX on the database
VIEWS_SPEF ?= $(wildcard $(VIEWS_RESULTS)/6_final.spef)

VIEWS_RUN = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_PLATFORM=$(abspath $(VIEWS_LOGS))/platform.txt \
	VIEWS_OUT=$(abspath $(VIEWS_OUT)) openroad -no_init -no_splash -exit

.PHONY: handoff

handoff:
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_LOGS)
	@for input in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC); do \
	  test -s $$input || { echo "FAIL hand-off input $$input is missing or empty"; exit 1; }; \
	done

	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
	  WORK_HOME=$(abspath $(VIEWS_LOGS))/orfs print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES \
	  print-PLATFORM_DIR > $(VIEWS_LOGS)/platform.txt

	cp $(VIEWS_GDS) $(VIEWS_OUT)/aec.gds
	cp $(VIEWS_NETLIST) $(VIEWS_OUT)/aec.v
	cp $(VIEWS_SDC) $(VIEWS_OUT)/
	VIEWS_VIEW=lef $(VIEWS_RUN) -threads 1 $(VIEWS_ROOT)/scripts/write_views.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	  || { tail -n 3 $(VIEWS_LOGS)/lef.log; echo "FAIL abstract LEF, see $(VIEWS_LOGS)/lef.log"; exit 1; }
	if [ -n "$(VIEWS_SPEF)" ]; then \
	  cp $(VIEWS_SPEF) $(VIEWS_OUT)/aec.spef; \
	else \
	  VIEWS_VIEW=spef $(VIEWS_RUN) -threads 4 $(VIEWS_ROOT)/scripts/write_views.tcl > $(VIEWS_LOGS)/spef.log 2>&1 \
	    || { tail -n 3 $(VIEWS_LOGS)/spef.log; echo "FAIL extraction, see $(VIEWS_LOGS)/spef.log"; exit 1; }; \
	fi

# One corner per session, because with both loaded the fast model takes the slow clock-to-output.
	VIEWS_VIEW=slow $(VIEWS_RUN) -threads 2 $(VIEWS_ROOT)/scripts/write_views.tcl > $(VIEWS_LOGS)/slow.log 2>&1 & \
	slow=$$!; \
	VIEWS_VIEW=fast $(VIEWS_RUN) -threads 2 $(VIEWS_ROOT)/scripts/write_views.tcl > $(VIEWS_LOGS)/fast.log 2>&1 & \
	fast=$$!; \
	wait $$slow; slow_code=$$?; wait $$fast; fast_code=$$?; \
	test $$slow_code = 0 || { tail -n 3 $(VIEWS_LOGS)/slow.log; echo "FAIL slow Liberty, see $(VIEWS_LOGS)/slow.log"; }; \
	test $$fast_code = 0 || { tail -n 3 $(VIEWS_LOGS)/fast.log; echo "FAIL fast Liberty, see $(VIEWS_LOGS)/fast.log"; }; \
	test $$slow_code = 0 -a $$fast_code = 0

	@for view in aec.gds aec.lef aec.v aec.spef aec_ss.lib aec_ff.lib; do \
	  test -s $(VIEWS_OUT)/$$view || { echo "FAIL $(VIEWS_OUT)/$$view was not written"; exit 1; }; \
	done

	@commit=$$(git -C $(VIEWS_ROOT) rev-parse --short HEAD) || exit 1; \
	git -C $(VIEWS_ROOT) diff --quiet HEAD || commit="$$commit with uncommitted changes"; \
	odb=$(abspath $(VIEWS_ODB)); \
	spef=$(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF)),"OpenRCX on $$odb"); \
	{ \
	  echo "aec hand-off views from commit $$commit"; \
	  echo; \
	  printf '%-12s %s\n' aec.gds $(abspath $(VIEWS_GDS)); \
	  printf '%-12s %s\n' aec.lef "$$odb"; \
	  printf '%-12s %s\n' aec.v $(abspath $(VIEWS_NETLIST)); \
	  printf '%-12s %s\n' aec.spef "$$spef"; \
	  printf '%-12s %s\n' aec_ss.lib "$$odb, SS libraries and SRAM views, aec.spef, func.sdc"; \
	  printf '%-12s %s\n' aec_ff.lib "$$odb, FF libraries and SRAM views, aec.spef, func.sdc"; \
	  for sdc in $(VIEWS_SDC); do printf '%-12s %s\n' $$(basename $$sdc) $$sdc; done; \
	} > $(VIEWS_OUT)/MANIFEST.txt
	@cat $(VIEWS_OUT)/MANIFEST.txt
	@echo "PASS hand-off views in $(VIEWS_OUT): $$(du -sh --exclude=logs $(VIEWS_OUT) | cut -f1)"
