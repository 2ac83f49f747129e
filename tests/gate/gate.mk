PYTHON ?= python3
# a check runs on the build in GATE_FLOW_BUILD and writes its logs in GATE_BUILD
GATE_FLOW_BUILD ?= build/incana_ec
GATE_BUILD ?= build/gate
GATE_NETLIST ?= $(GATE_FLOW_BUILD)/6_final.v
SCAN_REPORT ?= $(GATE_FLOW_BUILD)/reports/scan_chains.rpt
GATE_DESIGN ?= design.json
GATE_BENCH ?= tests/gate
GATE_CASES ?= tests/cases
ISO_CASE ?= mixed
ISO_SLICES ?= 1
POWER_CASE ?= short_slices
POWER_RUN ?= power
# the slices that lane 0 codes with the region off from power-on, and each part of the schedule after it
POWER_SLICES ?= +iso_slices=2 +run_slices=1 +down_slices=1 +restart_slices=1
POWER_TIMEOUT ?= 1800
BYPASS_CLAMP ?= u_iso.g_low[108].u_clamp
GATE_LEVEL ?= 0
# release 1.2 numbers the slices in SLICE_BYTESn[30:24]; release 1.1 reads zero there
SLICE_NUMBERS ?= 0

GATE_TOP := incana_ec
GATE_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
GATE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GATE_LIBERTY := $(GATE_CELLS) \
  $(GATE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(GATE_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
GATE_SRAM_MODELS := $(addprefix $(GATE_SRAM)/verilog/, \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
GATE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GATE_DESIGN)"))["files"]))')
GATE_IVERILOG := iverilog -g2012 -DFUNCTIONAL
GATE_NETLIST_TOOL := $(PYTHON) tests/gate/netlist.py
GATE_PLUSARGS := $(if $(filter 1,$(SLICE_NUMBERS)),+slice_numbers)

# run time of a check, from the start file that its first step writes
gate_start = mkdir -p $(GATE_BUILD)/$(1) && date +%s > $(GATE_BUILD)/$(1)/start
gate_time = echo "$@: $$(( $$(date +%s) - $$(cat $(GATE_BUILD)/$(1)/start) )) s"

.PHONY: scan-flush iso-sim power-cycle gate-bypass four-state gate-netlist gate-models split-sim

# the netlist of any database of the flow, build/gate/NAME.v from build/incana_ec/NAME.odb by default
$(GATE_BUILD)/%.v: $(GATE_FLOW_BUILD)/%.odb
	@mkdir -p $(GATE_BUILD)
	FLOW_IN=$< FLOW_OUT=$@ openroad -exit -no_splash scripts/netlist_from_odb.tcl

gate-netlist:
	@test -f $(GATE_NETLIST) || { echo "$(MAKECMDGOALS): FAIL, no netlist $(GATE_NETLIST)" >&2; exit 1; }

gate-models:
	@mkdir -p $(GATE_BUILD)
	$(PYTHON) tests/gate/liberty.py $(GATE_BUILD)/cells.v $(GATE_CELLS)

# the chains are traced in the netlist and held against the flow's chain report, then shifted
scan-flush: gate-netlist gate-models
	@$(call gate_start,scan)
	@rm -f $(GATE_BUILD)/scan/scan.log
	$(GATE_NETLIST_TOOL) chains $(GATE_NETLIST) $(GATE_BUILD)/scan/chains.args --liberty $(GATE_LIBERTY) \
	  $(if $(SCAN_REPORT),--report $(SCAN_REPORT))
	$(GATE_IVERILOG) -o $(GATE_BUILD)/scan/scan.vvp -s scan_tb $(GATE_BENCH)/scan_tb.sv $(GATE_NETLIST) \
	  $(GATE_BUILD)/cells.v $(GATE_SRAM_MODELS)
	vvp -n $(GATE_BUILD)/scan/scan.vvp $$(cat $(GATE_BUILD)/scan/chains.args) > $(GATE_BUILD)/scan/scan.log
	@cat $(GATE_BUILD)/scan/scan.log
	@$(call gate_time,scan)
	@grep -q '^SCAN PASS' $(GATE_BUILD)/scan/scan.log || { echo "$@: FAIL"; exit 1; }

# every state element starts at zero here, so that an unknown can only come from the forced nets; the
# simulation runs even when the netlist has switched outputs that bypass the clamps, to show where they go
iso-sim: gate-netlist gate-models
	@$(call gate_start,iso)
	@rm -f $(GATE_BUILD)/iso/iso.log $(GATE_BUILD)/iso/isolation.svh $(GATE_BUILD)/iso/structure.failed
	$(GATE_NETLIST_TOOL) isolation $(GATE_NETLIST) $(GATE_BUILD)/iso/isolation.svh --liberty $(GATE_LIBERTY) \
	  || touch $(GATE_BUILD)/iso/structure.failed
	$(GATE_IVERILOG) -DGATE_ZERO_INIT -I $(GATE_BUILD)/iso -o $(GATE_BUILD)/iso/iso.vvp -s iso_tb \
	  $(GATE_BENCH)/iso_tb.sv $(GATE_NETLIST) $(GATE_BUILD)/cells.v $(GATE_SRAM_MODELS)
	vvp -n $(GATE_BUILD)/iso/iso.vvp +case=$(GATE_CASES)/$(ISO_CASE) $(if $(ISO_SLICES),+slices=$(ISO_SLICES)) \
	  $(GATE_PLUSARGS) > $(GATE_BUILD)/iso/iso.log
	@grep -v 'Not enough words' $(GATE_BUILD)/iso/iso.log
	@$(call gate_time,iso)
	@test ! -e $(GATE_BUILD)/iso/structure.failed || \
	  { echo "$@: FAIL, switched outputs reach always-on cells other than clamps"; exit 1; }
	@grep -q '^ISOLATION PASS' $(GATE_BUILD)/iso/iso.log || { echo "$@: FAIL"; exit 1; }

# the power cycle: VDD_EN off from power-on while lane 0 codes, then a whole cycle in the specification's
# order, with every switched state element and memory unknown while the rail is down. As in iso-sim, the
# always-on state starts at zero and the simulation runs even when the structure check fails; a run that
# hangs fails at the time-out
power-cycle: gate-netlist gate-models
	@$(call gate_start,$(POWER_RUN))
	@rm -f $(GATE_BUILD)/$(POWER_RUN)/power.log $(GATE_BUILD)/$(POWER_RUN)/power.svh \
	  $(GATE_BUILD)/$(POWER_RUN)/structure.failed
	$(GATE_NETLIST_TOOL) power $(GATE_NETLIST) $(GATE_BUILD)/$(POWER_RUN)/power.svh --liberty $(GATE_LIBERTY) \
	  || touch $(GATE_BUILD)/$(POWER_RUN)/structure.failed
	$(GATE_IVERILOG) -DGATE_ZERO_INIT -I $(GATE_BUILD)/$(POWER_RUN) -o $(GATE_BUILD)/$(POWER_RUN)/power.vvp \
	  -s power_tb $(GATE_BENCH)/power_tb.sv $(GATE_NETLIST) $(GATE_BUILD)/cells.v $(GATE_SRAM_MODELS)
	timeout $(POWER_TIMEOUT) vvp -n $(GATE_BUILD)/$(POWER_RUN)/power.vvp +case=$(GATE_CASES)/$(POWER_CASE) \
	  $(POWER_SLICES) $(GATE_PLUSARGS) > $(GATE_BUILD)/$(POWER_RUN)/power.log
	@grep -v 'Not enough words' $(GATE_BUILD)/$(POWER_RUN)/power.log
	@$(call gate_time,$(POWER_RUN))
	@test ! -e $(GATE_BUILD)/$(POWER_RUN)/structure.failed || \
	  { echo "$@: FAIL, switched outputs reach always-on cells other than clamps"; exit 1; }
	@grep -q '^POWER PASS' $(GATE_BUILD)/$(POWER_RUN)/power.log || { echo "$@: FAIL"; exit 1; }

# resets that meet a crossing or a table write, with the reset's effect arriving late at one destination flop.
# The bench reaches the flops by their register names, and each case starts from both resets
SPLIT_CASES ?= ready_split request_split pin_split
SPLIT_FLOPS := access_req=u_regs.access_req access_ack=u_regs.u_core.access_ack \
  pin_enable=u_init.pin_enable[0] pin_write=u_init.pin_write[0] table_req=u_regs.u_core.table_req \
  request_sync=u_regs.u_core.u_access_req_sync.q

split-sim: gate-netlist gate-models
	@$(call gate_start,split)
	@rm -f $(GATE_BUILD)/split/*.log $(GATE_BUILD)/split/split.svh
	$(GATE_NETLIST_TOOL) flops $(GATE_NETLIST) $(GATE_BUILD)/split/split.svh --liberty $(GATE_LIBERTY) \
	  $(foreach flop,$(SPLIT_FLOPS),--flop '$(flop)')
	$(GATE_IVERILOG) -I $(GATE_BUILD)/split -o $(GATE_BUILD)/split/split.vvp -s split_tb $(GATE_BENCH)/split_tb.sv \
	  $(GATE_NETLIST) $(GATE_BUILD)/cells.v $(GATE_SRAM_MODELS)
	@for case in $(SPLIT_CASES); do \
	  vvp -n $(GATE_BUILD)/split/split.vvp +case=$$case > $(GATE_BUILD)/split/$$case.log; \
	  grep -v 'Not enough words' $(GATE_BUILD)/split/$$case.log; \
	done
	@$(call gate_time,split)
	@failed=0; for case in $(SPLIT_CASES); do \
	  grep -q "^SPLIT PASS $$case" $(GATE_BUILD)/split/$$case.log || { echo "$@: FAIL, $$case"; failed=1; }; \
	done; exit $$failed

# the broken input of the isolation checks: a copy of the netlist with one clamp replaced by a buffer, for
# make power-cycle GATE_NETLIST=build/gate/bypass/NAME.v
gate-bypass: gate-netlist
	@mkdir -p $(GATE_BUILD)/bypass
	$(PYTHON) tests/gate/bypass.py $(GATE_NETLIST) $(GATE_BUILD)/bypass/$(notdir $(GATE_NETLIST)) \
	  --clamp '$(BYPASS_CLAMP)' --liberty $(GATE_LIBERTY)

# the RTL by default, the netlist with GATE_LEVEL=1
ifeq ($(GATE_LEVEL),1)
four-state: gate-netlist gate-models
	@$(call gate_start,four_state)
	@rm -f $(GATE_BUILD)/four_state/reset.log
	$(GATE_IVERILOG) -o $(GATE_BUILD)/four_state/reset.vvp -s reset_tb $(GATE_BENCH)/reset_tb.sv $(GATE_NETLIST) \
	  $(GATE_BUILD)/cells.v $(GATE_SRAM_MODELS)
else
four-state: $(GATE_RTL)
	@$(call gate_start,four_state)
	@rm -f $(GATE_BUILD)/four_state/reset.log
	GATE_TOP=$(GATE_TOP) GATE_RTL="$(GATE_RTL)" GATE_LIBERTY="$(GATE_LIBERTY)" GATE_OUT=$(GATE_BUILD)/four_state/rtl.v \
	  TMPDIR=/tmp yosys -q -l $(GATE_BUILD)/four_state/elaborate.log -c tests/gate/elaborate.tcl
	$(GATE_IVERILOG) -o $(GATE_BUILD)/four_state/reset.vvp -s reset_tb $(GATE_BENCH)/reset_tb.sv \
	  $(GATE_BUILD)/four_state/rtl.v tests/models/sg13g2_cells.v $(GATE_SRAM_MODELS)
endif
	vvp -n $(GATE_BUILD)/four_state/reset.vvp > $(GATE_BUILD)/four_state/reset.log
	@cat $(GATE_BUILD)/four_state/reset.log
	@$(call gate_time,four_state)
	@grep -q '^FOUR-STATE PASS' $(GATE_BUILD)/four_state/reset.log || { echo "$@: FAIL"; exit 1; }

# release 1.2's build, with its own netlist, chain report and patched RTL (make eco-src writes the RTL)
GATE_ECO := GATE_FLOW_BUILD=build/incana_ec_eco GATE_BUILD=build/gate_eco GATE_DESIGN=eco/design.json \
  SLICE_NUMBERS=1 \
  GATE_CASES=build/incana_ec_eco/src/tests/cases
.PHONY: eco-gate
eco-gate:
	$(MAKE) --no-print-directory scan-flush iso-sim four-state power-cycle split-sim $(GATE_ECO)
	$(MAKE) --no-print-directory four-state GATE_LEVEL=1 $(GATE_ECO)
	$(MAKE) --no-print-directory split-sim $(GATE_ECO) GATE_NETLIST=build/incana_ec_eco/1_synth.v \
	  GATE_BUILD=build/gate_eco/synth
