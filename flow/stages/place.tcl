source flow/lib/flow.tcl
source flow/lib/physical.tcl
set_thread_count 4

load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]

# global placement
# the region's group is a fence: its cells stay inside it and all others stay out. Timing-driven
# placement keeps none of its trial buffers, since cells it adds join no group and would break the
# fence; it weighs nets once, at 30% overflow, because each weighing takes ten minutes at this size
set_layer_adjustments
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {30} -density 0.60
write_db $build/${stage_name}_global.odb

# scan chains are stitched in placement order; latches and buffers that the stitch adds inside the
# region carry its name prefix and join its group. A variant's own scan rules replace the library's
set scan_rules [block_script scan_rules.tcl]
if {[file exists $scan_rules]} {
  source $scan_rules
}
stitch_scan_chains
join_switched_group
write_db $build/${stage_name}_stitched.odb

# synthesis buffers
# ABC's buffers come out before repair, since repair_design otherwise hangs its fanout trees behind
# them in chains of up to eight levels; every port then gets a buffer of its own
remove_buffers
buffer_ports

# electrical repair
# buffers that drive only switched cells become switched cells themselves
repair_design
utl::info FLW 70 "[claim_new_cells] new cells join $switched_instance"
join_switched_group
connect_supplies

# legal placement
# always-on cells that the global placer left inside the fence may be far from the nearest
# always-on row, so the legalizer may move a cell across half the region
detailed_placement -max_displacement {1000 500}

# timing repair
# every failing endpoint is repaired on the legal placement, so that placed timing is measured on
# sized cells
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
utl::info FLW 70 "[claim_new_cells] new cells join $switched_instance"
join_switched_group
connect_supplies
detailed_placement -max_displacement {1000 500}

# legalization moves the repair's cells, in the crowded region by tens of um, and took one run from
# +0.002 to -0.394 ns (the isolation enable's fanout tree); a second repair mends the paths that it
# broke, on the legal placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
utl::info FLW 70 "[claim_new_cells] new cells join $switched_instance"
join_switched_group
connect_supplies
detailed_placement -max_displacement {1000 500}
mirror_for_wirelength
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage $stage_name
report_clock_slack slow $reports/${stage_name}_clock_slack.rpt
save_design

exec openroad -no_init -no_splash -python scripts/utilization.py $::env(FLOW_OUT) > $reports/${stage_name}_utilization.rpt
puts [exec cat $reports/${stage_name}_utilization.rpt]

write_def $build/${stage_name}.def
exec -ignorestderr python3 scripts/layout_png.py $build/${stage_name}.def $reports/${stage_name}.png $tech_lef $cell_lef {*}$macro_lefs
