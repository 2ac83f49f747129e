# layout rules stage
# on the closing stage's last database: the kit's rules that the routed database breaks where the flow's
# own checks do not look (flow/stages/rules.tcl), then antenna sessions as the closing stage's, each on
# the routes of the one before, in sessions of their own, and last a mend session with an antenna
# session of its own (flow/stages/rules_mend.tcl). One stamp covers the chain up to the antenna sessions
# and another the mend session's, so that a change to the mend session leaves the rest alone.
# RULES_STAGE = 0 leaves the stage out, and the final stage then reads the closing stage's database
RULES_STAGE := 1
RULES_ANTENNA_SESSIONS := 3
RULES_INPUT = $(CLOSE_DB)
RULES_ANTENNA_DBS := $(patsubst %,$(BUILD)/5_rules_antennas_%.odb,$(shell seq 1 $(RULES_ANTENNA_SESSIONS)))
RULES_MEND_INPUT = $(lastword $(RULES_ANTENNA_DBS))
RULES_DB := $(if $(filter 1,$(RULES_STAGE)),$(BUILD)/5_rules_mend_antennas.odb,$(CLOSE_DB))

$(BUILD)/5_rules.stamp: $(RULES_INPUT) FORCE
	@$(STAMP) $@ $(RULES_INPUT) flow/stages/rules.tcl flow/stages/close.tcl flow/stages/extract.tcl $(RULES_LIBS) $(CLOSE_FILES) \
	  --text "$(OPENROAD_VERSION)" --text "antenna sessions $(RULES_ANTENNA_SESSIONS)"

$(BUILD)/5_rules.odb: $(BUILD)/5_rules.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW) FLOW_STEP=edits FLOW_IN=$(RULES_INPUT) FLOW_OUT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_rules.log flow/stages/rules.tcl

$(BUILD)/5_rules_timing.odb: $(BUILD)/5_rules.odb
	$(FLOW) FLOW_IN=$< FLOW_OUT=$(BUILD)/5_rules_extracted \
	  $(OPENROAD) -log $(BUILD)/logs/5_rules_extract.log flow/stages/extract.tcl
	$(FLOW) FLOW_STEP=timing FLOW_IN=$< FLOW_SPEF=$(BUILD)/5_rules_extracted FLOW_OUT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_rules_timing.log flow/stages/rules.tcl

define rules_antenna_session
$(1): $(2)
	$$(FLOW) FLOW_STEP=antennas FLOW_IN=$(2) FLOW_OUT=$(1) \
	  $$(OPENROAD) -log $$(BUILD)/logs/$$(notdir $$(basename $(1))).log flow/stages/close.tcl
endef
$(foreach n,$(shell seq 1 $(RULES_ANTENNA_SESSIONS)),$(eval $(call rules_antenna_session,$(word $(n),$(RULES_ANTENNA_DBS)),$(word $(n),$(BUILD)/5_rules_timing.odb $(RULES_ANTENNA_DBS)))))

# mend session: slew and capacitance on the last antenna session's extraction, and the block's named
# diodes
$(BUILD)/5_rules_mend.stamp: $(RULES_MEND_INPUT) FORCE
	@$(STAMP) $@ $(RULES_MEND_INPUT) flow/stages/rules_mend.tcl flow/stages/close.tcl flow/stages/extract.tcl \
	  $(RULES_MEND_FILES) $(CLOSE_FILES) --text "$(OPENROAD_VERSION)"

$(BUILD)/5_rules_mend.odb: $(BUILD)/5_rules_mend.stamp
	$(FLOW) FLOW_IN=$(RULES_MEND_INPUT) FLOW_OUT=$(BUILD)/5_rules_mend_extracted \
	  $(OPENROAD) -log $(BUILD)/logs/5_rules_mend_extract.log flow/stages/extract.tcl
	$(FLOW) FLOW_IN=$(RULES_MEND_INPUT) FLOW_SPEF=$(BUILD)/5_rules_mend_extracted FLOW_OUT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_rules_mend.log flow/stages/rules_mend.tcl

$(BUILD)/5_rules_mend_antennas.odb: $(BUILD)/5_rules_mend.odb
	$(FLOW) FLOW_STEP=antennas FLOW_IN=$< FLOW_OUT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_rules_mend_antennas.log flow/stages/close.tcl

$(BUILD)/5_rules.odb $(BUILD)/5_rules_timing.odb $(RULES_ANTENNA_DBS) $(BUILD)/5_rules_mend.odb \
  $(BUILD)/5_rules_mend_antennas.odb: private THREADS = $(BACKEND_THREADS)

.PHONY: rules
rules: $(RULES_DB)
