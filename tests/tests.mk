# Project checks that run on open tools: shift power and the layout figures, included by the Makefile.

POWER_DEF ?= $(PLACED_DEF)

.PHONY: shift-power

shift-power: $(SHIFT_ACTIVITY) $(LOAD_ACTIVITY) $(POWER_DEF)
	python3 tests/power/saif_activity.py --scope scan_tb/dut $(SHIFT_ACTIVITY) $(TEST_DIR)/power/shift.tcl
	python3 tests/power/saif_activity.py --scope morioka_irt_tb/dut $(LOAD_ACTIVITY) $(TEST_DIR)/power/workload.tcl
	python3 tests/power/shift_power.py --def $(POWER_DEF) --shift $(TEST_DIR)/power/shift.tcl \
		--load $(TEST_DIR)/power/workload.tcl --folder $(TEST_DIR)/power
