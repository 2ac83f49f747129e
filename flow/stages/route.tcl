source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
set_stage_threads

set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]

# global route, with its overflow report; a route that overflows by more than the limit stops the
# stage with the congestion report written, since the detailed router would spend hours on it
# A few tracks are left to the detailed router: after the clock tree, 50 rounds of rerouting still left
# one track on each of five gcell edges at the mouth of an init-table channel, where the router's own
# capacity of 20 to 24 tracks is one short
source flow/$block/route.tcl
pin_access
set overflow_limit 50
proc route_globally {name} {
  global reports build stage_name overflow_limit
  set congestion $reports/${stage_name}_${name}_congestion.rpt
  file delete -force $congestion
  global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
  lassign [congestion_overflow $congestion] edges overflow
  utl::info FLW 93 "$name global route leaves $overflow tracks of overflow on $edges gcell edges (limit $overflow_limit)"
  if {$overflow > $overflow_limit} {
    write_db $build/${stage_name}_overflow.odb
    utl::error FLW 90 "global routing overflows: $edges congested gcell edges with $overflow tracks of overflow in $congestion, which lists at most 10,000 edges of each direction; the router's final congestion report above gives the total"
  }
}
route_globally first
estimate_parasitics -global_routing
report_stage ${stage_name}_global

# electrical and timing repair on global-route parasitics
# The setup repair is bounded: on the frozen outline it held one path of lane 1's context selector at
# -0.975 ns for 600 iterations (15 minutes) without gain. The repaired netlist is then routed globally
# afresh rather than incrementally: the region fix-ups rename the repair's cells into u_sw, and the
# incremental router, which finds cells by name, then stopped (DRT-0297, "inst wire18226 not found")
set placed [placement_snapshot]
repair_design
repair_timing -setup -max_iterations 300 -verbose
if {[isolate_scan_inputs $hold_margin sg13g2_buf_1]} {
  connect_supplies
}
repair_timing -hold -hold_margin $hold_margin -verbose
settle_region_cells
legalize_changed_cells $placed $legalize_window
check_placement -verbose
route_globally repaired
estimate_parasitics -global_routing
report_stage ${stage_name}_repaired

# the globally routed database, from which detailed routing can be run again
write_db $build/${stage_name}_global.odb

# detailed route
# antennas are repaired on the detailed routes: diodes that land inside the region take its supply
# and group like any other new cell, and every round reruns the router's first passes, so at most two
set drc_report $reports/${stage_name}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  settle_region_cells
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $reports/${stage_name}_antennas.rpt
check_placement -verbose
utl::info FLW 92 "[count_route_violations $drc_report] routing violations after detailed route"

estimate_parasitics -global_routing
report_stage $stage_name
report_clock_tree $reports/${stage_name}_clock_tree.rpt
check_isolation
save_design
