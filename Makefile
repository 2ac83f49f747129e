SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BLOCK := incana_ec
# a flow variant takes the block's scripts from flow/BLOCK/variants/VARIANT where it has its own, and
# builds in a folder of its own. The fourth ECO round's chain (runs/15), the variant eco4, was removed
# once the closing stage's build beat it in every class (runs/17, review finding DR-25); git keeps it
# Release 1.2 is the variant eco: a run of release 1.1's RTL with release 1.2's patches, whose copy
# eco/design.json names (mk/eco.mk), signed off by its own configuration. A variant's closing edits
# (close.tcl) are read only by its closing stage, its clock script (clock.tcl) by the stages from the clock
# tree on, and its floorplan and scan rules (floorplan.tcl, scan_rules.tcl) by every stage
VARIANT :=
VARIANT_DIR := flow/$(BLOCK)/variants/$(VARIANT)
VARIANT_CLOSE := $(if $(VARIANT),$(wildcard $(VARIANT_DIR)/close.tcl))
VARIANT_CLOCK := $(if $(VARIANT),$(wildcard $(VARIANT_DIR)/clock.tcl))
VARIANT_RULES := $(if $(VARIANT),$(wildcard $(VARIANT_DIR)/rules_mend.tcl))
VARIANT_FILES := $(filter-out $(VARIANT_CLOSE) $(VARIANT_CLOCK) $(VARIANT_RULES),$(if $(VARIANT),$(wildcard $(VARIANT_DIR)/*)))
BUILD := build/$(BLOCK)$(if $(VARIANT),_$(VARIANT))
DESIGN := $(if $(filter eco,$(VARIANT)),eco/design.json,design.json)
CONFIG := signoff/$(BLOCK)$(if $(filter eco,$(VARIANT)),_eco).toml
# thread counts are pinned, since a stage repeats exactly only at the same count; the stages from the
# clock tree on, which CI does not run, take eight. Their setting is private, so that a stage that they
# need rebuilt (placement, say) keeps its own count
THREADS := 4
BACKEND_THREADS := 8
export TMPDIR := /tmp

PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py
OPENROAD = openroad -exit -no_splash -threads $(THREADS)
FLOW = FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_VARIANT=$(VARIANT)
SLOW_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# sources
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# the patched copy is written before its synthesis is stamped
RTL_SOURCE := $(if $(filter eco,$(VARIANT)),build/$(BLOCK)_eco/src/applied)
# what every physical stage reads, and what only the stages from the clock tree on read, so that a change
# to the clock tree or routing scripts does not redo placement
FLOW_FILES := $(wildcard flow/lib/flow.tcl flow/lib/design.tcl flow/lib/report.tcl flow/lib/scan.tcl \
  flow/lib/physical.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl \
  constraints/*.sdc constraints/*.upf scripts/utilization.py scripts/layout_png.py) $(VARIANT_FILES)
# the extraction library is read only by the stages after detailed routing, so that a change to it does
# not redo the clock tree and routing stages
ROUTED_LIBS := flow/lib/extraction.tcl
# the post-route stage's library and the block's own ECO edits are read only by that stage, and the
# closing stage's library and named edits only by the closing stage (mk/close.mk)
POST_ROUTE_LIBS := flow/lib/post_route.tcl flow/$(BLOCK)/eco.tcl
CLOSE_LIBS := flow/lib/close.tcl $(or $(VARIANT_CLOSE),flow/$(BLOCK)/close.tcl)
# the layout rules stage's libraries and the block's named diodes are read only by that stage (mk/rules.mk)
RULES_LIBS := flow/lib/rules.tcl
RULES_MEND_FILES := flow/lib/rules_mend.tcl $(or $(VARIANT_RULES),flow/$(BLOCK)/rules_mend.tcl)
BACKEND_FILES := $(FLOW_FILES) $(filter-out $(FLOW_FILES) $(ROUTED_LIBS) $(POST_ROUTE_LIBS) $(CLOSE_LIBS) $(RULES_LIBS) $(RULES_MEND_FILES) flow/$(BLOCK)/close.tcl flow/$(BLOCK)/rules_mend.tcl,$(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl flow/$(BLOCK)/*.sdc) $(VARIANT_FILES) $(VARIANT_CLOCK))
ROUTED_FILES := $(BACKEND_FILES) $(ROUTED_LIBS)
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

.PHONY: all synth floorplan place cts global-route route rules final views signoff early check-targets antenna-strict ci ci-signoff unit clean FORCE
all: place

# synthesis
$(BUILD)/1_synth.stamp: $(RTL_SOURCE) FORCE
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/synth.abc flow/$(BLOCK)/setup.tcl --text "$(YOSYS_VERSION)" --text "$(RTL)"

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW) FLOW_RTL="$(RTL)" yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	$(PYTHON) scripts/cell_report.py $@ $(SLOW_CELLS) $(BUILD)/reports/cells.txt

# physical stages
# each stage reads the previous result and writes its own database, and reruns only when an input's content changes
define stage
$(BUILD)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/stages/$(3).tcl $$($(4)) --text "$$(OPENROAD_VERSION)"

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$$(FLOW) FLOW_IN=$(2) FLOW_OUT=$$@ $$(OPENROAD) -log $(BUILD)/logs/$(1).log flow/stages/$(3).tcl
endef

$(eval $(call stage,2_floorplan,$(BUILD)/1_synth.v,floorplan,FLOW_FILES))
$(eval $(call stage,3_place,$(BUILD)/2_floorplan.odb,place,FLOW_FILES))
$(eval $(call stage,4_cts,$(BUILD)/3_place.odb,cts,BACKEND_FILES))
$(eval $(call stage,5_global_route,$(BUILD)/4_cts.odb,global_route,BACKEND_FILES))
# ROUTE_END_ITER=N makes iteration N (counted from 0) the detailed router's last; empty, it runs until
# it is done
ROUTE_END_ITER :=
$(BUILD)/5_route.stamp: $(BUILD)/5_global_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_global_route.odb flow/stages/route.tcl $(BACKEND_FILES) --text "$(OPENROAD_VERSION)" \
	  $(if $(ROUTE_END_ITER),--text "end iteration $(ROUTE_END_ITER)")

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW) FLOW_IN=$(BUILD)/5_global_route.odb FLOW_OUT=$@ FLOW_ROUTE_END_ITER=$(ROUTE_END_ITER) \
	  $(OPENROAD) -log $(BUILD)/logs/5_route.log flow/stages/route.tcl
# the post-route stage's rounds (mk/post_route.mk), the closing stage (mk/close.mk) and the layout rules
# stage (mk/rules.mk)
include mk/post_route.mk
include mk/close.mk
include mk/rules.mk
FINAL_INPUT := $(RULES_DB)
$(eval $(call stage,6_final,$(FINAL_INPUT),final,ROUTED_FILES))

$(BUILD)/4_cts.odb $(BUILD)/5_global_route.odb $(BUILD)/5_route.odb \
  $(BUILD)/6_final.odb: private THREADS = $(BACKEND_THREADS)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_global_route.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/final.gds

# the final stage streams the GDS beside its database
$(BUILD)/final.gds: $(BUILD)/6_final.odb ;

# hand-off views of the signed-off database, with their manifest (mk/views.mk)
views: release-views

# checks
early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $< --out build/signoff/$(notdir $(BUILD)).early

TARGET_DB := $(BUILD)/3_place.odb
check-targets: $(TARGET_DB)
	FLOW_DB=$< FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) $(OPENROAD) -python scripts/check_targets.py

# the strict antenna check of the final GDS (scripts/antenna_strict.py), which counts a diffusion only from
# the metal that joins it and sees the SRAMs' own gates and wires; it stands in for what signoff's antenna
# check, which reads the database, cannot see. Release 1.2's is eco-antenna-strict (mk/eco.mk)
antenna-strict: $(BUILD)/6_final.odb $(BUILD)/final.gds
	openroad -exit -no_splash -python scripts/antenna_strict.py $(BUILD)/final.gds $(BLOCK) \
	  build/antenna_strict/$(notdir $(BUILD)) --threads $(THREADS) --odb $(BUILD)/6_final.odb

ci-signoff:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

# the model's round trips, the init image against Annex G's tables, and the unit benches
unit:
	$(PYTHON) -m model.check
	$(PYTHON) tests/unit/annex_g/test_init.py
	$(MAKE) --no-print-directory -C tests/unit/front run BUILD=$(CURDIR)/build/unit_front
	$(MAKE) --no-print-directory -C tests/unit/back run BUILD=$(CURDIR)/build/unit_back
	$(MAKE) --no-print-directory -C tests/unit/shared BUILD=$(CURDIR)/build/unit_shared

# continuous integration
# every step runs even after a failure, so that the closing line counts them all; the checks of the
# placed database count as failed without running when placement failed
ci:
	@passed=0; failed=0; \
	step() { \
	  echo "ci: $$1"; \
	  if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); echo "ci: $$1 passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$1 failed"; return 1; fi; \
	}; \
	step ci-signoff || true; \
	step eco-ci-signoff || true; \
	step eco-unit || true; \
	step unit || true; \
	if step place; then step early || true; step check-targets || true; \
	else failed=$$((failed + 2)); echo "ci: early and check-targets failed: no placed database"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off, with the project's own gate-level checks on the final netlist
include tests/gate/gate.mk
include mk/views.mk
include mk/eco.mk
include mk/nwell.mk

# release 1.1 and release 1.2's run of the patched RTL. The two sign-off runs go side by side, each in
# its own folder; the gate-level checks of each netlist, and the strict antenna check and the n-well
# spacing check of each GDS, follow
SIGNOFF_JOBS := 7
signoff: $(BUILD)/6_final.odb $(BUILD)/final.gds eco
	$(MAKE) --no-print-directory check-targets TARGET_DB=$(BUILD)/6_final.odb
	$(MAKE) --no-print-directory eco-check-targets
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(BLOCK) & release=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(ECO) & eco=$$!; \
	status=0; wait $$release || status=1; wait $$eco || status=1; exit $$status
	$(MAKE) --no-print-directory scan-flush iso-sim four-state power-cycle
	$(MAKE) --no-print-directory four-state GATE_LEVEL=1
	$(MAKE) --no-print-directory eco-gate
	$(MAKE) --no-print-directory antenna-strict
	$(MAKE) --no-print-directory eco-antenna-strict
	$(MAKE) --no-print-directory nwell-space
	$(MAKE) --no-print-directory eco-nwell-space

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/signoff/$(BLOCK) build/signoff/$(BLOCK).early build/signoff/$(ECO)

FORCE:
