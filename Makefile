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
include flow/pinout.mk

.PHONY: ci bench coverage early check-floorplan model signoff clean

# landing checks
ci: bench synth place equivalence early check-floorplan xcheck

# the bench checks run Verilator alone, so they take more jobs than the flow's fixed thread count
BENCH_JOBS ?= 8

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench

coverage:
	signoff run $(CONFIG) --only design,bench,coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --chains $(PLACED_CHAINS) --settings flow/settings.tcl

# protocol models, outside CI
model:
	bash model/murphi/run.sh $(BUILD)/model

# Every stage from the checkout to the GDS and the hand-off views, which sign-off holds equal
# to the committed ones, the sign-off command, then the project's own netlist simulations and
# figures on the routed chip. Each part runs even when one before it fails, and the target
# fails if any did.
ROUTED_NETLIST := $(BUILD)/pnr/morioka_irt.routed.v
# --record renews runs/signoff.csv, which the record check holds later runs to
SIGNOFF_FLAGS ?=
# the figures time the clock tree with sign-off's own slow-corner extraction
SIGNOFF_SLOW_SPEF := $(BUILD)/signoff/full/parasitics/slow_1p08V_125C.spef
SIGNOFF_SCRIPTS := scan bist bist-fault xcheck shift-power ir-drop figures check-pinout check-pinout-swapped kit-cells-drc

# The simulated activities come first, since the IR script's sign-off fault reads them.
signoff: gds handoff $(SHIFT_POWER_ACTIVITY) $(LOAD_POWER_ACTIVITY)
	status=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$target SCAN_NETLIST=$(ROUTED_NETLIST) BIST_NETLIST=$(ROUTED_NETLIST) \
			FIGURE_SPEF=$(SIGNOFF_SLOW_SPEF) \
			|| { echo "FAILED: make $$target"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
