include = ["signoff/incana_ec.limits.toml", "signoff/incana_ec.common.toml"]
name = "incana_ec-eco"
design = "eco/design.json"

# release 1.2: the slice-number ECO and the mends of the patched design, on release 1.1's final database
[vars]
stage = "6_final"
build = "build/incana_ec_eco"

# the synthesis of the patched RTL with the released script; the ECO copies its changed cones
[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

[frozen]
start = "build/incana_ec/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco_clkbuf_*", "u_sw/eco_clkbuf_*", "*sq_number*",
  "fanout13049",
  "fanout13205",
  "fanout13209",
  "fanout13493",
  "pr1_drive_1319726",
  "pr1_drive_1419727",
  "u_regs.g283",
  "u_regs.g284",
  "u_regs.g288",
  "u_regs.g290",
  "u_regs.g291",
  "u_regs.g293",
  "u_regs.g294",
  "u_regs.g301",
  "u_regs.g302",
  "u_regs.g303",
  "u_regs.g305",
  "u_regs.g306",
  "u_regs.g308",
  "u_regs.g309",
  "u_regs.g310",
  "u_regs.g311",
  "u_regs.g312",
  "u_regs.g319",
  "u_regs.g320",
  "u_regs.g321",
  "u_regs.g323",
  "u_regs.g327",
  "u_regs.g329",
  "u_regs.g330",
  "u_regs.g337",
  "u_regs.g338",
  "u_regs.g339",
  "u_regs.g345",
  "u_regs.g355",
  "u_regs.g358",
  "u_regs.g359",
  "u_regs.g360",
  "u_regs.g361",
  "u_regs.g362",
  "u_regs.g364",
  "u_regs.g365",
  "u_regs.g367",
  "u_regs.g368",
  "u_regs.g370",
  "u_regs.g378",
  "u_regs.g379",
  "u_regs.g380",
  "u_regs.g382",
  "u_regs.g383",
  "u_regs.g385",
  "u_regs.g386",
  "u_regs.g388",
  "u_regs.g389",
  "u_regs.g396",
  "u_regs.g397",
  "u_regs.g398",
  "u_regs.g400",
  "u_regs.g401",
  "u_regs.g403",
  "u_regs.g404",
  "u_regs.g414",
  "u_regs.g415",
  "u_regs.g416",
  "u_regs.g417",
  "u_regs.g422",
  "u_regs.g423",
  "u_regs.g426",
  "u_regs.g427",
  "u_regs.g432",
  "u_regs.g434",
  "u_regs.g435",
  "u_regs.g436",
  "u_regs.g437",
  "u_regs.g438",
  "u_regs.g439",
  "u_regs.g440",
  "u_regs.g455",
  "u_regs.g458",
  "u_regs.g459",
  "u_regs.g460",
  "u_regs.g461",
  "u_regs.g462",
  "u_regs.g463",
  "u_regs.g468",
  "u_regs.g469",
  "u_regs.g478",
  "u_regs.g479",
  "u_regs.g482",
  "u_regs.g483",
  "u_regs.g484",
  "u_regs.g486",
  "u_regs.g487",
  "u_regs.g489",
  "u_regs.g490",
  "u_regs.g494",
  "u_regs.g496",
  "u_regs.g499",
  "u_regs.g500",
  "u_regs.g501",
  "u_regs.g503",
  "u_regs.g504",
  "u_regs.g506",
  "u_regs.g507",
  "u_regs.g509",
  "u_regs.g510",
  "u_regs.g517",
  "u_regs.g518",
  "u_regs.g519",
  "u_regs.g520",
  "u_regs.g525",
  "u_regs.g526",
  "u_regs.g527",
  "u_regs.g528",
  "u_regs.g539",
  "u_regs.g540",
  "u_regs.g541",
  "u_regs.g542",
  "u_regs.g547",
  "u_regs.g548",
  "u_regs.g549",
  "u_regs.g557",
  "u_regs.g559",
  "u_regs.g560",
  "u_regs.g561",
  "u_regs.g562",
  "u_regs.g563",
  "u_regs.g564",
  "u_regs.g566",
  "u_regs.g568",
  "u_regs.g570",
  "u_regs.g573",
  "u_regs.g574",
  "u_regs.g576",
  "u_regs.g578",
  "u_regs.g585",
  "u_regs.g586",
  "u_regs.g587",
  "u_regs.g588",
  "u_regs.g593",
  "u_regs.g594",
  "u_regs.g612",
  "u_regs.g613",
  "u_regs.g614",
  "u_regs.g616",
  "u_regs.g628",
  "u_regs.g629",
  "u_regs.g630",
  "u_regs.g632",
  "u_regs.g637",
  "u_regs.g644",
  "u_regs.g645",
  "u_regs.g661",
  "u_regs.g662",
  "u_regs.g663",
  "u_regs.g665",
  "u_regs.g670",
  "u_regs.g671",
  "u_regs.g673",
  "u_regs.g674",
  "u_regs.g676",
  "u_regs.g677",
  "u_regs.g678",
  "u_regs.g679",
  "u_regs.g680",
  "u_regs.g682",
  "u_regs.g688",
  "u_regs.g697",
  "u_regs.g698",
  "u_regs.g699",
  "u_regs.g701",
  "u_regs.g706",
  "u_regs.g707",
  "u_regs.g709",
  "u_regs.g710",
  "u_regs.g711",
  "u_regs.g712",
  "u_regs.g713",
  "u_regs.g714",
  "u_regs.g715",
  "u_regs.g717",
  "u_regs.g718",
  "u_regs.g720",
  "u_regs.g721",
  "u_regs.g722",
  "u_regs.g729",
  "u_regs.g730",
  "u_regs.g731",
  "u_regs.g734",
  "u_regs.g735",
  "u_regs.g736",
  "u_regs.g737",
  "u_regs.g749",
  "u_regs.g750",
  "u_regs.g753",
  "u_regs.g754",
  "u_regs.g755",
  "u_regs.g756",
  "u_regs.g757",
  "u_regs.g758",
  "u_regs.g759",
  "u_regs.g760",
  "u_regs.g761",
  "u_regs.g762",
  "u_regs.g763",
  "u_regs.g772",
  "u_regs.g773",
  "u_regs.g774",
  "u_regs.g784",
  "u_regs.g785",
  "u_regs.g786",
  "u_regs.g787",
  "u_regs.g788",
  "u_regs.g791",
  "u_regs.g793",
  "u_regs.g795",
  "u_regs.g796",
  "u_regs.g797",
  "u_regs.g798",
  "u_regs.g799",
  "u_regs.g800",
  "u_regs.g801",
  "u_regs.g802",
  "u_regs.g804",
  "u_regs.g810",
  "u_regs.g811",
  "u_regs.g812",
  "u_regs.g813",
  "u_regs.g814",
  "u_regs.g816",
  "u_regs.g818",
  "u_regs.g820",
  "u_regs.g821",
  "u_regs.g822",
  "u_regs.g823",
  "u_regs.g824",
  "u_regs.g832",
  "u_regs.g845",
  "u_regs.g849",
  "wire12518",
  "wire12519",
  "wire12520",
  "wire12521"
]
reason = "placement: the released gates of the changed registers' old cones, swept once nothing read them (build/incana_ec_eco/reports/eco_final_removed.txt; its antenna diodes are left out, since the check does not count them); clock_tree: the 168 sq_number flops and their own leaf buffers (eco_clkbuf_*) below the clock gates of their entries' byte counts"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 245.420, 2009.960], ["TopMetal2", 125.720, 1.000], ["TopMetal2", 764.120, 2009.960], ["TopMetal2", 405.020, 1.000], ["TopMetal2", 1322.720, 2009.960], ["TopMetal2", 684.320, 1.000]]
sources.VSS = [["TopMetal2", 285.320, 2009.960], ["TopMetal2", 843.920, 2009.960], ["TopMetal2", 1362.620, 2009.960], ["TopMetal2", 444.920, 1.000], ["TopMetal2", 1242.920, 1.000], ["TopMetal2", 2040.920, 1.000]]
sources.VDD_EN = [["TopMetal2", 1203.020, 302.000], ["TopMetal2", 1203.020, 782.000], ["TopMetal2", 2001.020, 302.000], ["TopMetal2", 2001.020, 782.000]]

# no start cell moves; cells added and removed are recorded without a bound
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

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
