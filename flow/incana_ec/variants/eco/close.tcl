# named edits of release 1.2's closing stage (flow/stages/close.tcl)
# release 1.2's run places, clocks and routes the patched netlist anew, so none of release 1.1's edits
# (flow/incana_ec/close.tcl) names a cell of this chain. The edits below are read off this chain's own
# reports (row 38, runs/22_release_1_2_run.rst): its sign-off run, and the flow's extraction of the
# closing stage's edits session run with no named edits (5_close_edits_extracted), read with OpenSTA
# at the slow corner for setup and clock slew. Pin names are the timing network's; coordinates in um.

proc register_clock_pins {names} {
  return [lmap name $names {string cat [string map {[ \\[ ] \\]} $name] /CLK}]
}

proc register_pins {names pin} {
  return [lmap name $names {string cat [string map {[ \\[ ] \\]} $name] /$pin}]
}

proc bus_registers {bus bits suffix} {
  return [lmap bit $bits {string cat $bus "\[$bit\]" $suffix}]
}

# every buffer that a driver pin feeds, through buffers, as the resizer left them
proc buffer_tree {iterm} {
  set found {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load eq $iterm || ![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend found $inst
      set net [output_net $inst]
      if {$net ne "NULL"} {
        lappend found {*}[buffer_tree [net_driver $net]]
      }
    }
  }
  return $found
}

# a driver's buffers removed, so that it drives all its loads itself; remove_buffers with no names
# would take every buffer of the block, the clock tree's too
proc flatten_buffer_tree {pin_name} {
  set names [lmap inst [buffer_tree [sta::sta_to_db_pin [get_pins $pin_name]]] {$inst getName}]
  if {![llength $names]} {
    utl::error FLW 290 "$pin_name drives no buffer"
  }
  utl::info FLW 291 "$pin_name: [llength $names] buffers removed ($names)"
  remove_buffers {*}$names
}

# a driver's loads beyond the given distance, um, behind one buffer beside the driver
proc isolate_far_loads {pin_name distance master name reach} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load eq $iterm || ![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) > $distance} {
      lappend far [timing_pin $load]
    }
  }
  if {![llength $far]} {
    utl::error FLW 292 "$pin_name has no load beyond $distance um"
  }
  return [buffer_load_pins $far $master $name $reach [list $x $y]]
}

# the cells of a carry chain (all but the last name, which follows them) are to go to one point: the
# loads of each other than the next cell go behind a buffer there first, so that their old
# neighbours' wires stay off the chain. Returns the buffers; move_cells_to moves the cells once every
# resizer edit is made
proc isolate_chain_side_loads {names x y master prefix reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set at [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
  set cells {}
  set index 0
  foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
    set side {}
    foreach load [[output_net [$block findInst $name]] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getName] ne $next} {
        lappend side [timing_pin $load]
      }
    }
    if {[llength $side]} {
      lappend cells [buffer_load_pins $side $master ${prefix}_$index $reach $at]
    }
    incr index
  }
  return $cells
}

proc flatten_and_isolate {pin_name master name} {
  flatten_buffer_tree $pin_name
  estimate_parasitics -placement
  return [isolate_far_loads $pin_name 100 $master $name 40]
}

proc move_cells_to {names x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 293 "no cell $name"
    }
    $inst setPlacementStatus NONE
    lappend insts $inst
  }
  set index [row_index]
  foreach inst $insts {
    lassign [inst_centre $inst] old_x old_y
    set moved [place_in_gap index $inst [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] $reach]
    if {$moved < 0} {
      $inst setPlacementStatus PLACED
    }
    lassign [inst_centre $inst] new_x new_y
    set distance [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
    utl::info FLW 294 "[$inst getName] moved [format %.1f $distance] um, [gap_distance $moved] from ($x, $y)"
  }
  return $insts
}

# edits session, after the removal of rebuffer chains; resizer edits first, cell moves last
proc block_close_edits {} {
  set cells {}

  # slack, setup at the slow corner: each context selector's bin_ctx misses from its binarizer (func,
  # extraction of the edits session without named edits): lane 0's bits 5 to 9 at -0.20 to -0.46 ns
  # (sign-off's iso miss, -0.456 ns, is bit 8), lane 1's bits 3 to 9 at -0.08 to -0.87 ns, lane 2's
  # bits 5 to 9 at -0.12 to -0.55 ns. bin_ctx launches with 4.3 ns or more to spare in every lane, so
  # its bits take later clocks, as release 1.1's lane 1 does: a buffer for each leaf group at the
  # pins' centre, and buf_2 delay stages in front of it for the worst bits. Hold at D and at the scan
  # input then falls; the repairs session mends hold where it misses.
  # A trial of these edits with three stages for lane 0's and lane 2's late bits and five for lane
  # 1's, on its edits session's extraction, left lane 1's bit 8 at -0.29 ns, lane 2's bit 8 at -0.31 ns
  # and lane 0's bit 8 at -0.14 ns, and lane 0's bits 1 and 2, whose cells the legalizer had moved round
  # the new buffers, at -0.10 and -0.04 ns: two stages more in each late group, one more in lane 2's
  # early group, and lane 0's bits 1 and 2 join its early group
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_lane0.u_ctxsel.bin_ctx {1 2 3 4} {$_DFF_PN0_}]] \
    close_clk_binctx0 60]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_lane0.u_ctxsel.bin_ctx {5 6 7 8 9} {$_DFF_PN0_}]] \
    close_clk_binctx0_late 60 [lrepeat 5 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane1.u_ctxsel.bin_ctx {2 3 4} {$_DFF_PN0_}]] \
    close_clk_binctx1 60 {sg13g2_buf_2}]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane1.u_ctxsel.bin_ctx {5 6 7 8 9} {$_DFF_PN0_}]] \
    close_clk_binctx1_late 60 [lrepeat 9 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_ctxsel.bin_ctx {3 4 5} {$_DFF_PN0_}]] \
    close_clk_binctx2 60 [lrepeat 2 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_ctxsel.bin_ctx {6 7 8 9} {$_DFF_PN0_}]] \
    close_clk_binctx2_late 60 [lrepeat 6 sg13g2_buf_2]]

  # clocks, slew: register clock pins over 185 ps at the slow corner on the final stage's extraction
  # (sign-off: 16 pins over 150 ps at the typical corner, worst u_init.pin_enable[3] at 207.8 ps). Each
  # leaf group gets a buffer at its pins' centre
  # clknet_6_24__leaf_clk_gate_61_regs: u_sw/u_lane1.u_synq.read_ptr[0], 259 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_sw/u_lane1.u_synq.read_ptr[0]$_DFFE_PN0P_}] \
    close_clk_synq 60]
  # clknet_6_47__leaf_clk_ao_regs: u_init.pin_enable[3], 258 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_init.pin_enable[3]$_SDFF_PN0_}] close_clk_pin_enable 60]
  # clknet_3_1__leaf_u_sw/clk_gate_103: lane 1's output FIFO write_ptr bits 6 to 8, 234 ps, and its
  # packer's cnt_bytes bits 2 and 3, 230 and 233 ps; clknet_3_2__leaf_u_sw/clk_gate_103: cnt_bytes bits
  # 4, 10 and 11, 185 to 187 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane1.u_ofifo.write_ptr {6 7 8} {$_DFF_PN0_}]] \
    close_clk_wptr 60]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane1.u_pack.cnt_bytes {2 3} {$_DFF_PN0_}]] \
    close_clk_cnt 60]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane1.u_pack.cnt_bytes {4 10 11} {$_DFF_PN0_}]] \
    close_clk_cnt_hi 60]
  # clknet_3_7__leaf_u_sw/clk_gate_113: lane 1's binarizer value bits 18, 19, 21 and 22 at 219 to
  # 220 ps and aux[7] at 213 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins [concat \
    [bus_registers u_sw/u_lane1.u_binz.value {18 19 21 22} {$_DFF_PN0_}] {u_sw/u_lane1.u_binz.aux[7]$_DFF_PN0_}]] \
    close_clk_value 60]
  # clknet_6_29__leaf_clk_gate_61_regs: lane 2's initializer product[49], 198 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_sw/u_lane2.u_init_mac.product[49]$_DFF_P_}] \
    close_clk_mac 60]

  # slack, removal in the shift mode at the fast corner, -0.013 ns at two endpoints (sign-off): rst_n
  # reaches the core reset synchroniser's RESET_B pins ahead of the scan clock's edge there, as in
  # release 1.1's chain. A delay cell in front of the two pins; in func the port's only bound is a
  # 7.30 ns maximum delay
  lappend cells [buffer_load_pins [get_pins [register_pins {
    u_core_rst.stage1$_DFF_PN0_ u_core_rst.stage2$_DFF_PN0_} RESET_B]] sg13g2_dlygate4sd1_1 close_hold_rst 40]
  # slack, setup at the slow corner: lane 2's byte counter (cnt_bytes, 32-bit ripple carry) and its
  # slice-size subtraction into sq_queue, from cnt_bytes[1] and wr_bcnt[0:1] (func, row 39 at sign-off:
  # -1.628 ns at cnt_bytes[31], -0.893 ns at sq_queue[46]). The counter's bits are spread over 800 um
  # along the channel at y 700 to 1000, and the placement's rebuffers lead the critical nets to the
  # isolation clamps at y 1000 and back: cnt_bytes[1]'s Q crosses 454 um to a buffer beside the clamps
  # and 504 um back to the carry chain (about 0.75 ns). Each such driver then drives its own loads,
  # and its far loads (the clamps, 100 um or more away) go behind one buffer beside it. wr_bcnt's
  # inverters g9334 and g5005 fed the adder through 1,000 um fan-out nets in the same way
  lappend cells {*}[flatten_and_isolate {u_sw/u_lane2.u_pack.cnt_bytes\[1\]$_DFF_PN0_/Q} sg13g2_buf_4 close_far_cnt1]
  lappend cells {*}[flatten_and_isolate u_sw/u_lane2.g9334/Y sg13g2_buf_8 close_far_bcnt0]
  lappend cells {*}[flatten_and_isolate u_sw/u_lane2.g5005/Y sg13g2_buf_8 close_far_bcnt1]

  # the carry chain of bits 5 and 6 (g4979 to g4977) sits with those bits' registers at x 1490 and
  # the chain of bits 10 to 12 (g4974 to g4971) with theirs at y 970 to 1000, 150 to 340 um off the line
  # between their neighbours, each with a rebuffer at the far end. Those rebuffers go; each chain moves
  # onto the line, its side loads (the bits' sums) behind buf_2 buffers there. Row 40 moved the
  # subtraction's chain of bits 10 to 12 (g3337 to g3326) in the same way, but found no gap within
  # 60 um, and its side buffers, which are on the queue's critical paths too, took it to -0.575 ns
  remove_buffers u_sw/rebuffer16925 u_sw/rebuffer16862
  set chains {
    {u_sw/u_lane2.g4979 u_sw/u_lane2.g4978 u_sw/u_lane2.g4977 u_sw/u_lane2.g4976} 1600 785 close_side_cnt5
    {u_sw/u_lane2.g4974 u_sw/u_lane2.g4973 u_sw/u_lane2.g4972 u_sw/u_lane2.g4971 u_sw/u_lane2.g4970} 1670 845
      close_side_cnt10
  }
  foreach {names x y prefix} $chains {
    lappend cells {*}[isolate_chain_side_loads $names $x $y sg13g2_buf_2 $prefix 60]
  }

  # what is left of the counter's path is its length. Its upper bits launch with 2.4 ns or more to
  # spare (to access_read_data) and hold by 1.0 ns or more at D, so they take later clocks, about
  # 0.1 ns for each buf_2 stage. Every scan flop is a port register in the shift mode, whose clock may
  # lie at most 1.2 ns from the mean: with eleven stages, bits 29 to 31 were 1.245 ns from it at
  # sign-off (row 42) and met setup by +0.35 to +0.41 ns, so they have nine
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_pack.cnt_bytes {22 23 24} {$_DFF_PN0_}]] \
    close_clk_cnt2 60 [lrepeat 3 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_pack.cnt_bytes {25 26 27 28} {$_DFF_PN0_}]] \
    close_clk_cnt2_late 60 [lrepeat 8 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_pack.cnt_bytes {29 30 31} {$_DFF_PN0_}]] \
    close_clk_cnt2_top 60 [lrepeat 9 sg13g2_buf_2]]

  # the queue's entries each have a clock gate of their own (u_sw/clk_gate_130 to 135, 139 and 140),
  # and every entry misses from the subtraction, -0.34 to -0.58 ns in row 40 (flow's extraction of the
  # final stage). An entry's registers launch with 2.7 ns or more to spare and hold by 0.9 ns or more
  # at D, so each entry's tree takes a later clock at its root. Eight stages left bit 22 at +0.63 ns
  # on the edits session's extraction, but hold at the fast corner at -0.25 ns on 70 scan inputs and
  # -0.09 ns on 64 data inputs of the queue, and the repairs session's hold buffers found no room
  # (DPL-0036): four stages
  foreach gate {130 131 132 133 134 135 139 140} {
    lappend cells {*}[buffer_clock_pins [list u_sw/clkbuf_0_u_sw/clk_gate_$gate/A] close_clk_sq2_$gate 60 \
      [lrepeat 4 sg13g2_buf_2]]
  }

  # slack, setup at the slow corner (func, row 39 at sign-off, then row 40's flow extraction): the
  # context selectors' sel_row from the context index, lane 2's at -0.02 to -0.49 ns on 14 bits and
  # lane 1's bits 1 and 22 at -0.28 and -0.00 ns; u_init.table_data bits 139 and 150 from table 2's
  # output at -0.19 and -0.01 ns (the iso miss); lane 1's bin_ctx[8] at -0.09 ns behind its seven
  # stages (nine now, above, and lane 2's late group six for its bit 8 at +0.017 ns); lane 1's
  # wr_data[4] and be_hold at -0.06 and -0.01 ns. Each launches with 1.2 ns or more to spare (be_hold
  # 0.72 ns) and holds by 0.46 ns or more at D, so each takes a later clock
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_sel.sel_row {1 2 12 22 23 34 36} {$_DFF_PN0_}]] \
    close_clk_selrow2 60 [lrepeat 7 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_sel.sel_row {3 11 27 33 35 37 39} {$_DFF_PN0_}]] \
    close_clk_selrow2_early 60 [lrepeat 4 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane1.u_sel.sel_row {1 22} {$_DFF_PN0_}]] \
    close_clk_selrow1 60 [lrepeat 5 sg13g2_buf_2]]
  # with those edits, the edits session's extraction left these at +0.006 to +0.054 ns, each with
  # 1.5 ns or more to spare at Q and 1.0 ns or more of hold at D
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_sel.sel_row {14 16 38 41} {$_DFF_PN0_}]] \
    close_clk_selrow2_mid 60 [lrepeat 3 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_sw/u_lane1.u_sel.sel_row[35]$_DFF_PN0_}] \
    close_clk_selrow1_mid 60 [lrepeat 2 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_sw/u_lane2.u_binz.magnitude[14]$_DFF_PN0_}] \
    close_clk_magnitude2 60 [lrepeat 2 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_lane0.u_init_mac.product {40 54} {$_DFF_P_}]] \
    close_clk_product0 60 [lrepeat 2 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_init.table_data {139 150} {$_DFF_P_}]] \
    close_clk_table 60 [lrepeat 4 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_sw/u_lane1.u_pack.wr_data[4]$_DFF_PN0_ u_sw/u_lane1.u_pack.be_hold$_DFF_PN0_}] \
    close_clk_wrdata1 60 [lrepeat 2 sg13g2_buf_2]]

  # slack, setup at the slow corner: lane 0's neighbour SRAM A_DIN[32] at -0.089 ns (rows 39 and 40),
  # behind three dlygate4sd3_1 hold cells of the post-route rounds. The last one (hold18798) drives that
  # pin alone; as a dlygate4sd1_1 it leaves setup at +0.33 ns and hold at +0.07 ns at the fast corner
  # (a trial on row 39's final database and extraction)
  replace_cell hold18798 sg13g2_dlygate4sd1_1
  lappend cells [[ord::get_db_block] findInst hold18798]

  # moves
  foreach {names x y prefix} $chains {
    lappend cells {*}[move_cells_to [lrange $names 0 end-1] $x $y 60]
  }
  return $cells
}
