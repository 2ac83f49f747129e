# release 1.2's ECO on release 1.1's final database, as its three attempts ran it (rows 34 to 36,
# runs/19 to runs/21; the third at commit 43528c0, whose mk/eco.mk held these rules). Release 1.2 is now
# a run of the patched RTL (mk/eco.mk), which needs none of this; the file stays for the record and is
# included by no target. To run it, check out commit 43528c0.
# the ECO's physical part: the patched RTL's cones copied into release 1.1's final database, then scan,
# routes, repairs, antennas and the final stage, each session a database of its own
# (flow/stages/eco.tcl, flow/eco/eco.tcl). The released synthesis and final database are the release
# chain's targets, so that a clean checkout builds release 1.1 first
ECO_START := $(BUILD)/6_final.odb
ECO_RELEASED_SYNTH := $(BUILD)/1_synth.v
ECO_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["macros"]))')
ECO_LIBERTY := $(SLOW_CELLS) $(foreach macro,$(ECO_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# the units and registers whose logic the patch changes; their registers and clamps take the patched
# cones. In the binarizers only bin_valid changes: the word registers' golomb_unit and magnitude differ
# from the released synthesis in states that no input reaches, and their clock gates would change
ECO_UNITS := u_lane0.u_pack. u_sw/u_lane1.u_pack. u_sw/u_lane2.u_pack. u_lane0.u_binz.bin_valid \
  u_sw/u_lane1.u_binz.bin_valid u_sw/u_lane2.u_binz.bin_valid u_lane0.u_ctxsel. u_sw/u_lane1.u_ctxsel. \
  u_sw/u_lane2.u_ctxsel. u_regs. u_init. u_iso.
# the context selectors of lanes 1 and 2, where the mb_type mend changes a term that only the
# mb_type rule selects: their registers keep the released cones, whose loads of the old term take the
# new one (scripts/eco_cones.py, rectification). The second attempt copied their cones whole and missed
# setup by 2.16 ns into bin_ctx
ECO_RECTIFY := u_sw/u_lane1.u_ctxsel. u_sw/u_lane2.u_ctxsel.
ECO_ANTENNA_SESSIONS := 2
ECO_FLOW = FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(BACKEND_THREADS) FLOW_VARIANT=
ECO_OPENROAD = openroad -exit -no_splash -threads $(BACKEND_THREADS)
ECO_FILES = $(CLOSE_FILES) flow/stages/eco.tcl flow/eco/eco.tcl
ECO_ANTENNA_DBS := $(patsubst %,$(ECO_BUILD)/5_eco_antennas_%.odb,$(shell seq 1 $(ECO_ANTENNA_SESSIONS)))
ECO_LAST := $(lastword $(ECO_ANTENNA_DBS))
ECO_MODES := func iso shift

# synthesis of the patched RTL with the released script
$(ECO_BUILD)/1_synth.stamp: $(ECO_SRC)/applied FORCE
	@$(STAMP) $@ $(ECO_RTL) flow/synth.tcl flow/synth.abc flow/$(BLOCK)/setup.tcl --text "$(YOSYS_VERSION)" --text "$(ECO_RTL)"

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" yosys -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl
	$(PYTHON) scripts/cell_report.py $@ $(SLOW_CELLS) $(ECO_BUILD)/reports/cells.txt

# the cones to copy, and the proofs that the other registers keep their function (reports/eco_cones.txt)
$(ECO_BUILD)/eco_cones.stamp: $(ECO_BUILD)/1_synth.v $(ECO_RELEASED_SYNTH) FORCE
	@$(STAMP) $@ $(ECO_BUILD)/1_synth.v $(ECO_RELEASED_SYNTH) scripts/eco_cones.py $(ECO_LIBERTY) --text "$(ECO_UNITS)" --text "$(ECO_RECTIFY)" \
	  --text "$(YOSYS_VERSION)"

$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/eco_cones.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/proofs
	$(PYTHON) scripts/eco_cones.py $(ECO_RELEASED_SYNTH) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/proofs/eco_cones.tcl \
	  $(ECO_BUILD)/reports/eco_cones.txt --units $(ECO_UNITS) --rectify $(ECO_RECTIFY) --liberty $(ECO_LIBERTY)
	mv $(ECO_BUILD)/proofs/eco_cones.tcl $@

# sessions; each one that changes nets lists them beside its database, for the repairs and antennas
define eco_session
$(ECO_BUILD)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(ECO_FILES) --text "$$(OPENROAD_VERSION)" --text "$(3)"

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$$(ECO_FLOW) FLOW_STEP=$(3) FLOW_IN=$(firstword $(2)) FLOW_OUT=$$@ $(4) \
	  $$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/$(1).log flow/stages/eco.tcl
endef

ECO_PATCH := FLOW_PATCH=$(ECO_BUILD)/eco_cones.tcl
ECO_NETS := $(ECO_BUILD)/5_eco_cones.nets $(ECO_BUILD)/5_eco_scan.nets
$(eval $(call eco_session,5_eco_cones,$(ECO_START) $(ECO_BUILD)/eco_cones.tcl,cones,$(ECO_PATCH)))
$(eval $(call eco_session,5_eco_scan,$(ECO_BUILD)/5_eco_cones.odb $(ECO_BUILD)/eco_cones.tcl,scan,$(ECO_PATCH)))
$(eval $(call eco_session,5_eco_routed,$(ECO_BUILD)/5_eco_scan.odb,route))

# repair rounds, each on its input's extraction, which writes no database; a round's changes are timed
# by the next extraction. One round: in the second attempt the second round stopped with EST-0104
# (inconsistent parasitics state) at its first resize of a cell that the first round had added
ECO_REPAIR_ROUNDS := 1
ECO_REPAIRED_DBS := $(patsubst %,$(ECO_BUILD)/5_eco_repaired_%.odb,$(shell seq 1 $(ECO_REPAIR_ROUNDS)))
ECO_REPAIR_INPUTS := $(ECO_BUILD)/5_eco_routed.odb $(ECO_REPAIRED_DBS)
define eco_repair_round
$(ECO_BUILD)/5_eco_repaired_$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) $(ECO_BUILD)/eco_cones.tcl flow/stages/extract.tcl $$(ECO_FILES) --text "$$(OPENROAD_VERSION)"

$(ECO_BUILD)/5_eco_repaired_$(1).odb: $(ECO_BUILD)/5_eco_repaired_$(1).stamp
	$$(ECO_FLOW) FLOW_IN=$(2) FLOW_OUT=$(ECO_BUILD)/5_eco_repaired_$(1)_extracted \
	  $$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/5_eco_repaired_$(1)_extract.log flow/stages/extract.tcl
	$$(ECO_FLOW) FLOW_STEP=repairs FLOW_IN=$(2) FLOW_SPEF=$(ECO_BUILD)/5_eco_repaired_$(1)_extracted \
	  FLOW_NETS="$(3)" $$(ECO_PATCH) FLOW_OUT=$$@ $$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/5_eco_repaired_$(1).log flow/stages/eco.tcl
endef
$(foreach n,$(shell seq 1 $(ECO_REPAIR_ROUNDS)),$(eval $(call eco_repair_round,$(n),$(word $(n),$(ECO_REPAIR_INPUTS)),\
  $(ECO_NETS) $(patsubst %.odb,%.nets,$(wordlist 1,$(shell expr $(n) - 1),$(ECO_REPAIRED_DBS))))))

# antenna sessions, each on the routes of the one before
ECO_ANTENNA_INPUTS := $(lastword $(ECO_REPAIRED_DBS)) $(ECO_ANTENNA_DBS)
$(foreach n,$(shell seq 1 $(ECO_ANTENNA_SESSIONS)),$(eval $(call eco_session,5_eco_antennas_$(n),$(word $(n),$(ECO_ANTENNA_INPUTS)),antennas)))

# the final stage as the released chain runs it: fill, database, DEF, netlist, extraction, GDS
$(ECO_BUILD)/6_final.stamp: $(ECO_LAST) FORCE
	@$(STAMP) $@ $(ECO_LAST) flow/stages/final.tcl $(ROUTED_FILES) --text "$(OPENROAD_VERSION)"

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	$(ECO_FLOW) FLOW_IN=$(ECO_LAST) FLOW_OUT=$@ $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/6_final.log flow/stages/final.tcl

$(ECO_BUILD)/final.gds $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def: $(ECO_BUILD)/6_final.odb ;

# reports: the timing of each sign-off mode on the final stage's extraction, and the changes against
# the start
define eco_timing
$(ECO_BUILD)/reports/6_final_$(1).rpt: $(ECO_BUILD)/6_final.odb flow/stages/eco_timing.tcl
	$$(ECO_FLOW) FLOW_IN=$(ECO_BUILD)/6_final.odb FLOW_MODE=$(1) FLOW_OUT=$$@ \
	  FLOW_SDC="$$(shell $$(MANIFEST) sdc signoff/$(BLOCK).common.toml $(1))" \
	  $$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/6_final_$(1).log flow/stages/eco_timing.tcl
endef
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,$(mode))))

ECO_TIMING := $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/reports/6_final_$(mode).rpt)
$(ECO_BUILD)/reports/eco_summary.txt: $(ECO_BUILD)/6_final.odb $(ECO_START) $(ECO_TIMING) scripts/eco_report.py
	FLOW_START=$(ECO_START) FLOW_DB=$(ECO_BUILD)/6_final.odb FLOW_BUILD=$(ECO_BUILD) FLOW_TIMING="$(ECO_TIMING)" \
	  openroad -exit -no_splash -python scripts/eco_report.py > $@.part
	mv $@.part $@
	cat $@

.PHONY: eco eco-synth eco-cones eco-check-targets
eco-synth: $(ECO_BUILD)/1_synth.v
eco-cones: $(ECO_BUILD)/eco_cones.tcl
eco: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/eco_summary.txt

# the target check on the ECO's final database, with its report in the ECO's folder; the released
# floorplan stands for the netlist's own, which the ECO does not rebuild
eco-check-targets: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/targets/$(BLOCK)/reports
	cp $(ECO_BUILD)/reports/6_final.metrics $(ECO_BUILD)/targets/$(BLOCK)/reports/
	ln -sf $(abspath $(BUILD)/2_floorplan.odb) $(ECO_BUILD)/targets/$(BLOCK)/2_floorplan.odb
	FLOW_DB=$< FLOW_BUILD=$(ECO_BUILD)/targets/$(BLOCK) $(ECO_OPENROAD) -python scripts/check_targets.py
