Runs
====

One row for each run of the flow that decided something. Slack figures are at
the slow corner (1.08 V, 125 C) with 5% derates; before the clock tree they
use ideal clocks and parasitics estimated from placement. Overflow and DRC
columns stay empty until routing. Each run has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS clk_core (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01 first synthesis
     - 3a4f4b6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 721,377 (before scan)
     - :doc:`01_first_synthesis`
   * - 02 placement, stock repair
     - e81315c
     - placement
     - -7.34
     - -21,703
     - -0.63
     - \-
     - \-
     - 872,567
     - :doc:`02_placement_repair`
   * - 03 placement, buffers removed, functional case analysis
     - e81315c
     - placement (scratch repair)
     - -0.86
     - -4.52
     - \-
     - \-
     - \-
     - \-
     - :doc:`02_placement_repair`
   * - 04 placement, byte count sums from the counter
     - 46c68c4
     - placement
     - -0.723
     - -11.8
     - -0.63
     - \-
     - \-
     - 857,266
     - :doc:`03_placement_byte_count`
   * - 05 placement, queue ready without the pop
     - ed5f930
     - placement
     - -0.855
     - -7.05
     - -0.62
     - \-
     - \-
     - 856,885
     - :doc:`04_placement_queue_ready`
   * - 06 placement, slice count from the byte total
     - 80424b1
     - placement (scratch checkout)
     - -0.523
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`05_placement_init_word`
   * - 07 placement, table word registered in the lanes
     - c5ec42a
     - placement (scratch checkout)
     - -0.069
     - \-
     - -0.670
     - \-
     - \-
     - 880,917
     - :doc:`05_placement_init_word`
   * - 08 clock tree and global route, old outline
     - ed5f930 RTL, flow of abc37d6
     - global route (overflow)
     - -1.555
     - -45.97
     - +0.029
     - 53,037
     - \-
     - \-
     - :doc:`06_frozen_outline`
   * - 09 placement at the frozen outline, tables stacked
     - 41418cd
     - placement
     - -0.012
     - \-
     - -0.667
     - 4,899 (placed design)
     - \-
     - 883,526
     - :doc:`06_frozen_outline`
   * - 10 tables in facing pairs
     - e807288
     - placement
     - -0.011
     - \-
     - -0.676
     - 958 (placed design)
     - \-
     - \-
     - :doc:`06_frozen_outline`
   * - 11 lane 2's neighbour line moved
     - 4882aab
     - placement
     - +0.008
     - \-
     - \-
     - 0 (placed design)
     - \-
     - \-
     - :doc:`06_frozen_outline`
   * - 12 clock tree, frozen outline
     - f74e525 (RTL c5ec42a)
     - clock tree
     - -0.161
     - -0.591
     - +0.004
     - \-
     - \-
     - \-
     - :doc:`06_frozen_outline`
   * - 13 first full pass
     - e474ab2 to d0dab4f
     - global route after repair (detailed route stopped by the session's end)
     - -15.422 (after repair and a second global route)
     - \-
     - \-
     - 5 after the tree
     - \-
     - 882,746 (placed)
     - :doc:`07_first_full_pass`
   * - 14 clock tree rework, five runs (C2 to C6)
     - e474ab2 RTL, flow up to 281b7ac
     - clock tree
     - -0.769 (C6)
     - \-
     - +0.033 (C6)
     - \-
     - \-
     - \-
     - :doc:`08_clock_tree_rework`
   * - 15 routing stage with the legalization window, old tree
     - e474ab2 RTL, flow b7cf91d
     - repairs on global-route parasitics (stopped after legalization)
     - -0.780 (before legalization)
     - \-
     - -0.448
     - 5
     - \-
     - \-
     - :doc:`09_second_full_pass`
   * - 16 second full pass, routed and signed off whole
     - e474ab2 RTL; flow 281b7ac (tree, global route), 4905f33 (detailed route, ``ROUTE_END_ITER=3``), 1fb92ec (final)
     - final (GDS), whole ``signoff run``
     - -2.333 (extracted, func)
     - -380 (func, sign-off)
     - -0.342
     - 0
     - 99 router violations
     - 980,602 (after the tree and repairs, before fill)
     - :doc:`09_second_full_pass`
   * - 17 third pass, scan-input buffers
     - e474ab2 RTL, flow 9f50c93 to db007db
     - global route repairs (antenna diodes stopped it)
     - -0.635 (global-route estimate)
     - -408.1
     - -0.057
     - 0
     - \-
     - \-
     - :doc:`09_second_full_pass`
   * - 18 fourth pass, routed and signed off whole
     - e474ab2 RTL; flow 263bd0c (tree, global route, detailed route, final)
     - final (GDS), whole ``signoff run``
     - -1.563 (func, sign-off; -1.133 flow, extracted)
     - -33.2 (func, sign-off)
     - -0.535 (func, sign-off)
     - 0
     - 0 router violations
     - 996,675 (placed cells, sign-off's figure)
     - :doc:`10_fourth_pass`
   * - 19 balance of the gated branches
     - e474ab2 RTL, flow 37e47ad in a worktree
     - global route repairs (legalization moved cells up to 806 um; stopped)
     - -1.076 (tree stage), -1.288 (after global-route setup repair)
     - -14.6 (tree stage)
     - +0.008 (tree stage)
     - 0 (first route)
     - \-
     - \-
     - :doc:`10_fourth_pass`
   * - 20 fifth pass: balanced tree, two-pass legalization, ECO on the extraction
     - e474ab2 RTL; flow efae057 (tree, global route, detailed route), e6fbe2d (ECO, final)
     - final (GDS), whole ``signoff run``
     - -0.489 (func, sign-off and flow, extracted; -1.124 before the ECO)
     - -3.48 (func, sign-off)
     - met in func and iso (sign-off); shift output hold -1.650
     - 0
     - 0 router violations (detailed route and ECO); DRC and LVS clean
     - 1,009,496 (placed cells, sign-off's figure)
     - :doc:`11_fifth_pass`
   * - 21 second ECO round and diode stage on the fifth pass
     - e474ab2 RTL; flow 21d0139 (extraction, second ECO round, diode stage, final)
     - final (GDS), whole ``signoff run``
     - -0.530 (func and iso, sign-off and flow, extracted; -0.489 before the round, -0.070 on its estimates)
     - -2.45 (func, sign-off)
     - func -0.048 (fast corner, 7 endpoints); shift: output hold and removal met, -0.099 on ``pwr_iso_en``
     - 0
     - 0 router violations; DRC and LVS clean; 18 antenna nets (260 before)
     - 1,017,250 (placed cells, sign-off's figure)
     - :doc:`12_second_eco`
   * - 22 the same with the second round's buffers placed by the flow
     - e474ab2 RTL; flow 37b16b6 (second ECO round, diode stage, final)
     - final (GDS), whole ``signoff run``
     - -0.535 (func and iso, sign-off; same crossing)
     - -1.87 (func, sign-off)
     - func -0.026 (fast corner, 5 endpoints); shift: -0.097 on ``pwr_iso_en``, -0.001 output hold on ``hrdata[3]`` (typical)
     - 0
     - 0 router violations; DRC and LVS clean; 17 antenna nets; gate buffer still legalized 205 um away
     - 1,017,265 (placed cells, sign-off's figure)
     - :doc:`12_second_eco` (excerpt ``runs/13_signoff.txt``)
   * - 23 third ECO round
     - e474ab2 RTL; flow 3a3c43b (third ECO round, final)
     - final (GDS), whole ``signoff run``
     - -0.142 (func, sign-off; lane 1's context selector); iso +0.020
     - -0.44 (func, sign-off)
     - func met (+0.045 fast); shift: -0.014 on ``pwr_iso_en``, -0.003 on ``u_init.core_run`` (fast)
     - 0
     - 0 router violations; DRC and LVS clean; 5 antenna nets; 14 clock pins over 150 ps; 3 slew pins
     - 1,018,942 (placed cells, sign-off's figure)
     - :doc:`14_third_eco` (excerpt ``runs/14_signoff.txt``)
   * - 24 fourth ECO round
     - e474ab2 RTL; flow e6deec5 (fourth ECO round, final)
     - final (GDS), whole ``signoff run``
     - -0.090 (func, sign-off; lane 1); iso +0.020
     - -0.28 (func, sign-off)
     - func and iso met (+0.045 fast); shift: -0.014 on ``pwr_iso_en`` (fast)
     - 0
     - 0 router violations; DRC and LVS clean; electrical passes; 3 antenna nets; 4 clock pins over 150 ps
     - 1,019,435 (placed cells, sign-off's figure)
     - :doc:`15_fourth_eco` (excerpt ``runs/15_signoff.txt``)
   * - 25 sixth pass, two builds
     - e474ab2 RTL; flow f34b8a6 to 4208d48
     - post-route round 1 (repaired); no final stage
     - -1.997 on round 1's extraction (lane 0's byte packer); -0.022 on
       estimates after its repairs (second build)
     - not measured
     - -0.039 fast on the extraction
     - 0
     - 0 router violations after each route; 41 and 53 antenna nets;
       antenna session DRT-0206; next extraction FLW-0105
     - not measured
     - :doc:`16_sixth_pass`
   * - 26 sixth pass, third build (trunk on the default rule)
     - e474ab2 RTL; flow 49d4c51
     - whole sign-off run of the final stage (two post-route rounds): SIGNOFF FAIL
       on electrical and record; antenna, slack and clocks open
     - -0.419 (15 endpoints; lane 1's binarizer into its context selector); iso
       -0.010
     - -2.47 (sum of the 15 misses)
     - +0.001 fast (shift)
     - 0
     - sign-off drc and lvs clean; 1 antenna net
     - 1,014,553
     - :doc:`16_sixth_pass`, ``16_signoff.txt``
   * - 27 sixth pass, fourth build (clock roots split, two post-route rounds)
     - e474ab2 RTL; flow 376b678 (``make final POST_ROUTE_ROUNDS=2``)
     - whole sign-off run of the final stage: SIGNOFF OPEN (antenna, slack,
       clocks, electrical open; nothing else fails)
     - -0.362 (10 endpoints; lane 1's binarizer into its context selector);
       iso met
     - -1.81 (sum of the 10 misses)
     - +0.008
     - 0
     - sign-off drc and lvs clean; 3 antenna nets
     - 1,013,905
     - :doc:`16_sixth_pass`, ``16_signoff_fourth_build.txt``
   * - 28 closing stage, first build
     - e474ab2 RTL; flow 234877d
     - whole sign-off run: SIGNOFF FAIL on electrical (its pending row had
       nothing left) and record; antenna, slack and clocks open
     - -0.053 (output ``bs1_data[18]``); every register-to-register check met
     - -0.05
     - +0.008
     - 0
     - sign-off drc and lvs clean; 1 antenna net
     - 1,014,112
     - :doc:`17_closing_stage`, ``17_signoff_first_build.txt``
   * - 29 closing stage, third build
     - e474ab2 RTL; flow 2022e9a
     - ``--only slack,clocks,antenna,electrical``: antenna, clocks and
       electrical pass; slack open
     - -0.0009 (1 endpoint, ``u_sw/u_lane2.u_bac.low_q[7]``)
     - -0.0009
     - met
     - 0
     - 0 antenna nets
     - \-
     - :doc:`17_closing_stage`, ``17_signoff_third_build_checks.txt``
   * - 30 closing stage, fourth build
     - e474ab2 RTL; flow 8dc6fc5
     - whole sign-off run: SIGNOFF PASS (30 checks pass)
     - +0.021
     - 0
     - +0.008
     - 0
     - sign-off drc and lvs clean; 0 antenna nets
     - 1,014,253
     - :doc:`17_closing_stage`, ``17_signoff.txt``
   * - 31 repeatable chain, closing stage with no named edits
     - e474ab2 RTL; flow 0d244ba, the closing stage's edits file emptied
       in the working tree (not committed)
     - whole sign-off run: SIGNOFF FAIL on slack, clocks, electrical and
       record
     - -0.617 (8 endpoints, lane 1's ``bin_rule[2]`` into ``bin_ctx``);
       removal -0.035 in shift
     - -3.19 (sum of the 8 misses)
     - -0.035 (removal, shift, fast corner)
     - 0
     - sign-off drc and lvs clean; 0 antenna nets
     - 1,006,684
     - :doc:`18_repeatable_chain`, ``18_signoff_no_edits.txt``
   * - 32 repeatable chain, closing stage, first build
     - e474ab2 RTL; flow 0252ecf
     - whole sign-off run: SIGNOFF FAIL on electrical only (one SRAM
       output at 64.02 fF)
     - +0.039
     - 0
     - +0.0016
     - 0
     - sign-off drc and lvs clean; 0 antenna nets
     - 1,007,244
     - :doc:`18_repeatable_chain`, ``18_signoff_0252ecf.txt``
   * - 33 repeatable chain, closing stage, third build
     - e474ab2 RTL; flow 99a56f5
     - whole sign-off run: SIGNOFF PASS (30 checks pass)
     - +0.040
     - 0
     - +0.010
     - 0
     - sign-off drc and lvs clean; 0 antenna nets
     - 1,007,329
     - :doc:`18_repeatable_chain`, ``18_signoff.txt``
   * - 34 release 1.2 ECO, first build
     - e474ab2 RTL with eco/rtl.patch; flow 91b2a75
     - whole sign-off run of signoff/incana_ec_eco.toml: SIGNOFF FAIL (27 checks pass; slack, electrical, frozen and record fail, frozen passing after the except list's fix)
     - -1.144
     - -2.789
     - +0.010
     - 0
     - sign-off drc and lvs clean; 0 antenna nets
     - 1,026,390
     - :doc:`19_slice_number_eco`, ``19_signoff.txt``
   * - 35 release 1.2 ECO with the mends, second attempt
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow 26f37be, one repairs round
     - final stage; sign-off slack, electrical, equiv and goals only: slack and electrical fail, equiv passes
     - -2.156
     - -27.15
     - +0.010
     - 0
     - not run
     - not measured
     - :doc:`20_defect_mends_eco`, ``20_signoff.txt``
   * - 36 release 1.2 ECO with the mends, third attempt
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow 43528c0, one repairs round
     - final stage; sign-off slack, electrical, equiv, crossings and frozen only: slack and electrical fail, the other three pass
     - -2.622
     - -39.54
     - +0.010
     - 0
     - not run
     - not measured
     - :doc:`21_defect_mends_eco`, ``21_signoff.txt``
   * - 37 release 1.2 run of the patched RTL, first build
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow c48e59d
     - global route; the detailed route stopped: the global-route stage's legalization moved 240 cells over 100 um out of lane 1's crowded channel
     - -22.685
     - -413.56
     - -0.565
     - 0
     - \-
     - not measured
     - :doc:`22_release_1_2_run`
   * - 38 release 1.2 run of the patched RTL, second build
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow f06665e, closing stage without named edits
     - final stage; whole sign-off run of signoff/incana_ec_eco.toml: SIGNOFF FAIL, 27 checks pass; slack open, clocks fail (16 clock pins over 150 ps), electrical and record fail only on the pending row and the recorded figures
     - -1.623
     - -38.36
     - -0.013 (shift removal; hold +0.051)
     - 0
     - 0
     - 1,032,840
     - :doc:`22_release_1_2_run`, ``22_signoff.txt``
   * - 39 release 1.2 run of the patched RTL, second build, closing stage's first named edits
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow of row 38 with the named edits of runs/22
     - final stage; sign-off slack, clocks, electrical, equiv, structure, crossings, frozen, routing and antenna only: slack open, the rest pass (clocks fails only on its stale pending row); make eco-gate passes, targets 14 of 15
     - -1.628
     - -31.51
     - +0.051
     - 0
     - not run
     - not measured
     - :doc:`22_release_1_2_run`, ``22_signoff_edits.txt``
   * - 40 release 1.2 run of the patched RTL, second build, closing stage's second named edits, first set
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow of row 39 with a close.tcl that was not committed (runs/22 gives its edits)
     - final stage; flow's extraction only: lane 2's byte counter met, its slice queue missed, since a moved subtraction chain found no gap
     - -0.575
     - not measured
     - +0.047
     - 0
     - not run
     - not measured
     - :doc:`22_release_1_2_run`
   * - 41 release 1.2 run, second named edits, second set
     - as row 40, with its own close.tcl (not committed)
     - closing stage's repairs session; stopped (DPL-0036): hold buffers for 110 endpoints after eight stages at each queue entry's clock root found no room. Edits session's extraction: setup +0.006 ns
     - +0.006
     - 0
     - -0.644 (before hold repair)
     - 0
     - \-
     - not measured
     - :doc:`22_release_1_2_run`
   * - 42 release 1.2 run, second named edits, third set
     - as row 40, with its own close.tcl (not committed)
     - final stage; sign-off with --record, stopped in DRC: every finished check passes but clocks (shift-mode port register skew 1.2445 ns at lane 2's cnt_bytes[31], at most 1.2); make eco-gate passes, targets 15 of 15
     - +0.023
     - 0
     - +0.047
     - 0
     - not finished
     - not measured
     - :doc:`22_release_1_2_run`
   * - 43 release 1.2 run, second named edits as committed
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow 9a4acf1 (close.tcl of row 42 with nine stages on cnt_bytes[29:31])
     - final stage; whole sign-off run with --record: SIGNOFF PASS, 30 passed (record not applicable); make eco-gate passes, targets 15 of 15
     - +0.023
     - 0
     - +0.047
     - 0
     - 0
     - 1,036,416
     - :doc:`22_release_1_2_run`, ``22_signoff_close.txt``
   * - 44 both releases rebuilt at 4f8d071 from empty folders
     - flow 4f8d071 (release 1.1: RTL e474ab2; release 1.2: with eco/rtl.patch of d8e7af2)
     - final stage; release 1.1 byte-identical to row 33 (DEF and netlist MD5); release 1.2 with row 43's slack. The kit's nwell table on a window at the region's west edge: 48 NW.b1 markers (release 1.1); strict antenna check on release 1.1's GDS: fail, 72 markers on 15 gate shapes, worst 249.4
     - +0.040 / +0.023
     - 0 / 0
     - +0.010 / +0.047
     - 0
     - NW.b1 broken (found outside signoff)
     - as rows 33 and 43
     - :doc:`23_layout_rules`
   * - 45 release 1.1 with the layout rules stage
     - RTL e474ab2; flow 41adf3a
     - final stage; whole sign-off run with --record: SIGNOFF FAIL, 28 passed, electrical fails (3 pins of init_word[94] at 2.599 ns of slew against 2.507); DRC with the kit's extra rules clean; strict antenna check fails (202.5 and 200.1); gate-level checks pass, targets 15 of 15
     - +0.029
     - 0
     - +0.020
     - 0
     - 0
     - 1,012,063
     - :doc:`23_layout_rules`, ``23_signoff_release_1_1.txt``
   * - 46 release 1.2 with the layout rules stage
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow 41adf3a
     - final stage; whole sign-off run with --record: SIGNOFF PASS, 30 passed (record not applicable); DRC with the kit's extra rules clean; strict antenna check passes; make eco-gate passes, targets 15 of 15
     - +0.001
     - 0
     - +0.049
     - 0
     - 0
     - 1,041,112
     - :doc:`23_layout_rules`, ``23_signoff_release_1_2.txt``
   * - 47 release 1.1 with the layout rules stage's mend session
     - RTL e474ab2; flow 866559b
     - final stage; whole sign-off run with --record: SIGNOFF PASS, 29 passed; slew 0 pins over (worst 0.5913 against 0.5952); DRC with the kit's extra rules clean; strict antenna check passes; n-well spacing check passes (1.920 um); gate-level checks pass, targets 15 of 15; --release: SIGNOFF PASS, 30 passed; make views: manifest PASS
     - +0.027
     - 0
     - +0.030
     - 0
     - 0
     - 1,012,098
     - :doc:`24_mend_session`, ``24_signoff_release_1_1.txt``
   * - 48 release 1.2 with the layout rules stage's mend session
     - e474ab2 RTL with eco/rtl.patch of d8e7af2; flow 866559b
     - final stage; DEF and netlist byte-identical to row 46 (the mend session changes no net); whole sign-off run with --record: SIGNOFF PASS, 30 passed (record not applicable); strict antenna check and n-well spacing check pass; make eco-gate passes, targets 15 of 15
     - +0.001
     - 0
     - +0.049
     - 0
     - 0
     - 1,041,112
     - :doc:`24_mend_session`, ``24_signoff_release_1_2.txt``
