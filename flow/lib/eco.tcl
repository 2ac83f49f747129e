# helpers of the ECO stage on the routed database

# the terminals of every signal net, and the nets that an ECO changed: those of new, resized and moved
# cells and those whose terminals changed (a removed buffer's nets)
proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set terminals [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $terminals
}

proc changed_nets {snapshot terminals} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]
        && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $terminals $name]
        || [dict get $terminals $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $net 1
    }
  }
  return [dict keys $changed]
}

# drivers on failing paths whose output is slow: a logic gate that drives a long wire gets a strong
# buffer beside it, which takes over all its loads. The repair's own rebuffering gave up on such nets
# (RSZ-0075, makeBufferedNet failed): on the fourth pass, lane 2's idle detection (nor4_2 and nor3_2
# into 160 and 167 fF, slews of 2.1 and 1.6 ns) stayed the worst setup path through 200 iterations
proc buffer_slow_drivers {path_count slew_limit cap_limit buffer_cell {prefix eco_drive}} {
  # limits in the reports' units: ns and pF; a later round names its buffers by its own prefix
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0 \
    -fields {fanout cap slew} -digits 4
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line \
          -> fanout cap slew delay time pin cell]} {
      continue
    }
    if {$slew < $slew_limit || $cap < $cap_limit || $cell in [list $buffer_cell sg13g2_buf_16]} {
      continue
    }
    dict set drivers $pin [list $cap $slew $cell]
  }
  set inserted 0
  dict for {pin figures} $drivers {
    set slash [string last / $pin]
    # the database escapes the brackets of registers' names, which the timing report prints plain
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 108 "no instance $name in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    # the flat names hold slashes, which a net pattern may take for hierarchy: the name is tried as it
    # is, then escaped
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      set sta_net [get_nets -quiet [string map {/ \\/} [$net getName]]]
    }
    if {[llength $sta_net] != 1} {
      utl::error FLW 107 "no timing net for [$net getName]"
    }
    # without names the command crashes (signal 11 in makeNewName)
    insert_buffer -net $sta_net -buffer_cell $buffer_cell -buffer_name ${prefix}_$inserted \
      -net_name ${prefix}_net_$inserted \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr inserted
    utl::info FLW 106 "buffered $pin ([lindex $figures 2], [lindex $figures 0] pF, slew [lindex $figures 1] ns)"
  }
  return $inserted
}
