# release 1.2 (slice numbers in SLICE_BYTESn, and the mends of the patched design)
# the released RTL, bench, model and constraints stay as they are; the patches in eco/ are applied to a
# copy under release 1.2's build folder, whose cases the patched generator writes again, and
# eco/design.json names the patched files
ECO := $(BLOCK)_eco
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(ECO).toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := $(sort $(shell git ls-files rtl tb model tests/cases constraints 2>/dev/null || find rtl tb model tests/cases constraints -type f))

$(ECO_BUILD)/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	@echo "copied rtl, tb, model, tests/cases and constraints to $(ECO_SRC)"
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && $(PYTHON) -m model.gen > gen.log && rm -rf build
	@echo "cases of $(ECO_SRC)/tests/cases written by its model/gen.py"
	touch $@

.PHONY: eco-src eco-ci-signoff
eco-src: $(ECO_SRC)/applied

eco-ci-signoff: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO).ci

# the patched model's round trips and its cases against its generator
.PHONY: eco-unit
eco-unit: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m model.check && rm -rf build

# release 1.2's layout: the patched RTL through the whole flow as the variant eco (Makefile), in the
# build folder that holds the patched copy, with the closing edits and scan rules of
# flow/BLOCK/variants/eco. The ECO on release 1.1's final database that three attempts took (runs/19 to
# runs/21) is eco/layout.mk, which no target includes
.PHONY: eco eco-synth eco-place eco-route eco-check-targets
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth VARIANT=eco

eco-place: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory place VARIANT=eco

eco-route: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory route VARIANT=eco

eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory final VARIANT=eco

# the strict antenna check of release 1.2's final GDS
.PHONY: eco-antenna-strict
eco-antenna-strict: eco
	$(MAKE) --no-print-directory antenna-strict VARIANT=eco

# the target check on release 1.2's final database, against its own floorplan
eco-check-targets: eco
	$(MAKE) --no-print-directory check-targets VARIANT=eco TARGET_DB=$(ECO_BUILD)/6_final.odb
