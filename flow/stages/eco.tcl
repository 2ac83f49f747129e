source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/eco.tcl
set_stage_threads

# ECO on the routed database, timed on its extracted parasitics (FLOW_SPEF, the extraction stage's
# stem): electrical, setup and hold repair, the new and resized cells legalized with every other cell
# locked, and their nets rerouted globally and in detail. No antenna repair follows (Makefile).
# After the routes, the clock skew that the extraction gives is about 1.6 times the tree stage's
# estimate, so hold misses appear across the gated branches that the earlier stages saw met
# The placement estimate goes first: the extracted parasitics then replace it on every routed net, and
# the nets that the repairs change fall back to it (on the fourth pass's routed database the worst setup
# slack read -2.108 ns on the estimate and -1.563 ns extracted, and stayed -1.563 ns through the
# electrical repair; read alone, the extraction left changed nets with their old wires' parasitics)
set ::clock_tree_built 1
load_design
estimate_parasitics -placement
read_extracted $::env(FLOW_SPEF)
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
report_stage ${stage_name}_before

set placed [placement_snapshot]
set terminals [net_terminals]
repair_design
buffer_slow_drivers 300 0.8 0.06 sg13g2_buf_8
repair_timing -setup -max_iterations 200 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
settle_region_cells
legalize_changed_cells $placed 0
check_placement -verbose

# global routes of the changed nets
# Each changed net loses its wires, and the global router, which routes only the nets that have none,
# gives them new guides. The incremental router was tried first: started before the repairs, it gave
# them its routes as parasitics, on which a rebuffered net had no segment at its new pins (GRT-0703);
# started after them, with the changed nets marked by reconnecting a pin, its guides took 205 shorts
# to the Metal4 supply straps after seven iterations of the detailed router, stubborn at 68 after 43
# (fourth pass's routed database)
set nets [changed_nets $placed $terminals]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 109 "ECO: [llength $nets] nets to reroute"
source flow/$block/route.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/${stage_name}_congestion.rpt \
  -allow_congestion -verbose

# detailed route of the changed nets; the router keeps the other nets' wires. The database before it
# is kept for diagnosis
write_db [file rootname $::env(FLOW_OUT)]_placed.odb
set drc_report $reports/${stage_name}_drc.rpt
set route_options {}
if {[info exists ::env(FLOW_ROUTE_END_ITER)] && $::env(FLOW_ROUTE_END_ITER) ne ""} {
  lappend route_options -droute_end_iter $::env(FLOW_ROUTE_END_ITER)
  utl::warn FLW 97 "detailed routing ends after iteration $::env(FLOW_ROUTE_END_ITER)"
}
detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
utl::info FLW 101 "[count_route_violations $drc_report] routing violations after the ECO's detailed route"

check_antennas -report_file $reports/${stage_name}_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage_name
check_isolation
save_design
