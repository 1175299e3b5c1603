# Pinout of the routed chip, included by the Makefile after tools/pnr.mk

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PINOUT_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef
PINOUT := $(HANDOFF_DIR)/morioka_irt_pinout.csv

.PHONY: pinout

pinout: $(PINOUT)

$(PINOUT): $(FINAL_DEF) flow/pinout.py
	@mkdir -p $(@D)
	python3 flow/pinout.py --def $(FINAL_DEF) $(addprefix --lef ,$(PINOUT_LEFS)) --output $@
