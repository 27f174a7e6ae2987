# make scan-shift SCAN_DB=build/scan/dev/3_place.odb checks another database against the chain list beside it

FLOW_HOME ?= /opt/orfs/flow
SCAN_DB ?= build/flow/results/asap7/aec/base/6_final.odb
SCAN_CHAINS ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
SCAN_DIR ?= build/scan
SCAN_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)

# the hold test keeps a folder of its own, so that both tests can run at once
scan-shift: SCAN_TEST_DIR = $(SCAN_DIR)
scan-shift: SCAN_TIME_LIMIT = 900
scan-hold: SCAN_TEST_DIR = $(SCAN_DIR)/hold
scan-hold: SCAN_TIME_LIMIT = 1800

.PHONY: scan-shift scan-hold

scan-shift scan-hold: scan-%:
	@mkdir -p $(SCAN_TEST_DIR)
	@rm -f $(addprefix $(SCAN_TEST_DIR)/,aec.v cells.v chains.dat scan_hold.svh aec_scan_tb $*.log)

	@start=$$(date +%s); \
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_TEST_DIR) SCAN_KIT=$(SCAN_KIT) SCAN_MODELS='$(SCAN_MODELS)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl > $(SCAN_TEST_DIR)/netlist.log 2>&1; code=$$?; \
	cat $(SCAN_TEST_DIR)/netlist.log; \
	if [ $$code -ne 0 ]; then \
	  tail -n 1 $(SCAN_TEST_DIR)/netlist.log | grep -q '^FAIL' || echo "FAIL openroad ended with code $$code"; exit 1; \
	fi; \
	iverilog -g2012 -I $(SCAN_TEST_DIR) -o $(SCAN_TEST_DIR)/aec_scan_tb $(SCAN_TEST_DIR)/cells.v $(SCAN_TEST_DIR)/aec.v $(SCAN_MODELS) \
	  tb/scan/aec_scan_tb.sv > $(SCAN_TEST_DIR)/compile.log 2>&1 \
	  || { cat $(SCAN_TEST_DIR)/compile.log; echo "FAIL the netlist and testbench do not compile"; exit 1; }; \
	timeout $(SCAN_TIME_LIMIT) vvp -n $(SCAN_TEST_DIR)/aec_scan_tb +test=$* +chains=$(SCAN_TEST_DIR)/chains.dat +seed=$(SCAN_SEED) \
	  > $(SCAN_TEST_DIR)/$*.log 2>&1; code=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	cat $(SCAN_TEST_DIR)/$*.log; \
	last=$$(tail -n 1 $(SCAN_TEST_DIR)/$*.log); \
	case "$$code $$last" in \
	  "0 PASS"*) exit 0 ;; \
	  *" FAIL"*) exit 1 ;; \
	esac; \
	echo "FAIL simulation ended with code $$code"; exit 1
