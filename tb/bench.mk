# make -f tb/bench.mk bench, from the project root
# TB_PLUSARGS='+test=idle;+test=stalls +seed=3' replaces the runs of design.json

TB_DIR := build/tb
TB_OBJ := $(TB_DIR)/obj
TB_TOP := aec_tb
TB_PERIOD := 0.943
TB_PLUSARGS ?=

TB_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
TB_MODELS := $(wildcard tb/sram/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: bench bench-build

bench-build: $(TB_OBJ)/$(TB_TOP)

$(TB_OBJ)/$(TB_TOP): $(TB_SOURCES) $(TB_MODELS) design.json
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module $(TB_TOP) \
	  -Mdir $(TB_OBJ) -o $(TB_TOP) $(TB_MODELS) $(TB_SOURCES)

# A run passes on exit code 0 with BENCH PASS as its last line before the simulator's own
# lines (which start with "- "), and no BENCH FAIL, %Error or failed assertion anywhere.
bench: $(TB_OBJ)/$(TB_TOP)
	@mkdir -p $(TB_DIR)
	@if [ -n "$(TB_PLUSARGS)" ]; then \
	  echo "$(TB_PLUSARGS)" | tr ';' '\n' > $(TB_DIR)/runs.txt; \
	else \
	  python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(TB_DIR)/runs.txt; \
	fi
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(TB_OBJ)/$(TB_TOP) $$plusargs +period_ns=$(TB_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf '%-28s pass %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf '%-28s FAIL %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' $$log)"; \
	  fi; \
	done < $(TB_DIR)/runs.txt; \
	printf 'total %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
