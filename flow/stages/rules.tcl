source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/post_route.tcl
source flow/lib/close.tcl
source flow/lib/rules.tcl
set_stage_threads

# layout rules stage, on the closing stage's last database, in sessions (FLOW_STEP): the kit's rules that
# the routed database breaks where the flow's own checks do not look
# - edits: NW.b1 at the region's west edge (the always-on rows there lose sites until the p-well between
#   the two supplies' n-wells is 1.8 um wide, and their cells on those sites move to the nearest gap),
#   and a diode beside each SRAM input that logic or a port drives; the changed nets are rerouted
# - timing: on the edits session's extraction (FLOW_SPEF), later clocks for the registers that the new
#   routes left short of setup, and the closing stage's slew, capacitance and hold repairs
# The closing stage's antenna sessions follow (mk/rules.mk), each a session of its own, since the
# detailed router keeps the names of the cells it has seen and the region fix-ups rename the diodes
# that go on the switched side (DRT-0297)
set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ni {edits timing}} {
  utl::error FLW 411 "FLOW_STEP must be edits or timing"
}
set step $::env(FLOW_STEP)
utl::info FLW 406 "layout rules stage, $step session"
estimate_parasitics -placement
if {$step eq "timing"} {
  read_extracted $::env(FLOW_SPEF)
}
constrain_shift_ports $post_route_shift_clock
report_stage ${stage_name}_before
report_corner_slack ${stage_name}_before

set placed [placement_snapshot]
set terminals [net_terminals]
if {$step eq "edits"} {
  widen_region_edge_gap 60
  diode_macro_inputs sg13g2_antennanp macro_diode $rules_macro_diode_reach $rules_macro_diode_near \
    $reports/${stage_name}_macro_inputs.rpt
} else {
  # on the edits session's extraction (FLOW_SPEF): later clocks for the setup misses, then slew,
  # capacitance and hold as the closing stage's repairs session mends them
  keep_rule_nets
  # hold is read on the extraction before any edit: the edits below keep their own hold margin, and
  # after the delay cells' resizes the session's worst-slack figures were not to be trusted
  set hold ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }
  set placed_here [delay_missing_captures $rules_skew_margin 60]
  lappend placed_here {*}[speed_up_delay_cells $rules_setup_left $rules_skew_margin]
  lappend placed_here {*}[buffer_electrical_violations sg13g2_buf_4 sg13g2_buf_8 rules_elec 60]
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  } else {
    utl::info FLW 412 "hold met on the extraction ([format %.3f $hold] ns), no hold repair"
  }
  claim_switched_repeaters
  place_changed_cells_in_gaps $placed $placed_here 100
}

# legalization: every new or moved cell stands in a gap already, so the legalizer keeps them
settle_region_cells
legalize_changed_cells $placed 0
check_placement -verbose
report_cell_changes $stage_name $placed

source flow/$block/route.tcl
set nets [changed_nets $placed $terminals]
report_changed_rule_nets $nets $placed
reroute_nets $nets $stage_name

check_round_antennas $reports/${stage_name}_antennas.rpt
check_placement -verbose

# reports; changed nets are estimated from here, so the final stage's extraction gives the figures
estimate_parasitics -global_routing
report_stage $stage_name
report_corner_slack $stage_name
report_clock_sink_slew $stage_name
check_isolation
save_design
