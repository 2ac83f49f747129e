source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/trunk.tcl
set_stage_threads

load_design
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
estimate_parasitics -placement

source [block_script clock.tcl]

# legal placement
# the tree's buffers keep the places the builder chose, and the logic around them moves instead; in
# the crowded bands between the SRAMs that can take a cell as far as in placement
settle_region_cells
detailed_placement -max_displacement {1000 500}
check_placement -verbose

# propagated clocks
# port budgets count from the registers' mean clock arrival, so the constraints are read again once
# the tree exists
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# clock sink slew, against sign-off's 150 ps at the typical corner, read here at the slow corner
set placed [placement_snapshot]
if {[repair_clock_sink_slew $clock_sink_slew_limit sg13g2_buf_4]} {
  settle_region_cells
  legalize_changed_cells $placed $legalize_window
  estimate_parasitics -placement
}

# balance of the gated branches (balance_clock_gates gives the reasons): gates whose registers arrive
# more than 0.12 ns from the clock's median at the slow corner get a buf_4 for each 0.10 ns early, or
# their clock from higher up when late. One round: on the fourth pass's tree it took the skew of the
# core clock's registers from 0.82 to 0.64 ns (always-on) and from 1.06 to 0.77 ns (switched), and a
# second round overshot (switched registers from 3.34 ns)
set placed [placement_snapshot]
if {[info procs balance_clock_trees] ne ""} {
  # the block's own balance of its clock trees, where its clock script gives one
  balance_clock_trees
} else {
  balance_clock_gates clk_core 0.12 0.10 sg13g2_buf_4
  balance_clock_gates clk_ahb 0.12 0.10 sg13g2_buf_4
}
settle_region_cells
legalize_changed_cells $placed $legalize_window
estimate_parasitics -placement
report_clock_tree $reports/${stage_name}_balanced_clock_tree.rpt

# electrical and timing repair at the slow and fast corners
# the tree builder moves every clock gate to the centre of its sinks, and the legalizer moves logic
# around the tree's buffers, so enable and data nets grow long enough to break slew limits
set placed [placement_snapshot]
repair_design
repair_setup -verbose
if {[isolate_scan_inputs $hold_margin sg13g2_buf_1]} {
  connect_supplies
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin -verbose

# legal placement of the repair's cells
settle_region_cells
legalize_changed_cells $placed $legalize_window
mirror_for_wirelength
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage $stage_name
report_clock_slack slow $reports/${stage_name}_clock_slack.rpt
report_clock_tree $reports/${stage_name}_clock_tree.rpt
check_isolation
save_design
