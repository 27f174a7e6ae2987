# make scan-shift SCAN_DB=build/scan/dev/3_place.odb checks another database against the chain list beside it

FLOW_HOME ?= /opt/orfs/flow
SCAN_DB ?= build/flow/results/asap7/aec/base/6_final.odb
SCAN_CHAINS ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
SCAN_DIR ?= build/scan
SCAN_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: scan-shift

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/aec.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.dat $(SCAN_DIR)/aec_scan_tb $(SCAN_DIR)/shift.log

	@start=$$(date +%s); \
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_DIR) SCAN_KIT=$(SCAN_KIT) SCAN_MODELS='$(SCAN_MODELS)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl > $(SCAN_DIR)/netlist.log 2>&1; code=$$?; \
	cat $(SCAN_DIR)/netlist.log; \
	if [ $$code -ne 0 ]; then \
	  tail -n 1 $(SCAN_DIR)/netlist.log | grep -q '^FAIL' || echo "FAIL openroad ended with code $$code"; exit 1; \
	fi; \
	iverilog -g2012 -o $(SCAN_DIR)/aec_scan_tb $(SCAN_DIR)/cells.v $(SCAN_DIR)/aec.v $(SCAN_MODELS) tb/scan/aec_scan_tb.sv \
	  > $(SCAN_DIR)/compile.log 2>&1 || { cat $(SCAN_DIR)/compile.log; echo "FAIL the netlist and testbench do not compile"; exit 1; }; \
	timeout 900 vvp -n $(SCAN_DIR)/aec_scan_tb +chains=$(SCAN_DIR)/chains.dat +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift.log 2>&1; code=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	cat $(SCAN_DIR)/shift.log; \
	last=$$(tail -n 1 $(SCAN_DIR)/shift.log); \
	case "$$code $$last" in \
	  "0 PASS"*) exit 0 ;; \
	  *" FAIL"*) exit 1 ;; \
	esac; \
	echo "FAIL simulation ended with code $$code"; exit 1
