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

# layout decks: the kit's extra rules too (sg13g2_maximal.drc)
# a --release run of over 10,000 cells still leaves them out
[decks]
extra_rules = true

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
