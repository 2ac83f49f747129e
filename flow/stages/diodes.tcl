source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco2.tcl
set_stage_threads

# Antenna diodes for the nets that the second ECO round's routes left breaking the rule, as that round
# places its own (flow/lib/eco2.tcl): a diode beside each gate of such a net that has none within
# 10 um, the new cells legalized with every other cell locked, and the nets routed again. A net whose
# gates all have diodes and still breaks the rule is reported as it stands: on the fifth pass's trial
# (_16239_) the gate's wire climbed to Metal4 before the diode joined it, and the ratio at Metal4 got
# no credit for the diode
set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]

set placed [placement_snapshot]
set terminals [net_terminals]
check_antennas -report_file $reports/${stage_name}_before.rpt
insert_antenna_diodes $reports/${stage_name}_before.rpt sg13g2_antennanp eco2_late_diode
settle_region_cells
legalize_changed_cells $placed 0
check_placement -verbose

set nets [changed_nets $placed $terminals]
source flow/$block/route.tcl
reroute_nets $nets $stage_name
check_antennas -report_file $reports/${stage_name}_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage_name
check_isolation
save_design
