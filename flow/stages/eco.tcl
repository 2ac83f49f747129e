source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/eco.tcl
set_stage_threads

# ECO on the routed database, timed on its extracted parasitics (FLOW_SPEF, the extraction stage's
# stem): electrical, setup and hold repair, the new and resized cells legalized with every other cell
# locked, their nets rerouted globally and in detail, then antenna repair on the detailed routes.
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
# The incremental global router starts after the repairs: started before them, it gave the repairs its
# routes as parasitics, on which a rebuffered net had no segment at its new pins (GRT-0703, on the
# fourth pass's routed database). Each changed net loses its wires and is marked for the router by
# reconnecting one of its pins
set nets [changed_nets $placed $terminals]
source flow/$block/route.tcl
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 100 "ECO: [llength $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/${stage_name}_congestion.rpt

# detailed route of the changed nets; the router keeps the other nets' wires
set drc_report $reports/${stage_name}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
utl::info FLW 101 "[count_route_violations $drc_report] routing violations after the ECO's detailed route"

# antennas on the detailed routes, in one iteration (the repair performs only one on detailed routes,
# GRT-0121). The diode placement keeps a diode out of a group's region; with the region taken from its
# group, as the legalizer does, the repair crashed in its diode placement (signal 11 in setDiodeLoc, on
# the fourth pass's routed database), so the fence is only opened (INCLUSIVE) as in the global routing
# stage, a stop is reported, and the legalizer then places what the repair left. The diodes keep their
# names until the final stage's fix-ups, since the detailed router that routes them already knows them
# by name; connect_supplies gives each the supply of the rows it sits in
check_antennas -report_file $reports/${stage_name}_antennas_before.rpt
set region [[switched_group] getRegion]
$region setRegionType INCLUSIVE
set placed [placement_snapshot]
if {[catch {repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 1} message]} {
  utl::warn FLW 98 "antenna repair stopped: $message"
}
$region setRegionType EXCLUSIVE
legalize_changed_cells $placed 0
connect_supplies
check_placement -verbose
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $reports/${stage_name}_antennas.rpt
utl::info FLW 92 "[count_route_violations $drc_report] routing violations after detailed route"

estimate_parasitics -global_routing
report_stage $stage_name
check_isolation
save_design
