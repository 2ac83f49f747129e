A repeatable chain
==================

Release 1.0's build (:doc:`17_closing_stage`, row 30) was not reproduced
from a clean checkout: ``make signoff`` in a clean clone of 77d5c72 stopped
in the closing stage, whose named edit ``replace_cell u_sw/fanout14694``
found no such cell, since that clone's global routing stage had come out at
-1.382 ns against -1.166 ns. This run finds the cause, takes it out of the
flow, and closes the new chain again.

The figures below are the flow's own, on its extraction at the slow corner,
unless a line names a sign-off run.

Cause: OpenROAD's mirroring pass
--------------------------------

- The clean clone's ``2_floorplan.odb``, ``3_place_global.odb`` and
  ``3_place_stitched.odb`` have the same MD5 sums as the signed-off chain's.
  Its ``3_place.odb`` does not. A dump of every cell (master, location,
  orientation) and every net's pins from both placement databases differs in
  one line: ``u_sw/u_lane2.u_pack.sq_queue[46]`` stands at the same place in
  R180 in the signed-off chain and in MX in the clone.
- The two placement logs are the same up to ``optimize_mirroring``, which
  mirrored 22,245 cells in the signed-off chain and 22,244 in the clone
  (``DPL-0020``); the half-perimeter before it is the same.
- The installed OpenROAD's ``OptimizeMirroring`` keeps its net boxes in a
  hash map keyed by the nets' addresses, lists them in the map's order, and
  sorts the list by length with no tie-break. The cells it tries, in that
  order, each see the boxes that the earlier mirrors left, so which cells it
  mirrors follows where the nets lie in memory.
- Placement run twice more on the same floorplan database with address
  randomization off (``setarch -R``, four threads each, in scratch folders)
  gave the clone's database both times (same MD5 sum), not the signed-off
  one: with the memory layout fixed the stage repeats, so its outcome
  follows the layout. (Four runs of ``optimize_mirroring`` alone on one
  database read from disk, with randomization on, also agreed with one
  another: the order changes the result only where ties meet.)

Fix: a mirroring pass in a fixed order (commit 0d244ba)
--------------------------------------------------------

``mirror_for_wirelength`` (``flow/lib/physical.tcl``) replaces
``optimize_mirroring`` in the placement and clock tree stages. It takes the
tool's steps with a fixed order: nets by falling half-perimeter, ties by
database id; each cell once, in that order, when one of its pins' mean
points lies on an edge of a net's box; a mirror is kept only where it
shortens the summed half-perimeter of the cell's nets (the tool's pass also
keeps mirrors that change nothing). Supply, special and clock-sized nets
(over 100 pins) are left out, as in the tool's pass. Two runs of it on one
database gave the same orientations (five seconds each).

In placement it mirrored 19,883 of 52,583 candidate cells and took the
counted nets' half-perimeter from 2,880,313 to 2,835,340 um (the tool's own
figure, which counts every net, went from 2,888,397 to 2,843,482 um in
release 1.0's chain). Placement's slack is unchanged (-0.032 ns); the
clock tree stage mirrored 22,038 cells.

Two builds side by side
-----------------------

The working build and ``make signoff`` in a clean clone of 0d244ba, both in
empty folders under ``/var/cache``, ran at the same time on the machine
(eight threads each from the clock tree on). Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Comparison of the two builds
     - Setup (ns)
   * - floorplan, placement, clock tree
     - the same MD5 sums of ``2_floorplan.odb``, ``3_place.odb``,
       ``3_place.def`` and ``4_cts.odb``
     - -0.032 (placement), -0.579 (clock tree; -0.736 in release 1.0's
       chain)
   * - global route
     - the same cells, masters, places, orientations, net pins, routing
       guides and preferred access points (a dump of each, sorted, no line
       differs); the ``.odb`` files differ, their sizes by 756 bytes
     - -0.906 (-1.166)
   * - detailed route
     - the same DEF (MD5 ``1dcff91f...``)
     - -0.906
   * - post-route rounds 1 and 2
     - the same DEF after round 2 (MD5 ``29bc92a8...``); the round's SPEF
       files differ only in their date line
     - round 2's extraction -0.130 (-0.384)

The clone's ``make signoff`` then stopped in the closing stage, as expected:
that commit still held release 1.0's named edits, and
``u_sw/fanout14735`` is not a cell of the new chain (STA-0125).

The closing stage on the new chain
----------------------------------

Build with no named edits (row 31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the block's edits file emptied in the working tree (not committed),
the closing stage ran its rebuffer-chain removal, repairs and antenna
sessions only. Its whole sign-off run (``18_signoff_no_edits.txt``):
``SIGNOFF FAIL``, 26 passed; failed slack, clocks, electrical and record.
Setup -0.617 ns (8 endpoints, lane 1's ``bin_rule[2]`` into ``bin_ctx``, as
in release 1.0's chain), removal -0.035 ns in the shift mode (``rst_n`` into
the core reset synchroniser), 9 clock pins over 150 ps (191.6 ps), and
``u_lane0.u_ofifo.u_ram.u_macro/A_DOUT[28]`` at 64.74 fF against 64. DRC,
LVS, antenna, power and IR pass on the new chain.

A sign-off run with ``--only timing`` on the last post-route round's
database (``-D stage=5_post_route_2``, ``18_signoff_post_route_timing.txt``)
gave -0.197 ns into ``bin_ctx``: the edits session's removal of a 13-buffer
rebuffer chain after ``u_sw/u_lane1.g5933`` took that gate's load from 15 to
87 fF, and the worst path to -0.620 ns on the session's extraction.

Trials and builds
~~~~~~~~~~~~~~~~~

Each trial ran the edits session and its extraction into a scratch folder
(eight threads, seven minutes) and was read with the flow's analysis at the
slow corner (setup), the typical corner alone (clock slew) and the fast
corner (hold). ``flow/incana_ec/close.tcl`` gives each edit beside the
report line that calls for it.

.. list-table::
   :header-rows: 1

   * - Try
     - Edits
     - Result
   * - first trial
     - SRAM buffer at ``A_DOUT[28]``; clock buffers for 7 far register
       groups on 6 leaf nets (write pointer, byte count, lane 2's
       initializer, ``moved1``, the binarizer's ``bin_word_value``); a delay cell in front of the core
       reset synchroniser's ``RESET_B`` pins; later ``bin_ctx`` clocks (bits
       0 to 3 one buffer, 4 to 9 three buf_2 stages more); buffers after
       ``g5300``, ``g5933`` and ``g7066``; three resized buffers
     - setup +0.007 ns, every ``bin_ctx`` bit met; clock slew worst
       144.8 ps; hold at ``bin_ctx`` scan inputs 0.016 ns and up
   * - second trial
     - and buffers after ``g7112`` and ``g1390``, ``wire19064`` resized,
       delay cells at the scan inputs of ``bin_ctx`` bits 5 to 8
     - the first attempt stopped on a pin name written with its brackets
       escaped twice (``buffer_load_pins`` then divided by zero; it now
       stops on an empty pin list); run again: setup -0.003 ns at
       ``sel_row[33]``, hold -0.000 ns at ``bin_word_value[23]``'s scan input
   * - build 0252ecf (row 32)
     - and a buffer after ``g6570``, a delay cell at that scan input
     - final extraction: setup +0.039 ns, hold +0.002 ns. Whole sign-off
       run (``18_signoff_0252ecf.txt``): ``SIGNOFF FAIL``, 29 passed,
       electrical failed: ``u_lane0.u_ctx.u_ram.u_macro/A_DOUT[30]`` at
       64.02 fF. Setup +0.039 ns, hold +0.0016 ns (shift, fast corner,
       ``u_init.pin_addr[6]``), clock slew 144.8 ps, removal +0.047 ns
   * - build faa0c0d
     - and buffers beside the SRAM outputs over 60 fF on the flow's final
       extraction (``A_DOUT[30]`` 64.02 fF and three more)
     - edits session's extraction: setup -0.094 ns at ``sel_row[12]``
       (``g6165``'s load grew from 25 to 36 fF as the legalizer moved cells
       round the new buffers); stopped there
   * - build 99a56f5 (row 33)
     - and buffers after ``g7204`` and ``g6165``, a delay cell in front of
       ``u_init.g328`` for ``pin_addr[6]``'s hold
     - edits session's extraction: setup +0.040 ns, hold +0.010 ns; SRAM
       outputs at 59.71 fF or less

A run of the 99a56f5 edits without the delay cell in front of ``u_init.g328``
gave setup +0.042 ns on its edits session's extraction and was stopped to
add it.

The signed-off build (row 33)
-----------------------------

Commit 99a56f5, built by ``make final`` in the working build folder from the
last post-route round's database (eight threads): the closing stage's edits
session added 37 cells, removed 22 (two rebuffer chains) and resized 4; its
extraction gave setup +0.040 ns and hold +0.010 ns; the repairs session found
hold met (+0.010 ns) and made no hold repair; the three antenna sessions
added 2, 1 and 0 diodes. The final stage: setup +0.040 ns, hold +0.010 ns.

Whole sign-off run (``18_signoff.txt``): ``SIGNOFF PASS incana_ec: 30
passed; not applicable: frozen, rebuilt, levels, faults``. Setup +0.040 ns
(func) and +0.047 ns (iso) at the slow corner; hold +0.010 ns in every mode
at the fast corner (into SRAM ``u_lane0.u_nbr.u_ram.u_macro`` from
``u_lane0.u_ctxsel.mb_class[1]``); the shift mode's removal at the core reset
synchroniser +0.047 ns; 0 of 7,617 clock pins over 150 ps (worst 144.8 ps,
``u_sw/u_lane1.u_binz.aux[0]``); clk_core's port registers within 0.491 ns
of their mean at the slow corner in func, 0.926 ns in shift; the worst slew
at ``u_init.u_tab0.u_macro/A_DIN[44]`` 0.5943 ns against 0.5952 ns and the
worst load at ``u_init.g40/Y`` 296.9 fF against 300 fF; 0 antenna nets, 0
DRC markers, LVS clean; power 66.64 mW over the coding window; IR drop at
most 0.339% (VSS); 59,538 placed cells, 1,007,329 um2 of cells. Layout
``18_routed_layout.png`` (Metal2 to TopMetal2, from ``final.gds``, by
``scripts/gds_png.py``).

On the same final database: ``make check-targets TARGET_DB=...6_final.odb``
passes 15 of 15; ``make scan-flush iso-sim four-state power-cycle`` and ``make
four-state GATE_LEVEL=1`` pass (8 chains and 2,016 shift cycles; 315 nets
leave ``u_sw``, 953 bytes of lane 0 bit-exact with 3,096 always-on sequential
cells and every output known; the power cycle with all three streams
bit-exact; every control output known from reset).

``signoff run --release`` on the same build (``18_signoff_release.txt``):
``SIGNOFF PASS``, release flag set; its DRC notes say that the kit's extra
rules were not run ("a release of over 10,000 cells") and density was not
checked. ``make views``: 16 files, ``scripts/manifest.py check`` PASS, the
manifest recording the verdict PASS. ``signoff run --record`` with ``--only
size,routing,power,slack`` and then ``--only placement`` wrote the build's
setup, hold, power, wire length and cell area to ``signoff.csv``.

Static IR drop maps
~~~~~~~~~~~~~~~~~~~

``scripts/ir_map.py`` on the run's ``ir/NET.voltage.csv`` (7.56 um bins,
0 to 5 mV):

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Picture
   * - VDD (always-on, 6 taps)
     - 3.47 mV, 0.289%
     - ``18_ir_VDD.png``
   * - VDD_EN (switched, 4 taps)
     - 2.11 mV, 0.176%
     - ``18_ir_VDD_EN.png``
   * - VSS (6 taps)
     - 4.07 mV, 0.339%
     - ``18_ir_VSS.png``

Reports of the signed-off build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``18_final_reports.txt``: ``scripts/utilization.py`` on the final database
(55.3% over the L with the SRAMs; switched rows 70.7%, always-on rows
26.6%), the final stage's clock tree report per clock, domain and corner,
and the placement stage's scan chain report (the same chains as release
1.0's: the stitch comes before the mirroring pass).

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran in a clean clone with ``build/`` a link to an empty
folder under ``/var/cache``, at the same time as the working build's closing
stage, sign-off and release runs. The clone was made at 0252ecf and
fast-forwarded to faa0c0d and then to 99a56f5 while its global routing stage
ran, before its closing stage began; those two commits change only
``flow/incana_ec/close.tcl``, which only the closing stage reads, so every
stage ran on the inputs of a clone of 99a56f5.

It ran 9,201 s (2 h 33 min) and ended with every step passing: the target
check (15 of 15), ``signoff run`` (``SIGNOFF PASS incana_ec: 30 passed``)
and the gate-level checks. Against the working build:

- ``3_place.odb`` and ``4_cts.odb``: the same MD5 sums;
- the closing stage's edits extraction: the same SPEF apart from its date;
- ``6_final.def`` and ``6_final.v``: the same MD5 sums (``4644a692...``,
  ``3b1cdc81...``); ``6_final.slow.spef`` the same apart from its date and
  version lines; ``final.gds`` the same record by record once the library's
  and cells' date fields are blanked (``79ff3747...`` over 7,644,119
  records, a scratch script);
- the sign-off run: the same verdict, the same status for each of its
  checks, and the same 102 figures, all but the RTL simulation's wall time
  (5.868 s against 5.109 s).

The wall time of each stage is in :doc:`../doc/release_notes`.
