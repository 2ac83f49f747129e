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
  "eco_clkbuf_*", "u_sw/eco_clkbuf_*", "*sq_number*", "*epb_pending*", "*epb_slices*", "u_regs.u_table_req_sync.*",
  "fanout13049",
  "fanout13205",
  "fanout13209",
  "fanout13493",
  "fanout15082",
  "fanout15083",
  "fanout15084",
  "fanout15085",
  "fanout15086",
  "fanout15087",
  "fanout15088",
  "fanout15089",
  "fanout15090",
  "fanout15091",
  "fanout15092",
  "fanout15093",
  "fanout15096",
  "fanout15097",
  "fanout15098",
  "pr1_drive_1319726",
  "pr1_drive_1419727",
  "u_lane0.g940",
  "u_regs.g119",
  "u_regs.g120",
  "u_regs.g128",
  "u_regs.g129",
  "u_regs.g142",
  "u_regs.g146",
  "u_regs.g147",
  "u_regs.g151",
  "u_regs.g24",
  "u_regs.g25",
  "u_regs.g283",
  "u_regs.g284",
  "u_regs.g288",
  "u_regs.g290",
  "u_regs.g291",
  "u_regs.g293",
  "u_regs.g294",
  "u_regs.g3",
  "u_regs.g301",
  "u_regs.g302",
  "u_regs.g303",
  "u_regs.g305",
  "u_regs.g306",
  "u_regs.g308",
  "u_regs.g309",
  "u_regs.g310",
  "u_regs.g312",
  "u_regs.g319",
  "u_regs.g32",
  "u_regs.g320",
  "u_regs.g321",
  "u_regs.g323",
  "u_regs.g324",
  "u_regs.g326",
  "u_regs.g327",
  "u_regs.g329",
  "u_regs.g330",
  "u_regs.g337",
  "u_regs.g338",
  "u_regs.g339",
  "u_regs.g345",
  "u_regs.g350",
  "u_regs.g351",
  "u_regs.g354",
  "u_regs.g355",
  "u_regs.g357",
  "u_regs.g358",
  "u_regs.g359",
  "u_regs.g360",
  "u_regs.g361",
  "u_regs.g362",
  "u_regs.g364",
  "u_regs.g365",
  "u_regs.g367",
  "u_regs.g368",
  "u_regs.g37",
  "u_regs.g370",
  "u_regs.g378",
  "u_regs.g379",
  "u_regs.g38",
  "u_regs.g380",
  "u_regs.g382",
  "u_regs.g383",
  "u_regs.g385",
  "u_regs.g386",
  "u_regs.g388",
  "u_regs.g389",
  "u_regs.g39",
  "u_regs.g396",
  "u_regs.g397",
  "u_regs.g398",
  "u_regs.g40",
  "u_regs.g400",
  "u_regs.g401",
  "u_regs.g403",
  "u_regs.g404",
  "u_regs.g41",
  "u_regs.g414",
  "u_regs.g415",
  "u_regs.g416",
  "u_regs.g417",
  "u_regs.g42",
  "u_regs.g427",
  "u_regs.g432",
  "u_regs.g434",
  "u_regs.g435",
  "u_regs.g436",
  "u_regs.g437",
  "u_regs.g438",
  "u_regs.g439",
  "u_regs.g44",
  "u_regs.g440",
  "u_regs.g445",
  "u_regs.g446",
  "u_regs.g447",
  "u_regs.g455",
  "u_regs.g457",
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
  "u_regs.g491",
  "u_regs.g492",
  "u_regs.g493",
  "u_regs.g499",
  "u_regs.g500",
  "u_regs.g501",
  "u_regs.g502",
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
  "u_regs.g530",
  "u_regs.g539",
  "u_regs.g54",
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
  "u_regs.g612",
  "u_regs.g613",
  "u_regs.g614",
  "u_regs.g616",
  "u_regs.g617",
  "u_regs.g619",
  "u_regs.g620",
  "u_regs.g621",
  "u_regs.g622",
  "u_regs.g624",
  "u_regs.g625",
  "u_regs.g626",
  "u_regs.g627",
  "u_regs.g628",
  "u_regs.g629",
  "u_regs.g630",
  "u_regs.g632",
  "u_regs.g637",
  "u_regs.g644",
  "u_regs.g645",
  "u_regs.g650",
  "u_regs.g651",
  "u_regs.g652",
  "u_regs.g654",
  "u_regs.g655",
  "u_regs.g656",
  "u_regs.g657",
  "u_regs.g659",
  "u_regs.g660",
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
  "u_regs.g702",
  "u_regs.g703",
  "u_regs.g704",
  "u_regs.g706",
  "u_regs.g707",
  "u_regs.g708",
  "u_regs.g709",
  "u_regs.g711",
  "u_regs.g712",
  "u_regs.g713",
  "u_regs.g714",
  "u_regs.g715",
  "u_regs.g717",
  "u_regs.g722",
  "u_regs.g729",
  "u_regs.g730",
  "u_regs.g731",
  "u_regs.g734",
  "u_regs.g735",
  "u_regs.g737",
  "u_regs.g738",
  "u_regs.g740",
  "u_regs.g742",
  "u_regs.g743",
  "u_regs.g745",
  "u_regs.g749",
  "u_regs.g750",
  "u_regs.g753",
  "u_regs.g761",
  "u_regs.g762",
  "u_regs.g763",
  "u_regs.g764",
  "u_regs.g765",
  "u_regs.g766",
  "u_regs.g767",
  "u_regs.g768",
  "u_regs.g772",
  "u_regs.g773",
  "u_regs.g774",
  "u_regs.g775",
  "u_regs.g776",
  "u_regs.g781",
  "u_regs.g782",
  "u_regs.g783",
  "u_regs.g784",
  "u_regs.g785",
  "u_regs.g786",
  "u_regs.g787",
  "u_regs.g788",
  "u_regs.g789",
  "u_regs.g790",
  "u_regs.g791",
  "u_regs.g795",
  "u_regs.g796",
  "u_regs.g797",
  "u_regs.g805",
  "u_regs.g806",
  "u_regs.g810",
  "u_regs.g811",
  "u_regs.g812",
  "u_regs.g813",
  "u_regs.g814",
  "u_regs.g816",
  "u_regs.g817",
  "u_regs.g818",
  "u_regs.g820",
  "u_regs.g821",
  "u_regs.g822",
  "u_regs.g823",
  "u_regs.g824",
  "u_regs.g828",
  "u_regs.g829",
  "u_regs.g832",
  "u_regs.g837",
  "u_regs.g839",
  "u_regs.g845",
  "u_regs.g849",
  "u_regs.g894",
  "u_regs.g898",
  "u_sw/pr1_drive_019713",
  "u_sw/pr1_drive_119714",
  "u_sw/pr1_drive_219715",
  "u_sw/pr1_drive_619719",
  "u_sw/pr1_drive_719720",
  "u_sw/rebuffer17336",
  "u_sw/rebuffer17337",
  "u_sw/rebuffer17339",
  "u_sw/rebuffer17346",
  "u_sw/rebuffer17353",
  "u_sw/rebuffer17377",
  "u_sw/rebuffer17378",
  "u_sw/rebuffer17402",
  "u_sw/rebuffer17425",
  "u_sw/rebuffer17426",
  "u_sw/rebuffer17471",
  "u_sw/rebuffer17514",
  "u_sw/rebuffer17653",
  "u_sw/rebuffer17654",
  "u_sw/rebuffer17655",
  "u_sw/rebuffer17656",
  "u_sw/rebuffer17677",
  "u_sw/rebuffer17678",
  "u_sw/rebuffer17710",
  "u_sw/rebuffer17797",
  "u_sw/rebuffer19193",
  "u_sw/rebuffer19200",
  "u_sw/rebuffer19209",
  "u_sw/rebuffer19210",
  "u_sw/rebuffer19216",
  "u_sw/rebuffer19739",
  "u_sw/rebuffer19833",
  "u_sw/rebuffer19834",
  "u_sw/rebuffer19835",
  "u_sw/rebuffer19844",
  "u_sw/rebuffer19863",
  "u_sw/u_lane1.g10986",
  "u_sw/u_lane1.g1418",
  "u_sw/u_lane1.g4708",
  "u_sw/u_lane1.g4709",
  "u_sw/u_lane1.g4710",
  "u_sw/u_lane1.g4711",
  "u_sw/u_lane1.g4713",
  "u_sw/u_lane1.g4714",
  "u_sw/u_lane1.g4715",
  "u_sw/u_lane1.g4716",
  "u_sw/u_lane1.g4717",
  "u_sw/u_lane1.g4718",
  "u_sw/u_lane1.g4719",
  "u_sw/u_lane1.g4720",
  "u_sw/u_lane1.g4721",
  "u_sw/u_lane1.g4722",
  "u_sw/u_lane1.g4723",
  "u_sw/u_lane1.g4724",
  "u_sw/u_lane1.g4725",
  "u_sw/u_lane1.g4726",
  "u_sw/u_lane1.g4727",
  "u_sw/u_lane1.g4729",
  "u_sw/u_lane1.g4730",
  "u_sw/u_lane1.g4731",
  "u_sw/u_lane1.g4732",
  "u_sw/u_lane1.g4733",
  "u_sw/u_lane1.g4734",
  "u_sw/u_lane1.g4735",
  "u_sw/u_lane1.g4737",
  "u_sw/u_lane1.g4738",
  "u_sw/u_lane1.g4739",
  "u_sw/u_lane1.g4740",
  "u_sw/u_lane1.g4743",
  "u_sw/u_lane1.g4744",
  "u_sw/u_lane1.g4745",
  "u_sw/u_lane1.g4750",
  "u_sw/u_lane1.g4751",
  "u_sw/u_lane1.g4752",
  "u_sw/u_lane1.g4753",
  "u_sw/u_lane1.g4754",
  "u_sw/u_lane1.g4755",
  "u_sw/u_lane1.g4757",
  "u_sw/u_lane1.g4759",
  "u_sw/u_lane1.g4760",
  "u_sw/u_lane1.g4761",
  "u_sw/u_lane1.g4763",
  "u_sw/u_lane1.g4764",
  "u_sw/u_lane1.g4765",
  "u_sw/u_lane1.g4766",
  "u_sw/u_lane1.g4776",
  "u_sw/u_lane1.g4777",
  "u_sw/u_lane1.g4780",
  "u_sw/u_lane1.g4781",
  "u_sw/u_lane1.g4782",
  "u_sw/u_lane1.g4784",
  "u_sw/u_lane1.g4785",
  "u_sw/u_lane1.g4786",
  "u_sw/u_lane1.g4789",
  "u_sw/u_lane1.g4790",
  "u_sw/u_lane1.g4792",
  "u_sw/u_lane1.g4793",
  "u_sw/u_lane1.g4796",
  "u_sw/u_lane1.g4797",
  "u_sw/u_lane1.g4808",
  "u_sw/u_lane1.g4809",
  "u_sw/u_lane1.g4825",
  "u_sw/u_lane1.g4832",
  "u_sw/u_lane1.g4836",
  "u_sw/u_lane1.g4837",
  "u_sw/u_lane1.g4838",
  "u_sw/u_lane1.g4839",
  "u_sw/u_lane1.g4840",
  "u_sw/u_lane1.g4841",
  "u_sw/u_lane1.g4842",
  "u_sw/u_lane1.g4843",
  "u_sw/u_lane1.g4844",
  "u_sw/u_lane1.g4860",
  "u_sw/u_lane1.g4861",
  "u_sw/u_lane1.g4862",
  "u_sw/u_lane1.g4863",
  "u_sw/u_lane1.g4864",
  "u_sw/u_lane1.g4865",
  "u_sw/u_lane1.g4866",
  "u_sw/u_lane1.g4868",
  "u_sw/u_lane1.g4873",
  "u_sw/u_lane1.g4874",
  "u_sw/u_lane1.g4879",
  "u_sw/u_lane1.g4889",
  "u_sw/u_lane1.g4893",
  "u_sw/u_lane1.g4901",
  "u_sw/u_lane1.g4970",
  "u_sw/u_lane1.g944",
  "u_sw/u_lane2.g10950",
  "u_sw/u_lane2.g1450",
  "u_sw/u_lane2.g3174",
  "u_sw/u_lane2.g3175",
  "u_sw/u_lane2.g3176",
  "u_sw/u_lane2.g3177",
  "u_sw/u_lane2.g3179",
  "u_sw/u_lane2.g3180",
  "u_sw/u_lane2.g3181",
  "u_sw/u_lane2.g3182",
  "u_sw/u_lane2.g3183",
  "u_sw/u_lane2.g3184",
  "u_sw/u_lane2.g3185",
  "u_sw/u_lane2.g3186",
  "u_sw/u_lane2.g3187",
  "u_sw/u_lane2.g3188",
  "u_sw/u_lane2.g3189",
  "u_sw/u_lane2.g3190",
  "u_sw/u_lane2.g3191",
  "u_sw/u_lane2.g3192",
  "u_sw/u_lane2.g3193",
  "u_sw/u_lane2.g3194",
  "u_sw/u_lane2.g3195",
  "u_sw/u_lane2.g3196",
  "u_sw/u_lane2.g3198",
  "u_sw/u_lane2.g3200",
  "u_sw/u_lane2.g3201",
  "u_sw/u_lane2.g3202",
  "u_sw/u_lane2.g3204",
  "u_sw/u_lane2.g3205",
  "u_sw/u_lane2.g3206",
  "u_sw/u_lane2.g3207",
  "u_sw/u_lane2.g3210",
  "u_sw/u_lane2.g3211",
  "u_sw/u_lane2.g3216",
  "u_sw/u_lane2.g3217",
  "u_sw/u_lane2.g3218",
  "u_sw/u_lane2.g3219",
  "u_sw/u_lane2.g3222",
  "u_sw/u_lane2.g3223",
  "u_sw/u_lane2.g3226",
  "u_sw/u_lane2.g3230",
  "u_sw/u_lane2.g3231",
  "u_sw/u_lane2.g3232",
  "u_sw/u_lane2.g3245",
  "u_sw/u_lane2.g3246",
  "u_sw/u_lane2.g3248",
  "u_sw/u_lane2.g3249",
  "u_sw/u_lane2.g3255",
  "u_sw/u_lane2.g3257",
  "u_sw/u_lane2.g3258",
  "u_sw/u_lane2.g3261",
  "u_sw/u_lane2.g3262",
  "u_sw/u_lane2.g3273",
  "u_sw/u_lane2.g3293",
  "u_sw/u_lane2.g3294",
  "u_sw/u_lane2.g3295",
  "u_sw/u_lane2.g3296",
  "u_sw/u_lane2.g3297",
  "u_sw/u_lane2.g3298",
  "u_sw/u_lane2.g3299",
  "u_sw/u_lane2.g3300",
  "u_sw/u_lane2.g3301",
  "u_sw/u_lane2.g3302",
  "u_sw/u_lane2.g3303",
  "u_sw/u_lane2.g3304",
  "u_sw/u_lane2.g3305",
  "u_sw/u_lane2.g3306",
  "u_sw/u_lane2.g3307",
  "u_sw/u_lane2.g3308",
  "u_sw/u_lane2.g3309",
  "u_sw/u_lane2.g3310",
  "u_sw/u_lane2.g3311",
  "u_sw/u_lane2.g3312",
  "u_sw/u_lane2.g3313",
  "u_sw/u_lane2.g3314",
  "u_sw/u_lane2.g3315",
  "u_sw/u_lane2.g3316",
  "u_sw/u_lane2.g3317",
  "u_sw/u_lane2.g3318",
  "u_sw/u_lane2.g3319",
  "u_sw/u_lane2.g3321",
  "u_sw/u_lane2.g3322",
  "u_sw/u_lane2.g3323",
  "u_sw/u_lane2.g3324",
  "u_sw/u_lane2.g3325",
  "u_sw/u_lane2.g3330",
  "u_sw/u_lane2.g3331",
  "u_sw/u_lane2.g3332",
  "u_sw/u_lane2.g3333",
  "u_sw/u_lane2.g3335",
  "u_sw/u_lane2.g3340",
  "u_sw/u_lane2.g3341",
  "u_sw/u_lane2.g3347",
  "u_sw/u_lane2.g3353",
  "u_sw/u_lane2.g3356",
  "u_sw/u_lane2.g3357",
  "u_sw/u_lane2.g3358",
  "u_sw/u_lane2.g3365",
  "u_sw/u_lane2.g3366",
  "u_sw/u_lane2.g3368",
  "u_sw/u_lane2.g3376",
  "u_sw/u_lane2.g3395",
  "u_sw/u_lane2.g3398",
  "u_sw/u_lane2.g3399",
  "u_sw/u_lane2.g3400",
  "u_sw/u_lane2.g3401",
  "u_sw/u_lane2.g3402",
  "u_sw/u_lane2.g3403",
  "u_sw/u_lane2.g3405",
  "u_sw/u_lane2.g3406",
  "u_sw/u_lane2.g3407",
  "u_sw/u_lane2.g3408",
  "u_sw/u_lane2.g3409",
  "u_sw/u_lane2.g3410",
  "u_sw/u_lane2.g3411",
  "u_sw/u_lane2.g3412",
  "u_sw/u_lane2.g3413",
  "u_sw/u_lane2.g3422",
  "u_sw/u_lane2.g975",
  "wire12518",
  "wire12519",
  "wire12520",
  "wire12521"
]
reason = "placement: the released gates of the changed registers' old cones, swept once nothing read them (build/incana_ec_eco/reports/eco_final_removed.txt; its antenna diodes are left out, since the check does not count them); clock_tree: the new registers (168 sq_number flops, 12 epb_pending and epb_slices flops, the two flops of u_table_req_sync) and their own leaf buffers (eco_clkbuf_*); the list is that report's as of the third attempt (runs/21)"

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
