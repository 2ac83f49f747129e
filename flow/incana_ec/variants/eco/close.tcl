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

# edits session, after the removal of rebuffer chains; all of them resizer edits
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
    close_clk_binctx1_late 60 [lrepeat 7 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_ctxsel.bin_ctx {3 4 5} {$_DFF_PN0_}]] \
    close_clk_binctx2 60 [lrepeat 2 sg13g2_buf_2]]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [bus_registers u_sw/u_lane2.u_ctxsel.bin_ctx {6 7 8 9} {$_DFF_PN0_}]] \
    close_clk_binctx2_late 60 [lrepeat 5 sg13g2_buf_2]]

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
  return $cells
}
