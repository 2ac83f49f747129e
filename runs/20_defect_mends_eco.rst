Release 1.2 ECO with the mends, second attempt
==============================================

Release 1.2's patch now also mends six defects of the patched design (commit
d8e7af2): words before a lane's next ``SLICE`` word are dropped, a slice keeps
the ``EPB`` it started with, ``mb_type`` bin 0 of EI slices takes a term from
a ``base_mode_flag`` = 1 neighbour, a ``TABLE`` write taken before ``hresetn``
is kept, the crossing synchronizers have no reset, and the table engine's
control flops are reset through ``core_run``. The layout is again an ECO on
release 1.1's final database, since the release's closing-stage edits name
cells of its own chain. This record covers the second attempt at that ECO
(the first is :doc:`19_slice_number_eco`), flow commits 388079f to 26f37be.
It is not signed off.

Start database
--------------

Release 1.1 was rebuilt from empty folders in this checkout by ``make final``
(2 h 46 min with placement's four threads, the rest at eight, beside the
helpers' builds). Its ``6_final.def`` and ``6_final.v`` have the MD5 sums of
:doc:`18_repeatable_chain` (``4644a692...``, ``3b1cdc81...``). The whole
sign-off run of ``signoff/incana_ec.toml`` on it, with the crossing entries
moved from the common settings into each configuration, gave ``SIGNOFF PASS
incana_ec: 30 passed`` with setup +0.040 ns and hold +0.010 ns, as row 33.

Patch
-----

``scripts/eco_cones.py`` on the patched synthesis (52,113 cells against
51,393):

* changed endpoints: 183, of which 111 are reset pins (93 of the engine's
  flops and ``table_req`` on ``engine_rst_n``, 18 synchronizer flops whose
  reset is tied off);
* new registers and clamps: 196 (168 ``sq_number``, 12 ``epb_pending`` and
  ``epb_slices``, the two flops of ``u_table_req_sync``, 14 clamps);
* cells to copy: 1,215 (990 logic, 29 buffers, 182 flops, 14 clamps);
* endpoints of other structure proved equal: 1,401 by truth tables and 3,312
  by ABC.

In the binarizers only ``bin_valid`` takes a new cone. The mend of the
words before ``SLICE`` gates ``bin_valid`` alone, because gating
``emit_event``, as first written, changed the enables of the word registers'
clock gates, which the ECO cannot change (``u_lane0.u_binz.aux[0] changes its
clock gating``).

Builds
------

Each build ran ``make eco`` from the cones session and stopped where the next
fault showed. Every fault was mended in the flow before the next build.

.. list-table::
   :header-rows: 1

   * - Build
     - Stopped at
     - Cause and mend
   * - 2a
     - cones: ``FLW-0311 clknet_0_hclk_root_regs_split_1 drives 9 clock
       loads``
     - the new ``clk_ahb`` synchronizer's leaf buffer found no room under its
       reference's parent; new registers now join the nearest sibling leaf
       with room (commit cf9926d)
   * - 2b
     - cones, stopped by hand
     - lanes 1 and 2's new packer flops all took ``u_sw/moved1`` as their
       clock reference, 300 um from their packers; the reference is now the
       nearest released register of the same clock and gating in the
       hierarchy (cf9926d)
   * - 2c
     - cones: ``FLW-0047 1 always-on loads take a switched output without a
       clamp``
     - two of lane 0's new gates read ``u_sw/u_lane1.g10986``, the first
       released driver of their function in name order; a new cell now reads
       the nearest driver in the hierarchy, and an always-on cell never a
       switched one (7817f2c)
   * - 2d
     - repairs, first round: -10.203 ns before repair
     - lane 1's new ``epb`` logic was aimed at ``cfg_epb``'s repeater
       ``wire15627`` at y 1,028 um, so a four-gate chain spread over y 347 to
       850 um; an input on a released net now pulls its cell toward the
       member of the net's buffer tree nearest the cell's aim (ab92311)
   * - 2e
     - repairs, first round: ``ODB-0372`` on ``VSS``
     - the hold repair's ``dont_touch`` also held the supply nets, and fill
       under moved cells could not go; cleared after the repair
   * - 2f
     - repairs, first round: ``DPL-0033``
     - three electrical buffers taken a size up by the setup step overlapped
       their neighbours; they are placed again with the other changed cells
       (26f37be)
   * - 2g
     - see below
     - run from the routed database of 2e, whose sessions up to routing the
       changes of 2e and 2f do not touch; the stamps of those sessions were
       written again by hand so that make kept them

Timing before repair
--------------------

On build 2e, placement-based parasitics on the scan session's database gave
-2.784 ns at ``u_sw/u_lane1.u_ctxsel.bin_ctx[8]``. The path is lane 1's
binarizer into its context selector, which release 1.1 meets only with later
capture clocks on ``bin_ctx`` (README, "Known weaknesses"). The mend of the
``mb_type`` term changes the function of every gate between the neighbour
terms and ``bin_ctx``, so the ECO copies that whole adder from the patched
synthesis: eleven new gates after the released ``u_sw/u_lane1.g4762`` take
4.4 ns::

   0.399    7.539 v u_sw/u_lane1.g4762/Y (sg13g2_nand2_1)
   0.688    8.226 ^ u_sw/eco_g_829/Y (sg13g2_a21oi_1)
   0.389    8.615 v u_sw/eco_g_830/Y (sg13g2_nor3_1)
   ...
   0.781   11.017 v u_sw/eco_g_858/Y (sg13g2_nand3_1)
   0.676   11.693 ^ u_sw/eco_g_859/Y (sg13g2_nand2_1)
   0.269   11.962 v u_sw/eco_g_861/Y (sg13g2_nand2_1)
          -2.784   slack (VIOLATED)

The extraction of the routed database (first repairs round, before repair)
gave -6.082 ns at ``u_lane0.u_pack.epb``, through the released
``u_lane0.g10963`` (``nor2_1``, 1.673 ns) and ``u_lane0.g10962`` (``inv_1``,
1.555 ns), which now also drive new loads, and a recovery miss of -2.736 ns on
the engine reset: ``u_init.g40`` (``inv_1``, already at 300 fF in release 1.1)
feeds the new ``engine_rst_n`` gate, an ``o21ai_1`` that drives the 13
``buf_4`` of its 93 loads (5.4 ns).

Result
------

Build 2g ran the second repairs round into ``EST-0104 inconsistent parasitics
state`` while taking cells a size up on the extraction it had read, so the
final database was built with one repairs round (``make eco
ECO_REPAIR_ROUNDS=1``). The extraction before the second round had given
-2.174 ns, at lane 1's ``bin_ctx[6]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (row 33)
     - Build 2g
   * - cells added, removed, moved
     - \-
     - 1,437 and 168 antenna diodes; 562 and 19 diodes; 0
   * - nets rerouted, clock leaves added
     - \-
     - 4,324; 27
   * - scan chains (always-on, switched)
     - 1,008, 1,008, 1,007 and 917 or 918
     - 1,029, 1,028, 1,028 and 942, 942, 942, 941, 941; ratio 1.094
   * - rows used, switched region and always-on
     - 70.7%, 26.6%
     - 72.2%, 27.2%
   * - setup, func, slow corner (sign-off)
     - +0.040 ns
     - -2.156 ns, 41 endpoints, -27.15 ns in all
   * - setup, iso, slow corner (sign-off)
     - +0.047 ns
     - -1.561 ns, 8 endpoints
   * - hold, every mode and corner (sign-off)
     - +0.010 ns
     - +0.010 ns

The sign-off run on it took ``slack``, ``electrical``, ``equiv`` and
``goals`` only (excerpt ``20_signoff.txt``), since the other checks would not
change the verdict. ``equiv`` passed. ``slack`` failed as above, with a
recovery miss of -0.046 ns in iso (``u_pwr.lane_run[0]`` into
``u_lane0.u_pack.sq_queue[11]``). ``electrical`` failed on the fanout of the
repairs' buffer ``eco_elec_119906`` (12 loads) and on ``haddr[3]``,
``haddr[6]`` and ``haddr[7]``, which reach copied logic without their input
buffers because the copy reuses a port's net directly. ``goals`` could not
run without the figures of the checks left out. DRC, LVS, the frozen table,
the gate-level checks and the target check were not run on this build, and
the ``[frozen]`` except list still names the first attempt's removed cells.

Next
----

The function change of the ``mb_type`` term is small, but the copy rebuilds
everything between the term and ``bin_ctx`` on lane 1's path, which release
1.1 meets only with later capture clocks. A third attempt should patch the
released netlist at the term's net (a gate that ORs in the base-mode
neighbour, the rest of the adder kept), reuse a port's buffered net rather
than the port's own, and find the cause of ``EST-0104`` in the second round.
If the term cannot be patched in place, a new run of the patched RTL is the
other way, with a closing stage read off its own reports.

.. image:: 20_eco_layout.png
