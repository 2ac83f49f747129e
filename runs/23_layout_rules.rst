Layout rules: NW.b1 at the region's edge and antennas at the SRAM inputs
========================================================================

Rows 44 to 46. Both releases as built by the flow of commit 4f8d071 broke
a rule of the kit that sign-off had not judged, NW.b1 (1.8 um of p-well
between n-wells on different nets) at the switched region's west edge, and
release 1.1 also broke the antenna rule on nets into SRAM inputs. This record gives what was found
on those layouts, the layout rules stage that mends them (commit 41adf3a,
:doc:`../doc/flow`, "Layout rules stage"), and both releases built through
it. Figures are at the slow corner unless a line says otherwise; stage
figures are the flow's own extraction, and sign-off figures are named as
such.

Row 44: the layouts of 4f8d071
------------------------------

Both releases were built from empty build folders on this host by
``make final`` and ``make eco`` at commit 4f8d071, side by side, eight
threads each from the clock tree on. Release 1.1's ``6_final.def`` and
``6_final.v`` have the MD5 sums of :doc:`18_repeatable_chain`
(``4644a692...``, ``3b1cdc81...``). Release 1.2's final stage reports row
43's setup +0.023 ns and hold +0.047 ns.

NW.b1
~~~~~

The floorplan cuts every row that crosses the region's west edge (x 804.48
um) and leaves four sites, 1.92 um, free on the always-on side, so that no
rail or cell joins ``VDD`` to ``VDD_EN``. The kit's cell layouts draw their
n-well 0.24 um past each side of the cell (every cell of
``sg13g2_stdcell.gds`` read: the fill cells, ``inv_1``, ``buf_8``,
``antennanp``, ``dfrbp_1``, ``sdfbbp_1`` and others), so the last always-on
cell's n-well ended at 802.80 um and the first switched cell's began at
804.24 um: 1.44 um of p-well. The kit's ``nwell`` table of its main deck
(``run_drc.py --table=nwell``, which runs no extra rules) on a window of
release 1.1's final GDS cut at x 790 to 820 um and y 40 to 1,010 um gave 48
NW.b1 markers, each between 802.80 and 804.24 um. Release 1.2's floorplan is
release 1.1's with a soft blockage inside the region, so its rows at the
edge are the same; its GDS was not cut and checked. signoff's ``drc`` check
runs NW.b1 with the kit's main deck over the whole die, and it gave no
marker at the edge on row 33 or row 43. The kit's extra rules
(``sg13g2_maximal.drc``) hold no NW.b1.

Antennas
~~~~~~~~

``scripts/antenna_strict.py`` runs a copy of the kit's antenna deck in which
a diffusion protects a gate only through the layers that join it
(:doc:`../doc/flow`, "Strict antenna check"). On release 1.1's final GDS it
failed: 72 markers (Ant.b on Metal3 to TopMetal2) on 15 gate shapes, each
named by the instance that holds it. The worst cumulative ratio of each
input, against the bar of 200:

.. list-table::
   :header-rows: 1

   * - Instance
     - Gate shapes
     - Worst ratio
   * - ``u_sw/u_lane2.u_ctx.u_ram.u_macro``
     - 2 inputs, 2 shapes each
     - 249.4 and 208.3, Metal3
   * - ``u_sw/u_lane2.u_ofifo.u_ram.u_macro``
     - 2 inputs, 2 shapes each
     - 232.2 and 201.3, Metal3
   * - ``u_init.u_tab0.u_macro``
     - 2 inputs, 2 shapes each
     - 208.9 and 202.7, Metal3
   * - ``wire19071`` (``sg13g2_buf_4``)
     - 3 shapes
     - 200.1, Metal4

In the SRAM markers the Metal2 part alone was 172 of the 200 (the SRAM's own
wire behind its pin is in the GDS and not in the database), so a short
top-level route over Metal3 was enough to pass the bar. ``check_antennas``,
which reads the technology LEF, gives SRAM pins no gate area, and the
router's repair and signoff's ``antenna`` check read the same. That run
took 16 minutes on four threads. Release 1.2's GDS of row 44 was not put
through the check.

The layout rules stage
----------------------

The stage reads the closing stage's database and runs in sessions
(``mk/rules.mk``):

* edits (``5_rules.odb``): each always-on row that ends at the edge loses
  one site, so the gap is 2.40 um and the n-wells stand 1.92 um apart, and
  its cells on that site move to the nearest gap on the always-on side; an
  ``sg13g2_antennanp`` goes into the nearest gap to each SRAM input that
  logic or a port drives. Tie cells protect their own nets, and clock pins
  get no diode. Pins with no free site within 60 um get none and are listed
  (``reports/5_rules_macro_inputs.rpt``). The changed nets are then routed.
* its extraction, and a timing session on it (``5_rules_timing.odb``).
  Rerouting the edits' nets also reroutes neighbours, and in lane 2's
  crowded channel that moved setup by about 0.1 ns. Each register that
  misses gets a later clock where its hold slack and the setup slack of its
  own launches have room; a miss that no later clock mends, such as an
  SRAM input, gets the hold repair's delay cells on its path made faster,
  one family step at a time, while the hold slack through the cell stays
  above the margin (0.03 ns). Slew and capacitance are then repaired as in
  the closing stage, and hold where it misses.
* three antenna sessions as the closing stage's, each in a session of its
  own.

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.1 (row 45)
     - Release 1.2 (row 46)
   * - edits: rows shortened, cells moved
     - 168 of 168, 24 cells, 5.7 um at most
     - 168 of 168, 30 cells, 25.1 um at most
   * - edits: diodes at SRAM inputs
     - 806 (115.9 um from the pin at most); 21 pins without a gap; 2,975
       tied inputs and 19 clock pins without
     - 796 (110.5 um at most); 31 pins without a gap; 2,975 tied, 19 clock
   * - edits: nets rerouted, router violations
     - 765, 0
     - 760, 0
   * - extraction of the edits
     - setup -0.096 ns (lane 2's ``u_pack.wr_data[0]`` to ``[7]`` and
       ``u_bac.low_q[7]``), hold +0.021 ns
     - setup -0.041 ns (``u_lane0.u_nbr.u_ram.u_macro/A_DIN[21]``, behind
       four hold delay cells), hold +0.049 ns
   * - timing
     - 9 registers later by one buffer or one buffer and a ``buf_2``, in 6
       groups; 7 buffers in front of SRAM inputs whose slew the diodes took
       over 0.595 ns (worst 0.689 ns); no hold repair
     - ``u_lane0.u_sel.sel_row[0]`` later by one buffer; ``hold19043``
       from ``dlygate4sd3_1`` to ``dlygate4sd2_1`` (setup at ``A_DIN[21]``
       from -0.041 to +0.215 ns, hold through the cell 0.699 ns); 19 slew
       buffers; no hold repair
   * - antenna sessions (nets over the rule before each)
     - 4, 1, 0
     - 5, 0, 0
   * - final stage
     - setup +0.029 ns, hold +0.020 ns
     - setup +0.001 ns, hold +0.049 ns

On release 1.1's new GDS the kit's ``nwell`` table on the same window gives
no marker.

Row 45: release 1.1
-------------------

``signoff run signoff/incana_ec.toml -j 7 --record`` on the final database
(excerpt ``23_signoff_release_1_1.txt``, layout ``23_routed_layout.png``):
``SIGNOFF FAIL incana_ec: 28 passed; failed: electrical; not applicable:
frozen, rebuilt, levels, faults, record``. Its ``drc`` ran 862 KLayout rules,
the kit's extra rules among them, with no marker (2,138 s on seven jobs
beside the other checks). Setup +0.029 ns (func), +0.038 ns (iso); hold
+0.030 ns (fast corner); port register skew 0.496 ns (func, at most 0.5) and
0.877 ns (shift); worst clock pin 146.3 ps; 66.75 mW; IR drop at most
0.337%; 60,372 placed cells, 1,012,063 um2.

``electrical`` fails on one net: ``init_word[94]``, from ``u_init.g1091``
(``a22oi_1``) at (454, 1,347) um to ``u_lane1.u_init_mac.word_q[30]`` and
its diode ``ANTENNA_104`` at (813, 951) um, reaches 2.599 ns of slew against
the Liberty limit of 2.507 ns at the slow corner (3 pins, in all three
modes). In row 44, whose layout is row 33's and passed ``electrical`` there,
its wire was 0.185 pF; rerouted beside the stage's nets it is 0.199 pF. The timing session's slew repair ran on the
edits session's extraction, on which the net still passed, and nothing
after the timing session repairs slew.

``make antenna-strict`` on the new GDS: fail, 22 markers on 5 gate shapes,
two inputs over the bar: 202.5 on Metal3 at lane 2's output FIFO SRAM
``B_ADDR[5]``, one of the 21 pins that got no diode, and 200.1 on Metal4 at
``wire19071``'s input, a standard cell's gate that ``check_antennas`` passes.
The worst was 249.4 before.

``make check-targets`` on the final database passes 15 of 15. The
gate-level checks of ``make signoff`` on its netlist pass: scan flush (8
chains, 2,016 shift cycles), the isolation run, four-state reset on the RTL
and at gate level, and the power cycle with all three streams bit-exact.

Row 46: release 1.2
-------------------

``signoff run signoff/incana_ec_eco.toml -j 7 --record`` on the final
database (excerpt ``23_signoff_release_1_2.txt``, layout
``23_routed_layout_eco.png``): ``SIGNOFF PASS
incana_ec-eco: 30 passed; not applicable: rebuilt, levels, faults,
record``, with the kit's extra rules in ``drc`` (862 rules, no marker).
Setup +0.001 ns (0.000781 ns, func and iso, slow corner), hold +0.049 ns;
port register skew 0.434 ns (func) and 1.072 ns (shift, at most 1.2); worst
clock pin 137.0 ps; worst slew 0.5937 ns against 0.5952 ns at
``u_lane2.u_ctx.u_ram.u_macro/B_DIN[18]``; 67.38 mW; IR drop at most
0.339%; 61,753 placed cells, 1,041,112 um2. ``[frozen]`` passes: ports, pin
shapes, pin order and outline are release 1.1's.

``scripts/antenna_strict.py`` on the final GDS and database, as ``make
eco-antenna-strict`` runs it: pass, no marker. The target check on the
final database (``make check-targets VARIANT=eco``, as ``make
eco-check-targets`` runs it): 15 of 15.
``make eco-gate``: all seven gate-level runs pass (scan flush with 2,058
shift cycles, isolation, four-state on the RTL and at gate level, power
cycle, ``split-sim``).

Setup is met by less than a picosecond here: the timing session's edits
were judged on an extraction before their own routes, and the antenna
sessions' routes after them move slack by a few picoseconds either way.

What stays open
---------------

- Release 1.1's ``electrical`` (row 45): the slew of ``init_word[94]``,
  2.599 ns against 2.507 ns. A slew repair after the stage's antenna
  sessions is the next step; ``signoff/pending`` lists the item.
- The strict antenna check on release 1.1 (row 45): ``B_ADDR[5]`` of lane
  2's output FIFO SRAM at 202.5 (no diode: the rows within 60 um of the pin
  are full) and ``wire19071/A`` at 200.1, a standard cell's gate that
  ``check_antennas`` passes. The SRAM inputs without a diode are 21 in
  release 1.1 and 31 in release 1.2 (``reports/5_rules_macro_inputs.rpt``).
- Release 1.2's setup margin (row 46) is under a picosecond.
- The floorplan still leaves four sites at the edge; the stage makes the
  fifth on the routed database.
