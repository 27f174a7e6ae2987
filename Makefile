SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

CI_PLACED = build/flow/results/asap7/aec/ci/3_place.odb

.PHONY: all test ci model-test vectors signoff-ci early picture signoff own-checks clean

all: ci

test: ci

ci: model-test signoff-ci flow-ci early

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

# whole sign-off: the flow to GDS, then every check in both modes and every corner, and the
# project's own checks, which run whatever the verdict so that every miss is listed.
# SIGNOFF_VARIANT=eco first extracts the routed block with the sign-off command and runs the
# timing and electrical ECO with those parasitics (variant eco), and signs off its result. The ECO
# stage now routes the whole block again from its guides and has not yet been run to the end, so
# the routed block of the flow is the default.
SIGNOFF_VARIANT ?= base
# ECO_WIRES=touched removes only the wires of the nets that the ECO touched (flow/eco.tcl); all,
# the default, removes every wire and routes the block again from its guides
ECO_WIRES ?= all
export AEC_ECO_WIRES = $(ECO_WIRES)
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
SIGNOFF_DB = build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)/6_final.odb
SCAN_DB ?= $(SIGNOFF_DB)
LAYOUT_DB ?= $(SIGNOFF_DB)
VIEWS_RESULTS ?= build/flow/results/asap7/aec/$(SIGNOFF_VARIANT)

signoff: flow-final
	mkdir -p build/signoff
ifeq ($(SIGNOFF_VARIANT),eco)
	signoff run signoff/aec.toml --only parasitics -D variant=$(ECO_FROM) -j $(SIGNOFF_JOBS) --out build/signoff/extract
	test -s build/signoff/extract/parasitics/SS.spef && test -s build/signoff/extract/parasitics/FF.spef
	$(MAKE) --no-print-directory flow-eco FLOW_VARIANT=$(SIGNOFF_VARIANT) ECO_FROM=$(ECO_FROM) \
	  ECO_SPEF_SLOW=build/signoff/extract/parasitics/SS.spef ECO_SPEF_FAST=build/signoff/extract/parasitics/FF.spef
endif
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
include scripts/scan.mk
include scripts/layout.mk
include scripts/bad_inputs.mk
include scripts/views.mk
include flow/flow.mk

clean:
	rm -rf build/*
