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

# function checks on the sources
signoff-ci:
	signoff run signoff/aec.toml --only lock,design,bench,coverage,mutants,goals -j $(SIGNOFF_JOBS) --out build/signoff/ci

# constraints and taps on the placed database, every mode and corner
early: flow-ci
	signoff run signoff/aec.toml --early $(CI_PLACED) -j $(SIGNOFF_JOBS) --out build/signoff/early

# whole sign-off: the flow to GDS, every check in both modes and every corner, then the project's own
# checks, which run whatever the verdict so that every miss is listed
signoff: flow-final
	mkdir -p build/signoff
	signoff run signoff/aec.toml -j $(SIGNOFF_JOBS) --out build/signoff/aec; echo $$? > build/signoff/aec.exit
	$(MAKE) --no-print-directory -k own-checks
	test "$$(cat build/signoff/aec.exit)" = 0

own-checks: reset-x scan-shift check-layout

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
include scripts/views.mk
include flow/flow.mk

clean:
	rm -rf build/*
