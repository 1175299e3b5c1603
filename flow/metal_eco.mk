# Release 2.1: the metal ECO on release 2.0's routed chip, its GDS and hand-off views, included by the
# Makefile after tools/pnr.mk and flow/gds.mk. It starts from release 2.0's routed DEF, which the
# stages above rebuild, and writes only under $(ECO_DIR).

ECO_DIR := $(BUILD)/eco
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_START_DEF := $(FINAL_DEF)
ECO_START_GDS := $(FINAL_GDS)
ECO_DEF := $(ECO_PNR_DIR)/final.def
ECO_DB := $(ECO_PNR_DIR)/10_metal_eco.odb
ECO_NETLIST := $(ECO_PNR_DIR)/morioka_irt.routed.v
ECO_SPEF := $(ECO_PNR_DIR)/morioka_irt.spef
ECO_MERGED_GDS := $(ECO_PNR_DIR)/morioka_irt.merged.gds
ECO_SEALED_GDS := $(ECO_PNR_DIR)/morioka_irt.sealed.gds
ECO_GDS := $(ECO_PNR_DIR)/final.gds
# the masks that the new wiring is drawn on, and the metals among them whose fill it may cut
ECO_ROUTING_LAYERS := Metal1 Metal2 Metal3
ECO_ENV := PNR_DIR=$(ECO_PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_START_DEF=$(ECO_START_DEF)

.PHONY: metal-eco eco-gds eco-handoff eco-figures

metal-eco: $(ECO_DEF) $(ECO_DB)
eco-gds: $(ECO_GDS)

# The stages rerun when the content of an input changes, not its date.
ECO_INPUTS_10_route := $(ECO_START_DEF) flow/setup.tcl flow/settings.tcl flow/metal_eco.tcl
ECO_INPUTS_10_views := $(ECO_DEF) flow/setup.tcl flow/settings.tcl flow/metal_eco_views.tcl $(wildcard $(PNR_CONSTRAINTS)/*.sdc)
ECO_INPUTS_10_gds := $(ECO_DEF) $(ECO_START_GDS) flow/gds.py flow/eco_fill.py

$(ECO_PNR_DIR)/%.sum: pnr-force
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS_$*); echo "$(PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PNR_DIR)/10_route.sum: $(ECO_START_DEF)
$(ECO_PNR_DIR)/10_views.sum: $(ECO_DEF)
$(ECO_PNR_DIR)/10_gds.sum: $(ECO_DEF) $(ECO_START_GDS)

# logic edits and routing of the changed nets alone, then their wiring into the edited DEF
$(ECO_PNR_DIR)/10_route.def $(ECO_PNR_DIR)/10_edit.def $(ECO_PNR_DIR)/eco_nets.txt &: $(ECO_PNR_DIR)/10_route.sum
	$(ECO_ENV) $(PNR) flow/metal_eco.tcl > $(ECO_PNR_DIR)/10_route.log 2>&1 \
		|| { grep -v '^read ' $(ECO_PNR_DIR)/10_route.log | tail -30; exit 1; }
	@grep -h "ECO nets\|held nets\|Number of violations\|Total wire length on LAYER Metal[1-5]" $(ECO_PNR_DIR)/10_route.log
	@grep -q "Number of violations = 0" $(ECO_PNR_DIR)/10_route.log || { echo "the ECO nets are not routed clean"; exit 1; }

$(ECO_DEF): $(ECO_PNR_DIR)/10_route.def flow/eco_splice.py
	python3 flow/eco_splice.py $(ECO_PNR_DIR)/10_edit.def $(ECO_PNR_DIR)/10_route.def $(ECO_PNR_DIR)/eco_nets.txt $@

$(ECO_DB) $(ECO_NETLIST) $(ECO_SPEF) &: $(ECO_PNR_DIR)/10_views.sum
	$(ECO_ENV) $(PNR) flow/metal_eco_views.tcl > $(ECO_PNR_DIR)/10_views.log 2>&1 \
		|| { grep -v '^read ' $(ECO_PNR_DIR)/10_views.log | tail -30; exit 1; }
	@grep -h "ANT-000[12]\|^worst slack\|^tns" $(ECO_PNR_DIR)/10_views.log

# GDS as for release 2.0, with release 2.0's fill
$(ECO_MERGED_GDS): $(ECO_PNR_DIR)/10_gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DEF) -rd output=$@ > $(ECO_PNR_DIR)/10_merge.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/10_merge.log; exit 1; }

$(ECO_SEALED_GDS): $(ECO_MERGED_GDS)
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(ECO_DEF)); \
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$< -rd output=$@ > $(ECO_PNR_DIR)/10_seal.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/10_seal.log; exit 1; }

$(ECO_GDS): $(ECO_SEALED_GDS)
	klayout -zz -r flow/eco_fill.py -rd input=$< -rd base=$(ECO_START_GDS) -rd output=$@ \
		-rd changed="$(ECO_ROUTING_LAYERS)" > $(ECO_PNR_DIR)/10_fill.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/10_fill.log; exit 1; }
	@cat $(ECO_PNR_DIR)/10_fill.log

# Hand-off views of the ECO's chip. The chain and BIST descriptions are release 2.0's: the new flop
# is outside the chains and the memories are untouched.
ECO_HANDOFF_LAYOUT_VIEWS := $(ECO_HANDOFF_DIR)/morioka_irt.lef $(ECO_HANDOFF_DIR)/morioka_irt.v \
	$(HANDOFF_MODES:%=$(ECO_HANDOFF_DIR)/morioka_irt_%.sdc)
ECO_HANDOFF_TIMING_VIEWS := $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/morioka_irt_%.lib)
ECO_HANDOFF_COPIES := $(ECO_HANDOFF_DIR)/morioka_irt.gds $(ECO_HANDOFF_DIR)/morioka_irt.spef \
	$(ECO_HANDOFF_DIR)/morioka_irt.chains $(ECO_HANDOFF_DIR)/morioka_irt.bist
ECO_HANDOFF_FILES := $(ECO_HANDOFF_COPIES) $(ECO_HANDOFF_LAYOUT_VIEWS) $(ECO_HANDOFF_TIMING_VIEWS) \
	$(ECO_HANDOFF_DIR)/morioka_irt.spares $(ECO_HANDOFF_DIR)/morioka_irt_pinout.csv
ECO_HANDOFF_ENV := PNR_DIR=$(ECO_PNR_DIR) ROUTED_DB=$(ECO_DB) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff: $(ECO_HANDOFF_FILES)
	@for file in $^; do [ -s $$file ] || { echo "missing or empty: $$file"; exit 1; }; done
	@ls -l $^

$(ECO_HANDOFF_LAYOUT_VIEWS) &: $(PNR_COMMON) $(ECO_DB) flow/handoff.tcl
	@mkdir -p $(ECO_HANDOFF_DIR)
	$(ECO_HANDOFF_ENV) $(PNR) flow/handoff.tcl > $(ECO_HANDOFF_DIR)/views.log 2>&1 \
		|| { tail -20 $(ECO_HANDOFF_DIR)/views.log; exit 1; }

$(ECO_HANDOFF_DIR)/morioka_irt_%.lib: $(ECO_DB) $(ECO_SPEF) flow/handoff_timing.tcl $(wildcard $(PNR_CONSTRAINTS)/*.sdc)
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* $(ECO_HANDOFF_ENV) $(PNR) flow/handoff_timing.tcl > $(ECO_HANDOFF_DIR)/timing_$*.log 2>&1 \
		|| { tail -20 $(ECO_HANDOFF_DIR)/timing_$*.log; exit 1; }

$(ECO_HANDOFF_DIR)/morioka_irt.gds: $(ECO_GDS)
$(ECO_HANDOFF_DIR)/morioka_irt.spef: $(ECO_SPEF)
$(ECO_HANDOFF_DIR)/morioka_irt.chains: $(HANDOFF_DIR)/morioka_irt.chains
$(ECO_HANDOFF_DIR)/morioka_irt.bist: $(HANDOFF_DIR)/morioka_irt.bist
$(ECO_HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/morioka_irt.spares: $(ECO_DEF) flow/spares_list.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 flow/spares_list.py $(ECO_DEF) $@

$(ECO_HANDOFF_DIR)/morioka_irt_pinout.csv: $(ECO_DEF) flow/pinout.py
	@mkdir -p $(@D)
	python3 flow/pinout.py --def $(ECO_DEF) $(addprefix --lef ,$(PINOUT_LEFS)) --output $@

# The units picture of the ECO's chip, with the spare cells that it used drawn apart. The committed
# picture is the current release's.
.PHONY: eco-units-picture
eco-units-picture: $(ECO_DEF) flow/units_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/units_picture.py -rd def_file=$(ECO_DEF) -rd output=$(UNITS_PICTURE) \
		-rd width=1000 > $(ECO_PNR_DIR)/units_picture.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/units_picture.log; exit 1; }
	@cat $(ECO_PNR_DIR)/units_picture.log

# The layout picture of the ECO's chip, which the README shows
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_DEF) flow/picture.tcl
	PNR_DIR=$(ECO_PNR_DIR) PICTURE_DEF=$(ECO_DEF) PICTURE=$(LAYOUT_PICTURE) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(ECO_PNR_DIR)/picture.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/picture.log; exit 1; }
