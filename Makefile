SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

CI_PLACED = build/flow/results/asap7/aec/ci/3_place.odb

.PHONY: all test ci model-test vectors signoff-ci early picture signoff layout signoff-run eco-round own-checks clean

all: ci

test: ci

ci: model-test signoff-ci faults flow-ci early

# reference model and its vectors
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_cases.py

# function checks on the sources; the goals, which now hold the die area, need the whole run
signoff-ci:
	signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

# constraints and taps on the placed database, every mode and corner
early: flow-ci
	signoff run signoff/aec.toml --early $(CI_PLACED) -j $(SIGNOFF_JOBS) --out build/signoff/early

# whole sign-off: the flow to GDS, the ECO stage in the rounds of ECO_PLAN, then every check in both
# modes and every corner, and the project's own checks, which run whatever the verdict so that every
# miss is listed. Each ECO round extracts its input with the sign-off command and works with those
# parasitics, touching only the nets it changes. ECO_PLAN lists the rounds in order as
# variant:steps, each on the result of the one before and the first on the flow's routed block
# (variant base); steps are clock (clock edits alone), repair (setup, hold and slew repair alone) or
# all. A round that repaired with clock nets it had just edited would read their old parasitics, so
# a clock round comes before the repair round that follows it. SIGNOFF_VARIANT, by default the last
# round, names the database to sign off, and base the flow's routed block alone.
ECO_PLAN ?= eco1:clock eco:all:clknet_leaf_23_feature_clk eco2:repair
SIGNOFF_VARIANT ?= $(firstword $(subst :, ,$(lastword $(ECO_PLAN))) base)
# ECO_WIRES=touched removes only the wires of the nets that the ECO touched (flow/eco.tcl); all
# removes every wire and routes the block again from its guides
ECO_WIRES ?= touched
export AEC_ECO_WIRES = $(ECO_WIRES)
# ECO_STEPS: all (clock edits and repair), clock (clock edits alone) or repair (repair alone)
ECO_STEPS ?= all
export AEC_ECO_STEPS = $(ECO_STEPS)
# ECO_CLOCK_NETS: comma-separated clock nets to which a round's clock edits are limited (a round
# written variant:clock:NETS or variant:all:NETS in ECO_PLAN); empty, the ECO's own rules choose them
ECO_CLOCK_NETS ?=
export AEC_ECO_CLOCK_NETS = $(ECO_CLOCK_NETS)
# ECO_CLEAR_NETS: comma-separated nets whose wires a round removes and routes again as well, such
# as the net of a pin that an earlier attempt of the same round found without an access point
ECO_CLEAR_NETS ?=
export AEC_ECO_CLEAR_NETS = $(ECO_CLEAR_NETS)
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
SIGNOFF_DB = build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)/6_final.odb
SCAN_DB ?= $(SIGNOFF_DB)
LAYOUT_DB ?= $(SIGNOFF_DB)
VIEWS_RESULTS ?= build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)
ECO_DIR = build/flow/results/asap7/aec

# one ECO round: make eco-round ECO_IN=variant ECO_OUT=variant
eco-round:
	signoff run signoff/aec.toml --only parasitics -D variant=$(ECO_IN) -j $(SIGNOFF_JOBS) --out build/signoff/extract-$(ECO_IN)
	test -s build/signoff/extract-$(ECO_IN)/parasitics/SS.spef && test -s build/signoff/extract-$(ECO_IN)/parasitics/FF.spef
	# a round's input is the routed database before fill: the flow's own for base, and for an ECO
	# round's result a fresh copy of its 6_1_fill.odb, since a copy left by an earlier attempt of
	# that round is stale
	test -f $(ECO_DIR)/$(ECO_IN)/eco_in.odb || test -s $(ECO_DIR)/$(ECO_IN)/5_2_route.odb || \
	  { echo "$(ECO_IN) has no routed database"; exit 1; }
	! test -f $(ECO_DIR)/$(ECO_IN)/eco_in.odb || cp $(ECO_DIR)/$(ECO_IN)/6_1_fill.odb $(ECO_DIR)/$(ECO_IN)/5_2_route.odb
	$(MAKE) --no-print-directory flow-eco FLOW_VARIANT=$(ECO_OUT) ECO_FROM=$(ECO_IN) ECO_STEPS=$(ECO_STEPS) ECO_CLOCK_NETS=$(ECO_CLOCK_NETS) \
	  ECO_SPEF_SLOW=build/signoff/extract-$(ECO_IN)/parasitics/SS.spef ECO_SPEF_FAST=build/signoff/extract-$(ECO_IN)/parasitics/FF.spef

signoff: layout
	$(MAKE) --no-print-directory signoff-run

# the rounds of ECO_PLAN up to SIGNOFF_VARIANT's
layout: flow-final
	@previous=base; \
	for round in $(ECO_PLAN); do \
	  test "$$previous" != "$(SIGNOFF_VARIANT)" || break; \
	  rest=$${round#*:}; nets=; case $$rest in *:*) nets=$${rest#*:}; rest=$${rest%%:*};; esac; \
	  $(MAKE) --no-print-directory eco-round ECO_IN=$$previous ECO_OUT=$${round%%:*} ECO_STEPS=$$rest ECO_CLOCK_NETS=$$nets || exit 1; \
	  previous=$${round%%:*}; \
	done; \
	test "$$previous" = "$(SIGNOFF_VARIANT)" || { echo "SIGNOFF_VARIANT $(SIGNOFF_VARIANT) is no round of ECO_PLAN ($(ECO_PLAN))"; exit 1; }

# the sign-off and the own checks alone, on a database that layout has built
signoff-run:
	mkdir -p build/signoff
	signoff run signoff/aec.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/aec; \
	  echo $$? > build/signoff/aec.exit
	$(MAKE) --no-print-directory -k own-checks
	test "$$(cat build/signoff/aec.exit)" = 0

own-checks: reset-x scan-shift scan-hold check-layout

# layout picture of the placed database, units coloured by their flops
PICTURE_DB ?= build/flow/results/asap7/aec/base/3_place.odb
picture:
	mkdir -p build/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_DEF=build/picture/place.def openroad -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=build/picture/place.def -rd png=runs/place.png

include tb/bench.mk
include tb/reset.mk
include tb/faults.mk
include scripts/scan.mk
include scripts/layout.mk
include scripts/bad_inputs.mk
include scripts/gate_probe.mk
include scripts/power.mk
include scripts/views.mk
include flow/flow.mk

clean:
	rm -rf build/*
