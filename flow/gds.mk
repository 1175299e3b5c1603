# GDS of the routed chip: the kit's layouts merged in, the kit's seal ring, our own fill and the
# kit's TopMetal fill. Included by tools/pnr.mk.

KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
MERGED_GDS := $(PNR_DIR)/morioka_irt.merged.gds
SEALED_GDS := $(PNR_DIR)/morioka_irt.sealed.gds
FILLED_GDS := $(PNR_DIR)/morioka_irt.filled.gds
LAYOUT_PICTURE := doc/morioka_irt_layout.png
UNITS_PICTURE := doc/morioka_irt_units.png

.PHONY: gds layout-picture units-picture

gds: $(FINAL_GDS)
layout-picture: $(LAYOUT_PICTURE)
units-picture: $(UNITS_PICTURE)

# The GDS stages rerun when the routed DEF or a script changes in content, not in date.
PNR_INPUTS_9_gds := $(FINAL_DEF) flow/gds.py flow/fill.py
$(PNR_DIR)/9_gds.sum: $(FINAL_DEF)

$(MERGED_GDS): $(PNR_DIR)/9_gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd output=$@ > $(PNR_DIR)/9_merge.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/9_merge.log; exit 1; }

# The seal ring fills the die, whose size the DEF gives.
$(SEALED_GDS): $(MERGED_GDS)
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(FINAL_DEF)); \
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$< -rd output=$@ > $(PNR_DIR)/9_seal.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/9_seal.log; exit 1; }

# Activ, GatPoly and Metal1 to Metal5 fill of our own. The kit's Activ and poly fill takes too long
# on a die of this size, and its metal fill leaves the routed core under the window minimum.
$(FILLED_GDS): $(SEALED_GDS)
	klayout -zz -r flow/fill.py -rd input=$< -rd output=$@ > $(PNR_DIR)/9_fill.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/9_fill.log; exit 1; }

$(FINAL_GDS): $(FILLED_GDS)
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$@ -rd no_activ -rd no_metal $< \
		> $(PNR_DIR)/9_topfill.log 2>&1 || { tail -20 $(PNR_DIR)/9_topfill.log; exit 1; }

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
		> $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# Cells by unit. KLayout's Qt draws the names, which needs its GUI mode, here without a display.
$(UNITS_PICTURE): $(FINAL_DEF) flow/units_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/units_picture.py -rd def_file=$(FINAL_DEF) -rd output=$@ -rd width=1000 \
		> $(PNR_DIR)/units_picture.log 2>&1 || { tail -20 $(PNR_DIR)/units_picture.log; exit 1; }
	@cat $(PNR_DIR)/units_picture.log
