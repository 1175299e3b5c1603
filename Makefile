# Morioka-IRT build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD := build
CONFIG := signoff/morioka_irt.toml
THREADS ?= 12
JOBS ?= 4

# the landing proof is on the placed, scan-stitched netlist
EQ_NETLIST ?= $(BUILD)/pnr/morioka_irt.placed.v

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tests/tests.mk

.PHONY: ci bench coverage early check-floorplan model signoff clean

# landing checks
ci: bench synth place eqcheck early check-floorplan xcheck

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/bench

coverage:
	signoff run $(CONFIG) --only design,bench,coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --chains $(PLACED_CHAINS) --settings flow/settings.tcl

# protocol models, outside CI
model:
	bash model/murphi/run.sh $(BUILD)/model

signoff:
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf $(BUILD)/*
