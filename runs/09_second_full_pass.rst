Second full pass
================

The RTL of commit e474ab2, on the placement database of the first full pass,
in scratch builds with eight threads from the clock tree on.

Routing stage on the old clock tree (flow b7cf91d)
--------------------------------------------------

The routing stage with the legalization window (neighbours within 10 um of a
changed cell free to move) was run on the first full pass's clock-tree
database (flow 3ec81db). The first global route and the repairs repeated the
first full pass exactly: 5 tracks of overflow, -3.030 ns and -0.668 ns before
repair, setup repair ending at -0.780 ns, hold repair ending at -0.448 ns
(RSZ-0064) after about 800 delay cells in lane 0. The legalizer then placed
21,835 free cells around 38,207 locked ones and moved 10,554 of them by
235 um on average, up to 767 um: the placement's wirelength grew from
3.24 to 6.82 m (111%). The window does not help where hold repair has piled
delay cells into a full band. The run was stopped there.

Routing stage on the reworked clock tree (flow 281b7ac)
-------------------------------------------------------

The clock tree of run C6 (``runs/08_clock_tree_rework.rst``) through the
routing stage of commit 281b7ac.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - first global route
     - no overflow after 2 min 27 s (5 tracks and 8 min 26 s on the old
       tree); WNS -1.960 ns, hold -0.291 ns on global-route parasitics
   * - setup repair
     - 616 failing endpoints; ends at its bound at -0.712 ns
       (``u_lane0.u_pack.be_hold``), TNS -399.6 ns, 114 endpoints left
   * - hold repair
     - 473 failing endpoints, -0.302 ns; ends at -0.032 ns (RSZ-0064,
       ``u_lane0.u_pack.held_byte[2]``), +0.3% area
   * - legalization
     - 16,680 free cells around 42,490 locked ones; 8,360 moved, up to
       183.4 um; wirelength +1%
   * - second global route
     - no overflow; WNS -0.817 ns, TNS -40.1 ns, hold -0.131 ns. The worst
       path runs from ``u_lane0.u_ofifo.write_ptr[4]`` through a 0.73 ns
       hold delay cell (``hold18106``) that sits on the flop's shared output
       net, which also feeds the next flop's scan input
   * - detailed route in the same session
     - the 0th iteration took 25 minutes and left 30,095 violations; the 1st
       stopped at 20% with DRT-1231 on eight pins of delay cells
       (``Pin hold18362/X does not have access point``). None of the eight
       names exists in the saved database: the region fix-ups had renamed
       those cells into ``u_sw``, and the router's pin access, run at the
       start of the stage, kept the old names. Commit 98e5e04 splits the
       stage in two

Detailed routing in a session of its own (flow 98e5e04)
-------------------------------------------------------

The same globally routed database (``5_route_global.odb`` of the run above,
copied to ``5_global_route.odb``) through the new detailed routing stage.
The figures of this run are in the sections below.

Third pass: scan-input buffers (flow 9f50c93, then 1fb92ec)
-----------------------------------------------------------

The clock tree stage with scan-input buffers, on the same placement: 472
scan inputs got a buffer of their own, hold repair then found 1,583 failing
endpoints and added 1,249 delay cells (1,370 without the buffers); WNS
-0.793 ns, TNS -7.28 ns, hold +0.040 ns. Its first global route shows
-1.994 ns and hold -0.582 ns (the reworked tree without the buffers: -1.960
and -0.291 ns); setup repair ends at -0.635 ns (TNS -408.1 ns, 126
endpoints). The stage of 98e5e04 then added 136 scan-input buffers on
global-route parasitics, and the hold repair that followed crashed (signal 11
in ``grt::GlobalRouter::addDirtyNet``, from the detailed router's pin access
update); the first attempt, with 9f50c93, had stopped earlier on a duplicate
buffer name (ODB-0440). Commit 1fb92ec keeps the step in the clock tree stage
only.

With 1fb92ec the third pass's global routing stage ran to the end of its
repairs: setup repair ended at -0.635 ns (TNS -408.1 ns), hold repair at
-0.057 ns (RSZ-0064, 22 delay cells, +0.5% area in all), the legalizer moved
cells up to 184.8 um (wirelength +1%) and the second global route had no
overflow. ``repair_antennas`` on those routes found 400 violations, then 171,
and stopped on two diodes that the legalizer could not place (DPL-0036).
Commit db007db takes the antenna step out.

Second full pass: detailed route, final stage and sign-off
----------------------------------------------------------

The globally routed database of the run on the reworked clock tree (flow
281b7ac) through the detailed routing stage of commit 4905f33 with
``FLOW_ROUTE_END_ITER=3`` (the router counts from 0, so four iterations ran),
then the final stage of 1fb92ec, then the whole ``signoff run`` with the
configuration of 1fb92ec, all in the scratch checkout with eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - detailed route
     - 30,268, 9,012, 7,964 and 99 violations after iterations 0 to 3
       (25, 14, 15 and about 7 minutes); the 99: 51 metal spacing, 47 shorts,
       1 cut short. 410 nets break an antenna rule (no diodes). On
       global-route estimates of the routed design: WNS -0.796 ns, hold
       -0.548 ns
   * - final stage
     - 126,622 fill cells; extraction with the kit's nominal rules, scaled
       per corner; WNS -2.364 ns (``u_sw/u_lane1.u_synq.read_ptr[0]`` to
       ``u_binz.magnitude[14]``), TNS -368.4 ns, hold -0.342 ns at the slow
       corner; GDS streamed with no missing cell; 185,792 instances with fill
   * - hand-off views
     - all six sessions (func and iso at slow, typical and fast) ran
   * - gate-level checks on ``6_final.v``
     - scan flush passes (8 chains, 2,016 shift cycles, 97 s); the isolation
       run passes (953 bytes of lane 0 bit-exact, 3,096 always-on sequential
       cells and every output known); both four-state runs pass

The layout picture (Metal2 to TopMetal2, from ``final.gds``, written by
``scripts/gds_png.py``) is ``09_routed_layout.png``. The sign-off run's
excerpt, written by ``scripts/signoff_summary.py`` from its
``report.json``, is ``09_signoff.txt``.

The whole run ended ``SIGNOFF FAIL``: gatesim, power, ir, corners,
parasitics, sdc, constrained, exceptions and record passed all their own
items and failed only because their old pending rows had nothing failing
under them; routing, antenna, drc, lvs, slack, clocks and electrical were
open. ``lock`` was not applicable in the scratch checkout (it passes in the
main checkout). With the pending list of commit 7c2a63b, those nine checks
were run again with ``--only`` on the same database: all nine pass, record
against the figures that the whole run wrote with ``--record``.

Clock tree and scan chains of the routed block
----------------------------------------------

``report_clock_tree`` of the final stage (extracted parasitics, latest
arrival at each register and SRAM clock pin; insertion delay is the mean,
skew the spread), from ``reports/6_final_clock_tree.rpt``:

::

   clock      domain sinks corner  count     min_ns    mean_ns     max_ns    skew_ns
   clk_ahb    ao     reg   fast      227      0.678      0.722      0.761      0.083
   clk_ahb    ao     reg   slow      227      1.599      1.712      1.796      0.198
   clk_core   ao     reg   fast     2796      1.581      1.788      2.079      0.498
   clk_core   ao     reg   slow     2796      3.700      4.240      4.880      1.180
   clk_core   ao     sram  fast        9      1.527      1.760      1.920      0.393
   clk_core   ao     sram  slow        9      3.506      4.157      4.527      1.020
   clk_core   en     reg   fast     4588      1.496      1.662      2.124      0.628
   clk_core   en     reg   slow     4588      3.627      4.016      5.218      1.590
   clk_core   en     sram  fast       10      1.269      1.621      1.697      0.429
   clk_core   en     sram  slow       10      3.121      3.916      4.094      0.973

The skew at the slow corner (1.18 ns always-on, 1.59 ns switched) is about
twice what the clock tree stage estimated (0.82 and 1.09 ns in run C6).

The scan chains (``reports/scan_chains.rpt`` of placement, traced again in
the routed netlist by ``make scan-flush``): 1,008, 1,008 and 1,007 flops in
the always-on chains 0 to 2 (two lockup latches each), 918, 918, 917, 918 and
917 in the switched chains 3 to 7; longest over shortest 1.099. All eight
shift 2,016 cycles on the routed netlist.
