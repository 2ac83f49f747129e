Clock tree rework
=================

Five runs of the clock tree stage on the placement of the first full pass
(RTL e474ab2, placement database of that pass), each in a scratch build with
eight threads, each changing what the run before it showed. The figures are
the stage's own reports (``4_cts_clock_tree.rpt``, ``FLW-0004``) at the slow
corner with parasitics estimated from placement; the paths were read with
``report_checks`` on each run's database. The first full pass (flow 3ec81db)
is the baseline.

What the baseline showed
------------------------

* ``pwr_iso_en`` to ``u_pwr.u_iso_sync.stage1``: -0.489 ns. The input budget
  is 5.0 ns after the AHB clock's mean arrival, inside the 7.30 ns bound into
  the ``clk_core`` synchroniser; the reference register sat at 2.242 ns, so
  the path had 0.06 ns before the flop's 0.335 ns setup.
* The clock ports' modelled driver (``sg13g2_buf_2``, the specification's)
  drove the wire to the tree's root in the middle of the die: 0.19 pF on
  ``clk`` (1,040 um), 0.092 pF on ``hclk``; 0.49 ns on ``hclk`` before the
  first tree buffer.
* 22 register clock pins over 150 ps at the typical corner, the worst a lockup
  latch (533 ps) and AHB registers moved by the legalizer.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_ahb mean / skew (ns)
     - clk_core mean AO / EN (ns)
     - WNS (ns)
     - Hold (ns)
     - Hold buffers
     - What the run showed
   * - baseline
     - first full pass
     - 1.910 / 0.286
     - 5.007 / 4.808
     - -0.483
     - +0.018
     - 484
     - see above
   * - C2
     - port buffers, 200 um between trunk buffers, a buffer halfway to far
       sinks
     - 2.548 / 0.532
     - 4.981 / 4.842
     - -0.810
     - +0.034
     - 1,749
     - an 11-buffer delay chain on ``hclk``; ``u_regs.g8`` (``slgcp_1``)
       drives 0.076 pF to its subtree's root (0.47 ns). Dropped the 200 um
       spacing
   * - C3
     - clock gates moved to the centre of their registers, 100 um spacing
     - 2.434 / 0.441
     - 5.365 / 5.019
     - -0.675
     - +0.028
     - 1,522
     - the gates, now at their registers' centre, still drive long wires to
       the roots of their subtrees (``u_regs.g9``: 0.096 pF, 0.61 ns slew);
       ``pwr_iso_en`` -1.169 ns
   * - C4
     - a ``buf_8`` beside each gate takes its loads; far sinks grouped
       within 60 um, a buffer at each group's centre
     - 2.018 / 0.595
     - 4.762 / 4.517
     - -0.686
     - +0.040
     - 1,492
     - the gates' slews are gone (``g9``: 0.078 ns), but sign-off's
       reference for the AHB ports (``at_mean_arrival``) falls on the lockup
       latch ``scan_lockup_0_1``, whose early and late arrivals lie far
       apart: its late arrival is 2.725 ns against a mean of 1.927 ns, and
       ``pwr_iso_en`` reads -0.973 ns. The latch stands beside the next
       segment's flop, 0.21 pF of clock wire from its own clock's tree
   * - C5
     - lockup latches and their ties moved to the flop that drives them
     - 1.741 / 0.177
     - 4.741 / 4.517
     - -0.736
     - +0.035
     - 1,500
     - ``pwr_iso_en`` +0.018 ns. The region's gate is locked 449 um from
       the centre of its registers, and its buffer, made before that move,
       stayed at the centre: the gate drives 0.084 pF (0.58 ns), and the
       switched registers launch late
   * - C6
     - gate buffers made after the region's gate is placed
     - 1.741 / 0.177
     - 4.257 / 4.084
     - -0.769
     - +0.033
     - 1,370
     - commit 281b7ac. Worst paths: lane 2's idle to
       ``u_regs.u_core.lane_idle_q[2]`` and ``u_pwr.idle_both`` (-0.769,
       -0.738 ns), a ``nor3_2`` driving 0.16 pF across the clamp; lane 0's
       gate ``g45`` enable (-0.406 ns) with a hold buffer of 0.72 ns on a
       flop output that feeds both logic and a scan input

C6 is the clock tree that the second full pass routes. The worst clock sink
slews of C6 were not read at the typical corner here; sign-off's ``clocks``
check judges them on the routed database.
