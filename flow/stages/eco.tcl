source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/post_route.tcl
source flow/lib/close.tcl
source flow/eco/eco.tcl
set_stage_threads

# release 1.2's functional ECO on release 1.1's final database, in sessions (FLOW_STEP):
# - cones: the changed and new registers' cones from the patched synthesis (FLOW_PATCH, written by
#   scripts/eco_cones.py), the dead cells swept, clock leaves for the new registers, every new cell
#   placed in free sites on its own side of the region's edge
# - scan: the new registers stitched into the chains of their domain
# - route: the nets that lost their wires routed again
# - repairs: on the routed database's extraction (FLOW_SPEF), slew and capacitance on every net, slow
#   drivers on failing paths and hold on the nets that the ECO touched (FLOW_NETS); no setup repair,
#   which crashed in the closing stage
# - antennas: diodes or buffers for the nets that break the antenna rule
# No released cell moves: new cells go into free sites and the legalizer never runs
set ::clock_tree_built 1
load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
set step [eco_step]
utl::info FLW 330 "ECO, $step session"
set placed [placement_snapshot]
set terminals [net_terminals]

if {$step eq "cones"} {
  set new [copy_cones $::env(FLOW_PATCH)]
  sweep_dead_cells
  add_clock_leaves
  join_switched_group
  place_new_cells $::eco_new

  # reused signals from the nearest buffer of their trees, crowded ones behind buffers of their own
  set crowded [spread_reused_loads $::eco_new]
  set extra [buffer_crowded_loads $crowded sg13g2_buf_4]
  lappend extra {*}[split_new_fanout $::eco_new sg13g2_buf_4]
  if {[llength $extra]} {
    join_switched_group
    place_new_cells $extra
  }
  report_new_fanout $::eco_new
  connect_supplies

  set out [open $reports/eco_cells_added.txt w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::eco_new] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
  }
  close $out
  set out [open $reports/eco_cells_removed.txt w]
  foreach item [lsort -index 0 $::eco_removed] {
    puts $out [join $item]
  }
  foreach name [lsort $::eco_removed_diodes] {
    puts $out "$name sg13g2_antennanp"
  }
  close $out
} elseif {$step eq "scan"} {
  source $::env(FLOW_PATCH)
  set flops {}
  foreach entry $eco_cells {
    if {[lindex $entry 2] eq "flop"} {
      lappend flops [eco_inst [lindex $entry 0]]
    }
  }
  stitch_new_flops $flops
  write_chain_report $reports/eco_scan_chains.rpt
} elseif {$step eq "route"} {
  source flow/$block/route.tcl
  set nets [unrouted_nets]
  reroute_nets $nets $stage_name
  set out [open $reports/eco_nets_rerouted.txt w]
  foreach net [lsort [lmap net $nets {$net getName}]] {
    puts $out $net
  }
  close $out
} elseif {$step eq "repairs"} {
  estimate_parasitics -placement
  read_extracted $::env(FLOW_SPEF)
  report_stage ${stage_name}_before
  report_corner_slack ${stage_name}_before
  constrain_shift_ports $post_route_shift_clock
  keep_rule_nets
  set touched [read_touched_nets $::env(FLOW_NETS)]

  # slew and capacitance, on every net
  set placed_here [hide_fill {buffer_electrical_misses $touched sg13g2_buf_4 sg13g2_buf_8 eco_elec 60} $placed]
  foreach cell $placed_here {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }

  # setup on failing paths through touched nets
  read_eco_names $::env(FLOW_PATCH)
  set masters {}
  foreach cell $placed_here {
    dict set masters $cell [[$cell getMaster] getName]
  }
  set faster [speed_up_touched_paths $touched 300 0.4 0.03 sg13g2_buf_8 eco_drive]
  # a buffer placed above and then taken a size up no longer fits its gap, so it is placed again
  # with the other changed cells
  set placed_here [lmap cell $placed_here {
    if {[[$cell getMaster] getName] ne [dict get $masters $cell]} {
      continue
    }
    set cell
  }]
  foreach cell [concat $placed_here $faster] {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }

  # hold, only where it misses on a touched endpoint
  set missed [hold_misses $touched]
  if {[llength $missed]} {
    keep_untouched_nets $touched
    repair_timing -hold -hold_margin $hold_margin -verbose
    # the supply nets were kept too, and fill under moved cells cannot go while they are
    unset_dont_touch [get_nets -hierarchical *]
  } else {
    utl::info FLW 331 "hold met at every touched endpoint, no hold repair"
  }
  claim_switched_repeaters
  hide_fill {place_changed_cells_in_gaps $placed $placed_here 300} $placed
} else {
  estimate_parasitics -placement
  constrain_shift_ports $post_route_shift_clock
  # every net over the rule, since the release left none: the router also reroutes neighbours of the
  # changed nets, and four such nets broke the rule on the first build
  check_round_antennas $reports/${stage_name}_before.rpt
  hide_fill {buffer_antenna_gates $reports/${stage_name}_before.rpt sg13g2_buf_8 eco_antenna 40} $placed
  hide_fill {insert_close_antenna_diodes $reports/${stage_name}_before.rpt sg13g2_antennanp eco_diode $close_diode_reach} $placed
}

# no released cell may move
join_switched_group
connect_supplies
check_placement -verbose
report_cell_changes $stage_name $placed
check_unmoved $placed

# routes of changed nets
if {$step in {cones scan repairs antennas}} {
  set nets [drop_changed_wires $placed $terminals]
  add_touched_nets $nets
}
if {$step in {repairs antennas}} {
  source flow/$block/route.tcl
  set nets [unrouted_nets]
  if {[llength $nets]} {
    reroute_nets $nets $stage_name
  } else {
    utl::info FLW 232 "$stage_name: no net changed, routes kept"
  }
}
if {$step ni {cones scan}} {
  check_round_antennas $reports/${stage_name}_antennas.rpt
  estimate_parasitics -global_routing
  report_stage $stage_name
  report_corner_slack $stage_name
}
check_isolation
save_design
