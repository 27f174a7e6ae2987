BAD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BAD_DB ?= build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)/6_final.odb
BAD_SYNTH_DB ?= $(dir $(BAD_DB))1_synth.odb
BAD_CHAINS ?= $(dir $(BAD_DB))scan_chains.txt
BAD_CHAIN ?= 7
BAD_DIR := build/bad
BAD_NAME := $(notdir $(BAD_DB))

BAD_LAYOUT_CASES := slvt-share die-grown core-lowered pin-side pin-layer supply-layer routing-setting macro-turned \
  wire-removed regfile-slack regfile-region missing-database missing-synthesis
BAD_SCAN_CASES := short-chain scan-cut scan-bypass missing-chain-list
BAD_HOLD_CASES := enable-from-scan-in data-from-scan-in
BAD_CASES ?= $(BAD_LAYOUT_CASES) $(BAD_SCAN_CASES) $(BAD_HOLD_CASES)

.PHONY: bad-inputs $(addprefix bad-,$(BAD_LAYOUT_CASES) $(BAD_SCAN_CASES) $(BAD_HOLD_CASES))

# layout check on a tampered copy
define bad_layout
bad_tamper.$(1) := $(2)
bad_item.$(1) := $(3)
bad_line.$(1) := $(4)
bad_verdict.$(1) := ^$(3) +FAIL
bad_run.$(1) := check-layout LAYOUT_DB=$(BAD_DIR)/$(1)/$(BAD_NAME) LAYOUT_SYNTH_DB=$(BAD_SYNTH_DB) LAYOUT_OUT=$(BAD_DIR)/$(1)/out
endef

$(eval $(call bad_layout,slvt-share,yes,slvt,^FAIL SLVT share .* is over 25%))
$(eval $(call bad_layout,die-grown,yes,outline,^FAIL die .* is not the frozen outline))
$(eval $(call bad_layout,core-lowered,yes,outline,^FAIL core .* is not the frozen core))
$(eval $(call bad_layout,pin-side,yes,pins,^FAIL pin s_axis_tvalid is on the east edge))
$(eval $(call bad_layout,pin-layer,yes,pins,^FAIL pin ahb_hsel is on M8))
$(eval $(call bad_layout,supply-layer,yes,pins,^FAIL supply pin VDD is on M8))
$(eval $(call bad_layout,macro-turned,yes,macros,^FAIL macro u_gmem.u_macro is turned R90))
$(eval $(call bad_layout,wire-removed,yes,regfile,^FAIL [0-9]+ signal nets of two or more pins have no wire))
$(eval $(call bad_layout,regfile-slack,yes,regfile,^FAIL group regfile has a setup slack of -))
$(eval $(call bad_layout,regfile-region,yes,region,^FAIL [0-9]+ cells of the register file group outside their region))

# The routing layer setting is make's own, so the bad input is a command-line override of it.
$(eval $(call bad_layout,routing-setting,,layers,^FAIL flow setting MAX_ROUTING_LAYER is M8))
bad_run.routing-setting := check-layout LAYOUT_DB=$(BAD_DB) LAYOUT_SYNTH_DB=$(BAD_SYNTH_DB) \
  LAYOUT_OUT=$(BAD_DIR)/routing-setting/out MAX_ROUTING_LAYER=M8

$(eval $(call bad_layout,missing-database,,database,^FAIL database .* not read))
bad_verdict.missing-database := $(bad_line.missing-database)
$(eval $(call bad_layout,missing-synthesis,,outline,^FAIL outline did not run: .*1_synth.odb not found))
bad_run.missing-synthesis := check-layout LAYOUT_DB=$(BAD_DB) LAYOUT_SYNTH_DB=$(BAD_DIR)/missing-synthesis/1_synth.odb \
  LAYOUT_OUT=$(BAD_DIR)/missing-synthesis/out

# scan shift on a tampered copy or a tampered chain list
define bad_scan
bad_tamper.$(1) := $(2)
bad_item.$(1) := $(3)
bad_line.$(1) := $(4)
bad_verdict.$(1) := $(4)
bad_run.$(1) := scan-shift SCAN_DB=$(BAD_DIR)/$(1)/$(BAD_NAME) SCAN_CHAINS=$(BAD_CHAINS) SCAN_DIR=$(BAD_DIR)/$(1)/scan
endef

$(eval $(call bad_scan,scan-cut,yes,chain $(BAD_CHAIN),^$(BAD_CHAIN) +[a-z]+_clk .*FAIL.*no path from scan_in to scan_out))
$(eval $(call bad_scan,scan-bypass,yes,chain $(BAD_CHAIN),^$(BAD_CHAIN) +[a-z]+_clk .*FAIL.*[0-9]+ of [0-9]+ bits wrong))

$(eval $(call bad_scan,short-chain,yes,chain $(BAD_CHAIN),^$(BAD_CHAIN) +[a-z]+_clk .*FAIL.*[0-9]+ of [0-9]+ bits wrong))
bad_input.short-chain := $(BAD_CHAINS)
bad_output.short-chain := $(BAD_DIR)/short-chain/scan_chains.txt
bad_run.short-chain := scan-shift SCAN_DB=$(BAD_DB) SCAN_CHAINS=$(BAD_DIR)/short-chain/scan_chains.txt \
  SCAN_DIR=$(BAD_DIR)/short-chain/scan

$(eval $(call bad_scan,missing-chain-list,,chain list,^FAIL .*scan_chains.txt not found))
bad_run.missing-chain-list := scan-shift SCAN_DB=$(BAD_DB) SCAN_CHAINS=$(BAD_DIR)/missing-chain-list/scan_chains.txt \
  SCAN_DIR=$(BAD_DIR)/missing-chain-list/scan

# scan hold test on a tampered copy, with scan_in reaching one flop's SE or D pin
$(eval $(call bad_scan,enable-from-scan-in,yes,chain $(BAD_CHAIN),^FAIL .*/SE is 1 with scan_en low))
bad_run.enable-from-scan-in := scan-hold SCAN_DB=$(BAD_DIR)/enable-from-scan-in/$(BAD_NAME) SCAN_CHAINS=$(BAD_CHAINS) \
  SCAN_DIR=$(BAD_DIR)/enable-from-scan-in/scan
$(eval $(call bad_scan,data-from-scan-in,yes,chain $(BAD_CHAIN),^$(BAD_CHAIN) +[a-z]+_clk .*FAIL.*[0-9]+ of [0-9]+ flops differ))
bad_run.data-from-scan-in := scan-hold SCAN_DB=$(BAD_DIR)/data-from-scan-in/$(BAD_NAME) SCAN_CHAINS=$(BAD_CHAINS) \
  SCAN_DIR=$(BAD_DIR)/data-from-scan-in/scan

# A case is caught when the check exits non-zero and prints the FAIL line of the tampered item.
# A tamper that fails leaves the case not run, and it counts as missed.
$(addprefix bad-,$(BAD_LAYOUT_CASES) $(BAD_SCAN_CASES) $(BAD_HOLD_CASES)): bad-%:
	@rm -rf $(BAD_DIR)/$* && mkdir -p $(BAD_DIR)/$*
	$(if $(bad_tamper.$*),@TAMPER_CASE=$* TAMPER_IN=$(or $(bad_input.$*),$(BAD_DB)) \
	  TAMPER_OUT=$(or $(bad_output.$*),$(BAD_DIR)/$*/$(BAD_NAME)) TAMPER_CHAINS=$(BAD_CHAINS) TAMPER_CHAIN=$(BAD_CHAIN) \
	  openroad -no_init -no_splash -threads 4 -exit $(BAD_ROOT)/scripts/tamper.tcl > $(BAD_DIR)/$*/tamper.log 2>&1 \
	  || printf '%-20s %-10s %-7s %s\n' $* '$(bad_item.$*)' missed \
	    "not run because the tamper failed: $$(tail -n 1 $(BAD_DIR)/$*/tamper.log)" > $(BAD_DIR)/$*/result)
	@if [ -e $(BAD_DIR)/$*/result ]; then cat $(BAD_DIR)/$*/result; exit 0; fi; \
	$(MAKE) --no-print-directory $(bad_run.$*) > $(BAD_DIR)/$*/check.log 2>&1; code=$$?; \
	seen=$$(grep -m 1 -E '$(bad_line.$*)' $(BAD_DIR)/$*/check.log); \
	if [ $$code -ne 0 ] && [ -n "$$seen" ] && grep -q -E '$(bad_verdict.$*)' $(BAD_DIR)/$*/check.log; then \
	  verdict=caught; \
	else \
	  verdict=missed; \
	  seen="exit $$code, $${seen:-no FAIL line for the item}"; \
	fi; \
	printf '%-20s %-10s %-7s %s\n' $* '$(bad_item.$*)' $$verdict "$$seen" | tee $(BAD_DIR)/$*/result

bad-inputs: $(addprefix bad-,$(BAD_CASES))
	@echo "bad inputs made from $(BAD_DB)"
	@cat $(foreach case,$(BAD_CASES),$(BAD_DIR)/$(case)/result)
	@caught=$$(cat $(foreach case,$(BAD_CASES),$(BAD_DIR)/$(case)/result) | grep -c ' caught '); \
	echo "$$caught of $(words $(BAD_CASES)) bad inputs caught by their checks"; \
	test $$caught -eq $(words $(BAD_CASES))
