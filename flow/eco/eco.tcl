# tools of the functional ECO (flow/stages/eco.tcl) on release 1.1's final database

# settings
# a clock leaf of the new registers takes at most this many of them, the kit's fanout limit
set eco_leaf_fanout 8
# new cells stand at most this far from where their connections want them, um, each search wider
set eco_reaches {60 150 300 600}
# loads on one net, diodes aside, before a reused signal is taken from another member of its buffer tree
set eco_fanout_limit 8
# a buffer between a reused signal's driver and a new load counts as this many um of wire: the
# repairs' fanout buffers are buf_1 chains, and the nearest member of one sat six buffers deep on the
# first build's worst path (access_read_data[26] from lane 2's sq_head[2])
set eco_level_cost 150
set eco_counter(elec) 0
set eco_counter(drive) 0
set eco_named {}

proc eco_step {} {
  if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ni {cones scan route repairs antennas}} {
    utl::error FLW 300 "FLOW_STEP must be cones, scan, route, repairs or antennas"
  }
  if {$::env(FLOW_STEP) eq "repairs" && ![info exists ::env(FLOW_SPEF)]} {
    utl::error FLW 301 "the repair session needs FLOW_SPEF, the extraction's stem"
  }
  return $::env(FLOW_STEP)
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 302 "no instance $name in the database"
  }
  return $inst
}

# a free name for a new cell or net; switched ones carry the region's prefix
proc eco_name {kind switched} {
  set block [ord::get_db_block]
  set prefix [expr {$switched ? "$::switched_instance/" : ""}]
  while 1 {
    set name ${prefix}eco_${kind}_[incr ::eco_counter($kind)]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# cones
# the patch (scripts/eco_cones.py) lists the cells to copy from the patched synthesis with their
# sources: a net of the copy, an output pin of a released cell, a port or a constant, and the released
# registers whose D now takes a copied net. New registers become scan flops that shift into
# themselves until the scan session stitches them. Returns the new instances
proc copy_cones {patch} {
  uplevel #0 [list source $patch]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::eco_new {}
  set ::eco_references {}
  set outputs {}
  set created {}
  foreach entry $::eco_cells {
    lassign $entry label master kind domain inputs pins reference
    set switched [expr {$domain eq "en"}]
    if {$kind eq "flop"} {
      if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master -> base]} {
        utl::error FLW 303 "$label: no scan twin for $master"
      }
      set master sg13g2_s$base
      set name $label
    } elseif {$kind eq "clamp"} {
      set name $label
    } else {
      set name [eco_name g $switched]
    }
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 304 "$name is in the released database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      utl::error FLW 305 "cannot make $name ($master)"
    }
    foreach {pin id} $pins {
      set net [odb::dbNet_create $block [eco_name net $switched]]
      [$inst findITerm $pin] connect $net
      dict set outputs $id $net
    }
    if {$kind eq "flop"} {
      dict set ::eco_references $name $reference
    }
    lappend created [list $inst $inputs $kind]
    lappend ::eco_new $inst
  }
  foreach item $created {
    lassign $item inst inputs kind
    foreach {pin source} $inputs {
      [$inst findITerm $pin] connect [eco_source_net $source $outputs [is_switched $inst]]
    }
    if {$kind eq "flop"} {
      [$inst findITerm SCE] connect [port_net scan_en]
      [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    }
  }

  # released registers onto their new cones; the old cones are swept afterwards
  set ::eco_cut {}
  foreach entry $::eco_reconnections {
    lassign $entry name pin source
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_source_net $source $outputs [is_switched [eco_inst $name]]]
    if {$old ne "NULL"} {
      lappend ::eco_cut $old
    }
  }
  set counts {}
  foreach item $created {
    dict incr counts [lindex $item 2]
  }
  utl::info FLW 306 "copied cones: [llength $::eco_new] cells ([join [lmap {kind count} $counts {list $count $kind}] {, }]), [llength $::eco_reconnections] released pins reconnected"
  return $::eco_new
}

proc eco_source_net {source outputs switched} {
  set block [ord::get_db_block]
  lassign $source kind first second
  switch $kind {
    net {
      return [dict get $outputs $first]
    }
    pin {
      set net [[[eco_inst $first] findITerm $second] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 307 "$first/$second drives no net"
      }
      return $net
    }
    port {
      return [port_net $first]
    }
    tie {
      set master [lindex [expr {$first ? $::tie_high : $::tie_low}] 0]
      set pin [lindex [expr {$first ? $::tie_high : $::tie_low}] 1]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name tie $switched]]
      set net [odb::dbNet_create $block [eco_name net $switched]]
      [$tie findITerm $pin] connect $net
      lappend ::eco_new $tie
      return $net
    }
  }
  utl::error FLW 308 "unknown source $source"
}

# dead cells
# from the drivers of the nets that the reconnected pins left, upstream: a cell goes when none of its
# outputs has a load other than an antenna diode, and takes its output nets and their diodes along.
# Registers, clock gates, macros, clamps and the clock tree stay
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set tree [clock_tree_cells]
  set removed {}
  set diodes {}
  set queue $::eco_cut
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_clamp $inst] || [dict exists $tree [$inst getName]]
        || [lsearch -exact $::eco_new $inst] >= 0} {
      continue
    }
    set live 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set output [$iterm getNet]
      lappend outputs $output
      if {[llength [$output getBTerms]]} {
        set live 1
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![is_diode [$load getInst]]} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [$iterm getNet]
      }
    }
    foreach output $outputs {
      foreach load [$output getITerms] {
        if {[is_diode [$load getInst]]} {
          lappend diodes [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend queue {*}$inputs
  }
  set ::eco_removed $removed
  set ::eco_removed_diodes $diodes
  utl::info FLW 309 "swept [llength $removed] cells that drove nothing any more, and [llength $diodes] antenna diodes on their nets"
  return $removed
}

# clock leaves
# each new register takes its clock from the net that feeds the leaf buffer of its reference register
# (a released register under the same clock gates, the byte count of its queue entry): the new
# registers of one such net get leaf buffers of their own, as many as the fanout limit asks for, of the
# reference leaf's master, so that they arrive with their entry's registers
proc add_clock_leaves {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set groups {}
  dict for {name reference} $::eco_references {
    set leaf [[[eco_inst $reference] findITerm CLK] getNet]
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      utl::error FLW 310 "the clock net of $reference has no driver"
    }
    set cell [$driver getInst]
    if {[is_tree_cell_master [$cell getMaster]]} {
      set parent [[$cell findITerm A] getNet]
      set master [[$cell getMaster] getName]
    } else {
      set parent $leaf
      set master sg13g2_buf_4
    }
    dict lappend groups [$parent getName] [list [eco_inst $name] $master]
  }
  set ::eco_clock_buffers {}
  dict for {parent_name members} $groups {
    set parent [$block findNet $parent_name]
    set flops [lsort -command compare_x [lmap member $members {lindex $member 0}]]
    set master [lindex $members 0 1]
    set needed [expr {([llength $flops] + $::eco_leaf_fanout - 1) / $::eco_leaf_fanout}]
    if {[load_count $parent] + $needed > $::eco_leaf_fanout} {
      join_sibling_leaves $parent $flops
      continue
    }
    for {set start 0} {$start < [llength $flops]} {incr start $::eco_leaf_fanout} {
      set part [lrange $flops $start [expr {$start + $::eco_leaf_fanout - 1}]]
      set switched [is_switched [lindex $part 0]]
      set buffer [odb::dbInst_create $block [$db findMaster $master] [eco_name clkbuf $switched]]
      set net [odb::dbNet_create $block [eco_name clknet $switched]]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      foreach flop $part {
        [$flop findITerm CLK] connect $net
      }
      lappend ::eco_clock_buffers $buffer
      lappend ::eco_new $buffer
    }
    set loads [load_count $parent]
    if {$loads > $::eco_leaf_fanout} {
      utl::error FLW 311 "$parent_name drives $loads clock loads with the new leaves, over $::eco_leaf_fanout"
    }
    utl::info FLW 312 "$parent_name: [llength $flops] new registers on [expr {([llength $flops] + $::eco_leaf_fanout - 1) / $::eco_leaf_fanout}] $master leaves, $loads loads on the net"
  }
  return $::eco_clock_buffers
}

# where the reference leaf's parent has no room for another buffer, each new register joins the leaf
# net under that parent with room left whose driver stands nearest its reference register (the new
# cells are not placed yet), so it arrives with the leaf's registers
proc join_sibling_leaves {parent flops} {
  set leaves {}
  foreach iterm [$parent getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_cell_master [$inst getMaster]]} {
      set net [output_net $inst]
      if {$net ne "NULL"} {
        lappend leaves $net
      }
    }
  }
  foreach flop $flops {
    lassign [inst_centre [eco_inst [dict get $::eco_references [$flop getName]]]] fx fy
    set best ""
    set best_distance ""
    foreach leaf $leaves {
      if {[load_count $leaf] >= $::eco_leaf_fanout} {
        continue
      }
      lassign [[net_driver $leaf] getAvgXY] found x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 360 "no leaf under [$parent getName] has room for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    utl::info FLW 361 "[$flop getName] joins leaf [$best getName], [load_count $best] loads"
  }
}

proc compare_x {a b} {
  set ax [lindex [inst_centre $a] 0]
  set bx [lindex [inst_centre $b] 0]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : [string compare [$a getName] [$b getName]])}]
}

# placement
# every new cell goes to the mean of the pins that it connects to, new cells settling among themselves
# over a few rounds, and a new register starts at its reference register; then each takes the nearest
# free sites on its own side of the region's edge. Fill is left out of the search and removed where a
# new cell lands; the final stage fills again
proc wanted_places {insts} {
  set place {}
  set new {}
  foreach inst $insts {
    dict set new $inst 1
    if {[dict exists $::eco_references [$inst getName]]} {
      dict set place $inst [inst_centre [eco_inst [dict get $::eco_references [$inst getName]]]]
    }
  }
  set ::eco_aim_fallback 0
  foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21} {
    # a cell that has found no aim by the last round takes its released inputs' drivers
    if {$round == 21} {
      set ::eco_aim_fallback 1
    }
    set next {}
    foreach inst $insts {
      if {$round == 21 && [dict exists $place $inst]} {
        dict set next $inst [dict get $place $inst]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      if {[dict exists $::eco_references [$inst getName]]} {
        lassign [inst_centre [eco_inst [dict get $::eco_references [$inst getName]]]] x y
        set sum_x [expr {$sum_x + 4 * $x}]
        set sum_y [expr {$sum_y + 4 * $y}]
        incr count 4
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        # a clock leaf goes to its registers; a register's clock pulls nothing, and neither do its scan
        # and reset pins, whose signals come from the nearest buffer of their trees afterwards
        if {[$net getSigType] eq "CLOCK" && !([$iterm isOutputSignal] && [lsearch -exact $::eco_clock_buffers $inst] >= 0)} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {SCE SCD RESET_B}} {
          continue
        }
        foreach other [terminal_points $net $iterm $new $place] {
          lassign $other x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    set place $next
  }
  return $place
}

# the other ends of a net as seen from one pin: a new cell's current aim, a released pin's place. An
# input on a released net sees only the driver of the member of its buffer tree that stands nearest
# the cell's current aim (each buffer on the way counting as eco_level_cost um), since the net's other
# loads may lie far away and the reused-signal step takes that member afterwards. Without an aim yet, it
# sees the driver only where the net has no buffer tree: a configuration bit's driver across the die
# drew the second build's new packer logic 600 um away from its lane
proc terminal_points {net iterm new place} {
  set points {}
  set input [$iterm isInputSignal]
  if {$input && ![net_is_new $net $new] && [net_driver $net] ne ""} {
    return [nearest_member_point $net [$iterm getInst] $place]
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {[dict exists $new $inst]} {
      if {[dict exists $place $inst]} {
        lappend points [dict get $place $inst]
      }
      continue
    }
    if {$input && ![$other isOutputSignal] && ![net_is_new $net $new]} {
      continue
    }
    if {[is_diode $inst]} {
      continue
    }
    lassign [$other getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc nearest_member_point {net inst place} {
  set name [$net getName]
  if {![info exists ::eco_tree_points($name)]} {
    set ::eco_tree_points($name) {}
    foreach item [buffer_tree_levels $net] {
      lassign $item member level
      set driver [net_driver $member]
      if {$driver ne ""} {
        lassign [$driver getAvgXY] found x y
        lappend ::eco_tree_points($name) [list $x $y $level]
      }
    }
  }
  set members $::eco_tree_points($name)
  if {![dict exists $place $inst]} {
    if {[llength $members] == 1 || $::eco_aim_fallback} {
      return [list [lrange [lindex $members 0] 0 1]]
    }
    return {}
  }
  lassign [dict get $place $inst] ax ay
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance ""
  foreach item $members {
    lassign $item x y level
    set distance [expr {abs($x - $ax) + abs($y - $ay) + $level * $::eco_level_cost * $dbu}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return [list $best]
}

proc net_is_new {net new} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [dict exists $new [$driver getInst]]}]
}

proc place_new_cells {insts} {
  set block [ord::get_db_block]
  set place [wanted_places $insts]
  set fill {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst] && [$inst isPlaced]} {
      lappend fill [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus NONE
    }
  }
  set index [row_index]
  set total 0.0
  set worst 0.0
  # registers first, then the logic between them
  set registers {}
  set others {}
  foreach inst $insts {
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } else {
      lappend others $inst
    }
  }
  foreach inst [concat $registers $others] {
    if {![dict exists $place $inst]} {
      utl::error FLW 313 "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $place $inst] x y
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set switched [is_switched $inst]
    foreach reach $::eco_reaches {
      set moved [place_in_gap_quietly index $inst $x $y $reach $switched]
      if {$moved >= 0} {
        break
      }
    }
    if {$moved < 0} {
      utl::error FLW 314 "no free sites for [$inst getName] within $reach um"
    }
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
    if {$moved > 150} {
      utl::info FLW 324 "[$inst getName] ([[$inst getMaster] getName]) placed [format %.0f $moved] um from its aim"
    }
  }
  set removed [restore_fill $fill $insts]
  utl::info FLW 315 "placed [llength $insts] new cells [format %.1f [expr {[llength $insts] ? $total / [llength $insts] : 0}]] um from their aim on average, [format %.1f $worst] um at most; $removed fill cells removed under them"
}

# place_in_gap without its warning, since the wider searches follow
proc place_in_gap_quietly {index_name inst x y reach switched} {
  upvar 1 $index_name index
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  if {[nearest_gap $index $x $y [$master getWidth] [expr {int($reach * $dbu)}] $switched] eq ""} {
    return -1
  }
  return [place_in_gap index $inst $x $y $reach $switched]
}

# fill back in place, less the cells that overlap new ones
proc restore_fill {fill insts} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed 0
  foreach item $fill {
    lassign $item inst status
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    foreach other $boxes {
      lassign $other x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# reused signals
# a released signal that new cells read is taken, for each new load, from the member of its buffer
# tree (the net and the nets after buffers on it) whose driver stands nearest, each buffer on the way
# counting as eco_level_cost um, among members with room under the fanout limit; an always-on load
# never takes a switched buffer's output
proc spread_reused_loads {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set new {}
  foreach inst $insts {
    dict set new $inst 1
  }
  set moved 0
  set over {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [net_is_new $net $new] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance ""
      foreach item [buffer_tree_levels $net] {
        lassign $item member level
        set driver [net_driver $member]
        if {$driver ne "" && ![is_switched $inst] && [is_switched [$driver getInst]]} {
          continue
        }
        set loads [llength [net_loads $member]]
        if {$member ne $net && $loads >= $::eco_fanout_limit} {
          continue
        }
        if {$member eq $net && $loads > $::eco_fanout_limit} {
          continue
        }
        if {$driver eq ""} {
          lassign [[lindex [$member getBTerms] 0] getFirstPinLocation] found px py
        } else {
          lassign [$driver getAvgXY] found px py
        }
        set distance [expr {abs($px - $x) + abs($py - $y) + $level * $::eco_level_cost * $dbu}]
        if {$best eq "" || $distance < $best_distance} {
          set best $member
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        dict lappend over [$net getName] $iterm
        continue
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  utl::info FLW 316 "$moved new loads of reused signals moved to nearer members of their buffer trees"
  return $over
}

proc buffer_tree {net} {
  return [lmap item [buffer_tree_levels $net] {lindex $item 0}]
}

# the members of a net's buffer tree with the number of buffers between each and the net
proc buffer_tree_levels {net} {
  set members [list [list $net 0]]
  set seen [dict create $net 1]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current level
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_net $inst]
      if {$output ne "NULL" && ![dict exists $seen $output]} {
        dict set seen $output 1
        lappend members [list $output [expr {$level + 1}]]
        lappend queue [list $output [expr {$level + 1}]]
      }
    }
  }
  return $members
}

# loads over the limit on a reused net take a buffer for each seven, at their centre, fed from the
# member of the net's buffer tree nearest to them that has room; where no member has room, the feeding
# net hands one of its released loads, the nearest, to each such buffer, so that it stays at the limit
proc buffer_crowded_loads {over master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set group_size [expr {$::eco_fanout_limit - 1}]
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set made {}
    for {set start 0} {$start < [llength $iterms]} {incr start $group_size} {
      set part [lrange $iterms $start [expr {$start + $group_size - 1}]]
      set switched [is_switched [[lindex $part 0] getInst]]
      lassign [pins_centre $part] x y
      set feed $net
      set feed_distance ""
      foreach item [buffer_tree_levels $net] {
        lassign $item member level
        set driver [net_driver $member]
        if {[llength [net_loads $member]] >= $::eco_fanout_limit
            || ($driver ne "" && !$switched && [is_switched [$driver getInst]])} {
          continue
        }
        if {$driver eq ""} {
          lassign [[lindex [$member getBTerms] 0] getFirstPinLocation] found px py
        } else {
          lassign [$driver getAvgXY] found px py
        }
        set distance [expr {abs($px - $x) + abs($py - $y) + $level * $::eco_level_cost * $dbu}]
        if {$feed_distance eq "" || $distance < $feed_distance} {
          set feed $member
          set feed_distance $distance
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name buf $switched]]
      set output [odb::dbNet_create $block [eco_name net $switched]]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $output
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      lappend made [list $buffer $feed $x $y $switched]
      lappend added $buffer
      lappend ::eco_new $buffer
    }
    set handed 0
    foreach item $made {
      lassign $item buffer feed x y switched
      if {[llength [net_loads $feed]] <= $::eco_fanout_limit} {
        continue
      }
      set nearest ""
      set nearest_distance ""
      foreach load [net_loads $feed] {
        set inst [$load getInst]
        if {[lsearch -exact $::eco_new $inst] >= 0 || [[$load getMTerm] getSigType] eq "CLOCK"
            || (!$switched && [is_switched $inst]) || ($switched && ![is_switched $inst])} {
          continue
        }
        lassign [$load getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $load
          set nearest_distance $distance
        }
      }
      if {$nearest ne ""} {
        $nearest disconnect
        $nearest connect [output_net $buffer]
        incr handed
      }
    }
    utl::info FLW 317 "$name: [llength $iterms] new loads behind [llength $made] $master, $handed released loads handed to them"
  }
  return $added
}

proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# routes of changed nets
# their wires go here, and the routing session routes every signal net that has none
proc drop_changed_wires {snapshot terminals} {
  set nets [changed_nets $snapshot $terminals]
  set dropped 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  utl::info FLW 318 "[llength $nets] nets changed, $dropped of them lost their wires"
  return $nets
}

proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# scan
# chain k from scan_in[k]: each flop with the net that feeds its scan input, past buffers, delay cells
# and lockup latches
proc scan_chain {index} {
  set net [port_net scan_in\[$index\]]
  set chain {}
  set latched 0
  while {$net ne "NULL"} {
    set next ""
    set queue [list $net]
    set seen {}
    set step ""
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
          set step [list flop $inst $iterm]
        } elseif {[[$inst getMaster] getName] eq $::lockup_latch && $pin eq "D"} {
          set step [list latch $inst $iterm]
        } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$} [[$inst getMaster] getName]]} {
          set output [output_net $inst]
          if {$output ne "NULL" && ![dict exists $seen $output]} {
            dict set seen $output 1
            lappend queue $output
          }
        }
      }
    }
    if {$step eq ""} {
      break
    }
    lassign $step kind inst iterm
    if {$kind eq "latch"} {
      set latched 1
    } else {
      lappend chain [list $inst $latched]
      set latched 0
    }
    set net [[$inst findITerm Q] getNet]
  }
  return $chain
}

proc is_first_stage {inst} {
  return [regexp {(^|[./])stage1(\[\d+\])?(\$|$)} [string map {\\ {}} [$inst getName]]]
}

# the new registers of one domain go into its chains, split by place across the die like the chains'
# strips, each chain taking as many as bring the domain's chains level; a group goes between two
# consecutive flops of its own clock in its chain, next to no lockup latch and after no synchroniser's
# first stage, where the pair stands nearest the group. New registers on another clock than the core
# clock (the AHB side's) go as one group into the chain of their domain whose pair of flops on that clock
# stands nearest, since a chain changes clock only across a lockup latch
proc stitch_new_flops {flops} {
  set main [lindex $::clock_ports 0]
  set report {}
  foreach domain {ao en} {
    set members {}
    set others {}
    foreach flop $flops {
      if {([is_switched $flop] ? "en" : "ao") ne $domain} {
        continue
      }
      set clock [clock_root [$flop findITerm CLK]]
      if {$clock eq $main} {
        lappend members $flop
      } else {
        dict lappend others $clock $flop
      }
    }
    set members [lsort -command compare_x $members]
    set chains {}
    for {set k 0} {$k < $::scan_chains} {incr k} {
      set chain [scan_chain $k]
      if {![llength $chain]} {
        utl::error FLW 320 "chain $k has no flops"
      }
      if {([is_switched [lindex $chain 0 0]] ? "en" : "ao") eq $domain} {
        set x 0.0
        foreach item $chain {
          set x [expr {$x + [lindex [inst_centre [lindex $item 0]] 0]}]
        }
        lappend chains [list $k [expr {$x / [llength $chain]}] $chain]
      }
    }
    set chains [lsort -real -index 1 $chains]

    # other clocks first, each group into the chain with the nearest pair
    dict for {clock group} $others {
      set best ""
      foreach item $chains {
        lassign $item k mean chain
        set pair [nearest_pair $chain $group $clock]
        if {$pair ne "" && ($best eq "" || [lindex $pair 2] < [lindex $best 3])} {
          set best [list $k $chain {*}$pair]
        }
      }
      if {$best eq ""} {
        utl::error FLW 324 "no $domain chain has a pair of $clock flops to take new registers"
      }
      lassign $best k chain
      lappend report [splice_group $k $chain $group $clock]
      set chains [lmap item $chains {
        expr {[lindex $item 0] == $k ? [list $k [lindex $item 1] [scan_chain $k]] : $item}
      }]
    }

    # counts that level the chains
    if {![llength $members]} {
      continue
    }
    set lengths [lmap item $chains {llength [lindex $item 2]}]
    set counts [lmap item $chains {expr 0}]
    for {set i 0} {$i < [llength $members]} {incr i} {
      set best 0
      for {set c 1} {$c < [llength $chains]} {incr c} {
        if {[lindex $lengths $c] + [lindex $counts $c] < [lindex $lengths $best] + [lindex $counts $best]} {
          set best $c
        }
      }
      lset counts $best [expr {[lindex $counts $best] + 1}]
    }
    set start 0
    foreach item $chains count $counts {
      lassign $item k mean chain
      set group [lrange $members $start [expr {$start + $count - 1}]]
      incr start $count
      if {[llength $group]} {
        lappend report [splice_group $k $chain $group $main]
      }
    }
  }
  return $report
}

# the pair of consecutive flops on the clock, with no lockup latch between them and the first no
# synchroniser's first stage, that stands nearest the group's centre: {first second distance}, or ""
proc nearest_pair {chain group clock} {
  set x 0.0
  set y 0.0
  foreach flop $group {
    lassign [inst_centre $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best ""
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    lassign [lindex $chain $i] first
    lassign [lindex $chain [expr {$i + 1}]] second latched
    if {$latched || [is_first_stage $first]} {
      continue
    }
    if {[clock_root [$first findITerm CLK]] ne $clock || [clock_root [$second findITerm CLK]] ne $clock} {
      continue
    }
    lassign [inst_centre $first] ax ay
    lassign [inst_centre $second] bx by
    set distance [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $first $second $distance]
    }
  }
  return $best
}

proc splice_group {index chain group clock} {
  set best [nearest_pair $chain $group $clock]
  if {$best eq ""} {
    utl::error FLW 321 "chain $index has no pair of $clock flops to take new registers"
  }
  lassign $best first second best_distance

  # walk from the first flop's end, nearest next; a new synchroniser's first stage goes ahead of its
  # second, so that the chain ends on neither
  set left $group
  set order {}
  lassign [inst_centre $first] cx cy
  while {[llength $left]} {
    set pick ""
    set pick_distance ""
    foreach flop $left {
      lassign [inst_centre $flop] fx fy
      set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
      if {$pick eq "" || $distance < $pick_distance} {
        set pick $flop
        set pick_distance $distance
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    lassign [inst_centre $pick] cx cy
  }
  foreach flop $order {
    if {![is_first_stage $flop]} {
      continue
    }
    set block [ord::get_db_block]
    set sibling [$block findInst [regsub {stage1(\[\d+\])?\$} [$flop getName] {q\1$}]]
    if {$sibling eq "NULL" || [lsearch -exact $order $sibling] < 0} {
      continue
    }
    set order [lsearch -all -inline -not -exact $order $sibling]
    set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $sibling]
  }

  set input [$second findITerm SCD]
  set feed [$input getNet]
  $input disconnect
  set previous $feed
  foreach flop $order {
    set scan [$flop findITerm SCD]
    $scan disconnect
    $scan connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $input connect $previous
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 322 "chain $index: [llength $order] new flops between [$first getName] and [$second getName], [format %.0f [expr {$best_distance / $dbu / 2}]] um from the group's centre"
  return [list $index [llength $order] [$first getName] [$second getName]]
}

proc write_chain_report {file} {
  set out [open $file w]
  puts $out [format "%-6s %-7s %7s %8s  %s" chain domain length lockups "first and last flop"]
  set lengths {}
  for {set k 0} {$k < $::scan_chains} {incr k} {
    set chain [scan_chain $k]
    set lockups 0
    foreach item $chain {
      incr lockups [lindex $item 1]
    }
    set first [lindex $chain 0 0]
    set last [lindex $chain end 0]
    puts $out [format "%-6d %-7s %7d %8d  %s  %s" $k [expr {[is_switched $first] ? "en" : "ao"}] [llength $chain] $lockups \
      [$first getName] [$last getName]]
    lappend lengths [llength $chain]
  }
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  puts $out [format "longest / shortest %.3f" $spread]
  close $out
  utl::info FLW 323 "scan chains of [join $lengths {, }] flops, longest / shortest [format %.3f $spread]"
}

# nets that the ECO touched, kept by each session in its own list, so that the repairs and antenna
# sessions work on those nets alone
proc add_touched_nets {nets} {
  set out [open [file rootname $::env(FLOW_OUT)].nets w]
  foreach name [lsort [lmap net $nets {$net getName}]] {
    puts $out $name
  }
  close $out
}

proc read_touched_nets {files} {
  set touched {}
  foreach file $files {
    if {![file exists $file]} {
      utl::error FLW 332 "no list of touched nets $file"
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
      if {$line ne ""} {
        dict set touched $line 1
      }
    }
    close $in
  }
  utl::info FLW 333 "[dict size $touched] nets touched by the ECO"
  return $touched
}

# fill is hidden from the gap search of the flow's tools while they run, and removed where a cell that
# differs from the snapshot (the session's start) overlaps it; a cell resized before the script may stay
# where it stands and still cover new sites
proc hide_fill {script snapshot} {
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst] && [$inst isPlaced]} {
      lappend fill [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus NONE
    }
  }
  set result [uplevel 1 $script]
  set changed {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || ![$inst isPlaced]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set removed [restore_fill $fill $changed]
  utl::info FLW 334 "[llength $changed] cells placed or moved, $removed fill cells removed under them"
  return $result
}

# every released cell keeps its place and master; the swept ones are gone, and the cells of earlier ECO
# sessions may be resized and moved
proc check_unmoved {snapshot} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name entry} $snapshot {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_fill $inst] || [is_eco_cell $inst]} {
      continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    utl::error FLW 335 "[llength $moved] released cells moved or changed, such as [lrange $moved 0 4]"
  }
  utl::info FLW 336 "no cell of the session's start moved"
}

# slew and capacitance, as the post-route rounds repair them (buffer_electrical_violations). The
# release left no violation, so every one is the ECO's: untouched nets also break a limit once the
# router has moved their wires aside (two on the first build)
proc buffer_electrical_misses {touched in_master out_master prefix reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set report [sta::redirect_string_end]
  set macro_inputs {}
  set driven_nets {}
  set elsewhere 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 337 "no timing pin for $name in the electrical report"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $touched [$net getName]]} {
      incr elsewhere
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      utl::warn FLW 338 "$name: electrical violation on a [$net getSigType] net left as it is"
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      dict set macro_inputs $iterm [list $name $value $limit]
    } elseif {[net_driver $net] ne ""} {
      dict set driven_nets [$net getName] [list $name $value $limit]
    }
  }
  set index [row_index]
  set added {}
  dict for {iterm figures} $macro_inputs {
    lassign $figures name value limit
    lassign [$iterm getAvgXY] found x y
    set buffer_name [free_inst_name $prefix ::eco_counter(elec)]
    insert_buffer -net [timing_net [$iterm getNet]] -load_pins [list [timing_pin $iterm]] -buffer_cell $in_master \
      -buffer_name $buffer_name -net_name ${buffer_name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set buffer [[net_driver [$iterm getNet]] getInst]
    set moved [place_in_gap index $buffer $x $y $reach]
    utl::info FLW 339 "[$buffer getName] in front of $name (slew $value, at most $limit), [gap_distance $moved] from the pin"
    lappend added $buffer
  }
  dict for {net_name figures} $driven_nets {
    lassign $figures name value limit
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    lassign [$driver getAvgXY] found x y
    set buffer_name [free_inst_name $prefix ::eco_counter(elec)]
    insert_buffer -net [timing_net $net] -buffer_cell $out_master -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set buffer [sole_load [$driver getNet]]
    set moved [place_in_gap index $buffer $x $y $reach]
    utl::info FLW 340 "[$buffer getName] after [[$driver getInst] getName]/[[$driver getMTerm] getName] for $name ($value, at most $limit), [gap_distance $moved] from the driver"
    lappend added $buffer
  }
  utl::info FLW 341 "[dict size $macro_inputs] macro inputs and [dict size $driven_nets] driven nets buffered for slew and capacitance, $elsewhere of them on nets that the ECO did not touch"
  return $added
}

# endpoints that miss hold, on touched nets; the others are reported
proc hold_misses {touched} {
  sta::redirect_string_begin
  report_checks -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
  set report [sta::redirect_string_end]
  set missed {}
  set elsewhere {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s*\(VIOLATED\)} $line -> name slack]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]]} {
      lappend missed [list $name $slack]
    } else {
      lappend elsewhere [list $name $slack]
    }
  }
  foreach item $missed {
    utl::info FLW 342 "hold missed at touched [lindex $item 0] ([lindex $item 1] ns)"
  }
  foreach item [lrange $elsewhere 0 9] {
    utl::warn FLW 343 "hold missed at released [lindex $item 0] ([lindex $item 1] ns)"
  }
  utl::info FLW 344 "hold: [llength $missed] touched endpoints miss, [llength $elsewhere] others"
  return $missed
}

# the resizer may change touched nets only
proc keep_untouched_nets {touched} {
  set_dont_touch [get_nets -hierarchical *]
  set free 0
  dict for {name value} $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      unset_dont_touch [timing_net $net]
      incr free
    }
  }
  utl::info FLW 346 "$free touched nets open to the resizer, every other net kept"
}

# nets of new cells over the fanout limit, diodes aside
proc report_new_fanout {insts} {
  set seen {}
  set over {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set loads [llength [net_loads $net]]
      if {$loads > $::eco_fanout_limit} {
        lappend over "[$net getName] ($loads)"
      }
    }
  }
  foreach item [lrange $over 0 9] {
    utl::warn FLW 347 "net over the fanout limit: $item"
  }
  utl::info FLW 348 "[dict size $seen] nets of new cells, [llength $over] over $::eco_fanout_limit loads"
  return [llength $over]
}

# nets that a new cell drives over the fanout limit (as synthesis left them) keep their loads nearest the
# driver and hand the farthest ones to buffers of their own
proc split_new_fanout {insts master} {
  set block [ord::get_db_block]
  set added {}
  set new {}
  foreach inst $insts {
    dict set new $inst 1
  }
  foreach inst $insts {
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [net_loads $net]
    set count [llength $loads]
    if {$count <= $::eco_fanout_limit} {
      continue
    }
    lassign [inst_centre $inst] x y
    set keyed {}
    foreach load $loads {
      lassign [$load getAvgXY] found px py
      lappend keyed [list [expr {abs($px - $x) + abs($py - $y)}] $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set buffers [expr {($count - $::eco_fanout_limit + $::eco_fanout_limit - 2) / ($::eco_fanout_limit - 1)}]
    set kept [expr {$::eco_fanout_limit - $buffers}]
    set far [lmap item [lrange $keyed $kept end] {lindex $item 1}]
    set switched [is_switched $inst]
    for {set start 0} {$start < [llength $far]} {incr start $::eco_fanout_limit} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name buf $switched]]
      set output [odb::dbNet_create $block [eco_name net $switched]]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load [lrange $far $start [expr {$start + $::eco_fanout_limit - 1}]] {
        $load disconnect
        $load connect $output
      }
      lappend added $buffer
      lappend ::eco_new $buffer
    }
    utl::info FLW 349 "[$net getName]: $count loads, the [llength $far] farthest behind $buffers $master"
  }
  return $added
}

# setup on touched paths
# the copied cells keep synthesis' sizes and drive wires that the released repairs never saw. On every
# failing path, a driver of a touched net with a slow or heavily loaded output is taken one size up
# when it is a new cell that has a larger twin, and otherwise gets a buffer after it; clamps keep
# their cell. The resizer's setup repair is not used, since it crashed in the closing stage
proc speed_up_touched_paths {touched path_count slew_limit cap_limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    if {$slew < $slew_limit && $cap < $cap_limit} {
      continue
    }
    dict set drivers $pin [list $cap $slew $cell]
  }
  set resized 0
  set buffered 0
  set cells {}
  dict for {pin figures} $drivers {
    lassign $figures cap slew cell
    set slash [string last / $pin]
    set inst [find_report_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
      continue
    }
    set larger [larger_twin [$inst getMaster]]
    if {[is_eco_cell $inst] && ![is_clamp $inst] && $larger ne ""} {
      replace_cell [get_cells [$inst getName]] $larger
      lappend cells $inst
      incr resized
      utl::info FLW 351 "[$inst getName] $cell -> $larger ($cap pF, slew $slew ns)"
      continue
    }
    # a buffer after a released repeater only lengthens its chain
    if {$cell eq $buffer_cell || $cell eq "sg13g2_buf_16" || ([is_repeater_master [$inst getMaster]] && ![is_eco_cell $inst])} {
      continue
    }
    lassign [$inst getLocation] x y
    set name [free_inst_name $prefix ::eco_counter(drive)]
    insert_buffer -net [timing_net $net] -buffer_cell $buffer_cell -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend cells [sole_load [$iterm getNet]]
    incr buffered
    utl::info FLW 352 "$name ($buffer_cell) after $pin ($cell, $cap pF, slew $slew ns)"
  }
  utl::info FLW 353 "failing paths: $resized new cells one size up, $buffered drivers of touched nets buffered"
  return $cells
}

proc is_eco_cell {inst} {
  set name [$inst getName]
  return [expr {[regexp {(^|/)eco_} $name] || [dict exists $::eco_named $name]}]
}

# the next drive strength of the same function in the library, or ""
proc larger_twin {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> base size]} {
    return ""
  }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp {^(.*)_(\d+)$} [$other getName] -> other_base other_size] && $other_base eq $base
          && $other_size > $size && [$other getName] ni $::dont_use && ($best eq "" || $other_size < $best)} {
        set best $other_size
      }
    }
  }
  return [expr {$best eq "" ? "" : "${base}_$best"}]
}

# registers and clamps that the patch names; every other new cell is called eco_*
proc read_eco_names {patch} {
  uplevel #0 [list source $patch]
  set ::eco_named {}
  foreach entry $::eco_cells {
    if {[lindex $entry 2] in {flop clamp}} {
      dict set ::eco_named [lindex $entry 0] 1
    }
  }
}
