Routability at the frozen outline
=================================

The first clock tree and routing trials ran on the old outline (2,286.72 x
1,905.12 um, placement of commit ed5f930's RTL). The clock tree stage ended at
-1.555 ns on ``clk_core`` (TNS -45.97 ns, hold +0.029 ns, 12 minutes at four
threads); global routing then overflowed by 53,037 tracks (Metal4 20,240,
Metal5 11,715, Metal3 8,901, Metal2 8,404, Metal1 3,777), with the switched
region's rows 77% full after placement and 83% after the tree. About 60% of
the overflow lay on gcell edges of no capacity, where routes crossed SRAMs:
they block Metal1 to Metal4, and only Metal5, which runs across, passes over
them.

The outline was then derived from the measured netlist (865,863 um2 with scan
flops, 2,413.44 x 2,010.96 um), and three placements on it were judged by a
global route of the placed design with the routing stage's capacities
(derates 0.8, 0.4, 0.3, 0.1 and 0.1 on Metal1 to Metal5, 20 rounds):

.. list-table::
   :header-rows: 1

   * - Commit
     - Floorplan
     - Placed WNS clk_core / clk_ahb (ns)
     - Global-route overflow (tracks)
   * - 41418cd
     - tables in one stack, pins down
     - -0.012 / +1.022
     - 4,899, of which 4,848 on edges of no capacity: the nets of the upper
       tables crossing the lower ones (about 3,900), and lane 2's
       neighbour line
   * - e807288
     - tables in facing pairs
     - -0.011 / +0.772
     - 958 (601 after 60 rounds), all on edges of no capacity over lane 2's
       neighbour line, from cells in the strip of rows above it
   * - 4882aab
     - lane 2's neighbour line against the core's edge
     - +0.008 / +0.348
     - 0 (18.5% of the capacity used, 4.48 m of wire, 69 s)

The placement of 41418cd first ended at -0.394 ns: legalization after the
timing repair had moved the buffers of the isolation enable's fanout tree.
A second repair on the legal placement took it to -0.012 ns.

The clock tree stage on the placement of 4882aab (commit f74e525, RTL of
c5ec42a) ended at -0.161 ns on ``clk_core`` (TNS -0.591 ns), +0.158 ns on
``clk_ahb`` and +0.004 ns of hold, at the slow corner before routing. Its own
report gives an insertion delay of 5.05 ns (always-on registers) and 4.87 ns
(switched registers) at the slow corner, with 0.72 and 0.71 ns of skew; about
1.8 ns of the insertion is delay buffers that balance the gated branches
against the ungated ones.
