# Netlist simulations (poppy) of scan, memory BIST and the reset check, included by the Makefile.
# Cells, pads and SRAMs run from the kit's models with zero delay and from X.

TEST_DIR := $(BUILD)/tests
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODELS := $(foreach size,256x64 256x48 256x32,$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
# The SRAM models' timing checks only report zero-delay edges here.
POPPY := poppy sim -nospecify -notimingchecks --seed 1

SCAN_NETLIST ?= $(PLACED_NETLIST)
BIST_NETLIST ?= $(PLACED_NETLIST)
# The benches read the tester's files from the hand-off folder, so the files proved are the ones handed off.
SCAN_CHAINS ?= $(HANDOFF_DIR)/morioka_irt.chains
BIST_SEQUENCE ?= $(HANDOFF_DIR)/morioka_irt.bist
# Power needs the clock tree, so it reads the routed netlist and layout.
POWER_NETLIST ?= $(BUILD)/pnr/morioka_irt.routed.v
POWER_LAYOUT ?= $(BUILD)/pnr/final.def
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INC := tb

# $(call sim_result,LOG,PASS LINE): the run's exit status and its pass line decide
sim_result = status=$$?; grep -v '^ ' $(1) | tail -n 12; [ $$status -eq 0 ] && grep -q '^$(2)' $(1)

.PHONY: scan bist bist-fault xcheck

# The flops that capture a constant are also checked after each capture.
scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(TEST_DIR)/scan
	python3 tests/scan/capture_constants.py $(SCAN_NETLIST) $(TEST_DIR)/scan/constants.txt
	$(POPPY) --top scan_tb $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv \
		+chains=$(SCAN_CHAINS) +constants=$(TEST_DIR)/scan/constants.txt > $(TEST_DIR)/scan/scan.log 2>&1; \
		$(call sim_result,$(TEST_DIR)/scan/scan.log,SCAN PASS)

# BIST runs at each grade's core clock: 166.67 MHz and 133.33 MHz.
BIST_CORE_NS := 6.0 7.5

bist: $(BIST_NETLIST) $(BIST_SEQUENCE)
	@mkdir -p $(TEST_DIR)/bist
	status=0; for period in $(BIST_CORE_NS); do \
		$(POPPY) --top bist_tb $(CELL_MODELS) $(SRAM_MODELS) $(BIST_NETLIST) tests/bist/bist_tb.sv +bist=$(BIST_SEQUENCE) \
			+core_ns=$$period > $(TEST_DIR)/bist/bist_$$period.log 2>&1; \
		run=$$?; grep -v '^ ' $(TEST_DIR)/bist/bist_$$period.log | tail -n 12; \
		[ $$run -eq 0 ] && grep -q "^BIST PASS at a $$period ns" $(TEST_DIR)/bist/bist_$$period.log || status=1; \
	done; exit $$status

# The descriptor SRAM is the only 256x32, so a stuck bit in its model must give the sequence's
# failed answers with BIST_RESULT[3] alone.
bist-fault: $(BIST_NETLIST) $(BIST_SEQUENCE)
	@mkdir -p $(TEST_DIR)/bist
	python3 tests/bist/plant_fault.py --macro RM_IHPSG13_1P_256x32_c2_bm_bist $(BIST_NETLIST) $(TEST_DIR)/bist/stuck_256x32.v
	$(POPPY) --top bist_tb $(CELL_MODELS) $(SRAM_MODELS) $(TEST_DIR)/bist/stuck_256x32.v tests/bist/bist_tb.sv \
		+bist=$(BIST_SEQUENCE) +failing_srams=008 +core_ns=6.0 > $(TEST_DIR)/bist/fault.log 2>&1; \
		$(call sim_result,$(TEST_DIR)/bist/fault.log,BIST PASS: the planted fault)

# The RTL and the synthesized netlist, each on its own
xcheck: $(RTL_FILES) $(SYNTH_NETLIST)
	@mkdir -p $(TEST_DIR)/xcheck
	$(POPPY) --top xcheck_tb $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tests/xcheck/xcheck_tb.sv \
		> $(TEST_DIR)/xcheck/rtl.log 2>&1; $(call sim_result,$(TEST_DIR)/xcheck/rtl.log,XCHECK PASS)
	$(POPPY) --top xcheck_tb $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) tests/xcheck/xcheck_tb.sv \
		> $(TEST_DIR)/xcheck/netlist.log 2>&1; $(call sim_result,$(TEST_DIR)/xcheck/netlist.log,XCHECK PASS)

# Activity for power: the random-fill shift from just after reset, and the workload's traffic at the
# signed-off core clock, or at another grade's with WORKLOAD_PERIOD_NS. A first workload run finds the
# traffic on the pins; the activity from its start less the activity from its end is the window's.
WORKLOAD_PERIOD_NS ?= 6.0
SHIFT_ACTIVITY := $(TEST_DIR)/power/shift.saif
LOAD_ACTIVITY := $(TEST_DIR)/power/workload.saif
WORKLOAD := $(POPPY) --top morioka_irt_tb --top traffic_window $(CELL_MODELS) $(SRAM_MODELS) $(POWER_NETLIST) \
	$(BENCH_FILES) tests/power/traffic_window.sv -I $(BENCH_INC) +test=workload +period_ns=$(WORKLOAD_PERIOD_NS)

$(SHIFT_ACTIVITY): $(POWER_NETLIST) $(SCAN_CHAINS) tests/scan/scan_tb.sv
	@mkdir -p $(@D)
	$(POPPY) --top scan_tb $(CELL_MODELS) $(SRAM_MODELS) $(POWER_NETLIST) tests/scan/scan_tb.sv +chains=$(SCAN_CHAINS) \
		+shift_only --activity $@.new --activity-from 40000 > $(@D)/shift.log 2>&1; \
		$(call sim_result,$(@D)/shift.log,SCAN PASS)
	mv $@.new $@

$(LOAD_ACTIVITY): $(POWER_NETLIST) $(BENCH_FILES) tests/power/traffic_window.sv tests/power/saif_window.py
	@mkdir -p $(@D)
	$(WORKLOAD) > $(@D)/workload.log 2>&1; $(call sim_result,$(@D)/workload.log,BENCH PASS)
	start=$$(awk '/^FIGURE traffic_start_ns/ {print $$3 * 1000}' $(@D)/workload.log); \
	end=$$(awk '/^FIGURE traffic_end_ns/ {print $$3 * 1000}' $(@D)/workload.log); \
	[ -n "$$start" ] && [ -n "$$end" ] && [ "$$end" -gt "$$start" ] || { echo "no traffic window"; exit 1; }; \
	echo "traffic from $$start to $$end ps"; \
	$(WORKLOAD) --activity $(@D)/from_start.saif --activity-from $$start > $(@D)/from_start.log 2>&1 & first=$$!; \
	$(WORKLOAD) --activity $(@D)/from_end.saif --activity-from $$end > $(@D)/from_end.log 2>&1 & second=$$!; \
	wait $$first && wait $$second || { echo "a windowed workload run failed"; exit 1; }
	python3 tests/power/saif_window.py $(@D)/from_start.saif $(@D)/from_end.saif $@

# Idle activity: after reset and the ring's set-up, IDLE_WINDOW_NS of quiet ports and ring from
# IDLE_FROM_NS on, with the activity taken over that window only.
IDLE_ACTIVITY := $(TEST_DIR)/power/idle.saif
IDLE_FROM_NS ?= 50000
IDLE_WINDOW_NS ?= 60000

$(IDLE_ACTIVITY): $(POWER_NETLIST) tests/power/idle_tb.sv
	@mkdir -p $(@D)
	$(POPPY) --top idle_tb $(CELL_MODELS) $(SRAM_MODELS) $(POWER_NETLIST) tests/power/idle_tb.sv \
		+window_start_ns=$(IDLE_FROM_NS) +window_ns=$(IDLE_WINDOW_NS) \
		--activity $@.new --activity-from $(IDLE_FROM_NS)000 > $(@D)/idle.log 2>&1; \
		$(call sim_result,$(@D)/idle.log,IDLE PASS)
	mv $@.new $@

# Access and load shares: the RTL's workload at the power run's period, with the SRAM access monitor
# beside the bench and a dump of every variable for the load shares. SHARES_RTL takes another RTL, and
# SHARES_WINDOW_NS="START END" a window of its own instead of the traffic on the pins.
SHARES_DIR := $(TEST_DIR)/power/shares
SHARES_RTL ?= $(RTL_FILES)
SHARES_WINDOW_NS ?=
SHARES_LOG := $(SHARES_DIR)/workload_rtl.log
SHARES_DUMP := $(SHARES_DIR)/workload_rtl.vcd
SHARES_WINDOW_ARGS := $(if $(strip $(SHARES_WINDOW_NS)),+window_start_ns=$(word 1,$(SHARES_WINDOW_NS)) +window_end_ns=$(word 2,$(SHARES_WINDOW_NS)))

# It runs every time, because the RTL and the window come in variables, and takes seconds.
.PHONY: shares-force
shares-force:

$(SHARES_LOG): shares-force $(SHARES_RTL) $(BENCH_FILES) tests/power/traffic_window.sv tests/power/access_shares.sv
	@mkdir -p $(@D)
	$(POPPY) --threads 4 --top morioka_irt_tb --top traffic_window --top access_shares $(CELL_MODELS) $(SRAM_MODELS) \
		$(SHARES_RTL) $(BENCH_FILES) tests/power/traffic_window.sv tests/power/access_shares.sv -I $(BENCH_INC) \
		+test=workload +period_ns=$(WORKLOAD_PERIOD_NS) $(SHARES_WINDOW_ARGS) -vcd $(SHARES_DUMP) +vcd_arrays \
		> $@.new 2>&1; $(call sim_result,$@.new,BENCH PASS)
	mv $@.new $@

# The cases bench on the RTL, one simulation for each +test run that sign-off lists for it, and
# the runs of CASES_BUILDS, which build the chip with another thread count. Sign-off builds its
# benches with the design's own parameters, so those runs stay out of its list. A run is one word,
# the test and then each define behind a comma, and its log is named by the word. Each run's exit
# status and its pass line decide, and the target fails if any run fails.
CASES_TOP := morioka_irt_cases_tb
CASES_BUILDS := sync_gap,CASES_THREADS=9
CASES_FILES := tb/morioka_irt_cases_tb.sv $(wildcard tb/cases_*.svh)
CASES_RUNS := $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(CONFIG)", "rb")); \
	print(" ".join(",".join([word[6:]] + bench.get("defines", [])) for bench in config.get("extra_bench", []) \
	if bench["top"] == "$(CASES_TOP)" for run in bench["plusargs"] for word in run.split() if word.startswith("+test=")))') \
	$(CASES_BUILDS)

.PHONY: cases

cases: $(RTL_FILES) $(CASES_FILES)
	@mkdir -p $(TEST_DIR)/cases
	status=0; for entry in $(CASES_RUNS); do \
		IFS=, read -r run defines <<< "$$entry"; name=$$(tr ',=' '__' <<< "$$entry"); \
		$(POPPY) --top $(CASES_TOP) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/morioka_irt_cases_tb.sv -I tb \
			$$(tr ',' '\n' <<< "$$defines" | sed -n 's/^./-D &/p') +test=$$run > $(TEST_DIR)/cases/$$name.log 2>&1; \
		result=$$?; grep -E '^(CHECK|BENCH)' $(TEST_DIR)/cases/$$name.log; \
		[ $$result -eq 0 ] && grep -q '^BENCH PASS' $(TEST_DIR)/cases/$$name.log || { echo "FAILED: cases run $$name"; status=1; }; \
	done; exit $$status
