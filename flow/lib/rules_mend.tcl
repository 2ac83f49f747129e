# layout rules stage's mend session (flow/stages/rules_mend.tcl)

# named pin as block instance and terminal
proc named_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 420 "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 421 "no pin $name"
  }
  return $iterm
}

# a cell that may shift along its row to make room: placed by the flow, one row high, and on no clock
# net or non-default rule other than a register's clock pin, so that no tree or trunk route moves
proc may_shift {inst row_height} {
  if {[$inst getPlacementStatus] ni {PLACED FIRM} || [[$inst getMaster] getHeight] != $row_height} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      return 0
    }
    if {[$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# room for one cell of the given width in the rows within reach of (x, y) on one side of the region's
# edge: a window of up to max_cells neighbours in one row whose gaps add up to the width, packed towards
# both ends so that the gaps join where the cell goes. Returns {x row_y orient {inst new_x ...}} for the
# cheapest window (distance from the point plus twice the cells' total shift), or ""
proc room_in_rows {x y width reach max_cells switched} {
  set block [ord::get_db_block]
  set region [region_box]
  lassign [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]] rx1 ry1 rx2 ry2

  # rows within reach and their cells
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set items {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - 2 * $reach || [$box xMin] > $x + 2 * $reach} {
      continue
    }
    dict for {row_y segments} $rows {
      set row_top [lindex $segments 0 2]
      if {[$box yMax] > $row_y && [$box yMin] < $row_top} {
        set movable [expr {[$box yMin] == $row_y && [may_shift $inst [expr {$row_top - $row_y}]]}]
        dict lappend items $row_y [list [$box xMin] [$box xMax] $inst $movable]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {row_y segments} $rows {
      if {[$box yMax] > $row_y && [$box yMin] < [lindex $segments 0 2]} {
        dict lappend items $row_y [list [$box xMin] [$box xMax] "" 0]
      }
    }
  }

  set best ""
  set best_cost ""
  dict for {row_y segments} $rows {
    foreach segment $segments {
      lassign $segment sx1 sx2 row_top site orient
      set in_band [expr {$row_y >= $ry1 && $row_top <= $ry2}]
      if {$switched} {
        if {!$in_band} {
          continue
        }
        set spans [list [list [expr {max($sx1, $rx1)}] [expr {min($sx2, $rx2)}]]]
      } elseif {$in_band} {
        set spans [list [list $sx1 [expr {min($sx2, $rx1)}]] [list [expr {max($sx1, $rx2)}] $sx2]]
      } else {
        set spans [list [list $sx1 $sx2]]
      }
      set row_items {}
      if {[dict exists $items $row_y]} {
        set row_items [lsort -integer -index 0 [dict get $items $row_y]]
      }
      foreach span $spans {
        lassign $span lo hi
        set lo [expr {$sx1 + int(ceil(double($lo - $sx1) / $site)) * $site}]
        set hi [expr {$sx1 + int(floor(double($hi - $sx1) / $site)) * $site}]
        # cells inside the span, with the span's ends and any cell across them as fixed ends
        set cells {}
        set left_end $lo
        set right_end $hi
        foreach item $row_items {
          lassign $item x1 x2 inst movable
          if {$x2 <= $lo || $x1 >= $hi} {
            continue
          }
          if {$x1 < $lo || $x2 > $hi} {
            if {$x1 < $lo} {
              set left_end [expr {max($left_end, $x2)}]
            } else {
              set right_end [expr {min($right_end, $x1)}]
            }
            continue
          }
          lappend cells $item
        }
        set count [llength $cells]
        for {set i 0} {$i <= $count} {incr i} {
          # window from the end of cell i-1 to the start of cell j
          set start [expr {$i == 0 ? $left_end : [lindex $cells [expr {$i - 1}] 1]}]
          set start [expr {$sx1 + int(ceil(double($start - $sx1) / $site)) * $site}]
          for {set j $i} {$j <= $count && $j - $i <= $max_cells} {incr j} {
            if {$j > $i && ![lindex $cells [expr {$j - 1}] 3]} {
              break
            }
            set end [expr {$j == $count ? $right_end : [lindex $cells $j 0]}]
            set end [expr {$sx1 + int(floor(double($end - $sx1) / $site)) * $site}]
            set moved [lrange $cells $i [expr {$j - 1}]]
            set used 0
            foreach item $moved {
              incr used [expr {[lindex $item 1] - [lindex $item 0]}]
            }
            if {$end - $start - $used < $width} {
              continue
            }
            # the cell goes after the first k cells of the window, which pack left; the rest pack right
            for {set k 0} {$k <= [llength $moved]} {incr k} {
              set cursor $start
              set placement {}
              set shift 0
              for {set m 0} {$m < $k} {incr m} {
                lassign [lindex $moved $m] x1 x2 inst
                lappend placement $inst $cursor
                incr shift [expr {abs($cursor - $x1)}]
                incr cursor [expr {$x2 - $x1}]
              }
              set at $cursor
              set cursor $end
              for {set m [expr {[llength $moved] - 1}]} {$m >= $k} {incr m -1} {
                lassign [lindex $moved $m] x1 x2 inst
                incr cursor [expr {-($x2 - $x1)}]
                lappend placement $inst $cursor
                incr shift [expr {abs($cursor - $x1)}]
              }
              set distance [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
              if {$distance > $reach} {
                continue
              }
              set cost [expr {$distance + 2 * $shift}]
              if {$best eq "" || $cost < $best_cost} {
                set best [list $at $row_y $orient $placement]
                set best_cost $cost
              }
            }
          }
        }
      }
    }
  }
  return $best
}

# a diode beside the named gate or macro input, on its side of the region's edge: in a gap where one
# lies within reach, or else in room made by shifting a few neighbours along their row. Returns the diode
proc diode_with_room {pin_name master prefix reach max_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [named_iterm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 422 "$pin_name is on no net"
  }
  set diode_master [[ord::get_db] findMaster $master]
  set width [$diode_master getWidth]
  set switched [is_switched [$iterm getInst]]
  lassign [$iterm getAvgXY] found x y
  set counter 0
  set diode [odb::dbInst_create $block $diode_master [free_inst_name $prefix counter]]
  [$diode findITerm A] connect $net

  set index [row_index]
  set gap [nearest_gap $index $x $y $width [expr {int($reach * $dbu)}] $switched]
  if {$gap ne ""} {
    set moved [place_in_gap index $diode $x $y $reach $switched]
    utl::info FLW 423 "[$diode getName] beside $pin_name in a gap, [format %.1f $moved] um from it"
    return $diode
  }

  set room [room_in_rows $x $y $width [expr {int($reach * $dbu)}] $max_cells $switched]
  if {$room eq ""} {
    odb::dbInst_destroy $diode
    utl::error FLW 424 "no room for a diode within $reach um of $pin_name by shifting up to $max_cells cells"
  }
  lassign $room at row_y orient placement
  set shifted 0
  set most 0
  foreach {inst new_x} $placement {
    lassign [$inst getLocation] old_x old_y
    if {$new_x != $old_x} {
      $inst setLocation $new_x $old_y
      incr shifted
      set most [expr {max($most, abs($new_x - $old_x))}]
    }
  }
  $diode setOrient $orient
  $diode setLocation $at $row_y
  $diode setPlacementStatus PLACED
  set distance [expr {(abs($at + $width / 2 - $x) + abs($row_y - $y)) / double($dbu)}]
  utl::info FLW 425 [format "%s beside %s, %.1f um from it, in room made by shifting %d cells by %.2f um at most" \
    [$diode getName] $pin_name $distance $shifted [expr {double($most) / $dbu}]]
  return $diode
}
