# implementation settings of release 1.1, shared by release 1.2's ECO

# modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/func.sdc", "constraints/interfaces.sdc"]

[[mode]]
name = "iso"
sdc = ["constraints/clocks.sdc", "constraints/func.sdc", "constraints/iso.sdc", "constraints/interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in capture, at the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "iso"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

# tester timing in scan shift: every port is held or strobed a quarter period from the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the flow platform's copy of this Liberty gives every output a max_capacitance of 6.4e-14 pF; the kit's own copy is read, as in the flow
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the floorplan and placement stages, where the RTL only passes scan_in to scan_out; functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "unread_input"
names = ["haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
         "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]",
         "syn0_data[25]", "syn0_data[26]", "syn0_data[27]", "syn0_data[28]", "syn0_data[29]", "syn0_data[30]",
         "syn0_data[31]", "syn0_data[41]", "syn0_data[42]",
         "syn1_data[25]", "syn1_data[26]", "syn1_data[27]", "syn1_data[28]", "syn1_data[29]", "syn1_data[30]",
         "syn1_data[31]", "syn1_data[41]", "syn1_data[42]",
         "syn2_data[25]", "syn2_data[26]", "syn2_data[27]", "syn2_data[28]", "syn2_data[29]", "syn2_data[30]",
         "syn2_data[31]", "syn2_data[41]", "syn2_data[42]"]
reason = "AHB-Lite inputs that the register file does not use (interface chapter: haddr[15:0] is decoded, hburst and hprot are not used, and htrans[1] alone tells a transfer from an idle), and syntax-word bits that no word kind uses (value bits 31:25 and aux bits 42:41; the interface chapter requires unused bits to be zero)"

[[allow]]
what = "latch"
names = ["*scan_lockup_*"]
reason = "lockup latches between chain segments on clk and hclk, added by the scan stitching"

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
