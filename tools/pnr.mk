# Place and route (laypnr) from the netlist to the routed chip, included by the Makefile.
# Each stage saves a database in $(PNR_DIR) and runs again only when the content of one of its
# inputs changes: its .sum file, a digest of those inputs, is rewritten only then.

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/morioka_irt.v
PNR_CONSTRAINTS ?= constraints
CORE_SIZE ?=
PNR_THREADS := 4
PNR := laypnr -threads $(PNR_THREADS) -no_init -exit
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_DIR PNR_NETLIST PNR_CONSTRAINTS CORE_SIZE PNR_HOOKS

PLACED_DB := $(PNR_DIR)/4_place.odb
PLACED_DEF := $(PNR_DIR)/morioka_irt.placed.def
PLACED_NETLIST := $(PNR_DIR)/morioka_irt.placed.v
PLACED_CHAINS := $(PNR_DIR)/morioka_irt.chains
PLACED_PICTURE := $(PNR_DIR)/morioka_irt.placed.png

PNR_COMMON := flow/setup.tcl flow/settings.tcl $(PNR_HOOKS) $(wildcard $(PNR_CONSTRAINTS)/*.sdc)
PNR_INPUTS_1_floorplan := $(PNR_COMMON) $(PNR_NETLIST) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/port_regions.tcl
PNR_INPUTS_2_scan := $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb flow/scan.tcl flow/scan_swap.tcl
PNR_INPUTS_3_power := $(PNR_COMMON) $(PNR_DIR)/2_scan.odb flow/power.tcl
PNR_INPUTS_4_place := $(PNR_COMMON) $(PNR_DIR)/3_power.odb flow/scan.tcl flow/scan_stitch.tcl flow/place.tcl flow/spares.tcl
PNR_INPUTS_5_chains := flow/settings.tcl flow/scan.tcl flow/write_chains.tcl $(PLACED_DB)
PNR_INPUTS_5_cts := $(PNR_COMMON) $(PLACED_DB) flow/scan.tcl flow/cts.tcl flow/sram_clocks.tcl
PNR_INPUTS_6_repair := $(PNR_COMMON) $(PNR_DIR)/5_cts.odb flow/repair.tcl
PNR_INPUTS_7_groute := $(PNR_COMMON) $(PNR_DIR)/6_repair.odb flow/groute.tcl
PNR_INPUTS_8_route := $(PNR_COMMON) $(PNR_DIR)/7_groute.odb flow/route.tcl
PNR_INPUTS_9_eco := $(PNR_COMMON) $(PNR_DIR)/8_route.odb flow/eco.tcl

.PHONY: floorplan scan-swap power-grid place chains placed-picture cts repair groute route eco layout-figures rmii-paths \
	rmii-trees pnr-force

floorplan: $(PNR_DIR)/1_floorplan.odb
scan-swap: $(PNR_DIR)/2_scan.odb
power-grid: $(PNR_DIR)/3_power.odb
place: $(PLACED_DB) $(PLACED_CHAINS)
chains: $(PLACED_CHAINS)
placed-picture: $(PLACED_PICTURE)
cts: $(PNR_DIR)/5_cts.odb
repair: $(PNR_DIR)/6_repair.odb
groute: $(PNR_DIR)/7_groute.odb
route: $(PNR_DIR)/8_route.odb
eco: $(PNR_DIR)/9_eco.odb

$(PNR_DIR)/%.sum: pnr-force
	@mkdir -p $(@D)
	@{ sha256sum $(PNR_INPUTS_$*); echo "$(PNR) $(CORE_SIZE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

pnr-force:

# a digest reads the stage before it, so that stage comes first
$(PNR_DIR)/1_floorplan.sum: $(PNR_NETLIST)
$(PNR_DIR)/2_scan.sum: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_power.sum: $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_place.sum: $(PNR_DIR)/3_power.odb
$(PNR_DIR)/5_chains.sum: $(PLACED_DB)
$(PNR_DIR)/5_cts.sum: $(PLACED_DB)
$(PNR_DIR)/6_repair.sum: $(PNR_DIR)/5_cts.odb
$(PNR_DIR)/7_groute.sum: $(PNR_DIR)/6_repair.odb
$(PNR_DIR)/8_route.sum: $(PNR_DIR)/7_groute.odb
$(PNR_DIR)/9_eco.sum: $(PNR_DIR)/8_route.odb

# one stage: script, database, log
define pnr_stage
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum
	$(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 \
		|| { grep -v '^read ' $(PNR_DIR)/$(1).log | tail -30; exit 1; }
endef
$(eval $(call pnr_stage,1_floorplan,floorplan))
$(eval $(call pnr_stage,2_scan,scan_swap))
$(eval $(call pnr_stage,3_power,power))
$(eval $(call pnr_stage,4_place,place))
$(eval $(call pnr_stage,5_cts,cts))
$(eval $(call pnr_stage,6_repair,repair))
$(eval $(call pnr_stage,7_groute,groute))
$(eval $(call pnr_stage,8_route,route))
$(eval $(call pnr_stage,9_eco,eco))

$(PNR_DIR)/final.def $(PNR_DIR)/morioka_irt.routed.v $(PNR_DIR)/morioka_irt.spef: $(PNR_DIR)/9_eco.odb

# timing, area, utilization and clock insertion of the routed chip, for the run records
layout-figures: $(PNR_DIR)/9_eco.odb
	$(PNR) flow/figures.tcl > $(PNR_DIR)/figures.log 2>&1 || { tail -20 $(PNR_DIR)/figures.log; exit 1; }
	@grep -v '^read \|^\[' $(PNR_DIR)/figures.log

# wire, delay and slack between each RMII pad and its register, for the specification
rmii-paths: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/morioka_irt.spef
	$(PNR) flow/rmii_paths.tcl > $(PNR_DIR)/rmii_paths.log 2>&1 || { tail -20 $(PNR_DIR)/rmii_paths.log; exit 1; }
	@grep -v '^read \|^\[' $(PNR_DIR)/rmii_paths.log

# The clk_rmii trees by port: buffers, nets, sinks and insertion. It reads the stage's database as it
# stands and rebuilds nothing, so that it can read another build's (PNR_DIR, RMII_TREES_LOG).
RMII_TREES_STAGE ?= 9_eco
RMII_TREES_LOG ?= $(PNR_DIR)/rmii_trees_$(RMII_TREES_STAGE).log
export RMII_TREES_STAGE

rmii-trees:
	@test -f $(PNR_DIR)/$(RMII_TREES_STAGE).odb || { echo "no $(PNR_DIR)/$(RMII_TREES_STAGE).odb"; exit 1; }
	$(PNR) flow/rmii_trees.tcl > $(RMII_TREES_LOG) 2>&1 || { tail -20 $(RMII_TREES_LOG); exit 1; }
	@grep -v '^read \|^\[' $(RMII_TREES_LOG) | sed -n '/^port  *sinks/,$$p'

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

$(PLACED_CHAINS): $(PNR_DIR)/5_chains.sum
	$(PNR) flow/write_chains.tcl > $(PNR_DIR)/5_chains.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/5_chains.log; exit 1; }
	@grep -h "scan flops on" $(PNR_DIR)/5_chains.log

# laypnr draws no pictures: openroad reads the DEF and saves one
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture.log; exit 1; }

include flow/gds.mk

# Hand-off views of the routed chip. Each corner's Liberty view comes from a laypnr session of its
# own, because in a session with two corners loaded the fast view took the slow minimum periods.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := $(shell sed -n 's/^set modes {\(.*\)}/\1/p' flow/settings.tcl)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/morioka_irt.lef $(HANDOFF_DIR)/morioka_irt.v \
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/morioka_irt_%.sdc)
HANDOFF_TIMING_VIEWS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/morioka_irt_%.lib)
HANDOFF_COPIES := $(HANDOFF_DIR)/morioka_irt.gds $(HANDOFF_DIR)/morioka_irt.spef $(HANDOFF_DIR)/morioka_irt.chains
HANDOFF_SPARES := $(HANDOFF_DIR)/morioka_irt.spares
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_TIMING_VIEWS) $(HANDOFF_DIR)/morioka_irt.bist \
	$(HANDOFF_SPARES)
export HANDOFF_DIR

.PHONY: handoff spares-list

handoff: $(HANDOFF_FILES)
	@for file in $^; do [ -s $$file ] || { echo "missing or empty: $$file"; exit 1; }; done
	@ls -l $^

$(HANDOFF_LAYOUT_VIEWS) &: $(PNR_COMMON) $(PNR_DIR)/9_eco.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }

$(HANDOFF_DIR)/morioka_irt_%.lib: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/morioka_irt.spef flow/handoff_timing.tcl \
		$(wildcard $(PNR_CONSTRAINTS)/*.sdc)
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* $(PNR) flow/handoff_timing.tcl > $(HANDOFF_DIR)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/morioka_irt.gds: $(FINAL_GDS)
$(HANDOFF_DIR)/morioka_irt.spef: $(PNR_DIR)/morioka_irt.spef
$(HANDOFF_DIR)/morioka_irt.chains: $(PLACED_CHAINS)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/morioka_irt.bist: doc/interface.rst flow/bist_sequence.py
	@mkdir -p $(@D)
	python3 flow/bist_sequence.py doc/interface.rst $@

# spare cells and their places in the routed chip, for metal-only changes
spares-list: $(HANDOFF_SPARES)

$(HANDOFF_SPARES): $(FINAL_DEF) flow/spares_list.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 flow/spares_list.py $(FINAL_DEF) $@
