First full pass
===============

The RTL of commit e474ab2 through ``make place``, ``make cts`` and
``make route`` at the frozen outline, with the flow of the commits named
below, in a scratch checkout with eight threads from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage (flow commit)
     - Figures
   * - placement (e474ab2)
     - WNS +0.005 ns on ``clk_core`` and +1.226 ns on ``clk_ahb`` at the slow
       corner; 882,746 um2 of standard cells, 52.2% of the L; chains of 1,008
       to 917 flops, ratio 1.099
   * - clock tree (3ec81db)
     - WNS -0.483 ns, TNS -1.427 ns, hold +0.018 ns; insertion delay 5.01 ns
       (always-on registers) and 4.81 ns (switched) with 1.08 and 0.77 ns of
       skew at the slow corner; 58,833 instances
   * - global route (d0dab4f)
     - 5 tracks of overflow after 50 rounds (9 min 26 s), at the mouth of the
       lower init-table channel; WNS -3.030 ns and hold -0.668 ns on
       global-route parasitics before repair, from slew on nets that the
       estimate had understated (52 slew and 67 capacitance violations,
       repaired with 165 buffers)
   * - setup repair on global-route parasitics (d0dab4f)
     - stopped at its bound of 300 iterations at -0.780 ns: the path from
       ``pwr_iso_en`` to ``u_pwr.u_iso_sync.stage1``, which has 2.3 ns after
       its 5.0 ns input budget under the crossing's bound
   * - hold repair on global-route parasitics (d0dab4f)
     - 811 failing endpoints at the start, most of them scan-shift paths
       into ``SCD`` pins of lane 0 between branches of the clock tree that
       arrive up to 1.08 ns apart; 880 iterations in 26 minutes left
       -0.448 ns (TNS -0.918 ns) on ``u_lane0.u_binz.bin_rule[4]``
       (RSZ-0064)
   * - incremental global route after the repairs (d0dab4f)
     - stopped: ``[ERROR DRT-0297] inst wire18226 not found in db``. The
       region fix-ups had renamed 358 of the repair's cells into ``u_sw``
       between the router's start and end of incremental mode, and the
       router finds cells by name. Commit e30c382 routes the repaired netlist
       globally afresh instead, and repairs antennas on the detailed routes

Earlier, on the RTL of c5ec42a (commit f74e525), a trial ran the setup repair
on global-route parasitics without a bound: it held lane 1's context-selector
path at -0.975 ns for 600 iterations (15 minutes) and was stopped.

The stage was started again from the clock-tree database with commit e30c382.
