source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
set_stage_threads

set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
set stem [file rootname $::env(FLOW_OUT)]

# fill
# plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside routed wires
filler_placement $fill_cells
settle_region_cells
check_placement -verbose

# database, DEF and netlist are written before extraction, which drops the router's patches
check_isolation
save_design
write_def $stem.def
write_verilog -remove_cells $fill_cells $stem.v

# extraction
# the rules are nominal; the slow and fast corners scale their capacitance as sign-off does
extract_layout $stem

# reports
report_stage $stage_name
report_clock_slack slow $reports/${stage_name}_clock_slack.rpt
report_clock_tree $reports/${stage_name}_clock_tree.rpt

# layout
stream_gds $stem.def [file dirname $::env(FLOW_OUT)]/final.gds
