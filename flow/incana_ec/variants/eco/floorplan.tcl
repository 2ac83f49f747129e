# floorplan of release 1.2's run: release 1.1's, with a density limit on the west end of lane 1's channel
# between its context SRAM and its neighbour SRAM
source flow/incana_ec/floorplan.tcl

# On this run's first placement the global placer packed lane 1's logic against the region's west edge
# in that channel: bins of 40 um at x 800 to 960 um, y 520 to 600 um, held 71 to 98% of their row area,
# where release 1.1's placement held 51 to 89%. The repair cells of the global-route stage found no room
# there, and its legalization sent 240 cells over 100 um away, into the channel under the context SRAM
# (u_sw/u_lane1.g1714 from (979, 522) to (807, 344)), which took setup to -22.7 ns. A soft blockage of
# 60% maximum density over the channel's west 240 um lowers what the global placer puts there; the
# detailed placer ignores a soft blockage, so the channel's sites stay free for legalization
set lane1_context [$layout findInst u_sw/u_lane1.u_ctx.u_ram.u_macro]
set lane1_neighbour [$layout findInst u_sw/u_lane1.u_nbr.u_ram.u_macro]
set channel_bottom [[$lane1_context getBBox] yMax]
set channel_top [[$lane1_neighbour getBBox] yMin]
set channel_left [[$lane1_context getBBox] xMin]
set channel_right [expr {$channel_left + 240 * $dbu}]
set channel_blockage [odb::dbBlockage_create $layout $channel_left $channel_bottom $channel_right $channel_top]
$channel_blockage setSoft
$channel_blockage setMaxDensity 60
utl::info FLW 371 [format "soft blockage of 60%% over lane 1's channel, (%.2f, %.2f) to (%.2f, %.2f) um" \
  [expr {$channel_left / double($dbu)}] [expr {$channel_bottom / double($dbu)}] \
  [expr {$channel_right / double($dbu)}] [expr {$channel_top / double($dbu)}]]
