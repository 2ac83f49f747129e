source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/post_route.tcl
source flow/lib/close.tcl
source flow/lib/rules_mend.tcl
source [block_script rules_mend.tcl]
set_stage_threads

# layout rules stage, mend session, on the last antenna session's routes and their extraction
# (FLOW_SPEF): slew and capacitance as those routes left them, since each session's reroutes move
# neighbouring nets too, and the block's named diodes (flow/BLOCK/rules_mend.tcl). An antenna session
# follows (mk/rules.mk)
set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
utl::info FLW 426 "layout rules stage, mend session"
estimate_parasitics -placement
read_extracted $::env(FLOW_SPEF)
constrain_shift_ports $post_route_shift_clock
report_stage ${stage_name}_before
report_corner_slack ${stage_name}_before
set placed [placement_snapshot]
set terminals [net_terminals]

# slew and capacitance
keep_rule_nets
set placed_here [buffer_electrical_violations sg13g2_buf_4 sg13g2_buf_8 rules_mend_elec 60]
claim_switched_repeaters
place_changed_cells_in_gaps $placed $placed_here 100

# named diodes
foreach pin [block_rules_mend_diodes] {
  diode_with_room $pin sg13g2_antennanp rules_mend_diode 60 6
}

# legalization: the new cells and the shifted neighbours stand on legal sites already
settle_region_cells
legalize_changed_cells $placed 0
check_placement -verbose
report_cell_changes $stage_name $placed

# routes of changed nets
set nets [changed_nets $placed $terminals]
report_changed_rule_nets $nets $placed
source flow/$block/route.tcl
if {[llength $nets]} {
  reroute_nets $nets $stage_name
} else {
  utl::info FLW 427 "$stage_name: no net changed, routes kept"
}
check_round_antennas $reports/${stage_name}_antennas.rpt
check_placement -verbose

# reports; changed nets are estimated from here, so the final stage's extraction gives the figures
estimate_parasitics -global_routing
report_stage $stage_name
report_corner_slack $stage_name
report_clock_sink_slew $stage_name
check_isolation
save_design
