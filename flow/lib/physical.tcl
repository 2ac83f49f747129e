set switched_domain PD_EN
set switched_supply VDD_EN
set always_on_supply VDD
set ground_supply VSS

proc is_switched {inst} {
  return [string match $::switched_instance/* [$inst getName]]
}

proc switched_group {} {
  set group [[ord::get_db_block] findGroup $::switched_domain]
  if {$group eq "NULL"} {
    utl::error FLW 40 "no group $::switched_domain; the floorplan makes it"
  }
  return $group
}

proc region_box {} {
  set region [[switched_group] getRegion]
  return [lindex [$region getBoundaries] 0]
}

# the region may be rectilinear, a union of boxes that share edges
proc region_boxes {} {
  return [[[switched_group] getRegion] getBoundaries]
}

proc inside_region {inst} {
  foreach box [region_boxes] {
    if {[inside_box $inst $box]} {
      return 1
    }
  }
  return 0
}

proc overlaps_region {inst} {
  set bbox [$inst getBBox]
  foreach box [region_boxes] {
    if {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax] && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc supply_net {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

# cells added after synthesis
# a new cell inside the region joins it when every cell it drives is switched, or when it carries a
# switched output to its clamp; no switched cell then drives always-on logic except through a clamp.
# Joined cells take the region's name prefix
proc claim_new_cells {} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![is_switched $inst] && ![is_clamp $inst] && ![[$inst getMaster] isBlock] && [$inst isPlaced] && [inside_region $inst]} {
      lappend candidates $inst
    }
  }

  set claimed 0
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      if {[belongs_to_region $inst]} {
        $inst rename $::switched_instance/[$inst getName]
        incr claimed
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  return $claimed
}

proc is_clamp {inst} {
  return [regexp "^$::clamp_instance\[./\]" [$inst getName]]
}

proc belongs_to_region {inst} {
  set loads 0
  set clamps 0
  set driven_by_region 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach source [$net getITerms] {
        if {[$source isOutputSignal] && [is_switched [$source getInst]]} {
          set driven_by_region 1
        }
      }
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_clamp [$load getInst]]} {
        incr clamps
      } elseif {![is_switched [$load getInst]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0 && ($clamps == 0 || $driven_by_region)}]
}

# the fence holds exactly the switched instances
proc join_switched_group {} {
  set group [switched_group]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_switched $inst] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  foreach inst [$group getInsts] {
    if {![is_switched $inst]} {
      utl::error FLW 41 "[$inst getName] is in the switched group but not in $::switched_instance"
    }
  }
  return $added
}

# supply pins
# add_global_connection -region left region cells on the first rule's net, so switched cells are
# connected here one by one; global_connect keeps a pin that is already connected
proc connect_supplies {} {
  set block [ord::get_db_block]
  supply_net $::always_on_supply POWER
  set switched_power [supply_net $::switched_supply POWER]
  set ground [supply_net $::ground_supply GROUND]

  set switched_cells 0
  set filler_cells 0
  foreach inst [$block getInsts] {
    if {[is_switched $inst]} {
      incr switched_cells
    } elseif {[is_physical_only $inst] && [$inst isPlaced] && [inside_region $inst]} {
      incr filler_cells
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {
          $iterm connect $switched_power
        }
        GROUND {
          $iterm connect $ground
        }
      }
    }
  }

  add_global_connection -net $::always_on_supply -pin_pattern {^VDD$} -power
  add_global_connection -net $::always_on_supply -pin_pattern {^VDD!$} -power
  add_global_connection -net $::always_on_supply -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net $::ground_supply -pin_pattern {^VSS$} -ground
  add_global_connection -net $::ground_supply -pin_pattern {^VSS!$} -ground
  global_connect

  check_supplies $switched_cells $filler_cells
}

# fill, decap and antenna cells drive nothing and take the supply of the place they sit in
proc is_physical_only {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  return 1
}

proc inside_box {inst box} {
  set bbox [$inst getBBox]
  return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}

# count of instances on the switched supply, held against the switched hierarchy
proc check_supplies {switched_cells filler_cells} {
  set block [ord::get_db_block]
  set expected 0
  set on_switched 0
  set wrong {}
  set open {}
  foreach inst [$block getInsts] {
    set switched [is_switched $inst]
    incr expected $switched
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      lappend supplies [[$iterm getNet] getName]
    }
    if {$::switched_supply in $supplies} {
      incr on_switched
      if {!$switched && ![is_physical_only $inst]} {
        lappend wrong [$inst getName]
      }
    } elseif {$switched && [llength $supplies]} {
      lappend wrong [$inst getName]
    }
  }
  utl::info FLW 42 "$::switched_supply feeds $on_switched instances: $switched_cells of the $expected in $::switched_instance and $filler_cells fill, decap or antenna cells"
  if {[llength $open]} {
    utl::error FLW 43 "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
  if {[llength $wrong] || $on_switched != $switched_cells + $filler_cells} {
    utl::error FLW 44 "[llength $wrong] instances on the wrong supply, first [lindex $wrong 0]"
  }
}

# worst setup slack of each clock at one corner
proc report_clock_slack {corner file} {
  set out [open $file w]
  puts $out [format "%-10s %-8s %10s" clock corner slack_ns]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -corner $corner -to [get_clocks $name] -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out [format "%-10s %-8s %10s" $name $corner $slack]
    utl::info FLW 45 "worst setup slack of $name at $corner: $slack ns"
  }
  close $out
}

# mirroring for wire length
# OpenROAD's optimize_mirroring orders its nets by walking a hash map keyed by their addresses and
# sorting that list by length without a tie-break, so two runs of one stage on one database may mirror
# different cells: one clean-checkout build mirrored one cell fewer than the build it repeated, and
# every stage after placement then differed. This pass takes the same steps in a fixed order: nets by
# falling half-perimeter, ties by database id; cells once each, in that order, if one of their pins'
# mean points lies on an edge of the net's box; a cell is mirrored about its vertical axis only if
# that shortens the summed half-perimeter of its nets (the tool's pass also keeps mirrors that change
# nothing). Supply, special and clock-sized nets (over 100 pins) are neither counted nor followed
proc net_box_length {net} {
  set box [$net getTermBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box dx] + [$box dy]}]]
}

proc mirrored_orient {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

proc mirror_for_wirelength {} {
  set block [ord::get_db_block]
  # the nets that count, with their boxes
  set order {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 100 || [llength $iterms] == 0} {
      continue
    }
    set id [$net getId]
    set box($id) [net_box_length $net]
    lappend order [list $id [lindex $box($id) 4]]
  }
  # Tcl's lsort is stable: equal lengths keep ascending id order
  set order [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]]

  # candidates: movable core cells with a pin on an edge of one of their nets' boxes
  set candidates {}
  foreach item $order {
    set id [lindex $item 0]
    lassign $box($id) x0 y0 x1 y1
    foreach iterm [[odb::dbNet_getNet $block $id] getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen([$inst getId])] || [$inst isFixed] || ![$inst isCore]} {
        continue
      }
      # the box is made of the pins' mean shape points, as getTermBBox makes it
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        set seen([$inst getId]) 1
        lappend candidates $inst
      }
    }
  }

  set before_total 0
  foreach id [array names box] {
    incr before_total [lindex $box($id) 4]
  }
  set mirrored 0
  foreach inst $candidates {
    set ids {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists box([$net getId])]} {
        lappend ids [$net getId]
      }
    }
    if {![llength $ids]} {
      continue
    }
    set before 0
    foreach id $ids {
      incr before [lindex $box($id) 4]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirrored_orient $orient]
    set after 0
    foreach id [lsort -unique -integer $ids] {
      set new($id) [net_box_length [odb::dbNet_getNet $block $id]]
    }
    foreach id $ids {
      incr after [lindex $new($id) 4]
    }
    if {$after < $before} {
      incr mirrored
      foreach id [array names new] {
        set box($id) $new($id)
      }
    } else {
      $inst setLocationOrient $orient
    }
    array unset new
  }
  set after_total 0
  foreach id [array names box] {
    incr after_total [lindex $box($id) 4]
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 280 [format "mirrored %d of %d candidate cells; half-perimeter of the counted nets %.1f to %.1f um" \
    $mirrored [llength $candidates] [expr {double($before_total) / $dbu}] [expr {double($after_total) / $dbu}]]
  return $mirrored
}
