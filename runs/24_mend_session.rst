Mend session: release 1.1's slew and its last antenna inputs
============================================================

Rows 47 and 48. Row 45, release 1.1 through the layout rules stage, failed
``electrical`` on one net and the strict antenna check on two gates
(:doc:`23_layout_rules`). This record gives the cause of each, the mend
session that the layout rules stage gained for them (flow commit 866559b,
:doc:`../doc/flow`, "Layout rules stage"), and both releases built with it.
Figures are at the slow corner unless a line says otherwise; stage figures
are the flow's own extraction, and sign-off figures are named as such.

What row 45 left
----------------

* ``init_word[94]``, from ``u_init.g1091`` (``a22oi_1``) at (454, 1,347) um
  to ``u_lane1.u_init_mac.word_q[30]`` and its diode at (813, 951) um,
  reached 2.599 ns of slew against the Liberty limit of 2.507 ns. The
  timing session's slew repair ran on the edits session's extraction, on
  which the net passed; the three antenna sessions after it rerouted its
  neighbours and lengthened its wire from 0.185 to 0.199 pF, and nothing
  after them repaired slew.
* ``u_sw/u_lane2.u_ofifo.u_ram.u_macro/B_ADDR[5]`` reached 202.5 on Metal3
  in the strict antenna check. It is one of the 21 SRAM inputs that the
  edits session left without a diode, since no gap lay within 60 um of the
  pin.
* ``wire19071/A`` (``sg13g2_buf_4``) reached 200.1 on Metal4, a standard
  cell's gate that ``check_antennas`` passes at the LEF's ratio.

The mend session
----------------

The session (``flow/stages/rules_mend.tcl`` with the tools of
``flow/lib/rules_mend.tcl``, ``5_rules_mend.odb``) reads the last antenna
session's database with its own extraction (``5_rules_mend_extracted``).
It buffers each slew or capacitance violator of that extraction as the
closing stage's repairs session does, then puts a diode beside each pin
that ``flow/incana_ec/rules_mend.tcl`` names: the nearest gap within 60 um,
or, where the rows are full, a gap joined from the gaps between up to six
neighbours in one row, which shift along it. Cells on clock tree outputs
or non-default rule nets never shift. The changed nets are rerouted and one
more antenna session follows (``5_rules_mend_antennas.odb``), which the
final stage reads. Release 1.2's variant names no pin.

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.1 (row 47)
     - Release 1.2 (row 48)
   * - slew and capacitance
     - one ``buf_8`` (``rules_mend_elec_019920``) at (456.96, 1,345.68) um
       after ``u_init.g1091``; ``init_word[94]`` was at 2.596 ns in the
       session's extraction
     - no violator
   * - named diodes
     - ``u_sw/rules_mend_diode_0`` at (2,042.40, 223.02) um, 30.3 um from
       ``B_ADDR[5]``, with 4 cells shifted by 0.96 um at most;
       ``rules_mend_diode_1`` at (524.64, 1,391.04) um in a gap 9.1 um from
       ``wire19071/A``
     - none named
   * - routes
     - 21 nets rerouted, 0 router violations; the antenna session after it
       found 0 nets over the rule
     - no net changed
   * - final stage
     - setup +0.027 ns, hold +0.020 ns; no slew violator
     - setup +0.001 ns, hold +0.049 ns

Both builds ran side by side from empty build folders at commit 0132087,
whose flow is that of 866559b, four threads each. Release 1.2's
``6_final.def`` and ``6_final.v`` have row 46's MD5 sums (``7e1f4607...``,
``5464f29e...``); release 1.1's are ``725f2a09...`` and ``0b084f35...``.

Row 47: release 1.1
-------------------

``signoff run signoff/incana_ec.toml -j 5 --record`` on the final database
(excerpt ``24_signoff_release_1_1.txt``, layout ``24_routed_layout.png``):
``SIGNOFF PASS incana_ec: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. ``drc`` ran 862 KLayout rules, the kit's extra
rules among them, with no marker; ``lvs`` compared 183,611 instances.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Row 45
     - Row 47
   * - setup, slow corner, func / iso
     - +0.029 / +0.038 ns
     - +0.027 / +0.038 ns (``u_lane2.u_bac.range_q[6]`` to ``low_q[3]``)
   * - hold, fast corner
     - +0.030 ns
     - +0.030 ns (``u_lane0.u_ctxsel.mb_class[1]`` to lane 0's neighbour
       SRAM ``A_DIN[3]``)
   * - slew, slow corner
     - 3 pins over, 2.599 ns against 2.507 ns at ``init_word[94]``
     - 0 pins over; worst 0.5913 ns against 0.5952 ns at
       ``u_lane2.u_nbr.u_ram.u_macro/A_DIN[13]``
   * - capacitance, slow corner
     - 295.5 fF against 300 at ``u_init.g40/Y``
     - the same
   * - port register skew, func / shift
     - 0.496 / 0.877 ns
     - 0.496 / 0.875 ns (at most 0.5 / 1.2)
   * - worst clock pin, typical corner
     - 146.3 ps
     - 146.3 ps, 0 of 7,617 pins over 150 ps
   * - power, IR drop (VDD / VDD_EN / VSS)
     - 66.75 mW; 0.286 / 0.176 / 0.337%
     - 66.75 mW; 0.286 / 0.176 / 0.337%
   * - placed cells, cell area
     - 60,372; 1,012,063 um2
     - 60,375; 1,012,098 um2
   * - strict antenna check on the GDS
     - fail: 202.5 (``B_ADDR[5]``) and 200.1 (``wire19071/A``)
     - pass, no marker (``make antenna-strict``)

``make nwell-space`` on the final GDS: pass, 1.920 um at the least, 183,611
instances matched. ``make check-targets`` on the final database: 15 of 15
(scan chains of 1,008 to 917 flops, ratio 1.099; utilization 55.4% of the
L). The gate-level checks of ``make signoff`` on its netlist pass: scan
flush (8 chains, 2,016 shift cycles), the isolation run (953 bytes of lane 0
bit-exact), four-state reset on the RTL and at gate level, and the power
cycle with all three streams bit-exact.

``make views`` on the same final database, at commit 952d865 (after
``scripts/manifest.py`` learned to read the modes of the configuration's
included files; it had found none since the modes moved to
``signoff/incana_ec.common.toml``): 16 files in about 5 minutes,
``manifest: PASS, 16 files ... match their checksums``, with the sign-off
verdict PASS of the run above, 40 files as sign-off read them, and no file
modified in the tree.

``signoff run signoff/incana_ec.toml --release -j 6`` on the same final
database at commit b525b0d (excerpt ``24_signoff_release_1_1_bars.txt``):
``SIGNOFF PASS incana_ec: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, release flag set, ``record`` comparing 18 figures with
``runs/signoff.csv``. Its ``drc`` left out the kit's extra rules ("this is
a release of over 10,000 cells") and density.

Row 48: release 1.2
-------------------

The mend session changed nothing in release 1.2, so its final database is
row 46's layout, DEF and netlist byte for byte.
``signoff run signoff/incana_ec_eco.toml -j 5 --record`` on it (excerpt
``24_signoff_release_1_2.txt``; the layout is ``23_routed_layout_eco.png``):
``SIGNOFF PASS incana_ec-eco: 30 passed; not applicable: rebuilt, levels,
faults, record``, with every figure of row 46: setup +0.001 ns (0.000781
ns, func and iso), hold +0.049 ns, port register skew 0.434 ns (func) and
1.072 ns (shift), worst clock pin 137.0 ps, worst slew 0.5937 ns against
0.5952 ns, 67.38 mW, IR drop at most 0.339%, 61,753 placed cells. ``drc``
ran 862 rules with no marker, and ``lvs`` compared 182,921 instances.
``make eco-antenna-strict``: pass, no marker; ``make eco-nwell-space``:
pass, 1.920 um at the least, 182,921 instances matched; ``make
eco-check-targets``: 15 of 15; ``make eco-gate``: all seven gate-level runs pass (scan flush with 2,058
shift cycles, isolation, four-state on the RTL and at gate level, power
cycle, ``split-sim``).

The kit's decks on a window at the edge
---------------------------------------

``scripts/gds_window.py`` cut x 790 to 820 um and y 40 to 1,010 um, the
switched region's west edge, out of each final GDS, flat, and the kit's
``run_drc.py --mp=4 --no_density`` ran every table of its main deck and its
extra rules (``sg13g2_maximal.drc``) on each window, about 64 s each. The
cut leaves shapes open at the window's edges, so every run marks widths and
spaces there (3,940 to 4,266 markers); only markers more than 2 um inside
the window are read as findings:

.. list-table::
   :header-rows: 1

   * - Layout
     - NW.b1
     - Other markers more than 2 um inside
   * - row 47 (release 1.1)
     - 0
     - 4 ``metal1_pin_Offgrid``, the corners of one Metal1 pin shape at x
       814.111 to 814.711 um and y 657.3 to 657.9 um, inside the kit's SRAM ``u_sw/u_lane1.u_nbr.u_ram.u_macro``
       (placed at 812.64, 623.70 um), which signoff's ``drc`` takes as a
       black box
   * - row 48 (release 1.2)
     - 0
     - the same 4
   * - row 33's layout (``make nwell-space-gap``)
     - 48
     - the same 4

This was run by hand on the three windows; ``make`` does not run it.

signoff's tool rows tried again
-------------------------------

``signoff/pending`` holds two rows that start with 'tool:': signoff's
whole-die NW.b1 and its ``antenna`` check. Both were run again with signoff
1.6d on row 33's layout, which breaks both rules: release 1.1's
closing-stage database through the final stage without the layout rules
stage, as ``make nwell-space-gap`` builds it, whose ``6_final.def`` and
``6_final.v`` have row 33's MD5 sums (``4644a692...``, ``3b1cdc81...``).
``signoff run signoff/incana_ec.toml --only drc,antenna -D
build=build/nwell_space/incana_ec_gap`` (excerpt
``24_signoff_retry_row33.txt``) passed both: ``drc`` ran 862 rules with no
marker, its whole-die well run (the kit's main deck with tables ``nwell``
and ``nbulay``, deep mode) among them, and ``antenna`` found 0 nets over the
rule. On the same GDS the project's n-well spacing check gives 67 markers at
1.440 um (x 802.800 to 804.240 um, y 47.110 to 1,003.730 um), and the strict
antenna check on row 44's GDS of the same layout gave ratios up to 249.4
against 200. Both rows stay.

What stays open
---------------

- signoff's ``drc`` and ``antenna`` checks cannot judge NW.b1 at the
  region's edge or the nets into SRAM inputs on this design; the project's
  n-well spacing and strict antenna checks stand in (``signoff/pending``).
- Release 1.2's setup margin (row 48) is under a picosecond.
- The floorplan still leaves four sites at the edge; the stage makes the
  fifth on the routed database.
- The mend session's named diodes are read off release 1.1's chain: a
  change before the layout rules stage needs the strict antenna check's
  report read again.
