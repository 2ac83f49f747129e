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

