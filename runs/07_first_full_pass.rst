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
The first global route and the repairs repeated the figures above exactly
(eight threads). The repairs' hold stage ended at -0.448 ns again (RSZ-0064),
the region fix-ups renamed 358 cells into ``u_sw``, and the legalizer placed
1,544 new, resized or moved cells around 58,498 locked ones: 898 moved, up to
885.7 um, and the placement's wirelength grew by 18%. The second global route
left 3 tracks of overflow (8 min 35 s), but on its parasitics the worst setup
slack is -15.422 ns, on lane 1's context selector
(``u_binz.bin_word_aux[2]`` to ``u_ctxsel.bin_ctx[2]``), where cells of about
1 ns each show nets stretched by that legalization. The switched region, 64%
full after placement and fuller after the tree, has no room near the repairs'
new cells. The detailed router had just started when this record was written,
and the session's end stops it. Next: repair hold with margin at the clock
tree stage only, and legalize the repairs with their neighbours free to move
a short distance instead of around locked cells; judge the result at global
route before starting the detailed router again.

Placement
---------

The worst setup path after placement (slow corner, ideal clocks, placement
parasitics), from ``reports/3_place.rpt``::

    Startpoint: u_sw/u_lane1.u_ctx.ctx_index[9]$_DFF_PN0_
    Endpoint: u_sw/u_lane1.u_sel.sel_row[33]$_DFF_PN0_
    0.460    0.460 v u_sw/u_lane1.u_ctx.ctx_index[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...
    0.353    6.602 ^ u_sw/u_lane1.g6569/Y (sg13g2_o21ai_1)
    6.607   data arrival time
   -0.470    6.611   library setup time
    0.005   slack (MET)

The path runs from the context store's index register through a wide
compare (nor4, nand3, nor2: 1.4 ns) whose result fans out through six buffers
to the select stage's row multiplexer; the logic was not traced further than
the cell names. The worst ``clk_ahb`` path starts at ``hsel`` with its 5.0 ns
input budget and ends at ``hrdata`` with +1.226 ns.

Cells and flops by unit and domain, from ``reports/cells.txt`` of the
synthesis (``scripts/cell_report.py``)::

    unit     instances   logic  flops  gates  buffers  ties macros   area_um2
    lane0        13505   12484   2207     49     1018     0      3     199973
    lane1        13529   12499   2210     49     1027     0      3     199846
    lane2        13503   12498   2210     49     1002     0      3     200674
    init          2361    2133    525     12      224     0      4      39911
    regs          1180    1109    280      5       71     0      0      20919
    pwr             25      25      9      1        0     0      0        597
    iso            303     303      0      0        0     0      0       2749
    skid           302     290    166      4       12     0      0       9997
    other         6685      16      4      0      322  6347      0        308
    
    AO           20438   16060   3023     67     1350  3021      7     264287
    EN           30955   25297   4588    102     2326  3326      6     410689
    total        51393   41357   7611    169     3676  6347     13     674975
    
    flops AO 3023, EN 4588, r = AO/EN = 0.659
    split        r window  longest/shortest
    1+7       0.13-0.16               4.615 
    2+6       0.30-0.37               1.979 
    3+5       0.55-0.66               1.099 fits
    4+4       0.91-1.10               1.519 
    5+3       1.52-1.83               2.533 
    6+2       2.73-3.30               4.561 
    7+1       6.36-7.70              10.645 
    the RTL has 3+5 chains
    chain split: 3+5 fits

Clock tree
----------

Insertion delay and skew by clock, domain and kind of sink, from the flow's
own report (``report_clock_tree`` in ``flow/lib/backend.tcl``, written to
``reports/4_cts_clock_tree.rpt``)::

    clock      domain sinks corner  count     min_ns    mean_ns     max_ns    skew_ns
    clk_ahb    ao     reg   fast      227      0.818      0.857      1.012      0.193
    clk_ahb    ao     reg   slow      227      1.808      1.910      2.094      0.286
    clk_core   ao     reg   fast     2796      1.994      2.243      2.613      0.618
    clk_core   ao     reg   slow     2796      4.624      5.007      5.708      1.084
    clk_core   ao     sram  fast        9      1.784      2.129      2.219      0.435
    clk_core   ao     sram  slow        9      3.675      4.678      4.948      1.273
    clk_core   en     reg   fast     4588      2.058      2.213      2.407      0.348
    clk_core   en     reg   slow     4588      4.430      4.808      5.194      0.765
    clk_core   en     sram  fast       10      1.789      2.120      2.246      0.457
    clk_core   en     sram  slow       10      3.813      4.597      4.855      1.042

The layout after the clock tree stage (``scripts/layout_png.py`` on a DEF
written from ``4_cts.odb``; SRAMs blue, the switched region framed, supply
taps yellow). The switched region is the crowded part, while the upper
block east of the tables is mostly empty:

.. image:: 07_clock_tree.png
   :width: 100%

The stage's own checks of the switched region, from its log::

    [INFO FLW-0042] VDD_EN feeds 34071 instances: 34071 of the 34071 in u_sw and 0 fill, decap or antenna cells
    [INFO FLW-0048] every switched output reaches always-on logic through a clamp
