# named edits of this block's closing stage (flow/stages/close.tcl)
# each stands beside the report line that calls for it. The edits of release 1.0's build (commits 15e37ca
# to 8dc6fc5, runs/17) were read off that build's chain; since placement and the clock tree mirror cells
# in a fixed order (commit 0d244ba) every stage after placement differs from that chain, and the edits
# below are read off the new chain's own reports: the sign-off run of its last post-route round's
# database (--only timing), and the flow's extraction of the closing stage's edits session run with no
# named edits (5_close_edits_extracted), read at the typical corner for clock slew and at the slow corner
# for setup. Pin names are the timing network's; coordinates in um.

proc register_clock_pins {names} {
  return [lmap name $names {string cat [string map {[ \\[ ] \\]} $name] /CLK}]
}

proc register_pins {names pin} {
  return [lmap name $names {string cat [string map {[ \\[ ] \\]} $name] /$pin}]
}

# edits session, after the removal of rebuffer chains; all of them resizer edits
proc block_close_edits {} {
  set cells {}

  # electrical, capacitance at the slow corner: u_lane0.u_ofifo.u_ram.u_macro/A_DOUT[28] at 64.74 fF
  # against the SRAM view's 64 fF (sign-off, last post-route round): a buffer beside the SRAM's pin
  lappend cells [buffer_after_driver {u_lane0.u_ofifo.u_ram.u_macro/A_DOUT[28]} sg13g2_buf_4 close_elec_sram 40]
  # and the build of the edits below (commit 0252ecf): its sign-off run found
  # u_lane0.u_ctx.u_ram.u_macro/A_DOUT[30] at 64.02 fF, and the flow's extraction of its final database
  # gives the same figure there and three more SRAM outputs over 60 fF (94% of the limit), each a long
  # wire that a later reroute can lengthen: u_sw/u_lane1.u_nbr.u_ram.u_macro/A_DOUT[48] 63.89 fF,
  # u_sw/u_lane1.u_ofifo.u_ram.u_macro/A_DOUT[20] 62.03 fF and u_lane0.u_ctx.u_ram.u_macro/A_DOUT[0]
  # 60.97 fF. A buffer beside each pin
  set index 1
  foreach pin {u_lane0.u_ctx.u_ram.u_macro/A_DOUT[30] u_sw/u_lane1.u_nbr.u_ram.u_macro/A_DOUT[48]
               u_sw/u_lane1.u_ofifo.u_ram.u_macro/A_DOUT[20] u_lane0.u_ctx.u_ram.u_macro/A_DOUT[0]} {
    lappend cells [buffer_after_driver $pin sg13g2_buf_4 close_elec_sram$index 40]
    incr index
  }

  # clocks, slew at the typical corner, over 150 ps (9 pins in sign-off, the same 9 in the extraction):
  # leaf nets whose driver stands far from some of its registers. Each group of one leaf net gets a
  # buffer at its centre.
  # clknet_3_1__leaf_u_sw/clk_gate_108, driven from (1242, 558): lane 1's output FIFO write pointer
  # bits 6 to 8 at (1086 to 1102, 252 to 262), 189 ps, and its packer's byte count bits 1 and 2 at
  # (1464 to 1472, 754 to 758), 175 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins {
    u_sw/u_lane1.u_ofifo.write_ptr[6]$_DFF_PN0_ u_sw/u_lane1.u_ofifo.write_ptr[7]$_DFF_PN0_
    u_sw/u_lane1.u_ofifo.write_ptr[8]$_DFF_PN0_}] close_clk_wptr_hi 60]
  lappend cells {*}[buffer_clock_pins [register_clock_pins {
    u_sw/u_lane1.u_pack.cnt_bytes[1]$_DFF_PN0_ u_sw/u_lane1.u_pack.cnt_bytes[2]$_DFF_PN0_}] \
    close_clk_cnt 60]
  # clknet_6_28__leaf_clk_gate_61_regs, driven from (1212, 596): lane 2's initializer product[6] and
  # offset[0] at (1208, 852) and (1108, 838), 179 and 177 ps; clknet_6_29__leaf_clk_gate_61_regs, driven
  # from (1200, 602): its product[55] at (1124, 944), 175 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins {
    u_sw/u_lane2.u_init_mac.product[6]$_DFF_P_ u_sw/u_lane2.u_init_mac.offset[0]$_DFF_P_
    u_sw/u_lane2.u_init_mac.product[55]$_DFF_P_}] close_clk_mac 60]
  # clknet_6_25__leaf_clk_gate_61_regs, driven from (1318, 584): u_sw/moved1 at (1206, 754), 160 ps
  lappend cells {*}[buffer_clock_pins [register_clock_pins {u_sw/moved1$_DFF_PN0_}] close_clk_moved 60]
  # clknet_4_12__leaf_u_sw/clk_gate_99 and clknet_4_13__leaf_u_sw/clk_gate_99, driven from (1264, 592)
  # and (1270, 606): lane 1's binarizer bin_word_value bits 6, 7 and 21 and bin_word_aux[7] at 148.5 to
  # 149.5 ps, and bin_word_value bits 16, 18, 23 and 24 at 146 to 148 ps, under the limit by less than
  # the closing stage's reroutes moved such pins in release 1.0's chain
  lappend cells {*}[buffer_clock_pins [register_clock_pins {
    u_sw/u_lane1.u_binz.bin_word_value[6]$_DFF_PN0_ u_sw/u_lane1.u_binz.bin_word_value[7]$_DFF_PN0_
    u_sw/u_lane1.u_binz.bin_word_value[21]$_DFF_PN0_ u_sw/u_lane1.u_binz.bin_word_aux[7]$_DFF_PN0_
    u_sw/u_lane1.u_binz.bin_word_value[16]$_DFF_PN0_ u_sw/u_lane1.u_binz.bin_word_value[18]$_DFF_PN0_
    u_sw/u_lane1.u_binz.bin_word_value[23]$_DFF_PN0_ u_sw/u_lane1.u_binz.bin_word_value[24]$_DFF_PN0_}] \
    close_clk_bwv 60]

  # slack, removal in the shift mode at the fast corner, -0.035 ns at two endpoints (sign-off): rst_n,
  # at the scan clock's mean register arrival, reaches the core reset synchroniser's RESET_B pins through
  # input11321 in 0.09 ns, and the synchroniser is clocked 0.15 ns after that mean. The flow's own shift
  # constraints read +0.002 ns there, so its hold repair leaves it. A delay cell in front of the two pins;
  # in func the port's only bound is a 7.30 ns maximum delay
  lappend cells [buffer_load_pins [get_pins [register_pins {
    u_core_rst.stage1$_DFF_PN0_ u_core_rst.stage2$_DFF_PN0_} RESET_B]] sg13g2_dlygate4sd1_1 close_hold_rst 40]

  # slack, setup at the slow corner: -0.620 ns over 9 endpoints, every failing path from lane 1's
  # binarizer bin_rule[2] into its context selector's bin_ctx bits 1 to 9, launched at 2.34 ns behind
  # leaf buffer u_sw/clkbuf_leaf_34_clk_gate_61_regs and captured at 2.51 ns behind clock gate
  # u_sw/u_lane1.g25, as in release 1.0's chain. bin_ctx launches with 4.5 ns or more to spare, and its
  # hold is 0.17 ns or more at D and 0.09 ns or more at the scan input (fast corner; the repair session
  # mends hold where it misses), so its bits go behind buffers of their own, later: bits 0 to 3 behind
  # one buffer for each leaf, bits 4 to 9 (-0.620 to -0.354 ns) behind three buf_2 delay stages more
  lappend cells {*}[buffer_clock_pins [register_clock_pins [lmap bit {0 1 2 3} {
    string cat "u_sw/u_lane1.u_ctxsel.bin_ctx\[$bit\]" {$_DFF_PN0_}}]] close_clk_binctx 60]
  lappend cells {*}[buffer_clock_pins [register_clock_pins [lmap bit {4 5 6 7 8 9} {
    string cat "u_sw/u_lane1.u_ctxsel.bin_ctx\[$bit\]" {$_DFF_PN0_}}]] close_clk_binctx_late 60 \
    {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}]
  # and the path's two slowest stages get a buffer beside them: u_sw/u_lane1.g5300 (o21ai_1, 0.642 ns
  # into 46 fF), and u_sw/u_lane1.g5933 (nor2_2, 0.467 ns into 87 fF, with a 0.57 ns output slew that
  # slows its fanout buffer to 0.302 ns), which drives the loads of the 13-buffer rebuffer chain that the
  # edits session removes
  lappend cells [buffer_after_driver u_sw/u_lane1.g5300/Y sg13g2_buf_4 close_setup_g5300 40]
  lappend cells [buffer_after_driver u_sw/u_lane1.g5933/Y sg13g2_buf_8 close_setup_g5933 40]

  # near misses at +0.005 to +0.014 ns on the same extraction, each at its slowest stage:
  # u_sw/u_lane1.u_sel.sel_row[20], +0.005 ns from u_sw/u_lane1.u_ctx.ctx_index[5], through
  # u_sw/u_lane1.g7066 (o21ai_1, 0.514 ns into 35 fF, the register's D)
  lappend cells [buffer_after_driver u_sw/u_lane1.g7066/Y sg13g2_buf_4 close_setup_g7066 40]
  # u_init.table_data[147], +0.006 ns from SRAM u_init.u_tab2.u_macro's A_DOUT[19], through wire buffer
  # wire19074 (buf_4, 0.347 ns into 175 fF); u_sw/u_lane2.u_bac.low_q[7], +0.009 ns from
  # u_sw/u_lane2.u_bac.range_q[6], through fanout buffer u_sw/fanout14693 (buf_1, 0.332 ns into 26 fF,
  # five loads); u_sw/u_lane1.u_sel.sel_row[13], +0.014 ns from u_sw/u_lane1.u_ctx.ctx_index[6], through
  # fanout buffer u_sw/fanout11684 (buf_1, 0.403 ns into 57 fF, eight loads)
  foreach {name master} {wire19074 sg13g2_buf_8 u_sw/fanout14693 sg13g2_buf_4 u_sw/fanout11684 sg13g2_buf_4} {
    replace_cell [get_cells $name] $master
    utl::info FLW 266 "$name resized to $master"
  }

  # a trial of the edits above, on its edits session's extraction: setup +0.007 ns, every bin_ctx bit
  # met; what it left within 0.035 ns, each at its slowest stage:
  # u_sw/u_lane1.u_sel.sel_row[20], +0.007 ns from u_sw/u_lane1.u_ctx.ctx_index[5], now through
  # u_sw/u_lane1.g7112 (o21ai_1, 0.415 ns into 27 fF)
  lappend cells [buffer_after_driver u_sw/u_lane1.g7112/Y sg13g2_buf_4 close_setup_g7112 40]
  # u_sw/u_lane1.u_pack.be_hold, +0.032 ns from lane 1's output FIFO write_ptr[4], through
  # u_sw/u_lane1.g1390 (or3_1, 0.510 ns into 64 fF)
  lappend cells [buffer_after_driver u_sw/u_lane1.g1390/X sg13g2_buf_4 close_setup_g1390 40]
  # u_init.table_data[149], +0.033 ns from SRAM u_init.u_tab2.u_macro's A_DOUT[21], through wire buffer
  # wire19064 (buf_4, 0.405 ns into 249 fF)
  replace_cell [get_cells wire19064] sg13g2_buf_8
  utl::info FLW 266 "wire19064 resized to sg13g2_buf_8"
  # the second trial, with the three edits above and the scan inputs' delay cells below: setup
  # -0.003 ns at u_sw/u_lane1.u_sel.sel_row[33], from u_sw/u_lane1.u_ctx.ctx_index[6], whose slowest
  # stage is u_sw/u_lane1.g6570 (nand3_1, 0.425 ns into 30 fF)
  lappend cells [buffer_after_driver u_sw/u_lane1.g6570/Y sg13g2_buf_4 close_setup_g6570 40]
  # the build with the SRAM buffers above (commit faa0c0d), on its edits session's extraction: setup
  # -0.094 ns at u_sw/u_lane1.u_sel.sel_row[12], from u_sw/u_lane1.u_ctx.ctx_index[5], through
  # u_sw/u_lane1.g7204 (o21ai_1, 0.507 ns into 35 fF) and u_sw/u_lane1.g6165 (a22oi_1, 0.444 ns into
  # 36 fF, the register's D, 25 fF before), once the legalizer had moved cells round the region's new
  # buffers. A buffer beside each
  lappend cells [buffer_after_driver u_sw/u_lane1.g7204/Y sg13g2_buf_4 close_setup_g7204 40]
  lappend cells [buffer_after_driver u_sw/u_lane1.g6165/Y sg13g2_buf_4 close_setup_g6165 40]
  # and the later bin_ctx clocks' cost at the scan inputs: hold at SCD of bits 5 to 8 at 0.016 to
  # 0.049 ns (fast corner), from the chain's previous flops. A delay cell in front of each; a scan input
  # is timed only in the shift mode, at the scan clock's period
  foreach bit {5 6 7 8} {
    lappend cells [buffer_load_pins [get_pins "u_sw/u_lane1.u_ctxsel.bin_ctx\\\[$bit\\\]\$_DFF_PN0_/SCD"] \
      sg13g2_dlygate4sd1_1 close_hold_scd$bit 40]
  }
  # hold, shift mode at the fast corner, +0.0016 ns in the sign-off run of commit 0252ecf's build: the
  # initializer's u_init.pin_addr[6], from the AHB side's u_regs.access_addr[7] through hold buffer
  # hold19374 and u_init.g328; that branch has 5.36 ns to spare in func (its maximum delay) and 37 ns in
  # shift. A delay cell in front of g328
  lappend cells [buffer_load_pins [get_pins u_init.g328/A] sg13g2_dlygate4sd1_1 close_hold_pin_addr 40]
  # and a delay cell at the scan input of the binarizer's bin_word_value[23], behind its new clock
  # buffer: hold at SCD -0.000 ns in the second trial (fast corner)
  lappend cells [buffer_load_pins [get_pins {u_sw/u_lane1.u_binz.bin_word_value\[23\]$_DFF_PN0_/SCD}] \
    sg13g2_dlygate4sd1_1 close_hold_scd_bwv 40]
  return $cells
}
