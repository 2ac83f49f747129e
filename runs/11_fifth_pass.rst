Fifth pass
==========

The RTL of commit e474ab2 on the placement database of the second full pass
(the same as the fourth pass, ``runs/10_fourth_pass.rst``), through the
stages of commits efae057 and e6fbe2d in the project's own build, with eight
threads from the clock tree on: the clock tree with the balance of the gated
branches (37e47ad), global routing, detailed routing, and the new extraction,
ECO and antenna stages before the final stage. ``make`` ran every stage from
the clock tree on (``make global-route``, ``make route``, ``make final``).

What changed since the fourth pass, and the evidence for it:

- Legalization. The balanced tree's global routing stage (``runs/10``) had
  moved 8,427 unchanged cells of the switched region over 50 um. A database
  saved just before that legalization was legalized again three ways: as
  committed then (the detailed placer's own method for a group's cells:
  8,427 unchanged switched cells over 50 um, up to 806 um, wirelength
  half-perimeter wirelength from 3.29 to 6.88 m); with the region's group emptied but attached (the
  placer then found no site for the 11,487 free switched cells and was
  stopped after 30 minutes of its search); and with the region taken from
  its group and each side legalized in its own pass behind hard placement
  blockages (switched side 0.3 um on average, 201.6 um at most, 73 cells
  over 50 um, all new or resized; always-on side 0.2 um and 147.5 um;
  wirelength +1%). The last is ``legalize_changed_cells`` now.
- Parasitics read by the flow. ``report_parasitic_annotation`` on the
  fourth pass's extraction, read as the final stage read it, found 1,590
  unannotated and 102 partially annotated drivers, most of them clock
  buffers below the switched gates (``u_sw/clkbuf_0_u_sw/clk_gate_124``):
  the files were written with the divider ``/`` and read through a copy that
  declared ``|``. Written and read with ``|``, as sign-off's are, 740 drivers
  stay unannotated, every one on a net with no other pin, and the flow's
  extracted setup slack on the fourth pass's routed database is -1.563 ns,
  sign-off's figure (the final stage had read -1.133 ns). ``check_annotation``
  passes on the new files and fails on the old ones (FLW-0105, 952 drivers of
  connected nets).
- ECO on the routed database (``doc/flow.rst``, ECO on the routed database),
  tried on the fourth pass's routed database with its new extraction:
  ``repair_design`` (39 slew, 9 fanout and 17 capacitance violations; 33
  buffers), 38 ``buf_8`` after slow drivers (setup -1.563 to -0.761 ns),
  40 iterations of setup repair (-0.277 ns, 27 endpoints) and hold repair
  (321 endpoints, 106 delay cells, to the margin). Routing the 876 changed
  nets: with the incremental global router started before the repairs, the
  setup repair stopped on GRT-0703; started after them, the detailed router
  had 205 violations after seven iterations (195 shorts to the Metal4
  straps) and 68 to 71 through 43 iterations, and was stopped; with
  ``global_route`` on the database (it routed the 876 nets without wires
  only, in 45 s), the detailed router reached 0 violations after five
  iterations (4,287, 1,278, 1,217, 54, 0). The post-route antenna repair
  crashed in its diode placement (signal 11 in ``setDiodeLoc``) with the
  region taken from its group, in the first trial of the ECO; it runs in a
  stage of its own with the fence opened instead.

Clock tree stage
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - sink slew and balance
     - 21 buffers at 34 far sinks of 9 clock nets; clk_core target 4.145 ns,
       39 early gates delayed by 70 ``buf_4``, 67 late gates clocked from
       higher up
   * - electrical and setup repair
     - 98 slew and 30 capacitance violations, 126 buffers; 1,783 failing
       endpoints, setup repair ends at -0.948 ns
       (``u_regs.u_core.lane_idle_q[2]``), 8 left
   * - scan inputs and hold repair
     - 619 scan-input buffers; 1,479 failing endpoints, 621 delay cells
       (1,625 on the fourth pass), to the margin
   * - legalization (two passes)
     - largest moves 42.8 and 46.1 um after the sink-slew buffers and the
       balance
   * - stage result
     - WNS -1.203 ns, TNS -16.0 ns, hold +0.014 ns (fourth pass -1.443,
       -23.1 and +0.026 ns)

``report_clock_tree`` of the stage (placement parasitics, slow corner):
clk_ahb 1.761 ns mean, 0.173 ns skew; clk_core always-on registers 4.193 ns,
0.643 ns; switched registers 4.180 ns, 0.771 ns (fourth pass 0.815 and
1.059 ns).

Global routing stage
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - first global route
     - no overflow; WNS -2.124 ns, hold -0.586 ns
   * - electrical and setup repair
     - 213 buffers on 159 nets; setup repair on 880 endpoints ends at its
       bound at -1.253 ns (``lane_idle_q[2]``), 154 left
   * - hold repair
     - 735 failing endpoints, 28 delay cells, to the margin
   * - legalization (two passes)
     - 11,052 free switched cells (0.4 um on average, 208.5 um at most) and
       9,225 always-on cells (0.2 um, 150.8 um); no overflow
   * - antenna repair
     - 274 jumpers on 227 nets, 277 diodes; then stopped on the pin access
       of a cell that the fix-ups had renamed (DRT-9419, ``u_sw/fanout13422``);
       the legalization placed the diodes (at most 195.2 um) and the third
       global route had no overflow
   * - stage result
     - WNS -1.675 ns, TNS -80.4 ns, hold -0.253 ns (fourth pass -2.159 ns,
       -128.5 ns, -0.543 ns)

Detailed routing stage
----------------------

Five iterations, 1 h 18 min on eight threads (beside trials of the ECO on
six): 44,801, 10,040, 8,543, 145 and 0 violations. Global-route estimates
after it: WNS -1.158 ns, hold -0.933 ns. ``report_clock_tree`` on those
estimates (slow corner): clk_core always-on registers 3.984 ns mean, 1.376 ns
skew; switched registers 4.111 ns, 1.316 ns; clk_ahb 1.783 ns, 0.236 ns.

Extraction and ECO
------------------

Extracted (``5_route_extracted``): WNS -1.124 ns, TNS -44.1 ns, hold
-0.442 ns; 740 drivers unannotated, all on nets with no other pin.

ECO stage (``5_eco.odb``, flow of e6fbe2d):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - electrical repair
     - 38 slew, 7 fanout and 26 capacitance violations; 31 buffers on 71
       nets, 9 cells resized
   * - slow drivers
     - 45 ``buf_8`` after drivers on the worst 300 failing paths (slew over
       0.8 ns on more than 0.06 pF)
   * - setup repair
     - 137 failing endpoints; ends after 200 iterations at -0.378 ns on
       estimates for the changed nets (10 endpoints left, worst the clock
       gate ``u_lane0.g45``)
   * - hold repair
     - 380 failing endpoints, 22 delay cells, to the margin
   * - legalization
     - 161 switched and 316 always-on free cells; 0.0 and 0.1 um on average,
       219.2 and 158.8 um at most
   * - routes of the changed nets
     - 1,064 nets; global route of those only; detailed route in five
       iterations (5,116, 1,726, 1,642, 9 and 0 violations), 9 min 45 s
   * - antennas after it
     - 260 nets over the ratio (``check_antennas``); no repair (see below)

The antenna stage of e6fbe2d ran next on this database and crashed in
``repair_antennas`` (signal 11 in ``setDiodeLoc``) after finding 260
violating nets, with the region's fence opened; commit 571a4a4 dropped the
stage, and the final stage read ``5_eco.odb``.

Final stage (the scripts of e6fbe2d, with the Makefile that became 571a4a4,
which reads ``5_eco.odb``): fill, extraction and the GDS. The extraction's annotation check
passed (740 drivers unannotated, all on nets with no other pin). Extracted,
slow and fast corners loaded: WNS -0.489 ns, TNS -3.48 ns, hold +0.025 ns.

Commit 571a4a4 also corrected comments in the detailed routing and ECO stage
scripts, so ``make`` from it reruns those two stages and the final stage
(their content hashes changed); their other inputs are the ones that ran.

A second ECO round (experiment, scratch build, four threads)
------------------------------------------------------------

The extraction and ECO stages of e6fbe2d run once more on ``5_eco.odb``:
extracted before it, WNS -0.489 ns and hold +0.025 ns (the final stage's
figures); its repairs ended at -0.169 ns setup (1 endpoint) on estimates for
the changed nets, with 14 delay cells, and 356 nets routed to 0 violations.
Extracted after it, setup fell to -1.729 ns (hold +0.028 ns). The worst path
after it, from ``u_sw/u_lane2.u_pack.wr_bcnt[1]`` to
``u_sw/u_lane2.u_pack.cnt_bytes[9]``, runs through a chain of 42 ``buf_1``
(``rebuffer19740`` to ``rebuffer19775`` and on) that the round's setup repair
strung on the net after ``u_sw/u_lane2.g9456``, about 0.13 ns each. The flow
keeps one round; removing such chains, or bounding the repair's buffering,
comes before a second.

Sign-off (whole run)
--------------------

``signoff run signoff/incana_ec.toml -j 8 --record`` on the build of this
pass, with the pending list of the commit that records it; excerpt in
``runs/11_signoff.txt`` (written by ``scripts/signoff_summary.py``), figures
in ``runs/signoff.csv``. Verdict ``SIGNOFF OPEN``: 25 checks pass (routing, DRC with 862 rules and no
marker, LVS with no open or short, design, size, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power,
ir, corners, parasitics, sdc, constrained, exceptions, lock, goals); open:

- slack (52 of 63 items): setup -0.489 ns func slow (30 endpoints, 3.48 ns
  in all; the flow's final stage read the same), -0.372 ns iso (9); shift:
  output hold -1.650 / -1.042 / -0.702 ns (slow / typical / fast) on
  ``hrdata`` (35), removal -0.209 ns on ``rst_n`` (2), hold -0.102 ns from
  ``pwr_iso_en`` (1 to 6 endpoints). Functional and iso hold, output setup,
  recovery and the other items pass.
- electrical (13 of 28): slow corner 29 slew pins (worst 2.97 ns against
  2.507 ns) and 15 capacitance pins (worst 335 fF against 300 fF); typical
  and fast: ``A_DIN[13]`` of both init tables, three ``A_DOUT`` pins of lane
  0's context memory (up to 68.6 fF against 64 fF).
- clocks (15 of 21): port-register skew 0.786 ns func slow (35 of 620),
  2.347 / 1.457 ns in shift (146 of 4,777); 86 clock pins over 150 ps at the
  typical corner (worst 332 ps).
- antenna: 260 nets; the worst cumulative area ratio in its report is 1,527
  (Metal4, net of ``u_lane0.u_ofifo.bs_data[9]``'s scan input); 392 layer
  entries over 200. The fourth pass's report had 1,454 at most, although the
  fourth pass's README quoted the first listed net's 290.

Power 55.2 mW on the workload (typical corner); IR drop 0.26% VDD, 0.16%
VDD_EN, 0.30% VSS. The run took 71 minutes (DRC 70). It read the pending
rows of 571a4a4, whose reasons were the fourth pass's; the same four checks
are open, and the rows' reasons are the fifth pass's in the commit that
records the run.

Gate-level checks on the final netlist (``make scan-flush iso-sim
four-state`` and ``make four-state GATE_LEVEL=1``): scan flush passes (8
chains, 2,016 shift cycles, 125 s); the isolation run passes (953 bytes of
lane 0 bit-exact, 3,096 always-on sequential cells and every output known,
35 antenna diodes on switched nets passed as loads without an output); both
four-state runs pass.
