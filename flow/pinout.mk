# Pinout of the routed chip and its check against the interface document, included by the
# Makefile after tools/pnr.mk

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PINOUT_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef
PINOUT := $(HANDOFF_DIR)/morioka_irt_pinout.csv
PINOUT_CHECKED ?= $(PINOUT)
PAD_PICTURE := doc/morioka_irt_pads.png

.PHONY: pinout check-pinout check-pinout-swapped pad-picture

pinout: $(PINOUT)

$(PINOUT): $(FINAL_DEF) flow/pinout.py
	@mkdir -p $(@D)
	python3 flow/pinout.py --def $(FINAL_DEF) $(addprefix --lef ,$(PINOUT_LEFS)) --output $@

# The check reads the built pinout as it stands and builds nothing, so that a damaged copy is
# checked as it is. Run `make pinout` first.
check-pinout:
	python3 tests/pinout/check_pinout.py --interface doc/interface.rst $(PINOUT_CHECKED)

# the committed case has clk_core and clk_ring swapped, pads 63 and 65
check-pinout-swapped:
	@mkdir -p $(TEST_DIR)/pinout
	! python3 tests/pinout/check_pinout.py --interface doc/interface.rst tests/cases/pinout_swapped.csv \
		> $(TEST_DIR)/pinout/swapped.log 2>&1
	@cat $(TEST_DIR)/pinout/swapped.log
	grep -q '^pad 63: clk_core on the north side, the pad order has clk_ring$$' $(TEST_DIR)/pinout/swapped.log
	grep -q '^pad 65: clk_ring on the north side, the pad order has clk_core$$' $(TEST_DIR)/pinout/swapped.log
	grep -q '^PINOUT FAIL: 2 differences' $(TEST_DIR)/pinout/swapped.log

pad-picture: $(PAD_PICTURE)

# KLayout draws with Qt, whose fonts need its GUI mode (-z); -zz crashes at the first text.
$(PAD_PICTURE): $(FINAL_DEF) flow/pinout.py flow/pad_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/pad_picture.py -rd def_file=$(FINAL_DEF) \
		-rd lefs="$(PINOUT_LEFS)" -rd output=$@

# the sign-off run holds the committed pinout to the one built here
signoff: pinout

# the pinout is a hand-off view too
handoff: $(PINOUT)
