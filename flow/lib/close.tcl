# closing stage's tools (flow/stages/close.tcl), beside the post-route stage's (flow/lib/post_route.tcl)

# settings
# diodes of the closing stage's antenna sessions stand at most this far from their gate, um, on either
# side of the region's edge (insert_close_antenna_diodes)
set close_diode_reach 40
# clock buffers of the named edits
set close_clock_buffer sg13g2_buf_8

proc close_step {} {
  if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ni {edits repairs antennas}} {
    utl::error FLW 250 "FLOW_STEP must be edits, repairs or antennas"
  }
  if {$::env(FLOW_STEP) eq "repairs" && ![info exists ::env(FLOW_SPEF)]} {
    utl::error FLW 251 "the repair session needs FLOW_SPEF, the extraction's stem"
  }
  return $::env(FLOW_STEP)
}

# register clock pins, grouped by the net that they are on, each group behind a buffer of its own at its
# pins' centre, with the given delay stages (masters) in series in front of it; pin names as the timing
# network spells them, brackets escaped. Returns the buffers
proc buffer_clock_pins {pin_names prefix reach {delay_stages {}}} {
  set groups {}
  foreach name $pin_names {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      utl::error FLW 252 "no clock pin $name"
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set cells {}
  set index 0
  dict for {net pins} $groups {
    if {[llength $pins] > 8} {
      utl::error FLW 253 "[llength $pins] pins of $net for one buffer, over the fanout limit of 8"
    }
    set cell [buffer_load_pins $pins $::close_clock_buffer ${prefix}_$index $reach]
    utl::info FLW 254 "[$cell getName] takes [llength $pins] clock pins off $net"
    lappend cells $cell
    # delay stages in front of it, each beside the one that it feeds
    set stage 0
    foreach master $delay_stages {
      set input [get_pins [$cell getName]/A]
      lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
      set cell [buffer_load_pins $input $master ${prefix}_${index}_delay$stage $reach [list $x $y]]
      lappend cells $cell
      incr stage
    }
    incr index
  }
  return $cells
}

# a buffer in front of the given load pins (timing pins of one net), in the nearest gap to their centre
# or to the given point (database units); a resizer edit. Returns the cell
proc buffer_load_pins {pins master name reach {at ""}} {
  if {![llength $pins]} {
    utl::error FLW 268 "$name: no load pins"
  }
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  if {$at ne ""} {
    lassign $at x y
  }
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $master \
    -buffer_name $name -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set cell [[net_driver [[lindex $iterms 0] getNet]] getInst]
  set index [row_index]
  set moved [place_in_gap index $cell $x $y $reach]
  utl::info FLW 260 "[$cell getName] ($master) drives [llength $pins] pins, [gap_distance $moved] from [expr {$at eq "" ? "their centre" : "([expr {$x / $dbu}], [expr {$y / $dbu}])"}]"
  return $cell
}

# the clock net the given number of buffers above a net, and that net's driver
proc clock_ancestor {net levels} {
  set path [list [$net getName]]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 256 "[$net getName] is not driven by a clock buffer"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path [$net getName]
  }
  return [list $net $path]
}

# a buffer in front of one register clock pin, beside the driver of the clock net the given number of
# buffers above the pin's own, so that it takes a sharp edge there and drives the wire to the pin; a
# resizer edit. The buffer's input is moved to that net afterwards (clock_input_to_ancestor, with the
# same levels), since the session's database edits come last. Returns the cell
proc buffer_clock_pin_at_ancestor {pin_name levels prefix reach} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 252 "no clock pin $pin_name"
  }
  lassign [clock_ancestor [[sta::sta_to_db_pin $pin] getNet] $levels] net path
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found x y
  set cell [buffer_load_pins $pin $::close_clock_buffer ${prefix}_0 $reach [list $x $y]]
  utl::info FLW 265 "[$cell getName] takes $pin_name off [lindex $path 0], beside [[$driver getInst] getName]"
  return $cell
}

# a cell's input pin taken from the clock net the given number of buffers above its own, so that the cell
# switches that much earlier; a database edit, through the timing network. The cell is one that the
# session added in front of named clock pins (buffer_clock_pins)
proc clock_input_to_ancestor {inst pin_name levels} {
  set input [$inst findITerm $pin_name]
  if {$input eq "NULL"} {
    utl::error FLW 255 "[$inst getName] has no pin $pin_name"
  }
  lassign [clock_ancestor [$input getNet] $levels] net path
  set loads [llength [net_loads $net]]
  if {$loads >= 8} {
    utl::error FLW 257 "[$net getName] has $loads loads already"
  }
  set pin [timing_pin $input]
  disconnect_pin [timing_net [$input getNet]] $pin
  connect_pin [timing_net $net] $pin
  utl::info FLW 258 "[$inst getName]/$pin_name moved $levels levels up the tree: [join $path { <- }]"
}

# antenna diodes, as the post-route rounds' (insert_antenna_diodes), but each in the nearest gap on either
# side of the region's edge: a diode is a physical-only cell and takes the supply of the place it sits
# in (settle_region_cells), and the gates left over the ratio on the fourth build lay in the region's
# bottom row, with free sites in the always-on row under it and none on their own side within 40 um
proc insert_close_antenna_diodes {report master prefix reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $master]
  set violations [antenna_violations $report]
  set index [row_index]
  set counter 0
  set added {}
  set skipped {}
  set far 0.0
  dict for {net_name pins} $violations {
    set net [[report_iterm [lindex $pins 0]] getNet]
    set diodes {}
    set gates {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_diode [$load getInst]]} {
        lappend diodes [$load getInst]
      } else {
        lappend gates $load
      }
    }
    foreach gate $gates {
      lassign [$gate getAvgXY] found x y
      set covered 0
      foreach diode $diodes {
        lassign [$diode getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= 10 * $dbu} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set width [$diode_master getWidth]
      set best ""
      foreach switched {1 0} {
        set gap [nearest_gap $index $x $y $width [expr {int($reach * $dbu)}] $switched]
        if {$gap eq ""} {
          continue
        }
        lassign $gap gx gy
        set distance [expr {abs($gx + $width / 2 - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $switched $distance]
        }
      }
      if {$best eq ""} {
        utl::warn FLW 261 "no diode for [$gate getName] on $net_name: no gap within $reach um"
        lappend skipped [$gate getName]
        continue
      }
      set diode [odb::dbInst_create $block $diode_master [free_inst_name $prefix counter]]
      [$diode findITerm A] connect $net
      set moved [place_in_gap index $diode $x $y $reach [lindex $best 0]]
      set far [expr {max($far, $moved)}]
      lappend diodes $diode
      lappend added $diode
    }
  }
  utl::info FLW 262 "[dict size $violations] nets break an antenna rule: [llength $added] diodes beside their gates, [format %.1f $far] um from them at most, [llength $skipped] gates without a gap"
  return $added
}

# a buffer after the driver of the named pin's net, beside the driver, in the nearest gap; a resizer
# edit. Returns the cell
proc buffer_after_driver {pin_name master name reach} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 263 "no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net [timing_net $net] -buffer_cell $master -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set cell [sole_load [$iterm getNet]]
  set index [row_index]
  set moved [place_in_gap index $cell $x $y $reach]
  utl::info FLW 264 "[$cell getName] ($master) after $pin_name, [gap_distance $moved] from it"
  return $cell
}
