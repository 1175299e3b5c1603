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
include flow/masks.mk
include tests/tests.mk
include flow/pinout.mk
include eco/eco.mk
include flow/metal_eco.mk

.PHONY: ci bench coverage early check-floorplan model signoff clean

# landing checks
ci: bench synth place equivalence early check-floorplan xcheck eco-bench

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

# Every stage from the checkout to the GDS and the hand-off views, which sign-off holds equal
# to the committed ones, the sign-off command, then the project's own netlist simulations and
# figures on the routed chip. Each part runs even when one before it fails, and the target
# fails if any did.
ROUTED_NETLIST := $(BUILD)/pnr/morioka_irt.routed.v
# --record renews runs/signoff.csv, which the record check holds later runs to
SIGNOFF_FLAGS ?=
# the figures time the clock tree with sign-off's own slow-corner extraction
SIGNOFF_SLOW_SPEF := $(BUILD)/signoff/full/parasitics/slow_1p08V_125C.spef
SIGNOFF_SCRIPTS := scan bist bist-fault xcheck shift-power ir-drop figures check-pinout check-pinout-swapped

# Release 2.1, the metal ECO on release 2.0's chip, is signed off after release 2.0 by its own
# configuration, and the same scripts run on its layout, its patched copy and its hand-off views.
# The mask comparison comes first, since its list is a hand-off view that sign-off holds.
ECO_SIGNOFF_SLOW_SPEF := $(BUILD)/signoff/eco/parasitics/slow_1p08V_125C.spef
ECO_SCRIPTS := scan bist bist-fault xcheck shift-power ir-drop figures check-pinout
ECO_SCRIPT_VARS := TEST_DIR=$(ECO_DIR)/tests SCAN_NETLIST=$(ECO_NETLIST) BIST_NETLIST=$(ECO_NETLIST) \
	POWER_NETLIST=$(ECO_NETLIST) POWER_LAYOUT=$(ECO_DEF) SCAN_CHAINS=$(ECO_HANDOFF_DIR)/morioka_irt.chains \
	BIST_SEQUENCE=$(ECO_HANDOFF_DIR)/morioka_irt.bist FIGURE_LAYOUT=$(ECO_DEF) FIGURE_SPEF=$(ECO_SIGNOFF_SLOW_SPEF) \
	PINOUT_CHECKED=$(ECO_HANDOFF_DIR)/morioka_irt_pinout.csv RTL_FILES="$(ECO_RTL_FILES)" \
	SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" BENCH_INC=$(ECO_SRC)/tb

# The simulated activities come first, since the IR script's sign-off fault reads them.
signoff: gds handoff $(SHIFT_POWER_ACTIVITY) $(LOAD_POWER_ACTIVITY) eco-source eco-synth eco-gds eco-handoff
	status=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$target SCAN_NETLIST=$(ROUTED_NETLIST) BIST_NETLIST=$(ROUTED_NETLIST) \
			FIGURE_SPEF=$(SIGNOFF_SLOW_SPEF) \
			|| { echo "FAILED: make $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-masks || { echo "FAILED: make eco-masks"; status=1; }; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	for target in $(ECO_SCRIPTS); do \
		$(MAKE) --no-print-directory -o $(ECO_SYNTH_NETLIST) -o $(ECO_NETLIST) -o $(ECO_DEF) $$target $(ECO_SCRIPT_VARS) \
			|| { echo "FAILED: make $$target (release 2.1)"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
