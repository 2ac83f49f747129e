# scan rules of release 1.2's run
# The table engine's control flops and the register file's table request take their reset from
# u_init.core_run, a flop without reset that samples the core reset at a clk edge (interface chapter,
# "Initialization tables and the core reset"). Their reset therefore asserts only at the first clk edge
# after rst_n falls, and from power-up their output is unknown until then. A chain that ended on one of
# them would have an unknown scan output while both resets are asserted, so the last flop of a chain
# must take a reset that asserts with rst_n or hresetn alone: one whose reset pin's fan-in reaches no
# flop without a reset. This replaces the library's has_reset for placement's stitch.

proc reset_source_flops {net seen_name} {
  upvar 1 $seen_name seen
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $flops
}

proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  if {![info exists ::scan_reset_asserts([$net getId])]} {
    set asserts 1
    array set seen {}
    foreach source [reset_source_flops $net seen] {
      set source_reset [$source findITerm RESET_B]
      if {$source_reset eq "NULL" || [$source_reset getNet] eq "NULL"} {
        set asserts 0
        break
      }
      set source_driver [net_driver [$source_reset getNet]]
      if {$source_driver ne "" && [string match *tie* [[[$source_driver getInst] getMaster] getName]]} {
        set asserts 0
        break
      }
    }
    set ::scan_reset_asserts([$net getId]) $asserts
    if {!$asserts} {
      utl::info FLW 370 "scan: no chain ends on flops reset through [$net getName], whose reset asserts at a clk edge"
    }
  }
  return $::scan_reset_asserts([$net getId])
}
