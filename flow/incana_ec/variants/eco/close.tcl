# named edits of release 1.2's closing stage (flow/stages/close.tcl)
# release 1.2's run places, clocks and routes the patched netlist anew, so none of release 1.1's edits
# (flow/incana_ec/close.tcl) names a cell of this chain. Each edit here stands beside the report line of
# this chain that calls for it. Pin names are the timing network's; coordinates in um.

# edits session, after the removal of rebuffer chains
proc block_close_edits {} {
  set cells {}
  return $cells
}
