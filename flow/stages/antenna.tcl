source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
set_stage_threads

# antenna repair on the detailed routes, in a session of its own after the ECO, and its detailed route
# One iteration: the repair performs only one on detailed routes (GRT-0121). The diode placement keeps
# a diode out of a group's region; with the region taken from its group, as the legalizer does, the
# repair crashed in its diode placement (signal 11 in setDiodeLoc, on the fourth pass's routed
# database), so the fence is only opened (INCLUSIVE) as in the global routing stage, a stop is
# reported, and the legalizer then places what the repair left. The diodes keep their names until the
# final stage's fix-ups, since the detailed router that routes them knows them by name from its pin
# access; connect_supplies gives each the supply of the rows it sits in
set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
source flow/$block/route.tcl

check_antennas -report_file $reports/${stage_name}_before.rpt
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

set drc_report $reports/${stage_name}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $reports/${stage_name}_antennas.rpt
utl::info FLW 92 "[count_route_violations $drc_report] routing violations after detailed route"

estimate_parasitics -global_routing
report_stage $stage_name
check_isolation
save_design
