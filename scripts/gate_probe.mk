# make bad-gate-probe, from the project root
# each case edits one line of a copy of the RTL, and the gate probe bench must fail every run on it

GATE_PROBE_DIR := build/bad
GATE_PROBE_PERIOD := 0.943
GATE_PROBE_RUNS ?= workload idle core_reset_in
GATE_PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_PROBE_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)
GATE_PROBE_BENCH := tb/aec_tb.sv tb/aec_gate_probe.sv
GATE_PROBE_CASES := gate-macro-open gate-read-open gate-request-late

.PHONY: bad-gate-probe $(addprefix bad-,$(GATE_PROBE_CASES))

# macro gate of the G memory always open
gate_file.gate-macro-open := rtl/aec_sram_256x256.sv
gate_edit.gate-macro-open := /u_macro_gate (/,/);/ s/(enable_pin)/(1'b1)/
gate_item.gate-macro-open := u_gmem
gate_line.gate-macro-open := u_gmem\.u_macro_gate: macro clock runs in cycle [0-9]+ with ce_in low

# read data gate of the G memory always open
gate_file.gate-read-open := rtl/aec_sram_256x256.sv
gate_edit.gate-read-open := /u_read_gate (/,/);/ s/(read_pending)/(1'b1)/
gate_item.gate-read-open := u_gmem
gate_line.gate-read-open := u_gmem\.u_read_gate passes cycle [0-9]+

# request gate of the G memory one cycle late, on the registered enable
gate_file.gate-request-late := rtl/aec_sram_256x256.sv
gate_edit.gate-request-late := /u_request_gate (/,/);/ s/(en)/(enable_pin)/
gate_item.gate-request-late := u_gmem
gate_line.gate-request-late := u_gmem\.u_request_gate (passes|stops) cycle [0-9]+

# A case is caught when every run ends without BENCH PASS and prints its probe line.
# An edit that does not change exactly one line leaves the case not run, and it counts as missed.
$(addprefix bad-,$(GATE_PROBE_CASES)): bad-%:
	@rm -rf $(GATE_PROBE_DIR)/$* && mkdir -p $(GATE_PROBE_DIR)/$*
	@cp -r rtl $(GATE_PROBE_DIR)/$*/rtl
	@sed -e "$(gate_edit.$*)" $(gate_file.$*) > $(GATE_PROBE_DIR)/$*/$(gate_file.$*)
	@dir=$(GATE_PROBE_DIR)/$*; \
	changed=$$(diff $(gate_file.$*) $$dir/$(gate_file.$*) | grep -c '^<'); \
	if [ "$$changed" != 1 ]; then \
	  printf '%-20s %-10s %-7s %s\n' $* '$(gate_item.$*)' missed \
	    "not run because the edit changed $$changed lines of $(gate_file.$*)" | tee $$dir/result; \
	  exit 1; \
	fi; \
	if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module aec_tb \
	  -Mdir $$dir/obj -o aec_tb $(GATE_PROBE_MODELS) $(addprefix $(GATE_PROBE_DIR)/$*/,$(GATE_PROBE_RTL)) \
	  $(GATE_PROBE_BENCH) > $$dir/build.log 2>&1; then \
	  printf '%-20s %-10s %-7s %s\n' $* '$(gate_item.$*)' missed \
	    "not run because Verilator failed, see $$dir/build.log" | tee $$dir/result; \
	  exit 1; \
	fi; \
	caught=0; first=""; missed=""; \
	for run in $(GATE_PROBE_RUNS); do \
	  log=$$dir/$$run.log; \
	  timeout 300 $$dir/obj/aec_tb +test=$$run +period_ns=$(GATE_PROBE_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  seen=$$(grep -m 1 -E "^BENCH FAIL $$run: .*($(gate_line.$*))" $$log); \
	  if [ "$$last" != "BENCH PASS" ] && [ -n "$$seen" ]; then \
	    caught=$$((caught + 1)); first=$${first:-$$seen}; \
	  else \
	    missed="$$missed $$run"; \
	  fi; \
	done; \
	if [ -z "$$missed" ]; then \
	  printf '%-20s %-10s %-7s %s\n' $* '$(gate_item.$*)' caught "$$caught of $(words $(GATE_PROBE_RUNS)) runs, $$first" | tee $$dir/result; \
	else \
	  printf '%-20s %-10s %-7s %s\n' $* '$(gate_item.$*)' missed "no probe line or a pass in:$$missed" | tee $$dir/result; \
	  exit 1; \
	fi

bad-gate-probe:
	@-$(MAKE) --no-print-directory -k $(addprefix bad-,$(GATE_PROBE_CASES)) > /dev/null 2>&1
	@echo "gate probe bad inputs made from rtl/"
	@cat $(foreach case,$(GATE_PROBE_CASES),$(GATE_PROBE_DIR)/$(case)/result) 2>/dev/null; \
	caught=$$(cat $(foreach case,$(GATE_PROBE_CASES),$(GATE_PROBE_DIR)/$(case)/result) 2>/dev/null | grep -c ' caught '); \
	echo "$$caught of $(words $(GATE_PROBE_CASES)) bad inputs caught by the gate probe"; \
	test $$caught -eq $(words $(GATE_PROBE_CASES))
