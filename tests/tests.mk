# Project checks that run on open tools: shift power, IR drop and the layout figures, included by the Makefile.

.PHONY: shift-power idle-power power-breakdown ir-drop ir-drop-pictures

SHIFT_POWER_ACTIVITY := $(TEST_DIR)/power/shift.tcl
LOAD_POWER_ACTIVITY := $(TEST_DIR)/power/workload.tcl

$(SHIFT_POWER_ACTIVITY): $(SHIFT_ACTIVITY) tests/power/saif_activity.py
	python3 tests/power/saif_activity.py --scope scan_tb/dut $(SHIFT_ACTIVITY) $@

$(LOAD_POWER_ACTIVITY): $(LOAD_ACTIVITY) tests/power/saif_activity.py
	python3 tests/power/saif_activity.py --scope morioka_irt_tb/dut $(LOAD_ACTIVITY) $@

# a folder of its own, because the shift simulation already writes power/shift.log
shift-power: $(SHIFT_POWER_ACTIVITY) $(LOAD_POWER_ACTIVITY) $(POWER_LAYOUT)
	python3 tests/power/shift_power.py --layout $(POWER_LAYOUT) --shift $(SHIFT_POWER_ACTIVITY) \
		--load $(LOAD_POWER_ACTIVITY) --folder $(TEST_DIR)/power/shift_power

# Idle power on the same layout, with each instance's power for the breakdown by unit
IDLE_POWER_ACTIVITY := $(TEST_DIR)/power/idle.tcl
IDLE_POWER_DIR := $(TEST_DIR)/power/idle_power

$(IDLE_POWER_ACTIVITY): $(IDLE_ACTIVITY) tests/power/saif_activity.py
	python3 tests/power/saif_activity.py --scope idle_tb/dut $(IDLE_ACTIVITY) $@

idle-power: $(IDLE_POWER_ACTIVITY) $(POWER_LAYOUT)
	python3 tests/power/idle_power.py --layout $(POWER_LAYOUT) --activity $(IDLE_POWER_ACTIVITY) \
		--folder $(IDLE_POWER_DIR) --instances

# Registers behind the functional clock gates, and each gate's open share on the workload and at idle
GATE_SHARES := $(TEST_DIR)/power/gate_shares.tsv

.PHONY: gate-shares

gate-shares: $(LOAD_ACTIVITY) $(IDLE_ACTIVITY) $(POWER_NETLIST)
	python3 tests/power/gate_shares.py --netlist $(POWER_NETLIST) --tsv $(GATE_SHARES) \
		--activity workload $(LOAD_ACTIVITY) morioka_irt_tb/dut --activity idle $(IDLE_ACTIVITY) idle_tb/dut

# Every instance's power summed by kind and unit. POWER_TOTAL_MW, when given, is the total that
# the lines must add up to.
POWER_INSTANCES ?= $(BUILD)/signoff/full/power/instances.tsv
POWER_TOTAL_MW ?=
POWER_BREAKDOWN ?= $(TEST_DIR)/power/breakdown.tsv

power-breakdown: $(POWER_INSTANCES)
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	python3 tests/power/power_breakdown.py $(POWER_INSTANCES) --netlist $(POWER_NETLIST) \
		$(if $(POWER_TOTAL_MW),--total-mw $(POWER_TOTAL_MW)) --tsv $(POWER_BREAKDOWN)

# Static drop per rail at 1.25 times the worse mode's current, against IR_LIMIT_PCT of the core supply
IR_LIMIT_PCT ?= 2
IR_LAYOUT ?= $(POWER_LAYOUT)

ir-drop: $(SHIFT_POWER_ACTIVITY) $(LOAD_POWER_ACTIVITY) $(IR_LAYOUT)
	python3 tests/power/ir_drop.py --layout $(IR_LAYOUT) --shift $(SHIFT_POWER_ACTIVITY) \
		--load $(LOAD_POWER_ACTIVITY) --folder $(TEST_DIR)/power/ir --limit-pct $(IR_LIMIT_PCT) \
		--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# drop maps of a new run into doc/
IR_PICTURES := $(foreach mode,func shift,$(foreach rail,vdd vss,ir_drop_$(mode)_$(rail).png))

ir-drop-pictures: ir-drop
	cp $(addprefix $(TEST_DIR)/power/ir/,$(IR_PICTURES)) doc/

# Layout figures, each with its limit, from the routed layout by default. FIGURE_LAYOUT=... takes any
# DEF, or a database that FIGURE_TOOL reads, with the parasitics of FIGURE_SPEF, by default the
# flow's own extraction of the routed chip (FIGURE_SPEF= extracts from the layout's wires, into a
# SPEF of each figure's own beside its log).
FIGURE_LAYOUT ?= $(BUILD)/pnr/final.def
FIGURE_SPEF ?= $(BUILD)/pnr/morioka_irt.spef
FIGURE_TOOL ?= openroad -no_init -exit

.PHONY: figures insertion-delay hold-buffers utilization core-slew gate-enables

# Each figure runs even when one before it fails, and the target fails if any did.
FIGURES := insertion-delay hold-buffers utilization core-slew gate-enables

figures:
	status=0; for figure in $(FIGURES); do \
		$(MAKE) --no-print-directory $$figure || { echo "FAILED: make $$figure"; status=1; }; \
	done; exit $$status

insertion-delay hold-buffers utilization gate-enables: $(FIGURE_LAYOUT)
	@mkdir -p $(TEST_DIR)/figures
	LAYOUT=$(FIGURE_LAYOUT) SPEF=$(FIGURE_SPEF) EXTRACTED_SPEF=$(TEST_DIR)/figures/$@.spef \
		$(FIGURE_TOOL) tests/figures/$(subst -,_,$@).tcl > $(TEST_DIR)/figures/$@.log 2>&1; \
		status=$$?; grep -h '^FIGURE\|^PASS\|^FAIL\|rror' $(TEST_DIR)/figures/$@.log; exit $$status

# The specification's transition limits on the core's nets, at the slow corner in every mode: a
# fifth of the core period on data and 0.4 ns on clocks. They are checked here and not in the
# constraints, which would also hold the bond pads on the board-side nets to them.
CORE_SLEW_DATA_NS ?= 1.2
CORE_SLEW_CLOCK_NS ?= 0.4
SLEW_MODES := func bist capture shift

core-slew: $(FIGURE_LAYOUT)
	@mkdir -p $(TEST_DIR)/figures
	for mode in $(SLEW_MODES); do \
		SLEW_MODE=$$mode SLEW_DATA_NS=$(CORE_SLEW_DATA_NS) SLEW_CLOCK_NS=$(CORE_SLEW_CLOCK_NS) \
			LAYOUT=$(FIGURE_LAYOUT) SPEF=$(FIGURE_SPEF) EXTRACTED_SPEF=$(TEST_DIR)/figures/core-slew-$$mode.spef \
			$(FIGURE_TOOL) tests/figures/core_slew.tcl \
			> $(TEST_DIR)/figures/core-slew-$$mode.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in $(SLEW_MODES); do \
		grep -h '^FIGURE\|^PASS\|^FAIL\|rror' $(TEST_DIR)/figures/core-slew-$$mode.log; \
		grep -q '^PASS: core clock slew' $(TEST_DIR)/figures/core-slew-$$mode.log || status=1; \
	done; \
	exit $$status

# Access and load shares of the workload. The load shares read SHARES_NETLIST's flops with the activity
# of SHARES_SAIF, whose window must be the RTL run's.
SHARES_NETLIST ?= $(POWER_NETLIST)
SHARES_SAIF ?= $(LOAD_ACTIVITY)

.PHONY: sram-shares load-shares

sram-shares: $(SHARES_LOG) tests/power/sram_shares.py
	python3 tests/power/sram_shares.py $(SHARES_LOG) --table $(SHARES_DIR)/sram_shares.rst \
		$(if $(strip $(SHARES_WINDOW_NS)),--fixed-window)

load-shares: $(SHARES_LOG) $(SHARES_NETLIST) $(SHARES_SAIF) tests/power/load_shares.py
	python3 tests/power/load_shares.py --netlist $(SHARES_NETLIST) --saif $(SHARES_SAIF) \
		--vcd $(SHARES_DUMP) --window-log $(SHARES_LOG) \
		--csv $(SHARES_DIR)/load_shares.csv --table $(SHARES_DIR)/load_shares.rst

# The kit's main and extra DRC rules where its pads and SRAMs meet our own shapes, with the cells'
# own layouts, which sign-off's drc takes as black boxes. The same cut of the kit's cells alone
# gives the markers that are theirs, and any other marker fails. The extra rules run on one thread
# (--density_thr sets their threads), since with 4 and with 15 KLayout 0.30.8 crashed on the kit's
# cells alone.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_CELLS_DIR := $(TEST_DIR)/kit_cells
KIT_CELLS_GDS ?= $(FINAL_GDS)
KIT_CELLS_DEF ?= $(FINAL_DEF)
KIT_CELLS_JOBS ?= 4
KIT_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: kit-cells-drc

kit-cells-drc: $(KIT_CELLS_GDS) $(KIT_CELLS_DEF)
	rm -rf $(KIT_CELLS_DIR); mkdir -p $(KIT_CELLS_DIR)
	for part in design kit; do \
		klayout -zz -r tests/kit_cells/cut.py -rd input=$(KIT_CELLS_GDS) -rd def_file=$(KIT_CELLS_DEF) \
			-rd output=$(KIT_CELLS_DIR)/$$part.gds $$([ $$part = kit ] && echo -rd kit_only=1) || exit 1; \
	done
	for part in design kit; do \
		$(KIT_PYTHON) $(KIT_DRC) --path=$(KIT_CELLS_DIR)/$$part.gds --topcell=kit_cells_cut \
			--run_dir=$(abspath $(KIT_CELLS_DIR))/$$part --mp=$(KIT_CELLS_JOBS) --density_thr=1 --no_density \
			> $(KIT_CELLS_DIR)/$$part.log 2>&1 & \
	done; wait
	$(KIT_PYTHON) tests/kit_cells/markers.py --design $(KIT_CELLS_DIR)/design $(KIT_CELLS_DIR)/design.log \
		--kit $(KIT_CELLS_DIR)/kit $(KIT_CELLS_DIR)/kit.log --kit-gds $(KIT_CELLS_DIR)/kit.gds

