Release notes
=============

Layout rules (both releases)
----------------------------

The layouts of rows 33 (release 1.1) and 43 (release 1.2) break NW.b1 at
the switched region's west edge, where ``VDD``'s and ``VDD_EN``'s n-wells
stand 1.44 um apart against 1.8 um, which their sign-off runs did not
judge. Row 33 also breaks the antenna rule on nets into SRAM inputs, where
the SRAM's own wire behind the pin counts (up to 249.4 against 200); row
43's GDS was not put through that check. signoff's ``drc`` and ``antenna``
checks pass row 33's layout, so the project's n-well spacing check and
strict antenna check judge each GDS in their place (``signoff/pending``,
rows that start with 'tool:'). Both releases are built through a layout
rules stage after the closing stage, whose mend session repairs slew once
more after its antenna sessions and puts diodes beside named pins
(:doc:`../runs/23_layout_rules` and :doc:`../runs/24_mend_session`, rows 44
to 48; :doc:`flow`, "Layout rules stage"). Neither release's RTL changes.

- Release 1.1's layout through the stage (row 47): ``SIGNOFF PASS
  incana_ec: 29 passed``, setup +0.027 ns and hold +0.030 ns, no pin over
  the slew limit; its gate-level checks, target check, strict antenna check
  and n-well spacing check pass. It replaces row 33.
- Release 1.2's layout through the stage (row 48, row 46's layout byte for
  byte): ``SIGNOFF PASS
  incana_ec-eco: 30 passed``, setup +0.001 ns and hold +0.049 ns, with its
  gate-level checks, target check, strict antenna check and n-well spacing
  check passing.

The sign-off state of each release's layout is given in the project README,
"Release".

Release 1.2 (in progress)
-------------------------

Release 1.2 changes release 1.1's function. Bits 30:24 of ``SLICE_BYTESn``
hold the slice's number, and an empty queue reads as zero in all 32 bits
(:doc:`interface`, "Counters and slice byte counts"; review findings DR-27 to
DR-31). The same patch mends six defects of that design:

* a lane drops every word before its next ``SLICE`` word (after its enable
  bit is set again, after ``rst_n``, after lanes 1 and 2 are powered up);
* a slice keeps the ``EPB`` with which it started, also through ``hresetn``;
* ``mb_type`` bin 0 of EI slices takes condTermFlagN = 1 from a neighbour
  with ``base_mode_flag`` = 1 (:doc:`syntax`, "Neighbour terms");
* a ``TABLE`` write that the core side has taken survives ``hresetn`` and
  the access behind it;
* the synchronizers between the two domains have no reset, so neither reset
  changes their outputs between destination edges, and ``STATUS`` follows
  the core domain through ``hresetn``;
* the initialization engine's control flops and ``table_req`` are reset
  through ``core_run``, so nothing that feeds a table pin flop changes between
  clock edges.

Release 1.1's RTL, testbench and design file stay as they are. Its flow
gained the layout rules stage (rows 45 and 47), so ``make`` builds row 47
and no longer row 33, the layout first released. Release 1.2's RTL and testbench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-src`` applies to a
copy under ``build/incana_ec_eco/src``; ``eco/design.json`` names the patched
copy. Its layout is a run of that copy through every stage, the flow variant
``eco`` (``make eco``, :doc:`flow`, "Release 1.2"), and
``signoff/incana_ec_eco.toml`` signs it off with the locked limits and a
``[frozen]`` table that holds the ports, pin shapes, pin order and outline to
release 1.1's.

Three layouts as an ECO on release 1.1's final database came first. The
first (row 34, :doc:`../runs/19_slice_number_eco`), before the mends, missed
setup by 1.144 ns; the second and third, with the mends (rows 35 and 36,
:doc:`../runs/20_defect_mends_eco` and :doc:`../runs/21_defect_mends_eco`),
missed by 2.156 and 2.622 ns, because the ``mb_type`` mend makes the ECO copy
lane 1's context-selector adder whole. The run of the patched RTL
(:doc:`../runs/22_release_1_2_run`) missed by 1.623 ns without named closing
edits (row 38), on lane 2's byte counter and slice queue. The closing
stage's named edits of rows 39 to 43 remove the detours of those paths
through buffers beside the isolation clamps, move two carry chains, and
give later clocks where the launch has time to spare. Row 43 gave
``SIGNOFF PASS incana_ec-eco: 30 passed; not applicable: rebuilt, levels,
faults, record``, and its gate-level checks and target check passed, but its
layout breaks NW.b1 as row 33's does. The layout rules stage mends that, and
``make eco`` builds release 1.2 through it (rows 46 and 48, "Layout rules
(both releases)" above). Release 1.2 is not released yet: the patches have not
been folded into the RTL, and a driver of release 1.1 must keep reading only
bit 31 of an empty ``SLICE_BYTESn``.

Wall time on this host, 15 cores, for release 1.2's run (row 38) from its
placement, from its logs' times: clock tree about 19 min, global route 30,
detailed route 31, post-route rounds 34, closing stage 10, final stage and
GDS 1.5. Row 43's closing stage, with its named edits, took 30 min (edits
session 11, repairs 8), and its whole sign-off run about 45 min at
``-j 7``.
Release 1.1 rebuilt from empty folders by ``make final`` took 2 h 03 min
(synthesis and floorplan 1.7 min, placement 8.4, clock tree 6.2, global
route 30.2, detailed route 28.1, post-route rounds 27.3, closing stage 17.7,
final stage and GDS 3.5), with release 1.1's MD5 sums on its final DEF and
netlist. A clean-checkout ``make signoff`` of both releases has not been
run.

Release 1.1
-----------

Release 1.1 of ``incana_ec`` is the RTL of commit e474ab2. Its layout was
first the closing stage's third build on the repeatable chain, the flow of
commit 99a56f5 built by ``make`` with four threads up to placement and eight
from the clock tree on (row 33 of ``runs/runs.rst``,
:doc:`../runs/18_repeatable_chain`). Row 47, the flow of commit 866559b
with the layout rules stage, replaces that layout ("Layout rules (both
releases)" above). Release 1.1 replaces release 1.0, which a clean checkout
did not rebuild.

Sign-off
~~~~~~~~

Row 47's whole sign-off run gave ``SIGNOFF PASS incana_ec: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (excerpt
``runs/24_signoff_release_1_1.txt``), and its gate-level checks, target
check, strict antenna check and n-well spacing check pass. ``make views``
on row 47: 16 files, manifest check PASS, verdict PASS recorded.
``signoff run signoff/incana_ec.toml --release`` on row 47: ``SIGNOFF PASS
incana_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
release flag set (excerpt ``runs/24_signoff_release_1_1_bars.txt``); its
DRC ran without the kit's extra rules ("this is a release of over 10,000
cells") and without density.

The runs below were made on row 33's final database. Row 33's layout breaks
NW.b1 at the switched region's west edge and the antenna rule at SRAM
inputs, which these runs did not judge (see "Layout rules (both releases)"
above). Release 1.1's flow has since gained the layout rules stage, so
``make`` no longer builds row 33. A checkout of commit 4f8d071 rebuilt it
byte for byte (row 44). The sign-off state of each release's layout is given
in the project README, "Release".

- ``signoff run signoff/incana_ec.toml`` on it gave ``SIGNOFF PASS
  incana_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  with ``signoff/pending`` then empty (excerpt ``runs/18_signoff.txt``).
- ``signoff run signoff/incana_ec.toml --release`` on the same build, the
  release bars with nothing open: ``SIGNOFF PASS``, release flag set (excerpt
  ``runs/18_signoff_release.txt``). Its DRC ran without the kit's extra rules
  ("this is a release of over 10,000 cells") and without density; the SRAM
  macros are black boxes to DRC and LVS.
- ``make views``: 16 files, manifest check PASS, verdict PASS recorded.
- The project's own checks on its final database: ``make check-targets``
  (15 of 15), scan flush (8 chains, 2,016 shift cycles), the isolation run,
  the power cycle with all three streams bit-exact, and the four-state reset
  runs on the RTL and on the gate netlist, all passing.

Figures
~~~~~~~

Row 33's figures at 137 MHz (7.3 ns), slow corner unless named: setup
+0.040 ns (func) and
+0.047 ns (iso), hold +0.010 ns in every mode at the fast corner, every clock
pin at 144.8 ps or less at the typical corner, clk_core port registers within
0.491 ns of their mean (0.926 ns of 1.2 ns in shift), power 66.64 mW over the
coding window at the typical corner, static IR drop 0.289% (VDD), 0.176%
(VDD_EN) and 0.339% (VSS) against 1.6% each, 0 antenna nets, DRC and LVS
clean, bin rate 99.76% on the slowest lane, 59,538 placed cells and
1,007,329 um2 of cell area. Row 47's figures are in the README's results
table, which gives each requirement beside its figure: setup +0.027 ns
(func) and +0.038 ns (iso), hold +0.030 ns, 146.3 ps, 0.496 ns (0.875 ns in
shift), 66.75 mW, IR drop 0.286%, 0.176% and 0.337%, 60,375 placed cells
and 1,012,098 um2.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Placement and the clock tree stage mirror cells for wire length with
  ``mirror_for_wirelength`` (``flow/lib/physical.tcl``, commit 0d244ba) in
  place of OpenROAD's ``optimize_mirroring``, whose order follows the nets'
  memory addresses; it had mirrored one cell differently in a clean build of
  release 1.0's records, and every later stage differed. The floorplan,
  pins, taps, port budgets, scan chains and RTL are unchanged.
- The closing stage's named edits read again off the new chain's reports
  (commits 0252ecf, faa0c0d and 99a56f5): clock buffers for seven far
  register groups, later capture clocks on lane 1's ``bin_ctx``, buffers
  after eight slow gates, four resized buffers, buffers beside five SRAM
  outputs, and delay cells for the core reset synchroniser's removal in
  shift, for five hold paths at scan inputs and for one at a data input.
  The stage's helper ``buffer_load_pins`` stops on an empty pin list.
- ``scripts/ir_map.py`` maps of release 1.1's run (``runs/18_ir_VDD.png``,
  ``runs/18_ir_VDD_EN.png``, ``runs/18_ir_VSS.png``), and its utilization,
  clock tree and scan chain reports (``runs/18_final_reports.txt``).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``bash .ci/run`` (``make ci`` with ``CI=true`` and an empty ``HOME``) passed
on clean clones of 99a56f5 (810 s) and c1c8c7d (732 s), 5 steps passed and
0 failed each. The commits after c1c8c7d change only documents.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone, with ``build/`` an empty folder, ran
9,201 s (2 h 33 min) and ended with every step passing. It gave release
1.1's final DEF and netlist (same MD5 sums), its GDS apart from the date
fields, and the same sign-off verdict, check statuses and 102 figures, all
but the RTL simulation's wall time. The clone was made at 0252ecf and
fast-forwarded to faa0c0d and 99a56f5 before its closing stage began; those
commits change only the closing stage's edits file
(:doc:`../runs/18_repeatable_chain`). The machine ran the working build's
closing stage, sign-off, release and record runs at the same time. Wall time
per stage (from the start of ``make`` and the end times of each stage's
log):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - synthesis and floorplan
     - 4
     - 1.2
   * - placement
     - 4
     - 10.8
   * - clock tree
     - 8
     - 6.9
   * - global route
     - 8
     - 30.0
   * - detailed route
     - 8
     - 29.8
   * - post-route rounds 1 and 2
     - 8
     - 23.9
   * - closing stage (edits, extraction, repairs, three antenna sessions)
     - 8
     - 17.7
   * - final stage and GDS
     - 8
     - 1.3
   * - ``make check-targets`` and the sign-off run
     - 8
     - 28.1
   * - gate-level checks (scan flush, isolation run, four-state runs,
       power cycle)
     - 1
     - 3.7

The whole fits well inside one working session; global and detailed
routing are the longest stages.

Known weaknesses
~~~~~~~~~~~~~~~~

Thin margins: setup +0.040 ns, hold +0.010 ns (into SRAM
``u_lane0.u_nbr.u_ram.u_macro`` from ``u_lane0.u_ctxsel.mb_class[1]``),
clk_core's port registers within 0.491 ns of their mean against 0.5 ns, the
slew at ``u_init.u_tab0.u_macro/A_DIN[44]`` at 0.5943 ns against 0.5952 ns,
the load of ``u_init.g40/Y`` at 296.9 fF against 300 fF, and the worst
clock pin at 144.8 ps against 150 ps. Lane 1's binarizer into its context
selector is met through later capture clocks; the closing stage has no setup
repair (OpenROAD's crashed there), and its edits name cells of this chain, so
any change before the closing stage needs them read again. DR-20 (a slice
count without a slice number) and DR-23 (the switched region's extension,
missed in three attempts) stay open. The README lists each.

Review finding DR-27 is a deviation from the specification. An empty
``SLICE_BYTESn`` queue must read as zero (:doc:`interface`, "Counters and
slice byte counts"), but release 1.1 returns bit 31 clear with a stale byte
count in bits 23:0, the count left in the queue's head slot. The released
testbench compares empty reads under the mask ``32'h8000_0000`` only. Release
1.2's ECO fixes it, together with a slice number in each count for DR-20
(DR-28 to DR-31, :doc:`design_review`).

Release 1.0
-----------

Superseded by release 1.1: no clean checkout rebuilds it (see "Rebuild from
a clean checkout" below, and :doc:`../runs/18_repeatable_chain`). Release 1.0
of ``incana_ec`` is the closing stage's fourth build: RTL of
commit e474ab2, flow of commit 8dc6fc5, built by ``make`` with four threads up
to placement and eight from the clock tree on (row 30 of ``runs/runs.rst``,
:doc:`../runs/17_closing_stage`).

Sign-off
~~~~~~~~

- ``signoff run signoff/incana_ec.toml`` on it: ``SIGNOFF PASS incana_ec: 30
  passed; not applicable: frozen, rebuilt, levels, faults``, with
  ``signoff/pending`` empty (excerpt ``runs/17_signoff.txt``).
- ``signoff run signoff/incana_ec.toml --release`` on the same build, the
  release bars with nothing open: ``SIGNOFF PASS``, release flag set (excerpt
  ``runs/17_signoff_release.txt``). Its DRC ran without the kit's extra rules
  ("this is a release of over 10,000 cells") and without density; the SRAM
  macros are black boxes to DRC and LVS.
- ``make views``: 16 files, manifest check PASS, verdict PASS recorded.
- The project's own checks on its final database: ``make check-targets``
  (15 of 15), scan flush (8 chains, 2,016 shift cycles), the isolation run,
  the power cycle with all three streams bit-exact, and the four-state reset
  runs on the RTL and on the gate netlist, all passing.

Figures
~~~~~~~

At 137 MHz (7.3 ns), slow corner unless named: setup +0.021 ns (func and iso),
hold +0.008 ns (shift, fast corner), every clock pin at 121.6 ps or less at
the typical corner, clk_core port registers within 0.456 ns of their mean,
power 66.41 mW over the coding window at the typical corner, static IR drop
0.292% (VDD), 0.185% (VDD_EN) and 0.336% (VSS) against 1.6% each, 0 antenna
nets, DRC and LVS clean, bin rate 99.76% on the slowest lane. The README's
results table gives each requirement beside its figure.

What changed since the sixth pass's fourth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A closing stage after the post-route rounds (``make close``): named edits
  from the sign-off report, electrical and hold repair where needed, and
  antenna sessions whose diodes may stand on either side of the switched
  region's edge (commits 15e37ca, 234877d, a747b22, 2022e9a and 8dc6fc5).
- ``scripts/ir_map.py`` and the static IR drop maps of the three nets
  (``runs/17_ir_VDD.png``, ``runs/17_ir_VDD_EN.png``, ``runs/17_ir_VSS.png``).

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of commit 234877d (the closing stage's
first build), with ``build/`` an empty folder, ran for 2 h 15 min to the end
of its sign-off run on a machine that ran other builds at the same time, and
gave the same verdict (``SIGNOFF FAIL`` on electrical and record, as the
first build's run) and the same 102 figures as that build's run, all but the
RTL simulation's wall time. The make stopped after the sign-off run, since
the run failed, so the gate-level checks did not run in it. Wall time per
stage (end times of each stage's log):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - synthesis and floorplan
     - 4
     - 1.0
   * - placement
     - 4
     - 8.4
   * - clock tree
     - 8
     - 5.5
   * - global route
     - 8
     - 21.9
   * - detailed route
     - 8
     - 24.8
   * - post-route rounds 1 and 2
     - 8
     - 25.6
   * - closing stage (two antenna sessions at that commit)
     - 8
     - 16.5
   * - final stage and GDS
     - 8
     - 1.4
   * - ``make check-targets`` and the sign-off run
     - 8
     - 29.5

The release commit differs from 234877d in the closing stage's named edits
and its number of antenna sessions. A clean-checkout ``make signoff`` of the
release records (commit 77d5c72) stopped after 4,935 s in the closing stage:
its global routing stage gave -1.382 ns where the signed-off build's chain
and the 234877d rebuild gave -1.166 ns (placement and clock tree alike), the
post-route rounds then named their buffers differently, and the named edit
``replace_cell u_sw/fanout14694`` found no such instance (STA-0125). The
global routing stage did not repeat on that run at its pinned thread count;
the cause is not found. Release 1.0 is therefore not reproduced from a clean
checkout.

Known weaknesses
~~~~~~~~~~~~~~~~

Thin margins (setup +0.021 ns, shift hold +0.008 ns, an SRAM output at
63.11 fF against 64 fF, one slew at 2.496 ns against 2.507 ns), the deep logic
from lane 1's binarizer into its context selector met through later capture
clocks, no setup repair in the closing stage (OpenROAD's crashed there),
DR-20 (a slice count without a slice number) and DR-23 (the switched region's
extension, missed in three attempts). The README lists each.

Before release 1.0
------------------

The RTL of commit e474ab2 has been frozen since the first full pass. The
passes that followed changed the flow only (rows 13 to 27 of
``runs/runs.rst``). Each pass's record holds its figures, and this section
keeps the path and the figures that no record gives.

RTL freeze
~~~~~~~~~~

The whole sign-off run of the second full pass gave no reason for an RTL
change. Its failures lay in the layout's timing, clocks and routing, where the
flow still had steps to take (repairs on extracted parasitics, hold repair in
shift mode, a detailed route to its end), and none was traced to the RTL.
With ideal clocks every path met timing after placement (WNS +0.005 ns,
:doc:`../runs/07_first_full_pass`).

On the fourth pass the worst setup path ran from lane 2's output FIFO pointers
through the idle detection and its clamp to ``u_regs.u_core.lane_idle_q[2]``
(-1.56 ns at sign-off, :doc:`../runs/10_fourth_pass`). Registering the idle
flag inside the lane is the RTL change that this report would have justified.
It was not made, because on the fifth pass the slow-driver buffers after the
two weak gates on long wires and the balanced clock tree took the path out of
the failing set. The worst setup path then lay inside lane 1, in its
context selector (-0.489 ns, and -0.289 ns after the second ECO round,
:doc:`../runs/12_second_eco`). The areas at freeze and the outline
derived from them are in :doc:`floorplan`, "Outline".

ECO rounds
~~~~~~~~~~

From the fifth pass to the fourth ECO round (rows 20 to 24), the routed
database was repaired by four ECO rounds, each a stage script of its own that
read the round before. They are recorded in :doc:`../runs/11_fifth_pass`,
:doc:`../runs/12_second_eco`, :doc:`../runs/14_third_eco` and
:doc:`../runs/15_fourth_eco`.

.. list-table::
   :header-rows: 1

   * - Round
     - Work
     - Figures that the records do not hold
   * - first
     - extraction of the routed database, repairs on it, the changed nets
       routed again
     - on the fourth pass's routed database setup read -2.108 ns on the
       placement estimate and -1.563 ns on the extraction, which equals
       sign-off's
   * - second
     - antenna diodes beside every gate of a violating net, buffers for clock
       gates with slow outputs, clock sink buffers, shift-mode port timing,
       rebuffer chains removed, a delay cell for the core reset synchroniser's
       removal, and a diode stage
     - a diode's 2.0 um2 of diffusion raises the kit's cumulative ratio limit
       from 200 to over 3,200; with a diode at the violating gate alone, one
       of the nets that broke the rule again (``net12690``) had a violation at
       one of seven buffer inputs before and at two others after
   * - third
     - every added, moved or resized cell placed in the nearest gap on its
       side of the region's edge; clock edits in a session of their own;
       a ``buf_8`` in front of a gate that breaks the antenna rule beside its
       diode
     - lane 1's output FIFO gate ``u_sw/u_lane1.g10`` stood in the region's
       one row under the SRAMs, its clock coming from 480 um above, and drove
       180 fF (0.98 ns at the slow corner); its 38 port registers were up to
       1.06 ns after the core clock's mean in the build of 37b16b6 and within
       0.15 ns of it after the round. The ``buf_8`` input has 0.73 um2 of gate
       area against 0.18 to 0.24 um2 for most inputs
   * - fourth
     - far-sink clock buffers with registers over 200 um away made
       ``buf_16``, then the third round's repairs and antenna stage again
     - none beyond :doc:`../runs/15_fourth_eco`

Across the rounds, antenna nets went from 260 on the fifth pass to 17 in the
build of 37b16b6, 5 after the third round and 3 after the fourth. The
crossing into ``u_regs.u_core.access_read_data[5]`` (-0.535 ns in the build of
37b16b6) and iso setup were met from the third round on, and so was hold in
func and iso at every corner. The fourth round's whole sign-off run ended
``SIGNOFF FAIL`` with antenna, slack and clocks open and electrical failing
only on its pending row (``runs/15_signoff.txt``).

Two flow changes of that period carry over to the present flow. Legalizing
each side of the switched region in a pass of its own took the balanced
tree's global routing stage from moving 8,427 unchanged cells over 50 um (up
to 806 um) to 0.4 um on average. Extracted parasitics written and read with
sign-off's divider made the flow's extracted setup equal sign-off's (-0.489 ns
on the fifth pass).

Sixth pass and closing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth pass (:doc:`../runs/16_sixth_pass`) carries the fixes of review
findings DR-21 to DR-26: the clock tree built again with ``clk`` on the south
edge, the isolation synchroniser's first stage beside the ``pwr_iso_en`` pin,
the power run over the coding window, one post-route stage in place of the
four ECO rounds, and antenna repair on the global routes. Its fourth build
(flow 376b678, row 27) ended ``SIGNOFF OPEN`` with setup -0.362 ns, 9 clock
pins over 150 ps, 3 antenna nets and one SRAM output over its capacitance
limit.

The closing stage (commits 15e37ca to 8dc6fc5, :doc:`../runs/17_closing_stage`)
took that build's last post-route database through named edits read off the
sign-off report, electrical and hold repair where needed, and antenna sessions
with diodes on either side of the region's edge. Four builds of the stage led
to release 1.0 (rows 28 to 30). The fourth round's chain, kept as the flow
variant ``eco4`` until then, was removed once the closing stage's build beat
it in every class, and git keeps it.

Cell counts and checks
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - instances of the synthesized netlist
     - 51,393 in ``make synth``'s report (41,357 logic cells, 3,676 buffers,
       6,347 ties); 51,380 in sign-off's count
     - ``make synth`` and the whole sign-off run, RTL e474ab2
   * - line and branch coverage, mutants
     - first met in ``signoff run --only coverage`` and ``--only mutants``
     - commit 2b4246e
   * - utilization of the netlist over the L
     - 51.8%
     - ``make check-targets`` in CI, commit e742a1b
   * - CI on clean clones
     - 5 passed and 0 failed each
     - e6deec5, 72f2e6c, 3dd139c, a69a143, 6c0f046 and 4cd95dc
