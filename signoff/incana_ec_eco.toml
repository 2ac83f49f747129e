include = ["signoff/incana_ec.limits.toml", "signoff/incana_ec.common.toml"]
name = "incana_ec-eco"
design = "eco/design.json"

# release 1.2: the slice numbers and the mends of the patched design, as a run of the patched RTL
# through the whole flow (make eco)
[vars]
stage = "6_final"
build = "build/incana_ec_eco"

# the synthesis of the patched RTL with the released script
[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

[frozen]
start = "build/incana_ec/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a run of the patched RTL through the whole flow, so its cells, placement and clock tree are its own; the block's ports, their pin shapes and order, and its die and core stay those of release 1.1, against which the SoC is integrated"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 245.420, 2009.960], ["TopMetal2", 125.720, 1.000], ["TopMetal2", 764.120, 2009.960], ["TopMetal2", 405.020, 1.000], ["TopMetal2", 1322.720, 2009.960], ["TopMetal2", 684.320, 1.000]]
sources.VSS = [["TopMetal2", 285.320, 2009.960], ["TopMetal2", 843.920, 2009.960], ["TopMetal2", 1362.620, 2009.960], ["TopMetal2", 444.920, 1.000], ["TopMetal2", 1242.920, 1.000], ["TopMetal2", 2040.920, 1.000]]
sources.VDD_EN = [["TopMetal2", 1203.020, 302.000], ["TopMetal2", 1203.020, 782.000], ["TopMetal2", 2001.020, 302.000], ["TopMetal2", 2001.020, 782.000]]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_en"]
reason = "isolation enable from the chip's power controller, taken by the clk_core synchroniser in u_pwr, which resets to isolated"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack", "u_regs.access_req"]
reason = "AHB-side acknowledge and request of the four-phase handshakes, taken by clk_core synchronisers without reset, through which the AHB reset's values pass"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cfg_req", "u_regs.u_core.access_ack", "u_regs.u_core.core_ready", "u_regs.u_core.lane_idle_q", "u_regs.u_core.table_req", "u_pwr.u_iso_sync.q", "u_pwr.idle_both"]
reason = "core-side request, acknowledge, table request and status bits, taken by clk_ahb synchronisers; those of the register file have no reset, so the core reset's values pass through both stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
reason = "configuration word loaded by the AHB side only with a rising acknowledge and never while the AHB reset is asserted, so it is stable while the core side can see the synchronised request, including the two clk_core cycles after hresetn clears the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_data"]
reason = "access words loaded by the AHB side only with a new request, which it raises only after its synchronisers, sampled after any AHB reset, show the core side's acknowledge and table request both low, so they stay stable from the request until the core side has finished its step, also a step that hresetn abandoned"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_read_data"]
reason = "read data held by the core side while its acknowledge is high, taken by the AHB side after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "iso"]
reason = "the core reset is asserted asynchronously and released through the two-stage core reset synchroniser; hresetn is released synchronously to hclk by the fabric and is timed as an AHB input"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.stage2"]
modes = ["func", "iso"]
reason = "the core reset also sets the clk_ahb synchroniser u_pwr.u_idle_sync to idle at any point of an hclk cycle; its output drives only the pwr_en_idle port, which no flip-flop of the block samples, and no synchroniser of the register file takes a reset from the other domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers and the engine reset taken from u_init.core_run, and the tester holds the core reset inactive while the chains shift"
