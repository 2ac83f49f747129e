# helpers of the second ECO round on the routed database: the shift mode's port timing, clock gates
# and clock sink slew, delay cells at named pins, antenna diodes and the routes of changed nets

# the mean clock arrival at each clock's registers at the slow corner, and the register clock pins
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    foreach clock {clk_core clk_ahb clk_scan} {
      set arrival [pin_clock_arrival $pin $clock]
      if {$arrival ne ""} {
        dict lappend arrivals $clock [list $pin $arrival]
      }
    }
  }
  return $arrivals
}

proc mean_arrival {arrivals clock} {
  if {![dict exists $arrivals $clock]} {
    utl::error FLW 110 "no register is clocked by $clock"
  }
  set sum 0.0
  foreach entry [dict get $arrivals $clock] {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength [dict get $arrivals $clock]]}]
}

# the shift mode's port timing against the flow's scan clock
# Sign-off's shift mode holds every input and strobes every output at the scan clock's mean register
# arrival (0 ns at the least), which the flow's scan clock (scan_clock.sdc) leaves untimed: on the
# fifth pass pwr_iso_en missed hold at the isolation synchroniser by 0.10 ns. The register nearest the
# mean at the slow corner is the reference, so that the budget follows the tree at every corner, as
# sign-off's does. scan_en and test_mode are held by case analysis in that mode and get no delay; the
# reset pins stay out, as scan_clock.sdc says. The helper that sign-off's constraints use for the mean
# took four minutes a call on this layout, so the stage finds the reference itself.
proc constrain_shift_ports {} {
  set arrivals [register_arrivals]
  set mean [mean_arrival $arrivals clk_scan]
  set nearest ""
  foreach entry [dict get $arrivals clk_scan] {
    lassign $entry pin arrival
    if {$nearest eq "" || abs($arrival - $mean) < abs($nearest_arrival - $mean)} {
      set nearest $pin
      set nearest_arrival $arrival
    }
  }
  set held {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend held $port
    }
  }
  set_input_delay -clock clk_scan -reference_pin $nearest -min 0.0 -add_delay $held
  set_output_delay -clock clk_scan -reference_pin $nearest -min 0.0 -add_delay [all_outputs]
  utl::info FLW 130 "shift ports held and strobed at [get_full_name $nearest] ([format %.3f $nearest_arrival] ns; the scan clock's mean [format %.3f $mean] ns at the slow corner)"
}

# a buffer just inserted goes where the caller wants it: insert_buffer does not keep its -location (on
# the fifth pass lane 1's output FIFO gate got its buffer 197 um away, beside the gate's long wire's far
# end, and far-sink buffers stood 200 um from their sinks)
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# the one cell that a net drives, such as a buffer just inserted on it
proc sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 113 "[$net getName] drives [llength $loads] cells, not one"
  }
  return [lindex $loads 0]
}

# the flat names hold slashes, which a net pattern may take for hierarchy: the name is tried as it is,
# then escaped
proc timing_net {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    set sta_net [get_nets -quiet [string map {/ \\/} [$net getName]]]
  }
  if {[llength $sta_net] != 1} {
    utl::error FLW 114 "no timing net for [$net getName]"
  }
  return $sta_net
}

proc timing_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 115 "no timing pin for $name"
  }
  return $pin
}

# clock sink slew on the extraction
# The tree stage's repair reads placement estimates; on the fifth pass's extraction 86 register clock
# pins saw over 150 ps at the typical corner (up to 332 ps), far sinks of leaf nets whose buffer drives
# a long wire. The sinks over the limit at the slow corner get a buffer at the centre of each group of
# them within 60 um, inserted by the resizer so that both nets get fresh estimates.
proc buffer_far_clock_sinks {limit master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {60 * $dbu}]
  set far {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  set added 0
  set moved 0
  dict for {name iterms} $far {
    set net [$block findNet $name]
    set groups {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] first_x first_y members
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
          lset groups $i 2 [linsert $members end $iterm]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set x 0
      set y 0
      set pins {}
      foreach iterm $members {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend pins [timing_pin $iterm]
      }
      set count [llength $members]
      insert_buffer -net [timing_net $net] -load_pins $pins -buffer_cell $master \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
      set branch [[lindex $members 0] getNet]
      $branch setSigType CLOCK
      place_at [[net_driver $branch] getInst] [expr {$x / $count}] [expr {$y / $count}]
      incr added
      incr moved $count
    }
  }
  utl::info FLW 117 "[dict size $far] clock nets with sink slew over [format %.0f [expr {$limit * 1000}]] ps (slow corner): $added buffers at their $moved far sinks"
  return $added
}

# a delay cell in front of the named load pins, which it drives together
proc delay_load_pins {pin_names master name} {
  set pins [get_pins $pin_names]
  if {[llength $pins] != [llength $pin_names]} {
    utl::error FLW 118 "[llength $pins] of [llength $pin_names] pins found: $pin_names"
  }
  set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $nets] != 1} {
    utl::error FLW 119 "the pins lie on [llength $nets] nets: $nets"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $master \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  place_at [[net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst] \
    [expr {$x / $count}] [expr {$y / $count}]
  utl::info FLW 120 "$name ($master) drives $pin_names"
}

# antenna diodes
# The detailed router's wires break the antenna rule on nets whose global routes passed. The repair
# command crashes on detailed routes (signal 11 in its diode placement, on both passes' databases), so
# each net in check_antennas' report gets an antenna diode beside each of its gates, joined to the
# net; the diode's 2.0 um2 of diffusion raises the kit's cumulative ratio limit from 200 to over
# 3,200 (the worst ratio on the fifth pass was 1,527). The nets are routed again with the diodes.
proc antenna_violations {report} {
  set stream [open $report]
  set violations {}
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      if {![dict exists $violations $net] || $pin ni [dict get $violations $net]} {
        dict lappend violations $net $pin
      }
    }
  }
  close $stream
  return $violations
}

proc is_diode {inst} {
  return [string match *antenna* [[$inst getMaster] getName]]
}

proc insert_antenna_diodes {report master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $master]
  set violations [antenna_violations $report]
  set added 0
  set index 0
  set nets {}
  dict for {net_name pins} $violations {
    # the net is found through the first violating pin, whose name the report gives escaped
    set pin [lindex $pins 0]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\[ [ \\] ]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 121 "no instance $inst_name in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 122 "no connected pin $pin"
    }
    set net [$iterm getNet]
    # Every gate on the net gets a diode, not only the violating ones: the net is routed again, and
    # on the fifth pass the new route of a net with a diode at its one violating gate broke the rule
    # at its other gates (net12690: one of seven buffer inputs before, all seven after). A gate
    # with a diode within 10 um on the net keeps that one.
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
      # a name that neither the plain nor the region's prefixed form has taken, since the region
      # fix-ups rename a diode over the region into it and keep its old name when the new one is taken
      while {[$block findInst ${prefix}_$index] ne "NULL"
             || [$block findInst $::switched_instance/${prefix}_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master ${prefix}_$index]
      incr index
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend diodes $diode
      incr added
    }
    dict set nets $net 1
  }
  utl::info FLW 123 "[dict size $violations] nets break an antenna rule: $added diodes beside their gates"
  return [dict keys $nets]
}

# global and detailed routes of the given nets: each loses its wires, and the global router, which
# routes only the nets that have none, gives them new guides (flow/stages/eco.tcl gives the reasons)
proc reroute_nets {nets name} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 124 "$name: [llength $nets] nets to reroute"
  global_route -congestion_iterations 50 -congestion_report_file $::reports/${name}_congestion.rpt \
    -allow_congestion -verbose
  set drc_report $::reports/${name}_drc.rpt
  set route_options {}
  if {[info exists ::env(FLOW_ROUTE_END_ITER)] && $::env(FLOW_ROUTE_END_ITER) ne ""} {
    lappend route_options -droute_end_iter $::env(FLOW_ROUTE_END_ITER)
    utl::warn FLW 125 "detailed routing ends after iteration $::env(FLOW_ROUTE_END_ITER)"
  }
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
  set violations [count_route_violations $drc_report]
  utl::info FLW 126 "$name: $violations routing violations after the detailed route"
  return $violations
}

# chains of setup repair's buffers
# On the fifth pass the worst setup path ran through nine buf_1 rebuffers in series, each with one
# load (1.2 ns from u_sw/u_lane1.g4763 to g4713), left by the first round's repair. A chain is a series
# of buffers named *rebuffer* whose outputs each drive only the next one; chains of min_length and
# more are removed, and setup repair buffers the nets again with the larger buffers only. The list
# handed to remove_buffers is never empty: with no argument it strips every buffer, the clock tree's too
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || [$inst isDoNotTouch]
        || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match *rebuffer* [$load getName]] && [regexp {^sg13g2_buf_\d+$} [[$load getMaster] getName]]} {
      dict set next $inst $load
      dict set previous $load $inst
    }
  }
  set names {}
  set chains 0
  dict for {start load} $next {
    if {[dict exists $previous $start]} {
      continue
    }
    set chain [list $start]
    set inst $start
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend chain $inst
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      foreach inst $chain {
        lappend names [$inst getName]
      }
    }
  }
  utl::info FLW 127 "$chains chains of $min_length or more rebuffers in series, [llength $names] buffers"
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names {get_cells $name}]
  }
  return [llength $names]
}

# clock gates that drive a long wire
# On the fifth pass lane 1's output FIFO gate (u_sw/u_lane1.g10, sg13g2_slgcp_1) stood 0.2 pF of wire
# away from its buffer: 1.28 ns of slew and 1.04 ns of delay, which put the 35 registers behind it 0.78
# ns after the core clock's mean (port registers: 0.5 ns at most). Each gate whose output slew is over
# the limit at the slow corner gets a buffer beside it.
proc buffer_slow_clock_gates {limit master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm GCLK]
    set slew [get_property [timing_pin $iterm] slew_max]
    if {$slew <= $limit} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [timing_net $net] -buffer_cell $master -buffer_name ${prefix}_$added \
      -net_name ${prefix}_net_$added -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer [sole_load [$iterm getNet]]
    place_at $buffer $x $y
    [[$buffer findITerm X] getNet] setSigType CLOCK
    [[$buffer findITerm A] getNet] setSigType CLOCK
    utl::info FLW 129 "[$inst getName]: output slew [format %.3f $slew] ns, buffered by [$buffer getName] ($master)"
    incr added
  }
  return $added
}
