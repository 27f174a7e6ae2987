# make -f tb/reset.mk reset-x, from the project root
# RESET_FAULT=1 runs the check on a copy of aec_stream_out.sv in which drain_en has lost its reset, and must fail

RESET_DIR := build/reset
RESET_ORDERS := core_first fab_first together
RESET_IDLE_CYCLES ?= 400
RESET_FAULT ?=

RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)

ifneq ($(RESET_FAULT),)
RESET_RTL := $(patsubst rtl/aec_stream_out.sv,$(RESET_DIR)/aec_stream_out.sv,$(RESET_RTL))
endif

# write_verilog leaves bit-wise enables as $bwmux cells, whose model is in the Yosys simulation library
RESET_SIMLIB := $(shell yosys-config --datdir)/simlib.v

.PHONY: reset-x

reset-x:
	@rm -rf $(RESET_DIR)
	@mkdir -p $(RESET_DIR)

	@if [ -n "$(RESET_FAULT)" ]; then \
	  sed "/^      drain_en <= 1'b0;$$/d" rtl/aec_stream_out.sv > $(RESET_DIR)/aec_stream_out.sv; \
	  if [ "$$(diff rtl/aec_stream_out.sv $(RESET_DIR)/aec_stream_out.sv | grep -c '^<')" != 1 ]; then \
	    echo "FAIL reset-x: the drain_en reset line was not found in rtl/aec_stream_out.sv"; exit 1; \
	  fi; \
	fi

	@# Icarus cannot elaborate the variable selects of packed arrays in rtl/aec.sv, so the RTL is
	@# flattened to a Verilog netlist of RTL-level cells first, with no optimization that folds unknowns.
	@yosys -q -l $(RESET_DIR)/yosys.log -p "read_verilog -sv -lib $(RESET_MODELS); \
	  read_slang -j 4 --top aec $(RESET_RTL); \
	  proc; opt_clean; \
	  write_verilog -noattr $(RESET_DIR)/aec_rtl.v" \
	  || { echo "FAIL reset-x: yosys could not convert the RTL, see $(RESET_DIR)/yosys.log"; exit 1; }

	@iverilog -g2012 -o $(RESET_DIR)/aec_reset_tb.vvp -s aec_reset_tb \
	  tb/reset/aec_reset_tb.sv $(RESET_DIR)/aec_rtl.v $(RESET_MODELS) $(RESET_SIMLIB) \
	  || { echo "FAIL reset-x: iverilog could not compile the testbench"; exit 1; }

	@core=0; fab=0; failed=0; \
	for order in $(RESET_ORDERS); do \
	  log=$(RESET_DIR)/$$order.log; \
	  timeout 120 vvp -n $(RESET_DIR)/aec_reset_tb.vvp +order=$$order +idle_cycles=$(RESET_IDLE_CYCLES) > $$log 2>&1; code=$$?; \
	  result=$$(grep -m 1 -o '\(PASS\|FAIL\) [a-z_]*: .*' $$log); \
	  if [ -n "$$result" ]; then \
	    counts=$$(echo "$$result" | sed 's/.* \([0-9]*\) core_clk and \([0-9]*\) fab_clk .*/\1 \2/'); \
	    core=$$((core + $${counts% *})); fab=$$((fab + $${counts#* })); \
	  fi; \
	  if [ $$code -eq 0 ] && [ "$${result%% *}" = PASS ] && ! grep -q '^unknown' $$log; then \
	    echo "$$result"; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -m 10 '^unknown' $$log; \
	    echo "$${result:-FAIL $$order: no result line, exit code $$code, see $$log}"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "PASS reset-x: $$core core_clk and $$fab fab_clk cycles checked after release, no unknown control output"; \
	else \
	  echo "FAIL reset-x: $$failed of $(words $(RESET_ORDERS)) reset orders failed, $$core core_clk and $$fab fab_clk cycles checked"; \
	  exit 1; \
	fi
