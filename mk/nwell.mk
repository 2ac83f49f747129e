# NW.b1 between the always-on and switched n-wells
# scripts/nwell_space.py measures the p-well between the VDD and VDD_EN n-wells of the final GDS over the
# whole die, each n-well on the net of its instance's power pins in the final database. It stands in for
# signoff's whole-chip NW.b1, which passes 1.44 um between them (signoff/pending)
NWELL_SPACE := build/nwell_space/$(notdir $(BUILD))

.PHONY: nwell-space eco-nwell-space nwell-space-gap eco-nwell-space-gap
nwell-space: $(BUILD)/6_final.odb $(BUILD)/final.gds
	openroad -exit -no_splash -python scripts/supply_nets.py $(BUILD)/6_final.odb $(NWELL_SPACE)/instances.tsv
	$(PYTHON) scripts/nwell_space.py $(BUILD)/final.gds $(NWELL_SPACE)/instances.tsv $(BLOCK) $(NWELL_SPACE)

eco-nwell-space: eco
	$(MAKE) --no-print-directory nwell-space VARIANT=eco

# the case that the check must fail
# the closing stage's database through the final stage without the layout rules stage keeps the
# floorplan's four-site gap at the region's west edge. The target passes only when the check ran and
# found markers
NWELL_GAP := $(NWELL_SPACE)_gap
nwell-space-gap: $(CLOSE_DB)
	rm -rf $(NWELL_GAP)
	mkdir -p $(NWELL_GAP)/logs $(NWELL_GAP)/reports
	$(FLOW) FLOW_BUILD=$(NWELL_GAP) FLOW_IN=$< FLOW_OUT=$(NWELL_GAP)/6_final.odb \
	  $(OPENROAD) -log $(NWELL_GAP)/logs/6_final.log flow/stages/final.tcl
	openroad -exit -no_splash -python scripts/supply_nets.py $(NWELL_GAP)/6_final.odb $(NWELL_GAP)/check/instances.tsv
	status=0; $(PYTHON) scripts/nwell_space.py $(NWELL_GAP)/final.gds $(NWELL_GAP)/check/instances.tsv $(BLOCK) \
	  $(NWELL_GAP)/check || status=$$?; \
	test $$status -eq 1 && grep -q '^verdict: fail$$' $(NWELL_GAP)/check/summary.txt
	@echo "nwell-space-gap: the check fails on $(NWELL_GAP)/final.gds, as it must"

eco-nwell-space-gap: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory nwell-space-gap VARIANT=eco
