# Release 2.1 function: the patched copy of the sources, its bench and its coverage

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/morioka_irt_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb model -type f | sort)

# The copy is made again only when a patch or a source changes in content, as for synthesis
ECO_SOURCE_SUM := $(ECO_DIR)/source.sum
ECO_SOURCE_DONE := $(ECO_DIR)/source.done

.PHONY: eco-source eco-source-force eco-synth eco-bench eco-coverage

eco-source: $(ECO_SOURCE_DONE)

$(ECO_SOURCE_SUM): eco-source-force
	@mkdir -p $(@D)
	@sha256sum eco/eco.mk $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-source-force:

# A patch must apply exactly, with no fuzz, or the copy is not made
$(ECO_SOURCE_DONE): $(ECO_SOURCE_SUM)
	rm -rf $(ECO_SRC) $(ECO_SRC).new $@
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch \
			|| { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .; then echo "ECO FAIL: rejected hunks"; exit 1; fi
	mv $(ECO_SRC).new $(ECO_SRC)
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		copy = lambda path: sys.argv[1] + "/" + path; \
		design["files"] = [copy(path) for path in design["files"]]; \
		design["inc"] = [copy(path) for path in design["inc"]]; \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [copy(path) for path in design["bench"]["inc"]]; \
		design["model"] = copy(design["model"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=1)' $(ECO_SRC) $(ECO_DESIGN)
	touch $@

eco-synth: $(ECO_SYNTH_NETLIST)

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/eco_bench

eco-coverage: eco-source
	signoff run $(ECO_CONFIG) --only design,bench,coverage -j $(JOBS) --out $(BUILD)/signoff/eco_coverage
