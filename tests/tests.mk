# Project checks that run on open tools: shift power and the layout figures, included by the Makefile.

.PHONY: shift-power

shift-power: $(SHIFT_ACTIVITY) $(LOAD_ACTIVITY) $(POWER_LAYOUT)
	python3 tests/power/saif_activity.py --scope scan_tb/dut $(SHIFT_ACTIVITY) $(TEST_DIR)/power/shift.tcl
	python3 tests/power/saif_activity.py --scope morioka_irt_tb/dut $(LOAD_ACTIVITY) $(TEST_DIR)/power/workload.tcl
	python3 tests/power/shift_power.py --layout $(POWER_LAYOUT) --shift $(TEST_DIR)/power/shift.tcl \
		--load $(TEST_DIR)/power/workload.tcl --folder $(TEST_DIR)/power

# Layout figures, each with its limit, from the routed layout by default. FIGURE_LAYOUT=... takes any
# DEF, or a database that FIGURE_TOOL reads, and FIGURE_SPEF=... replaces the extracted parasitics.
FIGURE_LAYOUT ?= $(BUILD)/pnr/final.def
FIGURE_SPEF ?=
FIGURE_TOOL ?= openroad -no_init -exit

.PHONY: figures insertion-delay hold-buffers utilization

figures: insertion-delay hold-buffers utilization

insertion-delay hold-buffers utilization: $(FIGURE_LAYOUT)
	@mkdir -p $(TEST_DIR)/figures
	LAYOUT=$(FIGURE_LAYOUT) SPEF=$(FIGURE_SPEF) $(FIGURE_TOOL) tests/figures/$(subst -,_,$@).tcl > $(TEST_DIR)/figures/$@.log 2>&1; \
		status=$$?; grep -h '^FIGURE\|^PASS\|^FAIL\|rror' $(TEST_DIR)/figures/$@.log; exit $$status
