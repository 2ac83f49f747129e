source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
set_stage_threads

set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]

# Global routing and the repairs on its parasitics; the detailed router runs in a stage of its own
# (flow/stages/route.tcl), in a new session: the router's pin access, run here before global routing,
# keeps the names of cells added later, and the region fix-ups rename the repairs' cells into u_sw, so
# that in one session the detailed router stopped on the old names (DRT-1231, "Pin hold18362/X does not
# have access point", in its second iteration)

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
report_stage ${stage_name}_first

# electrical and timing repair on global-route parasitics
# The setup repair is bounded: on the frozen outline it held one path of lane 1's context selector at
# -0.975 ns for 600 iterations (15 minutes) without gain. The repaired netlist is then routed globally
# afresh rather than incrementally: the region fix-ups rename the repair's cells into u_sw, and the
# incremental router, which finds cells by name, then stopped (DRT-0297, "inst wire18226 not found")
set placed [placement_snapshot]
repair_design
repair_timing -setup -max_iterations 300 -verbose
# the scan inputs get their own buffers in the clock tree stage only: buffers added here by database
# edits, on global-route parasitics, crashed the hold repair that followed (signal 11 in the global
# router's addDirtyNet, from the detailed router's pin access update)
repair_timing -hold -hold_margin $hold_margin -verbose
settle_region_cells
legalize_changed_cells $placed $legalize_window
check_placement -verbose
route_globally repaired

# antennas
# diodes go in on the global routes, ahead of the detailed router's new session, which takes the
# names that the region fix-ups give them. A new diode belongs to no group, and the detailed placer
# keeps a cell of no group out of a group's region whatever the region's type: the third and fourth
# passes stopped on two and three diodes beside switched gates (DPL-0036) with the fence closed and
# opened. The region is taken from its group for the repair; the fix-ups then give each diode over the
# region its prefix, group and supply, and the design is routed globally once more. A stop is still
# reported, the diodes inserted so far stay, and the legalization below places them
set placed [placement_snapshot]
set detached [detach_region]
if {[catch {repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 3} message]} {
  utl::warn FLW 98 "antenna repair stopped: $message"
}
attach_region $detached
settle_region_cells
legalize_changed_cells $placed $legalize_window
check_placement -verbose
# the fix-ups rename cells and the legalizer moves a few neighbours, so the routes are made afresh
route_globally antennas

estimate_parasitics -global_routing
report_stage ${stage_name}_repaired

check_isolation
save_design
