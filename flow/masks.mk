# Masks of the ECO against release 2.0's, included by the Makefile after tools/pnr.mk

ECO_DIR ?= $(BUILD)/eco
ECO_BASE_GDS := $(BUILD)/pnr/final.gds
ECO_FINAL_GDS ?= $(ECO_DIR)/pnr/final.gds
ECO_MASKS := $(ECO_DIR)/handoff/morioka_irt.masks
# back-end masks that the ECO leaves as they are, besides every front-end one: all but the
# Metal1 to Metal3 and Via1 and Via2 that its wiring is drawn on
ECO_FROZEN_MASKS ?= Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 MIM Vmim Passiv
MASK_THREADS ?= 4
PYTHON_EXE ?= python3
MASK_DIFF := $(PYTHON_EXE) flow/mask_diff.py --top morioka_irt --threads $(MASK_THREADS)

.PHONY: eco-masks check-masks

eco-masks: $(ECO_BASE_GDS) $(ECO_FINAL_GDS)
	@mkdir -p $(dir $(ECO_MASKS))
	$(MASK_DIFF) $(ECO_BASE_GDS) $(ECO_FINAL_GDS) -o $(ECO_MASKS) --frozen $(ECO_FROZEN_MASKS)

# The comparison on copies of the routed GDS with one shape added, each expected to give its verdict
MASK_CASES := $(TEST_DIR)/masks
MASK_PLANT := $(PYTHON_EXE) tests/masks/plant_shape.py

check-masks: $(ECO_BASE_GDS)
	@mkdir -p $(MASK_CASES)
	$(MASK_PLANT) --layer 10/0 $(ECO_BASE_GDS) $(MASK_CASES)/metal2.gds
	$(MASK_PLANT) --layer 5/0 $(ECO_BASE_GDS) $(MASK_CASES)/gatpoly.gds
	$(MASK_PLANT) --layer 126/0 --box 1400 1400 1410 1410 $(ECO_BASE_GDS) $(MASK_CASES)/topmetal1.gds
	$(MASK_DIFF) $(ECO_BASE_GDS) $(ECO_BASE_GDS) -o $(MASK_CASES)/same.masks --frozen $(ECO_FROZEN_MASKS)
	grep -q '^MASKS PASS: 0 of ' $(MASK_CASES)/same.masks
	$(MASK_DIFF) $(ECO_BASE_GDS) $(MASK_CASES)/metal2.gds -o $(MASK_CASES)/metal2.masks --frozen $(ECO_FROZEN_MASKS)
	grep -q '^Metal2 10/0,10/22 changed ' $(MASK_CASES)/metal2.masks
	grep -q '^MASKS PASS: 1 of .* (Metal2)' $(MASK_CASES)/metal2.masks
	! $(MASK_DIFF) $(ECO_BASE_GDS) $(MASK_CASES)/metal2.gds -o $(MASK_CASES)/metal2_frozen.masks --frozen Metal2
	grep -q '^MASKS FAIL: Metal2 (frozen) changed$$' $(MASK_CASES)/metal2_frozen.masks
	! $(MASK_DIFF) $(ECO_BASE_GDS) $(MASK_CASES)/gatpoly.gds -o $(MASK_CASES)/gatpoly.masks --frozen $(ECO_FROZEN_MASKS)
	grep -q '^MASKS FAIL: GatPoly (front-end) changed$$' $(MASK_CASES)/gatpoly.masks
	! $(MASK_DIFF) $(ECO_BASE_GDS) $(MASK_CASES)/topmetal1.gds -o $(MASK_CASES)/topmetal1.masks --frozen $(ECO_FROZEN_MASKS)
	grep -q '^MASKS FAIL: TopMetal1 (frozen) changed$$' $(MASK_CASES)/topmetal1.masks
	$(MASK_DIFF) $(ECO_BASE_GDS) $(MASK_CASES)/topmetal1.gds -o $(MASK_CASES)/topmetal1_free.masks
	grep -q '^MASKS PASS: 1 of .* (TopMetal1)' $(MASK_CASES)/topmetal1_free.masks
	@echo "MASK CASES PASS"
