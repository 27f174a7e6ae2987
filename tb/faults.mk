# make -f tb/faults.mk faults, from the project root
# faults-bad builds the same testbench on the RTL as it was before the mends of the short
# core reset and of STATUS.BUSY, which tb/faults/*-before.patch restore, and passes only
# when every run there fails.

FAULTS_DIR := build/faults
FAULTS_TOP := aec_faults_tb
FAULTS_BENCH := tb/aec_faults_tb.sv
FAULTS_TESTS := short_core_reset busy
FAULTS_LANES := 2 1
FAULTS_PERIOD := 0.943
FAULTS_JOBS ?= 3

FAULTS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FAULTS_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)
FAULTS_SOURCES := $(FAULTS_RTL) $(FAULTS_MODELS) $(FAULTS_BENCH) design.json

# $(1) lane count, $(2) RTL files
faults_build = verilator --binary --timing -j $(FAULTS_JOBS) -Wno-fatal --timescale 1ns/1ps \
  --top-module $(FAULTS_TOP) -GLANES=$(1) +define+FAULTS_SET_LANES -Mdir $(dir $@) -o $(FAULTS_TOP) \
  $(FAULTS_MODELS) $(2) $(FAULTS_BENCH) > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

# A run passes on exit code 0 with BENCH PASS as its last line before the simulator's own
# lines (which start with "- "), and no BENCH FAIL or %Error anywhere. It sets passed,
# seconds and reason from binary, test and log.
faults_judge = start=$$(date +%s.%N); \
  timeout 120 $$binary +test=$$test +period_ns=$(FAULTS_PERIOD) > $$log 2>&1; code=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  reason=$$(grep -m 1 'BENCH FAIL\|%Error' $$log); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$reason" ]; then passed=1; else passed=0; fi

.PHONY: faults faults-bad

$(FAULTS_DIR)/lanes%/$(FAULTS_TOP): $(FAULTS_SOURCES)
	@mkdir -p $(dir $@)
	$(call faults_build,$*,$(FAULTS_RTL))

# pre-mend copies, one file at a time, so that each test meets only its own fault
$(FAULTS_DIR)/bad/aec_%.sv: rtl/aec_%.sv tb/faults/%-before.patch
	@mkdir -p $(dir $@)
	patch -s -o - rtl/aec_$*.sv tb/faults/$*-before.patch > $@

$(FAULTS_DIR)/bad/ahb-lanes%/$(FAULTS_TOP): $(FAULTS_SOURCES) $(FAULTS_DIR)/bad/aec_ahb.sv
	@mkdir -p $(dir $@)
	$(call faults_build,$*,$(subst rtl/aec_ahb.sv,$(FAULTS_DIR)/bad/aec_ahb.sv,$(FAULTS_RTL)))

$(FAULTS_DIR)/bad/seq-lanes%/$(FAULTS_TOP): $(FAULTS_SOURCES) $(FAULTS_DIR)/bad/aec_seq.sv
	@mkdir -p $(dir $@)
	$(call faults_build,$*,$(subst rtl/aec_seq.sv,$(FAULTS_DIR)/bad/aec_seq.sv,$(FAULTS_RTL)))

faults: $(foreach lanes,$(FAULTS_LANES),$(FAULTS_DIR)/lanes$(lanes)/$(FAULTS_TOP))
	@failed=0; \
	for lanes in $(FAULTS_LANES); do \
	  for test in $(FAULTS_TESTS); do \
	    binary=$(FAULTS_DIR)/lanes$$lanes/$(FAULTS_TOP); \
	    log=$(FAULTS_DIR)/lanes$$lanes/$$test.log; \
	    $(faults_judge); \
	    if [ $$passed -eq 1 ]; then \
	      printf 'LANES=%s %-18s pass %6.2f s\n' $$lanes $$test $$seconds; \
	    else \
	      failed=$$((failed + 1)); \
	      printf 'LANES=%s %-18s FAIL %6.2f s  %s\n' $$lanes $$test $$seconds "$$reason"; \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# short_core_reset must fail on the old aec_ahb.sv, busy on the old aec_seq.sv
faults-bad: $(foreach lanes,$(FAULTS_LANES),$(FAULTS_DIR)/bad/ahb-lanes$(lanes)/$(FAULTS_TOP) $(FAULTS_DIR)/bad/seq-lanes$(lanes)/$(FAULTS_TOP))
	@missed=0; \
	for lanes in $(FAULTS_LANES); do \
	  for pair in ahb:short_core_reset seq:busy; do \
	    file=$${pair%%:*}; \
	    test=$${pair#*:}; \
	    binary=$(FAULTS_DIR)/bad/$$file-lanes$$lanes/$(FAULTS_TOP); \
	    log=$(FAULTS_DIR)/bad/$$file-lanes$$lanes/$$test.log; \
	    $(faults_judge); \
	    if [ $$passed -eq 1 ]; then \
	      missed=$$((missed + 1)); \
	      printf 'LANES=%s %-18s on old aec_%s.sv: passes, MISSED %6.2f s\n' $$lanes $$test $$file $$seconds; \
	    else \
	      printf 'LANES=%s %-18s on old aec_%s.sv: fails %6.2f s  %s\n' $$lanes $$test $$file $$seconds "$$reason"; \
	    fi; \
	  done; \
	done; \
	[ $$missed -eq 0 ]
