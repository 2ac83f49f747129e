Release 1.2 ECO, first build
============================

Release 1.2 adds a slice number to ``SLICE_BYTESn`` and reads an empty queue
as zero (review findings DR-27 to DR-31). It is made as an ECO on release
1.1's final database: ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to
a copy of the sources, the copy is synthesized with the released script, and
``make eco`` copies the changed cones into the start database
(``flow/stages/eco.tcl``, ``flow/eco/eco.tcl``, ``scripts/eco_cones.py``).
This record covers the first build of that chain, flow commit 91b2a75. It
is not signed off: setup misses by 1.144 ns.

Start database
--------------

Release 1.1 was rebuilt from empty folders in this checkout by ``make final``
(commit 4ef5aa1's flow, 2 h 03 min at four threads to placement and eight
after). Its ``6_final.def`` and ``6_final.v`` have the MD5 sums of
:doc:`18_repeatable_chain` (``4644a692...``, ``3b1cdc81...``), and the whole
sign-off run of ``signoff/incana_ec.toml`` on it, with the settings moved to
``signoff/incana_ec.common.toml``, gave ``SIGNOFF PASS incana_ec: 30 passed``
with setup +0.040 ns and hold +0.010 ns, as row 33.

Patch
-----

The patched synthesis has 52,054 cells against 51,380 (``synth_cells``),
with 168 more flops and the same 169 clock gates. ``scripts/eco_cones.py``
compared the two netlists endpoint by endpoint. Of 27,939 register, macro,
clamp and port endpoints, 4,721 differ in structure; 1,326 were proved equal
by truth tables and 3,300 by an ABC equivalence sweep. The changed endpoints
are ``u_regs.u_core.access_read_data[30:0]``, the 168 ``sq_number`` flops and
the 14 clamps ``u_iso.g_low[297..310]``. The remaining 64 are ``golomb_unit``
and ``magnitude`` in the binarizers of lanes 0 and 1, whose RTL the patch
does not touch. The two syntheses fill unreachable states differently there,
so they were kept as released. The sign-off ``equiv`` and ``rtl`` checks pass
on the ECO's final netlist (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (row 33)
     - ECO, first build
   * - cells added, removed, moved (``frozen``)
     - \-
     - 984, 243, 0 (and 86 antenna diodes added, 11 removed)
   * - nets rerouted
     - \-
     - 2,624 (``frozen``); 2,639 in the flow's list
   * - clock leaves added
     - \-
     - 24 ``buf_16``, 7 flops each
   * - scan chains (always-on, switched)
     - 1,008, 1,008, 1,007 and 917 or 918
     - 1,027, 1,026, 1,026 and 5 x 940, ratio 1.093
   * - rows used, switched region and always-on
     - 70.7%, 26.6%
     - 72.0%, 27.2%
   * - setup, func, slow corner
     - +0.040 ns
     - -1.144 ns, 7 endpoints, -2.789 ns in all
   * - hold, every mode and corner
     - +0.010 ns
     - +0.010 ns
   * - wire length
     - 3.942 m
     - 4.129 m
   * - power over the coding window
     - 66.64 mW
     - 66.72 mW
   * - static IR drop, worst rail
     - 0.339%
     - 0.340%
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

The whole sign-off run of the ECO's configuration on this build (excerpt
``19_signoff.txt``) ended ``SIGNOFF FAIL`` with 27 checks passing, DRC, LVS,
``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
``crossings``, ``power`` and ``ir`` among them. It failed on:

- ``slack``: ``setup/func/slow_1p08V_125C: -1.1441 ns``, from
  ``u_sw/u_lane2.u_pack.sq_head[2]`` to
  ``u_regs.u_core.access_read_data[27]``;
- ``electrical``: the slew at ``u_sw/u_lane2.u_init_mac.init_data[14]/D``
  (2.511 ns, at most 2.507) and the load of ``u_init.g40/Y`` (300.3 fF, at
  most 300), both on nets that the ECO did not touch but whose neighbours it
  rerouted (release 1.1 had them at 2.496 ns and 296.9 fF);
- ``frozen``: 11 names in the except list were antenna diodes, which the
  check does not count. With them taken out, ``--only frozen`` passed on the
  same database (7 of 7);
- ``record``: no row yet. ``--record`` then wrote the ECO's figures to
  ``signoff.csv``.

On the same final netlist ``make eco-gate`` passed: the scan flush through
all eight chains (2,054 shift cycles), the isolation run with 313 switched
outputs forced unknown (the 14 new ones among them), the power cycle with
lane 0 numbered 1 to 5 through it and lanes 1 and 2 from 1 again, and both
four-state runs. The target check passed 14 of 15. It failed
``placed_timing``, the same setup miss.

Cause
-----

The worst path, from the extraction of the final stage::

   0.451    2.914 v u_sw/u_lane2.u_pack.sq_head[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.466    3.704 v u_sw/fanout15181/X (sg13g2_buf_1)
   0.448    4.618 ^ u_sw/u_lane2.g2826/Y (sg13g2_inv_1)
   0.517    6.169 ^ u_sw/fanout14318/X (sg13g2_buf_1)
   0.274    6.444 v u_sw/eco_g_149/Y (sg13g2_a21oi_1)
   0.275    8.048 v u_iso.g_low[307].u_clamp/X (sg13g2_and2_1)
   0.247    9.936 v eco_drive_2719932/X (sg13g2_buf_16)
           -1.144   slack (VIOLATED)

The new head-number mux of lane 2 takes its select from a released net that
was proved equal to the patched netlist's inverted ``sq_head[2]``. That net
sits behind a chain of ``buf_1`` repair buffers that release 1.1's post-route
rounds built for the byte-count mux, so about 3.3 ns pass before the first
new gate. The repairs session put stronger drivers before and inside the new
logic (-1.315 ns after routing, -0.755 ns after its first round), but its
second round's cells, placed up to 300 um from their aim in the crowded
region, gave back most of that at the final extraction. Some of lane 2's new
flops stand up to 519 um from their loads, since free gaps wide enough for a
scan flop (16.8 um) are rare in the region. The wire length grew by 187 mm;
how much of it lies on new nets and how much on rerouted ones was not
measured.

Next
----

The copy should not reuse a released net as the select of a new mux when that
net lies deep in a repair tree: a new inverter or buffer fed from the flop's
own output, placed beside it, takes about 2.5 ns off the path. The
electrical repair must also cover the nets that the sign-off report names
after the ECO's reroutes, not only the touched ones. The last database of
this build was made by running the sessions from the first repair round by
hand with the committed recipes, after a change to the repairs' search
radius. A single ``make eco`` from the cones session was started and stopped
before routing, so the chain has not yet been shown to repeat from a clean
checkout, and ``make signoff`` has not been run on it.

Wall time of each session on this host, eight threads: synthesis 0.9 min,
cone finding 1.5, cones 2, scan 1, route 13, two repair rounds 6.7 and 6.4
(each with its extraction), antenna sessions 5.4 and 1, final 1.3, timing
reports 0.5 per mode. The whole sign-off run took 32 min at ``-j 6``.
