# make -f tb/faults.mk faults, from the project root
# faults-bad builds the same testbench on the RTL as it was before the mends of the short
# core reset, of the level returned to the core and of STATUS.BUSY, which
# tb/faults/*-before.patch restore, and passes only when every run there fails.

FAULTS_DIR := build/faults
FAULTS_TOP := aec_faults_tb
FAULTS_BENCH := tb/aec_faults_tb.sv
FAULTS_TESTS := short_core_reset busy
FAULTS_LANES := 2 1
FAULTS_PERIOD := 0.943
FAULTS_JOBS ?= 3

# late_sync is short_core_reset again with synchronizers that take two or three edges, one
# run per seed; the seed also carries the lane count, since equal seeds give equal handshake
# timings at both counts
FAULTS_LATE_MODEL := tb/faults/aec_sync_late.sv
FAULTS_LATE_SEEDS := 1 2 3 4 5

FAULTS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FAULTS_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)
FAULTS_SOURCES := $(FAULTS_RTL) $(FAULTS_MODELS) $(FAULTS_BENCH) design.json
FAULTS_LATE_RTL := $(subst rtl/aec_sync.sv,$(FAULTS_LATE_MODEL),$(FAULTS_RTL))

# $(1) lane count, $(2) RTL files, $(3) more options
faults_build = verilator --binary --timing -j $(FAULTS_JOBS) -Wno-fatal --timescale 1ns/1ps \
  --top-module $(FAULTS_TOP) -GLANES=$(1) +define+FAULTS_SET_LANES $(3) -Mdir $(dir $@) -o $(FAULTS_TOP) \
  $(FAULTS_MODELS) $(2) $(FAULTS_BENCH) > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

# Stop when the model did not replace rtl/aec_sync.sv, since the bench then runs the exact
# synchronizers with the late model's bounds.
faults_late_build = $(if $(filter $(FAULTS_LATE_MODEL),$(FAULTS_LATE_RTL)),,$(error rtl/aec_sync.sv is not in design.json)) \
  $(call faults_build,$(1),$(2),+define+FAULTS_LATE_SYNC)

# A run passes on exit code 0 with BENCH PASS as its last line before the simulator's own
# lines (which start with "- "), and no BENCH FAIL or %Error anywhere. It sets passed,
# seconds and reason from binary, test, options and log.
faults_judge = start=$$(date +%s.%N); \
  timeout 120 $$binary +test=$$test $$options +period_ns=$(FAULTS_PERIOD) > $$log 2>&1; code=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  reason=$$(grep -m 1 'BENCH FAIL\|%Error' $$log); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$reason" ]; then passed=1; else passed=0; fi

.PHONY: faults faults-bad

$(FAULTS_DIR)/lanes%/$(FAULTS_TOP): $(FAULTS_SOURCES)
	@mkdir -p $(dir $@)
	$(call faults_build,$*,$(FAULTS_RTL))

$(FAULTS_DIR)/late-lanes%/$(FAULTS_TOP): $(FAULTS_SOURCES) $(FAULTS_LATE_MODEL)
	@mkdir -p $(dir $@)
	$(call faults_late_build,$*,$(FAULTS_LATE_RTL))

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

# the slave before it returned one level to the core, with the late synchronizers
$(FAULTS_DIR)/bad/engaged/aec_ahb.sv: rtl/aec_ahb.sv tb/faults/engaged-before.patch
	@mkdir -p $(dir $@)
	patch -s -o - rtl/aec_ahb.sv tb/faults/engaged-before.patch > $@

$(FAULTS_DIR)/bad/engaged-lanes%/$(FAULTS_TOP): $(FAULTS_SOURCES) $(FAULTS_LATE_MODEL) $(FAULTS_DIR)/bad/engaged/aec_ahb.sv
	@mkdir -p $(dir $@)
	$(call faults_late_build,$*,$(subst rtl/aec_ahb.sv,$(FAULTS_DIR)/bad/engaged/aec_ahb.sv,$(FAULTS_LATE_RTL)))

faults: $(foreach lanes,$(FAULTS_LANES),$(FAULTS_DIR)/lanes$(lanes)/$(FAULTS_TOP) $(FAULTS_DIR)/late-lanes$(lanes)/$(FAULTS_TOP))
	@failed=0; \
	for lanes in $(FAULTS_LANES); do \
	  for test in $(FAULTS_TESTS); do \
	    binary=$(FAULTS_DIR)/lanes$$lanes/$(FAULTS_TOP); \
	    options=; \
	    log=$(FAULTS_DIR)/lanes$$lanes/$$test.log; \
	    $(faults_judge); \
	    if [ $$passed -eq 1 ]; then \
	      printf 'LANES=%s %-18s pass %6.2f s\n' $$lanes $$test $$seconds; \
	    else \
	      failed=$$((failed + 1)); \
	      printf 'LANES=%s %-18s FAIL %6.2f s  %s\n' $$lanes $$test $$seconds "$$reason"; \
	    fi; \
	  done; \
	  for run in $(FAULTS_LATE_SEEDS); do \
	    seed=$$((run * 10 + lanes)); \
	    binary=$(FAULTS_DIR)/late-lanes$$lanes/$(FAULTS_TOP); \
	    test=short_core_reset; \
	    options=+verilator+seed+$$seed; \
	    log=$(FAULTS_DIR)/late-lanes$$lanes/seed$$seed.log; \
	    $(faults_judge); \
	    if [ $$passed -eq 1 ]; then \
	      printf 'LANES=%s %-18s pass %6.2f s\n' $$lanes late_sync,seed=$$seed $$seconds; \
	    else \
	      failed=$$((failed + 1)); \
	      printf 'LANES=%s %-18s FAIL %6.2f s  %s\n' $$lanes late_sync,seed=$$seed $$seconds "$$reason"; \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# short_core_reset must fail on the old aec_ahb.sv, busy on the old aec_seq.sv, and
# late_sync on the aec_ahb.sv before the engaged level with every seed
faults-bad: $(foreach lanes,$(FAULTS_LANES),$(FAULTS_DIR)/bad/ahb-lanes$(lanes)/$(FAULTS_TOP) $(FAULTS_DIR)/bad/seq-lanes$(lanes)/$(FAULTS_TOP) $(FAULTS_DIR)/bad/engaged-lanes$(lanes)/$(FAULTS_TOP))
	@missed=0; \
	for lanes in $(FAULTS_LANES); do \
	  for pair in ahb:short_core_reset seq:busy; do \
	    file=$${pair%%:*}; \
	    test=$${pair#*:}; \
	    binary=$(FAULTS_DIR)/bad/$$file-lanes$$lanes/$(FAULTS_TOP); \
	    options=; \
	    log=$(FAULTS_DIR)/bad/$$file-lanes$$lanes/$$test.log; \
	    $(faults_judge); \
	    if [ $$passed -eq 1 ]; then \
	      missed=$$((missed + 1)); \
	      printf 'LANES=%s %-18s on old aec_%s.sv: passes, MISSED %6.2f s\n' $$lanes $$test $$file $$seconds; \
	    else \
	      printf 'LANES=%s %-18s on old aec_%s.sv: fails %6.2f s  %s\n' $$lanes $$test $$file $$seconds "$$reason"; \
	    fi; \
	  done; \
	  for run in $(FAULTS_LATE_SEEDS); do \
	    seed=$$((run * 10 + lanes)); \
	    binary=$(FAULTS_DIR)/bad/engaged-lanes$$lanes/$(FAULTS_TOP); \
	    test=short_core_reset; \
	    options=+verilator+seed+$$seed; \
	    log=$(FAULTS_DIR)/bad/engaged-lanes$$lanes/seed$$seed.log; \
	    $(faults_judge); \
	    if [ $$passed -eq 1 ]; then \
	      missed=$$((missed + 1)); \
	      printf 'LANES=%s %-18s before slave_engaged: passes, MISSED %6.2f s\n' $$lanes late_sync,seed=$$seed $$seconds; \
	    else \
	      printf 'LANES=%s %-18s before slave_engaged: fails %6.2f s  %s\n' $$lanes late_sync,seed=$$seed $$seconds "$$reason"; \
	    fi; \
	  done; \
	done; \
	[ $$missed -eq 0 ]
