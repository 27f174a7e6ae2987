# Power on the workload: each clock gate's share of the workload's core_clk edges, from an RTL run
# of the bench, and the table of sign-off's power by kind and by group (runs/power-*.rst).
POWER_DIR := build/power
POWER_OBJ := $(POWER_DIR)/obj
POWER_SIGNOFF ?= build/signoff/aec
POWER_NETLIST ?= build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)/6_final.v
POWER_RUN ?=
POWER_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
POWER_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: clock-activity power-table

$(POWER_OBJ)/aec_tb: $(POWER_SOURCES) $(POWER_MODELS) scripts/clock_activity.sv design.json
	mkdir -p $(POWER_OBJ)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module aec_tb \
	  -Mdir $(POWER_OBJ) -o aec_tb $(POWER_MODELS) $(POWER_SOURCES) scripts/clock_activity.sv

# the window is the one that sign-off's power takes from the same run
clock-activity: $(POWER_OBJ)/aec_tb
	mkdir -p $(POWER_DIR)
	timeout 300 $(POWER_OBJ)/aec_tb +test=workload +period_ns=0.943 +from_ns=0 +to_ns=0 > $(POWER_DIR)/window.log
	grep -q '^BENCH PASS' $(POWER_DIR)/window.log
	from=$$(sed -n 's/^FIGURE stream_start_ns //p' $(POWER_DIR)/window.log); \
	to=$$(sed -n 's/^FIGURE stream_end_ns //p' $(POWER_DIR)/window.log); \
	test -n "$$from" && test -n "$$to"; \
	timeout 300 $(POWER_OBJ)/aec_tb +test=workload +period_ns=0.943 +from_ns=$$from +to_ns=$$to > $(POWER_DIR)/activity.log
	grep -q '^BENCH PASS' $(POWER_DIR)/activity.log
	grep '^ACTIVITY' $(POWER_DIR)/activity.log > $(POWER_DIR)/clock_activity.txt
	grep -q '^ACTIVITY core_clk [1-9]' $(POWER_DIR)/clock_activity.txt
	cat $(POWER_DIR)/clock_activity.txt

power-table: clock-activity
	python3 scripts/power_table.py $(POWER_SIGNOFF) $(POWER_NETLIST) $(POWER_DIR)/clock_activity.txt --run "$(POWER_RUN)" \
	  > $(POWER_DIR)/table.md
	cat $(POWER_DIR)/table.md

# the clock tree of a routed database: buffers, leaves, levels and arrivals at SS with sign-off's
# parasitics (CLOCK_SPEF), or with the flow's estimate before routing (CLOCK_SPEF=placement)
CLOCK_DB ?= build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)/6_final.odb
CLOCK_SPEF ?= build/signoff/aec/parasitics/SS.spef
CLOCK_OUT ?= build/clock

.PHONY: clock-tree

clock-tree:
	mkdir -p $(CLOCK_OUT)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(CLOCK_OUT))/orfs print-SLOW_LIB_FILES print-SET_RC_TCL print-PLATFORM_DIR > $(CLOCK_OUT)/platform.txt
	CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(if $(filter placement,$(CLOCK_SPEF)),placement,$(abspath $(CLOCK_SPEF))) \
	  CLOCK_PLATFORM=$(CLOCK_OUT)/platform.txt CLOCK_OUT=$(CLOCK_OUT)/tree.txt \
	  openroad -no_init -no_splash -threads 4 -exit -log $(CLOCK_OUT)/clock_tree.log scripts/clock_tree.tcl
