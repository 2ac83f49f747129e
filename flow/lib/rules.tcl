# layout rules stage's tools (flow/stages/rules.tcl): the kit's rules that the routed database breaks
# where the flow's own checks do not look

# settings
# the kit's cell layouts draw their n-well this far past each side of the cell, um (sg13g2_stdcell.gds:
# every cell's NWell box runs from -0.24 um to its width + 0.24 um)
set rules_nwell_overhang 0.24
# NW.b1: p-well between n-wells on different nets, um (the kit's design rules, NW.b1)
set rules_nwell_space 1.8
# diodes at macro inputs stand at most this far from the pin, um; the rows stop 15 um short of an SRAM's
# pin edge
set rules_macro_diode_reach 60
# a diode of an earlier session this close to a macro pin, um, counts as the pin's
set rules_macro_diode_near 20
# a register that misses setup takes a clock this much later than its miss, ns, where its hold slack and
# the setup slack of what it launches are this much above that lateness too
set rules_skew_margin 0.03

# the always-on rows that end at the region's west edge, as {row x_max} pairs, for the rows whose
# y span lies inside the region's y span
proc rules_edge_rows {} {
  set block [ord::get_db_block]
  set boxes [region_boxes]
  set edge ""
  set bottom ""
  set top ""
  foreach box $boxes {
    if {$edge eq "" || [$box xMin] < $edge} {
      set edge [$box xMin]
    }
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
    if {$top eq "" || [$box yMax] > $top} {
      set top [$box yMax]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] > $edge || [$box xMin] >= $edge} {
      continue
    }
    # the row ends within ten sites of the edge: it was cut there
    if {$edge - [$box xMax] <= 10 * [[$row getSite] getWidth]} {
      lappend rows [list $row [$box xMax]]
    }
  }
  return [list $edge $rows]
}

# NW.b1 at the region's west edge. The floorplan cuts the rows that cross the edge with a gap on the
# always-on side; a cell's n-well reaches past its sides, so the p-well between the last always-on cell's
# n-well (VDD) and the first switched cell's (VDD_EN) is the gap less two overhangs. The always-on rows
# are shortened until that is at least the rule's width, and the cells on the sites that they lose move
# to the nearest gap on the always-on side. Returns the moved cells
proc widen_region_edge_gap {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [rules_edge_rows] edge rows
  if {![llength $rows]} {
    utl::error FLW 400 "no always-on row ends at the region's west edge"
  }
  set overhang [expr {round($::rules_nwell_overhang * $dbu)}]
  set space [expr {round($::rules_nwell_space * $dbu)}]
  set shortened 0
  set row_end ""
  set cleared {}
  foreach pair $rows {
    lassign $pair row x_max
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set gap [expr {$edge - $x_max}]
    if {$gap - 2 * $overhang >= $space} {
      continue
    }
    # sites to drop from the row's end
    set drop [expr {($space + 2 * $overhang - $gap + $site_width - 1) / $site_width}]
    set sites [expr {($x_max - [$box xMin]) / $site_width - $drop}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x_start [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL $sites $site_width
    set row_end [expr {$x_start + $sites * $site_width}]
    lappend cleared [list $row_end $y [expr {$x_max}] [$box yMax]]
    incr shortened
  }
  if {$shortened == 0} {
    utl::info FLW 401 "NW.b1 at the region's west edge: [llength $rows] always-on rows already end far enough from it"
    return {}
  }

  # cells on the dropped sites
  set moved {}
  foreach inst [$block getInsts] {
    if {[is_switched $inst] || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set ibox [$inst getBBox]
    foreach strip $cleared {
      lassign $strip x1 y1 x2 y2
      if {[$ibox xMax] > $x1 && [$ibox xMin] < $x2 && [$ibox yMax] > $y1 && [$ibox yMin] < $y2} {
        lappend moved $inst
        break
      }
    }
  }
  set status {}
  foreach inst $moved {
    dict set status $inst [list [$inst getPlacementStatus] {*}[inst_centre $inst]]
    $inst setPlacementStatus NONE
  }
  set index [row_index]
  set worst 0.0
  set failed {}
  foreach inst $moved {
    lassign [dict get $status $inst] placement x y
    set distance [place_in_gap index $inst $x $y $reach 0]
    if {$distance < 0} {
      $inst setPlacementStatus $placement
      lappend failed [$inst getName]
      continue
    }
    set worst [expr {max($worst, $distance)}]
  }
  if {[llength $failed]} {
    utl::error FLW 402 "NW.b1 at the region's west edge: no gap within $reach um for [join $failed {, }]"
  }
  set width [expr {double($edge - $row_end) / $dbu}]
  utl::info FLW 403 [format "NW.b1 at the region's west edge: %d of %d always-on rows end %.2f um from it (n-well space %.2f um), %d cells moved off their last sites, %.1f um at most" \
    $shortened [llength $rows] $width [expr {$width - 2 * $::rules_nwell_overhang}] [llength $moved] $worst]
  return $moved
}

# macro inputs
# the technology LEF gives a macro's input pins no gate area, and the macro's own wire behind them is not
# in the database, so check_antennas and the router's antenna repair pass nets that the GDS can fail
# (scripts/antenna_strict.py). Each macro input that logic or a port drives gets a diode in the nearest
# gap to the pin, on the macro's side of the region's edge; where the rows in front of a pin are full
# within reach, the pin gets none and is listed in the report. A tie cell's own diffusion protects the tie
# nets. Clock pins get none: a diode would move the macro's clock arrival, on which hold into the SRAMs
# depends, and the strict check judges their nets as it does every other. Returns the diodes
proc diode_macro_inputs {master prefix reach near report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $master]
  set index [row_index]
  set counter 0
  set added {}
  set covered 0
  set tied 0
  set clocks 0
  set far 0.0
  set failed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set switched [is_switched $inst]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        incr clocks
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        incr tied
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set has_diode 0
      foreach load [$net getITerms] {
        if {[is_diode [$load getInst]]} {
          lassign [inst_centre [$load getInst]] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $near * $dbu} {
            set has_diode 1
            break
          }
        }
      }
      if {$has_diode} {
        incr covered
        continue
      }
      set diode [odb::dbInst_create $block $diode_master [free_inst_name $prefix counter]]
      [$diode findITerm A] connect $net
      set distance [place_in_gap index $diode $x $y $reach $switched]
      if {$distance < 0} {
        odb::dbInst_destroy $diode
        lappend failed [$iterm getName]
        continue
      }
      set far [expr {max($far, $distance)}]
      lappend added $diode
    }
  }
  set out [open $report w]
  puts $out "# macro inputs without a diode: no free site within $reach um of the pin"
  foreach name $failed {
    puts $out $name
  }
  close $out
  if {[llength $failed]} {
    utl::warn FLW 404 "no diode gap within $reach um for [llength $failed] macro inputs ($report), left to the strict antenna check"
  }
  utl::info FLW 405 [format "macro inputs: %d diodes added, %.1f um from their pins at most; %d inputs had a diode within %.0f um, %d are tied, %d are clock pins" \
    [llength $added] $far $covered $near $tied $clocks]
  return $added
}

# setup after the rules' routes
# rerouting the stage's nets also reroutes neighbours, and in the switched region's crowded channels that
# moved registers' setup slack by about 0.1 ns either way. A register that misses setup at the slow corner
# takes a later clock where it has room: its own hold slack and the setup slack of the paths that it
# launches must both stay above the lateness plus the margin. Its clock pin goes behind a buffer, with
# delay stages in front where one buffer is too little, grouped by leaf net. Misses without room, and
# endpoints that are not register data pins, are left and reported. Returns the new cells
proc delay_missing_captures {margin reach} {
  set stages {
    0.12 {}
    0.25 {sg13g2_buf_2}
    0.38 {sg13g2_buf_2 sg13g2_buf_2}
  }
  set groups {}
  set left {}
  set left_names {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ni {D SCD} || $clock eq "NULL"} {
      lappend left "$name ([format %.3f $slack] ns, not a register data pin)"
      lappend left_names $name
      continue
    }
    set late [expr {-$slack + $margin}]
    set chosen ""
    foreach {most masters} $stages {
      if {$late <= $most} {
        set chosen $masters
        set late $most
        break
      }
    }
    set hold [get_property $pin slack_min]
    set launch 1e9
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach out_path [find_timing_paths -from [timing_pin $output] -path_delay max -group_path_count 1] {
        set launch [expr {min($launch, [get_property $out_path slack])}]
      }
    }
    if {$chosen eq "" && $late > [lindex $stages end-1]} {
      lappend left "$name ([format %.3f $slack] ns, over the longest delay)"
      lappend left_names $name
      continue
    }
    if {$hold < $late + $margin || $launch < $late + $margin} {
      lappend left "$name ([format %.3f $slack] ns; hold [format %.3f $hold] ns, launch [format %.3f $launch] ns)"
      lappend left_names $name
      continue
    }
    set clock_pin [get_full_name [timing_pin $clock]]
    dict lappend groups [list [[$clock getNet] getName] $chosen] $clock_pin
  }
  set cells {}
  set index 0
  dict for {key pins} $groups {
    lassign $key net masters
    for {set start 0} {$start < [llength $pins]} {incr start 8} {
      set chunk [lrange $pins $start [expr {$start + 7}]]
      set escaped [lmap pin $chunk {string map {[ \\[ ] \\]} $pin}]
      lappend cells {*}[buffer_clock_pins $escaped rules_skew_$index $reach $masters]
      utl::info FLW 408 "[llength $chunk] clock pins of $net later by [llength $masters] delay stages: [join $chunk {, }]"
      incr index
    }
  }
  set ::rules_setup_left $left_names
  foreach line $left {
    utl::warn FLW 409 "setup miss left: $line"
  }
  utl::info FLW 410 "[llength $ends] setup misses: [expr {[llength $ends] - [llength $left]}] take a later clock in $index groups, [llength $left] left"
  return $cells
}

# setup misses that no later clock mends, such as macro inputs: the hold repairs' delay cells on the
# worst path into each are made faster, one family step at a time, the cell with the most hold slack
# through it first. A step stands only while the hold slack through the cell stays above the margin;
# otherwise it is undone and the cell is not tried again. Returns the resized cells
proc speed_up_delay_cells {endpoints margin} {
  set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set block [ord::get_db_block]
  set resized {}
  set tried {}
  foreach name $endpoints {
    set escaped [string map {[ \[ ] \]} $name]
    for {set step 0} {$step < 8} {incr step} {
      set pin [get_pins $escaped]
      set slack [get_property $pin slack_max]
      if {$slack >= 0} {
        break
      }
      set cells {}
      foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points] {
        set cell [[sta::sta_to_db_pin [get_property $point pin]] getInst]
        if {[dict exists $faster [[$cell getMaster] getName]] && ![dict exists $tried [$cell getName]]} {
          lappend cells $cell
        }
      }
      set best ""
      set best_hold ""
      foreach cell [lsort -unique $cells] {
        set hold [get_property [timing_pin [$cell findITerm X]] slack_min]
        if {$best eq "" || $hold > $best_hold} {
          set best $cell
          set best_hold $hold
        }
      }
      if {$best eq ""} {
        break
      }
      set old [[$best getMaster] getName]
      set new [dict get $faster $old]
      replace_cell [$best getName] $new
      set hold [get_property [timing_pin [$best findITerm X]] slack_min]
      if {$hold < $margin} {
        replace_cell [$best getName] $old
        dict set tried [$best getName] 1
        continue
      }
      utl::info FLW 413 [format "%s %s to %s on the path into %s: setup %.3f to %.3f ns, hold through it %.3f ns" \
        [$best getName] $old $new $name $slack [get_property $pin slack_max] $hold]
      lappend resized $best
    }
    if {[get_property [get_pins $escaped] slack_max] < 0} {
      utl::warn FLW 414 [format "setup miss left at %s: %.3f ns" $name [get_property [get_pins $escaped] slack_max]]
    }
  }
  return [lsort -unique $resized]
}
