source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
set_stage_threads

# extraction of the routed database, for the ECO stage that follows; this session writes no database,
# since extraction drops the router's patches from it (FLOW_OUT is the SPEF files' stem)
set ::clock_tree_built 1
load_design
set stage_name [file tail $::env(FLOW_OUT)]
extract_layout $::env(FLOW_OUT)
report_stage $stage_name
report_clock_slack slow $reports/${stage_name}_clock_slack.rpt
