source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/post_route.tcl
source flow/lib/close.tcl
source [block_script close.tcl]
set_stage_threads

# closing stage, on the last post-route round's database, in sessions (FLOW_STEP):
# - edits: the removal of rebuffer chains and the block's named edits (flow/BLOCK/close.tcl), routed.
#   They come first and alone, so that the repairs time them on an extraction: made on the database,
#   such edits made the estimator refuse the resizer's edits that followed in the same session
#   (EST-0104)
# - repairs: on the edits session's extraction (FLOW_SPEF), the electrical repair of a post-route
#   round, and hold repair where hold misses. No setup repair: on both trials of this stage it crashed
#   (signal 11 in GlobalRouter::getPinGridPositions from Rebuffer::rebufferPin, and with rebuffering
#   left out in GlobalRouter::addDirtyNet from a resize), as a third post-route round's had in a pin swap
#   and a buffer removal (runs/16); the setup misses are the named edits' work
# - antennas: the antenna session of a post-route round, its diodes on either side of the region's edge
set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
set step [close_step]
utl::info FLW 259 "closing stage, $step session"
set placed [placement_snapshot]
set terminals [net_terminals]

if {$step eq "edits"} {
  estimate_parasitics -placement
  report_clock_sink_slew ${stage_name}_before
  remove_rebuffer_chains 3
  set placed_here [block_close_edits]
  place_changed_cells_in_gaps $placed $placed_here 100
} elseif {$step eq "repairs"} {
  estimate_parasitics -placement
  read_extracted $::env(FLOW_SPEF)
  report_stage ${stage_name}_before
  report_corner_slack ${stage_name}_before
  report_clock_sink_slew ${stage_name}_before
  constrain_shift_ports $post_route_shift_clock
  keep_rule_nets

  # slew and capacitance
  set placed_here [buffer_electrical_violations sg13g2_buf_4 sg13g2_buf_8 close_elec 60]

  # hold, shift ports included, only where it misses: the resizer's moves crashed in this session
  set hold ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  } else {
    utl::info FLW 267 "hold met on the extraction ([format %.3f $hold] ns), no hold repair"
  }

  claim_switched_repeaters
  place_changed_cells_in_gaps $placed $placed_here 100
} else {
  estimate_parasitics -placement
  constrain_shift_ports $post_route_shift_clock

  # antenna buffers and diodes
  check_round_antennas $reports/${stage_name}_before.rpt
  buffer_antenna_gates $reports/${stage_name}_before.rpt sg13g2_buf_8 close_antenna 40
  insert_close_antenna_diodes $reports/${stage_name}_before.rpt sg13g2_antennanp close_diode $close_diode_reach
}

# legalization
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
  utl::info FLW 232 "$stage_name: no net changed, routes kept"
}
check_round_antennas $reports/${stage_name}_antennas.rpt
check_placement -verbose

# reports; changed nets are estimated from here, so the next extraction gives the figures
estimate_parasitics -global_routing
report_stage $stage_name
report_corner_slack $stage_name
report_clock_sink_slew $stage_name
check_isolation
save_design
