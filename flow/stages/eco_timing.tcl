source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
set_stage_threads

# worst setup and hold of one sign-off mode (FLOW_MODE, its files in FLOW_SDC) on the final stage's
# extraction, at the slow and fast corners; FLOW_OUT is the report
set ::clock_tree_built 1
load_libraries
read_db $::env(FLOW_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_parasitics
load_constraints $::env(FLOW_SDC)
read_extracted [file rootname $::env(FLOW_IN)]

set mode $::env(FLOW_MODE)
set out [open $::env(FLOW_OUT) w]
puts $out [format "%-6s %-6s %10s %10s %10s" mode corner setup_ns hold_ns setup_tns]
foreach scene [sta::scenes] {
  set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  set tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $out [format "%-6s %-6s %10s %10s %10s" $mode $scene $setup $hold $tns]
  utl::info FLW 350 "$mode, $scene corner: worst setup slack $setup ns, worst hold slack $hold ns"
}
close $out

sta::redirect_file_begin [file rootname $::env(FLOW_OUT)]_paths.rpt
foreach scene [sta::scenes] {
  puts "\ncorner $scene"
  report_checks -path_delay max -scenes $scene -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 3
}
sta::redirect_file_end
