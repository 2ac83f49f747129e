Fourth pass
===========

The RTL of commit e474ab2 on the placement database of the second full pass
(``runs/09_second_full_pass.rst``), through the clock tree, global routing and
detailed routing stages of commit 263bd0c, in a scratch build with eight
threads. What the second pass's extraction showed, and what the flow of
263bd0c changes for it:

- Parasitic estimates. Setup was -0.82 ns on global-route parasitics and
  -2.36 ns extracted. The worst paths ran through single nets of 0.27 to
  0.31 pF driven by ``a21oi_1`` and ``a22oi_1`` gates (slews of 3.7 to
  4.4 ns): ``u_init.table_addr[30]`` spans 332 um between its pins and was
  routed over 1,138 um (Metal3 396, Metal4 338, Metal5 403), round the SRAMs.
  Over all nets, the extracted wire capacitance was 1.14 times the
  placement estimate and 0.95 times the global-route estimate, but on the
  nets of more than 0.15 pF the median ratio to the global-route estimate
  was 1.34. A least-squares fit of extracted wire capacitance on routed
  length per layer (14,603 routed signal nets of more than 50 um, from the
  DEF and the nominal SPEF) gave 0.129, 0.145, 0.180, 0.162 and 0.187 fF/um
  on Metal1 to Metal5 (median error 11% a net); the platform's estimate for
  Metal5 is 0.086 fF/um. ``flow/incana_ec/rc.tcl`` now sets the fitted
  values per corner.
- Shift-mode hold. Sign-off's shift mode drives both clock ports from one
  scan clock and timed 64 paths from ``u_regs.access_data`` to
  ``u_init.pin_data`` at -2.53 ns (the AHB tree reaches its registers about
  2.5 ns before the core tree). The flow read the scan clock beside the
  functional clocks on the second pass's clock-tree database and reported
  the same -2.53 ns on those endpoints;
  ``flow/incana_ec/scan_clock.sdc`` now lets hold repair see them.
- Antenna diodes. ``repair_antennas`` on the second pass's global routes,
  with the region's fence opened: 388 violations, 268 jumpers on 230 nets,
  167 left; the diode placement stopped on three diodes (DPL-0036), and the
  flow's own legalization then placed everything (991 cells moved, up to
  29.7 um) and the design routed globally again.

Clock tree stage
----------------

A first try with ``repair_design -max_wire_length 300`` inserted 2,743
buffers on 1,577 nets; legalizing them with the other repairs (41,066 free
cells) took about 35 minutes and moved cells 59 um on average, up to
864 um, and setup fell to -27.3 ns. The limit was dropped. The run without
it:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - electrical repair
     - 98 slew and 30 capacitance violations; 126 buffers on 127 nets
   * - setup repair
     - 1,900 failing endpoints at first; ends at -1.329 ns
       (``u_regs.u_core.lane_idle_q[2]``), 12 endpoints left
   * - scan inputs and hold repair
     - 453 scan inputs got a buffer of their own; 1,641 failing endpoints
       (both modes), 1,625 delay cells, +1.2% area; ends at the margin
   * - legalization
     - 29,071 free cells around 30,380 locked ones; up to 202.7 um
   * - stage result
     - WNS -1.443 ns, TNS -23.1 ns, hold +0.026 ns; worst path from
       ``u_sw/u_lane2.u_ofifo.write_ptr[2]`` to
       ``u_regs.u_core.lane_idle_q[2]`` with its launch clock 0.97 ns later
       than its capture clock

``report_clock_tree`` of the stage (placement parasitics, slow corner):
clk_ahb 1.748 ns mean, 0.180 ns skew; clk_core always-on registers 4.265 ns,
0.815 ns; switched registers 4.108 ns, 1.059 ns.

Global routing stage
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - first global route
     - no overflow (2 min 25 s); WNS -2.154 ns, hold -0.466 ns
   * - electrical and setup repair
     - 93 slew and 77 capacitance violations, 217 buffers; setup repair on
       888 endpoints ends at its bound at -2.004 ns on
       ``u_regs.u_core.lane_idle_q[2]``, 148 endpoints left
   * - hold repair
     - 500 failing endpoints, 96 delay cells, ends at the margin
   * - legalization and second global route
     - 18,036 free cells, up to 207.2 um; no overflow
   * - antenna repair
     - 428 violations; 285 jumpers on 243 nets; 191 left; the diode
       placement stopped on three diodes (DPL-0036); the flow's legalization
       placed them (up to 21.5 um) and the third global route had no
       overflow
   * - stage result
     - WNS -2.159 ns (``lane_idle_q[2]``: launch clock 1.28 ns after the
       capture clock, a ``nor4_2`` of 1.73 ns and a ``nor3_2`` of 1.51 ns),
       TNS -128.5 ns; hold -0.543 ns at the fast corner, on the scan path
       from ``u_sw/u_lane2.u_bac.cnt_bins[31]`` to
       ``u_sw/u_lane1.u_pack.cnt_bytes[29]``, which met the margin before
       the legalization and the later global routes

Balance of the gated branches (clock tree stage, worktree of 263bd0c)
---------------------------------------------------------------------

The same clock tree stage with ``balance_clock_gates`` after the sink-slew
buffers, on four threads. A trial on this pass's clock-tree database gave,
after one round, core-clock skews of 0.655 ns (always-on, from 0.815) and
0.788 ns (switched, from 1.059); a second round overshot (switched registers
from 3.343 ns, skew 1.375 ns). A first stage run also put a chain behind the
``hclk`` port buffer: 23 ``buf_8`` took the AHB tree from 1.748 to 4.140 ns
(slow) and 0.786 to 1.824 ns (fast), within 0.02 and 0.12 ns of the core
tree, and the path from ``pwr_iso_en`` to ``u_pwr.u_iso_sync.stage1`` (a
7.3 ns bound from the clock edge, with the input 5.0 ns after the AHB
registers' clock) fell to -2.363 ns; that chain was dropped. The stage run
without it:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - balance
     - target 4.149 ns; 39 early gates delayed by 70 ``buf_4``, 67 late gates
       clocked from higher up
   * - setup repair
     - 1,782 failing endpoints; ends at -0.956 ns (``lane_idle_q[2]``),
       8 left
   * - scan inputs and hold repair
     - 619 scan-input buffers; 1,479 failing endpoints, 1,648 delay cells
   * - stage result
     - WNS -1.076 ns, TNS -14.6 ns, hold +0.008 ns (without the balance:
       -1.443, -23.1 and +0.026 ns)

``report_clock_tree`` of that stage (slow corner): clk_ahb 1.761 ns mean,
0.173 ns skew; clk_core always-on registers 4.193 ns, 0.643 ns; switched
registers 4.180 ns, 0.771 ns.

Detailed routing stage (flow 263bd0c)
-------------------------------------

The global routing stage's database through the detailed routing stage with
``FLOW_ROUTE_END_ITER=15``. The router finished on its own after five
iterations, in 45 min 56 s on eight threads (pin access 3 min 45 s):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 43,760 (shorts 18,930, metal spacing 11,273, recheck 13,512)
     - 16 min 3 s
   * - 1
     - 10,033
     - 12 min 57 s
   * - 2
     - 8,043
     - 12 min 47 s
   * - 3
     - 159
     - 3 min 53 s
   * - 4
     - 0
     - 12 s

``check_antennas`` on the routed design: 255 nets (280 pins) over the ratio,
against 410 nets without diodes on the second pass.

Final stage (flow 263bd0c)
--------------------------

125,588 fill cells; extraction with the kit's nominal rules, scaled per
corner; GDS streamed with no error (343 cells). On the extracted parasitics
(``reports/6_final.rpt``), slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Path
   * - clk_core, setup
     - -1.133 (TNS -29.6; second pass -2.364 and -368.4)
     - ``u_sw/u_lane2.u_ofifo.write_ptr[2]`` to
       ``u_regs.u_core.lane_idle_q[2]``: launch clock 4.437 ns, capture
       3.832 ns; a ``nor4_2`` of 1.729 ns and a ``nor3_2`` of 1.347 ns on
       the way to the lane 2 idle clamp
   * - path delay (crossings), setup
     - -0.412
     - ``u_regs.access_write`` to ``u_init.pin_write[1]``: three hold delay
       cells of the scan clock's repair (3.15 ns) and a ``nand2_1`` of
       2.77 ns, against the 7.3 ns bound
   * - clk_core, hold
     - -0.364 (slow), -0.188 (fast, into ``u_init.u_tab3`` data pins)
     - ``u_lane0.u_ofifo.write_ptr[6]`` to ``end_queue[28]``: launch clock
       3.853 ns, capture 5.014 ns, through one ``buf_1``
   * - asynchronous (recovery)
     - +0.194
     -
   * - clk_ahb
     - +1.087 setup, +0.030 hold (fast)
     -

``report_clock_tree`` on the extracted parasitics, slow corner: clk_ahb
1.717 ns mean, 0.176 ns skew; clk_core always-on registers 4.269 ns,
1.271 ns; switched registers 4.093 ns, 1.679 ns. As on the second pass, the
extracted skew is about 1.6 times what the clock tree stage estimated (0.815
and 1.059 ns).

The layout picture (Metal2 to TopMetal2, from ``final.gds``, written by
``scripts/gds_png.py``) is ``10_routed_layout.png``.

The balanced clock tree through the global routing stage (six threads): the
first global route had no overflow (WNS -1.965 ns, hold -0.443 ns; without the
balance -2.154 and -0.466 ns), and setup repair ended at -1.288 ns
(``lane_idle_q[2]``, 160 endpoints; without the balance -2.004 ns). Hold
repair on 736 endpoints ended short of its margin (RSZ-0064, -0.010 ns). The
legalization that followed freed 19,957 cells around 40,627 locked ones and
moved 8,457 of them by 41.2 um on average, up to 806.3 um (2.5 m in all); the
second global route was still removing overflow in its 19th extra round when
the run was stopped. The same step of the fourth pass moved cells up to
207.2 um. Why the window fails here was not found in this session; the
balance is committed in the clock tree stage (37e47ad), but no routed result
with it exists yet.

Sign-off
--------

The whole ``signoff run signoff/incana_ec.toml -j 8 --record`` on the fourth
pass's final database, from the main checkout at 263bd0c (about 62 minutes,
DRC 56 of them). Its excerpt, written by ``scripts/signoff_summary.py`` from
``report.json``, is ``10_signoff.txt``; its figures are in ``signoff.csv``.

The verdict was ``SIGNOFF FAIL``: 22 checks passed; routing, drc and lvs
failed only on their pending rows of the second pass, with nothing failing
under them (the router's checker finds no violation, 862 DRC rules give no
marker, LVS matches with no short); antenna, slack, clocks and electrical
were open. Figures against the second pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Fourth pass
   * - setup, func, slow
     - -2.333 ns, 612 endpoints
     - -1.563 ns, 139 endpoints (33.2 ns in all)
   * - setup, iso, slow
     - -2.151 ns
     - -0.748 ns
   * - hold, func (slow / typical / fast)
     - -0.342 / -0.223 / -0.167 ns
     - -0.535 / -0.359 / -0.229 ns, from ``scan_in[3]``
   * - shift hold between the trees
     - -2.530 ns, 170 endpoints
     - passes; worst shift hold -0.603 ns from ``scan_in[3]``
   * - shift output hold (``hrdata``)
     - listed under the same item
     - -1.639 ns, 35 outputs
   * - recovery, func
     - -0.689 ns
     - passes
   * - router violations, DRC markers, LVS shorts
     - 94, 34, 12
     - 0, 0, 0
   * - antenna nets
     - 410
     - 255
   * - slew / capacitance pins, func slow
     - 183 / 53
     - 80 / 17
   * - clock pins over 150 ps (typical); port skew clk_core (slow)
     - 70; 1.27 ns
     - 42; 1.38 ns
   * - power, peak workload
     - 55.3 mW
     - 55.6 mW
   * - IR drop VDD / VDD_EN / VSS
     - 0.27 / 0.16 / 0.30%
     - 0.26 / 0.16 / 0.30%

With the pending list of 29dad04 (the routing, drc and lvs rows removed,
the other four rewritten), ``signoff run --only
routing,lvs,drc,slack,electrical,clocks,antenna`` on the same database passed
routing (6 of 6), lvs (11 of 11) and drc (3 of 3, 60 minutes) and left
antenna, slack, clocks and electrical open with the same figures.

On the same netlist (``build/incana_ec/6_final.v``): ``make scan-flush``
passes (8 chains, 2,016 shift cycles, 105 s); ``make four-state`` and
``make four-state GATE_LEVEL=1`` pass. ``make iso-sim`` with the test scripts
of 263bd0c failed its structure step on 36 ``sg13g2_antennanp`` diodes beside
clamp inputs outside the region, on switched nets, while its simulation passed
(953 bytes of lane 0 bit-exact); with 9baa38d, which passes cells without an
output as no logic load and still fails on a renamed clamp, it passes.

The legalization of that run was repeated from a database saved just before
it (the same stage up to hold repair, six threads; hold repair again ended at
RSZ-0064) with a script that lists every cell moved by more than 50 um: 8,942
cells, of which 8,427 were unchanged cells of the switched region (free
neighbours of a changed cell), 159 changed and 317 new ones of the region, 38
new always-on cells and one unchanged always-on cell. Many of the region's
cells moved by about 580 um, some to the far side of the region (for
example ``u_sw/u_lane1.g5714`` from (1,639.7, 446.0) to (2,317.4, 317.5) um).
The blow-up is therefore in the legalization of the region's group, not in
the always-on rows; its cause was not found in this session.
With the region's type set to ``INCLUSIVE`` for that legalization, the result
was the same (8,942 cells over 50 um, up to 806.3 um), so the fence type is
not the cause either.
