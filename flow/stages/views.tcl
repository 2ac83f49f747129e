source flow/lib/flow.tcl
source flow/lib/physical.tcl
source flow/lib/backend.tcl
source flow/lib/extraction.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(FLOW_OUT)
set final [file rootname $::env(FLOW_IN)]
file mkdir $views

# one corner a session: with several corners loaded, every timing view would get the slow corner's
# clock-to-output and hide hold misses at the top
load_libraries [list $corner]
read_db $::env(FLOW_IN)
read_parasitics $final.$corner.spef $corner

# power states
# functional with all three lanes, or isolated with the switched region off and its clamps active
set mode_constraints {
  func {constraints/clocks.sdc constraints/func.sdc constraints/interfaces.sdc}
  iso {constraints/clocks.sdc constraints/func.sdc constraints/iso.sdc constraints/interfaces.sdc}
}

# the ports' stand-in driving cells are left out: write_timing_model would count the clock port's
# driver into every arc, and the top drives the ports with its own cells
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_constraints [dict get $mode_constraints $mode]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# timing view and its constraints
write_sdc -no_timestamp $views/${design}_$mode.sdc
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib

# abstract, netlist and parasitics
write_abstract_lef -bloat_occupied_layers $views/$design.lef
file copy -force $final.v $views/$design.v
file copy -force $final.$corner.spef $views/${design}_$corner.spef

# layout and power intent
file copy -force [file dirname $::env(FLOW_IN)]/final.gds $views/$design.gds
file copy -force constraints/$design.upf $views/$design.upf
