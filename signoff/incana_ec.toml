include = ["signoff/incana_ec.limits.toml", "signoff/incana_ec.common.toml"]
design = "design.json"

# a check that needs no routing can be run on an earlier stage with -D stage=3_place, and another
# build folder judged with -D build=FOLDER
[vars]
stage = "6_final"
build = "build/incana_ec"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# supply taps, as the power grid script writes them to build/incana_ec/power_sources.toml; they move with the outline
[power]
# the peak is the coding itself: the window is the workload run's coding, after the init tables are loaded over
# the AHB (the bench's workload_start_ns and workload_end_ns figures)
from_ns = 115587.4
to_ns = 402957.4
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
reason = "AHB-side acknowledge and request of the four-phase handshakes, taken by clk_core synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cfg_req", "u_regs.u_core.access_ack", "u_regs.u_core.core_ready", "u_regs.u_core.lane_idle_q", "u_pwr.u_iso_sync.q", "u_pwr.idle_both"]
reason = "core-side request, acknowledge and status bits, taken by clk_ahb synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold", "u_regs.access_write", "u_regs.access_addr", "u_regs.access_data"]
reason = "configuration and access words held stable by the AHB side while its request is high, taken by the core after the synchronised request"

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
from = ["u_core_rst.stage2", "u_regs.u_ahb_rst.stage2"]
modes = ["func", "iso"]
reason = "each domain's synchronised reset also clears the synchronisers that the other domain feeds, so a reset of one domain alone leaves no stale handshake"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds the core reset inactive while the chains shift"
