source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl
source flow/lib/eco.tcl
source flow/lib/eco2.tcl
set_stage_threads

# Second ECO round, on the first round's routed database and its own extraction (FLOW_SPEF): the
# items that sign-off found open on the fifth pass after the first round (runs/11), each in a step
# below with its evidence. Parasitics as in the first round: the placement estimate first, then the
# extraction on every routed net; the nets that the steps change fall back to the estimate.
set ::clock_tree_built 1
load_design
estimate_parasitics -placement
read_extracted $::env(FLOW_SPEF)
set stage_name [file rootname [file tail $::env(FLOW_OUT)]]
report_stage ${stage_name}_before

set placed [placement_snapshot]
set terminals [net_terminals]

# the antenna rule on the first round's wires, read before any net changes
check_antennas -report_file $reports/${stage_name}_antennas_before.rpt

# clock gates that drive a long wire get a buffer beside them
buffer_slow_clock_gates 0.5 sg13g2_buf_8 clkbuf_eco_gate

# The AHB tree is left as it is, 2.5 ns shorter than the core tree at the slow corner, though in shift,
# where one scan clock drives both, sign-off wants every port register within 1.2 ns of the mean: a
# chain of 25 buffers at the AHB tree's root, tried on the fifth pass, brought its registers' mean to
# the core's, but pwr_iso_en's functional budget counts from the AHB registers' mean arrival (5.0 ns
# input delay, 7.3 ns bound to the core's synchroniser) and had 0.03 ns to spare, so the chain took
# setup there to -3.19 ns. The core tree has to become shorter instead.

# clock sink slew on the extraction: the slow corner's limit, against sign-off's 150 ps at the typical
# corner (on the fifth pass's sign-off parasitics, far sinks saw 0.69 to 0.78 times the slow corner's
# slew at the typical corner)
buffer_far_clock_sinks 0.190 sg13g2_buf_4 clkbuf_eco_slew

# the shift mode's port timing, once the trees stand
constrain_shift_ports

# electrical repair with margins
# the first round's repair read the placement estimate on the nets it changed, and their routes came
# out longer: sign-off then found 29 slew and 15 capacitance violations, most on those nets and on SRAM
# inputs (0.595 ns at most at the slow corner) and outputs (64 fF)
repair_design -slew_margin 20 -cap_margin 20
buffer_slow_drivers 300 0.8 0.06 sg13g2_buf_8 eco2_drive

# setup repair without the smallest buffer
# a second round of the first round's repair, tried on the fifth pass, strung 42 buf_1 rebuffers along
# one lane 2 net, which the legalization spread out: -0.169 ns on the estimate, -1.729 ns extracted
remove_rebuffer_chains 3
set_dont_use sg13g2_buf_1
repair_timing -setup -max_iterations 200 -verbose
unset_dont_use sg13g2_buf_1

# reset synchroniser removal in shift
# in shift, rst_n is a held input that reaches the core reset synchroniser's reset pins directly (the
# synchroniser is bypassed behind it); their removal check missed by 0.21 ns at the slow corner
delay_load_pins {u_core_rst.stage1$_DFF_PN0_/RESET_B u_core_rst.stage2$_DFF_PN0_/RESET_B} \
  sg13g2_dlygate4sd3_1 eco2_reset_delay

# hold, in the functional mode and in shift with its port timing
repair_timing -hold -hold_margin $hold_margin -verbose

# antenna diodes for the first round's violations, beside the gates of each violating net; placed
# after the repairs, since the parasitic estimator stopped on nets that had changed under it
# (EST-0104) when they went in first (the diode's input is 1.1 fF)
insert_antenna_diodes $reports/${stage_name}_antennas_before.rpt sg13g2_antennanp eco2_diode

# legal placement of the new and resized cells, every other cell locked
settle_region_cells
legalize_changed_cells $placed 0
check_placement -verbose

# routes of the changed nets
set nets [changed_nets $placed $terminals]
source flow/$block/route.tcl
write_db [file rootname $::env(FLOW_OUT)]_placed.odb
reroute_nets $nets $stage_name

# the antenna rule on the new routes; the diode stage that follows takes the nets that break it, in a
# session of its own, since the detailed router keeps the pin access of its first run in a session and
# stopped on a diode added after it (DRT-1231)
check_antennas -report_file $reports/${stage_name}_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage_name
check_isolation
save_design
