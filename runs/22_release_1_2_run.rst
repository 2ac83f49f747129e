Release 1.2 as a run of the patched RTL
=======================================

Release 1.2's layout, taken from synthesis to GDS as the variant ``eco``
(``make eco``) after three ECO attempts on release 1.1's final database had
missed (rows 34 to 36, :doc:`19_slice_number_eco` to
:doc:`21_defect_mends_eco`). The RTL is release 1.1's (commit e474ab2) with
``eco/rtl.patch`` and ``eco/bench.patch`` of commit d8e7af2, the patched copy
that the ECO attempts used. Its synthesis is the same file as theirs: the
synthesis stamp's inputs are the same, so ``make`` did not run it again. All
figures are at the slow corner unless a line says otherwise; stage figures
are the flow's own reports, and sign-off figures are named as such.

What the variant changes
------------------------

Every stage is release 1.1's. The variant has four files of its own in
``flow/incana_ec/variants/eco``, and the Makefile gives each only to the
stages that read it (commits c48e59d and f06665e):

* ``scan_rules.tcl`` (placement). A flop ends a chain only if its reset's
  fan-in reaches no flop without reset. Row 36's chain 1 ended on
  ``u_init.read_addr[29]``, which defect 6's mend resets through
  ``u_init.core_run`` at the first ``clk`` edge after ``rst_n`` falls, and the
  gate-level ``four-state`` run saw ``scan_out[1]`` unknown until that edge.
  Placement reports the rule once for ``engine_rst_n`` (``FLW-0370``).
* ``floorplan.tcl`` (every stage). Release 1.1's floorplan, with a soft
  blockage of 60% maximum density over the west 240 um of lane 1's channel
  between its context and neighbour SRAMs, (812.64, 511.19) to
  (1052.64, 623.70) um. The reason is build 1 below.
* ``clock.tcl`` (the clock tree stage on). Release 1.1's clock script, with
  rebuffer chains of three or more removed before the tree is built and
  after the stage's setup repair. The reason is build 2's placement below.
* ``close.tcl`` (the closing stage). This chain's named edits.

Release 1.1's stage scripts read the same files as before. Its placement
was run again with the changed ``flow/stages/place.tcl`` and gave a
byte-identical ``3_place.odb``. Its closing stage's edits session was run
again, in a scratch folder, with the changed ``flow/stages/close.tcl`` and
gave a byte-identical ``5_close_edits.odb``. The later closing sessions read
only that database and unchanged scripts; they were not run again.

Build 1: stopped at routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - placement
     - -0.567
     - -0.674
   * - clock tree
     - -1.009
     - +0.030
   * - global route, first
     - -4.228
     - -0.949
   * - global route, repaired
     - -22.685
     - -0.565

The repaired global route's worst path ran from ``u_sw/u_skid1.read_ptr`` to
clock gate ``u_sw/u_lane1.g47`` through five gates of 3 to 7 ns each, each
driving 200 to 290 fF of wire. Between the clock tree's database and the
global-route stage's, 240 cells had moved over 100 um, for example
``u_sw/u_lane1.g1714`` from (979, 522) to (807, 344) um: the stage's
legalization found no room for its repair cells at the west end of lane 1's
channel between its context SRAM (top at y 511 um) and its neighbour SRAM
(bottom at y 624 um), and sent cells across the context SRAM. A density map
of the placement in 40 um bins gave 71 to 98% of the row area used there (x
800 to 960 um, y 520 to 600 um), where release 1.1's placement used 51 to
89%. The detailed route was stopped.

A trial on the placement showed that the detailed placer treats a placement
blockage with a maximum density as a hard one (``check_placement`` failed
with ``DPL-0033`` on the cells under it) and ignores a soft one. The variant's
blockage is therefore soft; the global placer charges it to the region's
capacity.

Build 2
-------

Placement, with the blockage: -1.297 ns, hold -0.678 ns. The channel's bins
held 33 to 56%. The chains are 1,029 to 941 flops (ratio 1.094), and chain 2
ends on ``u_regs.u_core.lane_idle_q[2]``. The worst path ran through over 60
``buf_1`` rebuffers in series that placement's setup repair had strung from
``u_sw/u_lane2.g4978`` to lane 2's byte counter ``cnt_bytes``, about 6 ns;
build 1's clock tree stage had strung about 40 ``buf_2`` rebuffers on the
same packer's ``run_length`` path. Release 1.1's chain removes such chains in
its closing stage only. The variant's clock script removed 8 chains of 158
buffers before the tree and 5 chains of 40 buffers after the stage's setup
repair, and the clock tree stage went on from the same placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - clock tree
     - -1.313
     - +0.009
     - ``u_sw/u_lane2.u_pack.cnt_bytes[1]`` to ``cnt_bytes[31]``
   * - global route, first
     - -4.403
     - -0.358
     - ``u_lane0.u_pack.raw_level[2]`` to ``u_regs.u_core.lane_idle_q[0]``, unbuffered wires
   * - global route, repaired
     - -1.264
     - -0.182
     - lane 2's ``cnt_bytes``, as after the tree
   * - detailed route
     - -1.264
     - -0.182
     - 0 routing violations
   * - post-route round 1, extraction
     - -1.485
     - -0.076
     - ``u_init.lane_set[5]`` to ``u_init.pin_write[3]``
   * - post-route round 1, repaired, routed
     - -0.135
     - -0.630
     - estimates of the changed nets
   * - post-route round 2, extraction
     - -2.549
     - +0.009
     - lane 2's ``cnt_bytes[1]`` to ``cnt_bytes[11]`` through 40 ``buf_2`` rebuffers in series
   * - post-route round 2, repaired, routed
     - -0.374
     - -0.785
     - estimates of the changed nets
   * - closing stage's edits, extraction
     - -1.623
     - +0.045
     - lane 2's ``cnt_bytes[1]`` to ``cnt_bytes[31]``
   * - final stage
     - -1.623
     - +0.045
     -

Each post-route round's setup repair added about 200 buffers and resized 23
to 41 cells, and most of the buffers were rebuffers in series on lane 2's
byte counter. Each round removes such chains before its repair, and the
repair strings them again. The closing stage's edits session removed 13
chains of 203 buffers, so lane 2's byte counter reached the closing stage
without a repair of its own. The closing stage ran with no named edits
(``close.tcl`` of commit c48e59d), since none had been read off this chain's
reports. It is row 38.

Sign-off of build 2
-------------------

``signoff run signoff/incana_ec_eco.toml`` on the final database (excerpt
``22_signoff.txt``). Layout ``22_routed_layout.png`` (Metal2 to TopMetal2,
from ``final.gds``, by ``scripts/gds_png.py``).

The verdict: ``SIGNOFF FAIL incana_ec-eco (not signed off): 27 passed;
failed: clocks, electrical, record; open: slack; not applicable: rebuilt,
levels, faults``.

* ``slack`` (open under ``signoff/pending``): func setup -1.623 ns at the slow
  corner, ``u_sw/u_lane2.u_pack.cnt_bytes[1]`` to ``cnt_bytes[31]``, 82 of
  16,588 endpoints, -38.36 ns in all; iso setup -0.456 ns into
  ``u_lane0.u_ctxsel.bin_ctx[8]``, 8 endpoints; shift-mode removal -0.013 ns
  from ``rst_n`` at ``u_core_rst.stage2``, 2 endpoints. Hold is +0.051 ns
  (func, fast corner).
* ``clocks``: 16 register clock pins over 150 ps at the typical corner, the
  worst ``u_init.pin_enable[3]/CLK`` at 207.8 ps. It is now a pending row.
* ``electrical`` failed only on its pending item: every pin met its slew,
  capacitance and fanout limits, so row 36's capacitance row is removed.
* ``record`` compared with row 34's recorded figures (setup -1.144 ns). A
  run of the checks that give the figures with ``--record``, on the same
  build, then wrote row 38's figures to ``runs/signoff.csv``.
* ``equiv``, ``crossings`` (13 of 13), ``frozen`` (ports, pins, pin order and
  outline against release 1.1), ``structure``, the bench, ``gatesim``,
  coverage, mutants, ``rtl``, DRC (0 markers), LVS, antennas, routing, the
  grid, power (66.62 mW) and IR drop (at most 0.338%) pass.

Other figures of the run: 52,100 synthesized instances, 60,642 placed cells,
1,032,840 um2 of cells, 4.04 m of wire, clock pin slew 207.8 ps, and
the largest port register skew 0.941 ns.

Gate-level checks and the target check
--------------------------------------

``make eco-gate`` on the same final netlist (``build/incana_ec_eco/6_final.v``):

* ``scan-flush``: pass, 8 chains, 2,058 shift cycles.
* ``iso-sim``: pass, 953 bytes of lane 0 bit-exact, 3,158 always-on
  sequential cells and every output known.
* ``four-state`` on the patched RTL and at gate level: both pass, every
  control output known from the reset on. Row 36's gate-level miss is gone:
  no chain ends on a flop reset through ``core_run``.
* ``power-cycle``: pass, 311 switched outputs forced while unpowered, all
  three streams bit-exact, slice numbers restarted at 1 in lanes 1 and 2.
* ``split-sim`` on the final netlist and on the patched synthesis: each of
  ``ready_split``, ``request_split`` and ``pin_split`` passes.

``make eco-check-targets`` (``scripts/check_targets.py`` now takes the block's
name from ``FLOW_BLOCK``, since the variant's build folder carries the
variant's name): 14 of 15 pass. ``placed_timing`` fails, -1.623 ns on the
final database against a bound of -0.365 ns. The chains are 1,029, 1,028,
1,028, 942, 942, 941, 942 and 941 flops (ratio 1.094), and utilization over
the L is 55.9% of its area placed.

The closing stage's first named edits (row 39)
----------------------------------------------

The edits of ``flow/incana_ec/variants/eco/close.tcl`` were read off row 38's
reports and its closing stage's extraction, each beside the report line that
calls for it:

* later clocks for ``bin_ctx`` in all three context selectors, whose launch
  has 4.3 ns or more to spare: a buffer for each leaf group, and two to seven
  ``buf_2`` delay stages in front of it for the worst bits. A trial of a
  first set on the edits session alone, in a scratch folder, left bits at
  -0.29 to -0.04 ns, and the committed set has more stages;
* a clock buffer for each leaf group of the register clock pins over 185 ps
  at the slow corner (seven groups, ``u_init.pin_enable[3]`` among them);
* a delay cell in front of ``u_core_rst.stage1`` and ``stage2``'s reset pins
  for the shift-mode removal miss, as release 1.1 has.

``make eco`` then ran the closing stage and the final stage again on row 38's
last post-route round (the repairs session added 2 hold buffers). A sign-off
run of slack, clocks, electrical, equiv, structure, crossings, frozen,
routing and antenna on that final database (excerpt
``22_signoff_edits.txt``; layout ``22_routed_layout_edits.png``):

* ``slack`` open: func setup -1.628 ns, the same path of lane 2's byte
  counter, 68 endpoints and -31.51 ns in all (row 38: 82 and -38.36 ns); iso
  setup -0.192 ns into ``u_init.table_data[139]`` from SRAM
  ``u_init.u_tab2.u_macro``, 3 endpoints (row 38: -0.456 ns, 8). The
  shift-mode removal miss is gone, and hold is +0.051 ns.
* ``clocks`` passes every item, worst clock pin slew 136.9 ps at the typical
  corner, and fails only on its pending row, which is removed.
* ``electrical``, ``equiv``, ``structure``, ``crossings`` (13 of 13),
  ``frozen``, ``routing`` and ``antenna`` pass.

``make eco-gate`` on row 39's final netlist passes all seven runs again
(``scan-flush`` 2,058 shift cycles, ``iso-sim``, ``four-state`` on the RTL and
at gate level, ``power-cycle``, and ``split-sim`` on the final netlist and on
the patched synthesis), and ``make eco-check-targets`` passes 14 of 15
(``placed_timing`` fails at -1.628 ns). The other sign-off checks (DRC, LVS,
the bench, power, IR drop among them) were not run on row 39. Row 39 is the
state that ``make eco`` now builds.

The closing stage's second named edits (rows 40 to 42)
------------------------------------------------------

Row 39's misses were read off its final database with the flow's
extraction (OpenSTA, slow corner, func). Lane 2's byte counter
(``cnt_bytes``, a 32-bit ripple carry) and its slice-size subtraction into
``sq_queue`` lie along the channel at y 700 to 1,000 um, over 800 um, and
placement's repair had left rebuffers beside the isolation clamps at
y 1,000 um that lead the critical nets there and back. ``cnt_bytes[1]``'s Q
crossed 454 um to ``rebuffer17069`` and 504 um back to the carry chain,
about 0.75 ns of the path. The inverters of ``wr_bcnt[0]`` and ``wr_bcnt[1]``
(``g9334``, ``g5005``) fed the adder through fan-out nets of 1,000 um, and the
carry chains of bits 5 and 6 and of bits 10 to 12 sat 150 to 340 um off the
line between their neighbours. The same path read -1.35 ns on placement
estimates of the last post-route round with its rebuffer chains removed,
so the figures below come from extractions.

A first trial, on estimates only, moved the 187 cells of the failing paths
to the centre of their other pins. It took the counter to -3.45 ns: the
nearest gaps lay 25 to 30 um from the centres, and the clamps pulled the
cells away from the chain. It was not used. The edits of
``flow/incana_ec/variants/eco/close.tcl`` are of four kinds, each beside the
report line that calls for it:

* three drivers (``cnt_bytes[1]``'s Q and the two ``wr_bcnt`` inverters) drive
  their loads themselves, their buffers removed, and their loads beyond
  100 um go behind one buffer beside the driver;
* two carry chains move onto the line between their neighbours, with their
  rebuffers removed and their side loads behind ``buf_2`` buffers there;
* later clocks where the launch has time to spare: the counter's bits 22 to
  31 (3, 8 and 11 ``buf_2`` stages), each queue entry's clock tree at its
  root (the entries have clock gates of their own), and the worst
  ``sel_row``, ``table_data``, ``bin_ctx``, ``wr_data``, ``magnitude`` and
  ``product`` bits;
* the last of three ``dlygate4sd3_1`` hold cells in front of lane 0's
  neighbour SRAM pin ``A_DIN[32]`` becomes a ``dlygate4sd1_1``.

A first launch stopped in the edits session (``DPL-0033``) on three cells
that ``move_cells_to`` had left unplaced when it found no gap; such a cell
now stays where it was.

.. list-table:: Slow corner, func, flow extraction of each build's final stage (row 41: of its edits session)
   :header-rows: 1

   * - Endpoints
     - Row 39
     - Row 40
     - Row 41
     - Row 42
   * - lane 2 ``cnt_bytes``
     - -1.628 (9)
     - +0.322
     - +0.251
     - +0.353
   * - lane 2 ``sq_queue``
     - -0.893 (42)
     - -0.575 (39)
     - +0.627
     - +0.221
   * - lane 2 ``sel_row``
     - -0.489 (21)
     - -0.017 (1)
     - +0.006
     - +0.058
   * - lane 1 ``sel_row``
     - -0.279 (8)
     - -0.002 (1)
     - +0.030
     - +0.039
   * - ``u_init.table_data``
     - -0.192 (4)
     - +0.048
     - +0.047
     - +0.047
   * - lane 0 SRAM ``A_DIN``
     - -0.089 (1)
     - -0.089 (1)
     - +0.023
     - +0.023
   * - worst of the block
     - -1.628
     - -0.575
     - +0.006
     - +0.023

* **Row 40** had all the edits above but the later clocks of the queue and
  of the last ``sel_row``, ``magnitude`` and ``product`` bits and the hold cell, and moved the subtraction's chain of bits 10 to
  12 (``g3337`` to ``g3326``) as well. That chain found no gap within 60 um,
  and its side buffers, which carry the queue's critical paths too, left the
  queue at -0.575 ns. The counter met with 0.32 ns or more to spare.
* **Row 41** left that chain in place and gave each queue entry eight stages
  at its root. Setup met on the edits session's extraction (+0.006 ns),
  but hold at the fast corner missed by up to 0.25 ns on 70 scan inputs and
  0.09 ns on 64 data inputs of the queue, and the repairs session stopped:
  its hold buffers found no room (``DPL-0036``).
* **Row 42** gives the entries four stages and adds later clocks for the
  ``sel_row``, ``magnitude`` and ``product`` bits that row 41's extraction had
  within 0.06 ns. The repairs session mended hold at 59 endpoints with 7
  buffers. The final stage reads setup +0.023 ns and hold +0.047 ns. The
  signoff run of ``signoff/incana_ec_eco.toml`` with ``--record`` on it
  (``signoff/pending`` emptied, since a first run had found nothing under its
  slack row) passed every check that finished but ``clocks``: every scan
  flop is a port register in the shift mode, and the counter's bits 29 to 31,
  behind eleven stages, lay 1.2445 ns from the mean clock arrival at the slow
  corner (at most 1.2 ns). ``slack`` passed all 63 items, and ``lvs``, ``ir``,
  ``equiv``, ``crossings``, ``frozen``, ``electrical``, ``gatesim``,
  ``mutants`` and ``power`` passed too. The run was stopped in DRC so that
  row 43 could start. On the same final database ``make eco-gate`` passed
  all seven runs and ``make eco-check-targets`` all 15 targets
  (``placed_timing`` +0.023 ns).
* **Row 43** gives the counter's bits 29 to 31 nine stages in place of
  eleven; they met setup by 0.35 to 0.41 ns in row 42. It is what ``make
  eco`` builds now.

Sign-off of row 43
------------------

``signoff run signoff/incana_ec_eco.toml --record`` on row 43's final
database (flow of commit 9a4acf1) (excerpt ``22_signoff_close.txt``; layout
``22_routed_layout_close.png``, Metal2 to TopMetal2, from ``final.gds``, by
``scripts/gds_png.py``) gave ``SIGNOFF PASS incana_ec-eco: 30 passed; not
applicable: rebuilt, levels, faults, record``. ``record`` does not judge a run
that writes ``runs/signoff.csv``; the run wrote row 43's figures there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row 38
     - Row 43
   * - setup, slow corner (func and iso)
     - -1.623 ns
     - +0.023 ns
   * - hold, every mode and corner
     - +0.051 ns (shift removal -0.013 ns)
     - +0.047 ns
   * - port register skew, shift mode, slow corner (at most 1.2 ns)
     - 0.941 ns
     - 1.065 ns
   * - clock pin slew, typical corner (at most 150 ps)
     - 207.8 ps
     - 137.0 ps
   * - cell area
     - 1,032,840 um2
     - 1,036,416 um2
   * - placed cells
     - 60,642
     - 60,925
   * - power over the coding window
     - 66.62 mW
     - 67.36 mW
   * - IR drop, worst rail
     - 0.338%
     - 0.340%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The worst setup path ends at lane 0's neighbour SRAM pin ``A_DIN[32]``;
lane 2's byte counter meets by 0.10 ns and its slice queue by 0.22 ns
(flow's extraction). On the same final database ``make eco-gate`` passed all
seven runs (``scan-flush`` through the same eight chains, 2,058 shift
cycles; ``iso-sim``; ``four-state`` on the patched RTL and at gate level;
``power-cycle``; ``split-sim`` on the final netlist and on the patched
synthesis), and ``make eco-check-targets`` passed all 15 targets
(``placed_timing`` +0.023 ns, utilization over the L 56.0%). Nothing stands
in ``signoff/pending``.

Two things were not done. The closing stage's edits, not a placement that
keeps the counter and the queue together, meet these paths, so the margins
are thin and rest on later clocks (README, "Known weaknesses"). And the
post-route rounds still string rebuffer chains on the counter, which the
closing stage removes; a post-route hook for the variant was not needed
once the edits met.

