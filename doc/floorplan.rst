Floorplan
=========

``incana_ec`` is an L-shaped block. Its bounding box is W wide and H high,
with W = 1.2 H, and a notch at the northeast corner, W/3 wide and H/2 high, is
left out for the motion estimator's reference cache. The lower half holds the three
lanes side by side, lane 0 on the west in the always-on domain and lanes 1 and
2 in the switched region on VDD_EN. The upper block, west of the notch, holds
the initialization tables, the initialization engine, the register file and
power control. The floorplan is built by ``flow/incana_ec/floorplan.tcl``, the
power grid by ``flow/incana_ec/pdn.tcl``, both from the floorplan stage.

.. image:: floorplan.png
   :width: 100%

Outline
-------

The L's area is H x 1.2 H less H/2 x 0.4 H, which is H squared, so H is the
square root of the area that gives 52% utilization. Until RTL freeze the
standard-cell area was the plan's estimate, 650,000 um2. At RTL freeze it is
the area that the floorplan script measures on the netlist with scan flops,
for the RTL of commit c5ec42a, and it is typed into the script as a variable,
so that the outline stays fixed when the netlist changes later. The macro area
is read from the netlist's 13 SRAMs. H is rounded to two rows (7.56 um), so
that H/2 falls on a row edge, and W to three sites (1.44 um), so that W/3 and
2W/3 fall on the site grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, measured on the netlist with scan flops
     - 865,863 um2
   * - SRAMs, 6 x 2P 256x32 (96,266 um2) and 7 x 1P 256x64 (93,181 um2)
     - 1,229,863 um2
   * - area at 52% utilization
     - 4,030,242 um2
   * - H, from its square root 2,007.55 um
     - 2,010.96 um (266 x 7.56 um)
   * - W = 1.2 H, 2,413.15 um
     - 2,413.44 um (1,676 x 1.44 um)
   * - W/3, H/2 (the notch)
     - 804.48 um, 1,005.48 um
   * - L area
     - 4,044,443 um2
   * - bounding box, W x H
     - 4,853,331 um2
   * - utilization of the netlist
     - 51.8%
   * - core margins
     - 15.36 um (32 sites) east and west, 15.12 um (4 rows) north and south

The core is inset from the die by 32 sites (15.36 um) east and west and by
four rows (15.12 um) north and south, along the notch's edges too. Rows are
made only inside the L-shaped core, so the notch has none. Every routing layer
from Metal1 to TopMetal2 carries an obstruction over it, and the power grid is
kept out of it. The polygon floorplan leaves a placement blockage over the
notch, which the global placer would also charge against the switched region's
capacity. It is opened to full density, since no row reaches the notch.

``scripts/utilization.py`` measures utilization as standard cells (fill and
decap excluded) plus macros over the L area, from the database of any stage.
At RTL freeze the estimate was replaced by the measured standard-cell area and
the outline derived again, which took it from 2,286.72 x 1,905.12 um to
2,413.44 x 2,010.96 um.

The RTL was frozen at commit e474ab2, after the outline. Its floorplan
database, scan flops included, measures 865,369 um2 of standard cells and
1,229,863 um2 of SRAMs, 2,095,232 um2 in all. At 52% over the L's area that
gives H = 2,007.3 um and W = 2,408.8 um, a bounding box of 4,835,147 um2,
slightly inside the outline in use. The outline therefore stays as derived
from commit c5ec42a. The frozen netlist fills 51.8% of it, which the target
check's ``utilization_freeze`` item accepts.

The figures of this chapter come from ``make place`` at the frozen outline,
with the flow of commit 41418cd and the RTL of commit c5ec42a; only the
tables' positions, lane 2's neighbour line and the last paragraph of the
placement section come from the runs of commits e807288 (tables in facing
pairs) and 4882aab (lane 2's line moved up by four rows). That netlist has 865,863 um2 of standard cells in 51,443
instances once the flops are scan flops. 6,347 of the instances are tie cells,
one a pin: 2,975 on the SRAMs' constant BIST and bit-mask pins, 3,370 on the
reset pins of scan flops that stand for flops without a reset, and two on data
pins. At this outline that is 51.8% utilization, and 52.3% after placement
with its repair buffers (883,596 um2 of standard cells). The switched region
is still the tight part. After placement its rows (829,384 um2 after
keep-outs) hold 528,009 um2 of ``u_sw`` cells, 64%, while the always-on rows
(1,563,947 um2) hold 355,588 um2, 23%.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Area
     - Extent (um)
     - Domain
     - Holds
   * - lane 0 column
     - x 15.36 to 804.48, y 15.12 to 1,005.48
     - always on
     - lane 0, the syntax skid buffers of lanes 1 and 2
   * - south strip
     - x 804.48 to 2,398.08, y 15.12 to 45.36
     - always on
     - clamps and output flops of ``bs1`` and ``bs2``
   * - switched region ``PD_EN``
     - x 804.48 to 2,398.08, y 45.36 to 1,005.48
     - VDD_EN
     - ``u_sw``, which is lanes 1 and 2 and their six SRAMs
   * - upper block
     - x 15.36 to 1,593.60, y 1,005.48 to 1,995.84
     - always on
     - init tables, ``u_init``, ``u_regs``, ``u_pwr``, lane 0's neighbour line

The always-on area is one connected piece, since the lane 0 column joins the
upper block above and the south strip to the east. The south strip is eight rows
high.

The region is kept as a list of boxes (``flow/incana_ec/floorplan.tcl``), and
the flow's region procedures, fences and power grid take any number of them.
With ``region_upper_box`` set in the block's setup, a second box goes on
above the L's inner corner, west of the notch, up to the first ground rail
clear of the lowest init table's pin keep-out (y 1,307.88 um), so that the
always-on rows left out above it still have rows of their level west of the
region. That box gives the region 1,073,965 um2 of rows, 49% used after
placement against 63% without it, but on each placement tried with it
(``runs/16_sixth_pass.rst``) lane 2's cells spread into the box, above lane 1's column, and
split lane 2's byte counter: setup after placement fell to -6.45 ns (2,920
of lane 2's cells in the box), -2.40 ns at a placement density of 0.70
(2,607) and -4.56 ns with the box ending 300 um short of lane 2's column
(1,742; its rows at 54%), against -0.03 ns without it. The box is therefore
left out.

The switched region is a dbRegion of type EXCLUSIVE with a group of the same
name. The group holds exactly the instances of ``u_sw``, found by name, so
its cells are placed inside the rectangle and no other cell is. Cells added by
the flow join the group when every cell they drive is switched, or when they
only carry a switched output to its clamp, and they then take the ``u_sw/``
prefix. Cells that drive always-on logic stay always on, which keeps every
switched-to-always-on path behind a clamp.

Both horizontal edges of the region lie on a row boundary that carries VSS,
since rows alternate and the rail shared with the always-on row beyond must be
the common ground. Rows that cross the west edge are cut there, with a gap of
four sites on the always-on side, so no cell and no Metal1 rail joins VDD to
VDD_EN. The four always-on rows directly above the region are left out over
its width, because neither grid reaches the rail they would share with it and
the always-on straps begin a via's length above the region. The rails of a
nearer row would hang on Metal1 alone.

Macros
------

The SRAMs are found by instance name, ``u_laneN`` with ``u_ctx``,
``u_ofifo`` or ``u_nbr``, and ``u_init`` with ``u_tabN``. An SRAM that
matches none of these, or a missing one, stops the stage. Every SRAM has its
signal pins on one long edge, on Metal2, with the data pins spread along the
whole edge and the address and control pins in the middle. Its supply pins run
upright on Metal4 across its full height.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``u_lane0.u_ofifo``
     - 58.56, 56.70
     - MX
     - north, the lane's back end
   * - ``u_lane0.u_ctx``
     - 58.56, 374.22
     - R0
     - south, the lane's back end
   * - ``u_sw/u_lane1.u_ofifo``, ``u_sw/u_lane1.u_ctx``
     - 812.64, 56.70 and 374.22
     - MX, R0
     - as lane 0
   * - ``u_sw/u_lane2.u_ofifo``, ``u_sw/u_lane2.u_ctx``
     - 1,694.88, 56.70 and 374.22
     - MX, R0
     - as lane 0
   * - ``u_sw/u_lane1.u_nbr``
     - 812.64, 623.70
     - R0
     - south, lane 1's front end
   * - ``u_sw/u_lane2.u_nbr``
     - 1,613.28, 869.40
     - R0
     - south, lane 2's front end
   * - ``u_lane0.u_nbr``
     - 15.36, 1,035.72
     - R0
     - south, lane 0's front end
   * - ``u_init.u_tab0`` and ``u_tab2``
     - x 15.36, y 1,168.02 and 1,580.04
     - MX
     - north, into the pair's channel
   * - ``u_init.u_tab1`` and ``u_tab3``
     - x 15.36, y 1,447.74 and 1,859.76
     - R0
     - south, into the pair's channel

In each lane the output FIFO is nearest the south pins with its pins up, and
the context store sits above it with its pins down, so the select stage, the
coder and the packer share one band of 48 rows (181 um) between the two pin
rows, with the coder at the middle of the context store's pin edge. The front
end (syntax queue, binarizer, context selector) lies above the context store,
under its neighbour line. The two-port SRAMs are 702.83 um wide. Lane 0's pair
is centred in its 789 um column, lane 1's sits 8 um inside the region's west
edge and lane 2's against the core's east edge. That leaves a channel of 179 um
between lanes 1 and 2, which keeps a row at every height of the lower half.

The neighbour lines are 784.48 um wide, 4.64 um less than lane 0's column.
Lanes 1 and 2 stack theirs at two heights of the region, each over its own
column, 127 um apart in height and 16 um apart across, so that they do not
overlap. Lane 2's stands against the core's edge under the notch: with four
rows above it, cells placed in that strip could be reached only around one of
the two lines, and global routing overflowed there by 600 to 960 tracks. With
both changes below, global routing of the placed design at the frozen outline
has no overflow (commit 4882aab, routing stage's capacities). Lane 0's stands
in the upper block's southwest corner, eight rows
above the region's top edge, so that the always-on rows beside that edge keep
their height levels. The four init tables stack above it along the west edge
up to the northwest corner in two pairs. In each pair the lower table has its
pins up and the upper one its pins down, so that both open into one channel of
161 um, and the pairs stand back to back, four rows apart. No table's nets
cross another table, which no vertical signal layer could do, since an SRAM
blocks Metal1 to Metal4 and Metal5 runs across. The channels open east. In
the placement the init engine's cells gather in the lower pair's channel. The
register file and power control sit under the north pins, east of the table
stack.

An earlier floorplan stacked all four tables with their pins down. Global
routing of the placed design then overflowed by about 3,900 tracks on gcell
edges of no capacity over the tables, where the nets of the upper tables
crossed the lower ones; with the pairs that overflow is gone (the flow's
adjustments lowered to 0.8, 0.4, 0.3, 0.1 and 0.1 in both trials, 20 rounds).

Keep-outs and channels
----------------------

Rows stop 15 um short of an SRAM's pin edge, two rows (7.56 um) short of its
opposite edge and 2 um short of its sides. The pin-edge band leaves room for
the Metal2 escapes of about 340 connected pins per SRAM, most of them tie-offs
of the BIST and bit-mask pins. The back edge needs only enough room to keep
the rails off the macro. Row pieces narrower than 90 um, a strap pitch and a
strap, are dropped, since such a sliver could miss a supply strap. The 51 um
channel between lanes 0 and 1 therefore holds no cells and serves for routing,
while the 179 um channel between lanes 1 and 2 keeps its rows.

The detailed placer numbers rows by height level and misjudges region
placement above a level that has no row at all, so the stage stops if any row
level of the core is empty. The macro positions above are chosen so that
none is.

Pins
----

Signal pins are spread evenly over their span, on the layer's tracks, on
Metal3 on the west edge and on Metal2 on the north and south edges. No pin lies on the
notch's edges or on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
   * - west
     - ``syn0_*``, ``syn1_*``, ``syn2_*`` (150), lane 0 at the top
     - y 531.3 to 985.3, beside the lane front ends
   * - south
     - ``bs0_*``, ``bs1_*``, ``bs2_*`` (37 each); ``clk``
     - 150 um centred under each lane's column; ``clk`` at x 1,091.52, 40 um
       west of lane 1's span
   * - north
     - test, ``hclk``, resets, AHB and power control (136)
     - x 840.0 to 1,569.1, east of the table stack and west of the notch

Syntax words of lanes 1 and 2 cross lane 0's column above its context store,
where Metal3 and Metal5 run freely.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (one net)
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um
     - rails along the rows
   * - Metal5
     - horizontal
     - 1.6 um
     - 52.92 um (14 rows), VSS and supply 7 rows apart
     - along the middle of a row, across the SRAMs' Metal4 supply pins
   * - TopMetal1
     - vertical
     - 10 um
     - 79.80 um (35 tracks), VSS and supply 38.76 um apart
     - straps
   * - TopMetal2
     - horizontal
     - 10 um
     - 80.00 um (20 tracks), VSS and supply 40 um apart
     - straps, taps

The always-on grid carries VDD and VSS, the region's grid VDD_EN and VSS, with
the same pattern and phase, so that their straps line up across the region's
edges. TopMetal1 ground straps sit 20 um inside the region's west edge, and
TopMetal2 ground straps are flush with the core's south edge, which puts a
VSS strap along the bottom of the south strip. A VDD strap above it in the
strip feeds the strip's clamps and output flops from the lane 0 column.

Rails reach TopMetal1 through stacked vias at most four cuts wide, since each
stack closes Metal2 to Metal5 tracks under the strap. Metal5 runs along the
middle of a row, clear of these stacks, and is connected to TopMetal1 and to
the SRAMs' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The Metal5 stripes
belong to the two core grids, because pdngen keeps every other grid's stripes
out of a region and six SRAMs sit in the region. A macro grid on each SRAM
adds only the vias from Metal5 down to its pins. At 1.6 um the stripes stay
clear of the SRAM pins' ends, which lie 1 um above a row edge.

pdngen builds the region's grid apart from the always-on grid. The ground
straps are then joined in metal. Each pair of collinear VSS straps on
TopMetal1 or TopMetal2 that face each other across a gap free of other shapes
is bridged, 42 joints in all, at the region's west, south and north edges.

Supply pins exist only at the taps, all on TopMetal2. An edge tap is 16 um
wide and runs from the die edge to the nearest strap of its own net. A strap
of the other net on the way gets a gap 5 um wider on each side. Every tap
stands between two TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Position (um)
   * - VDD
     - 3 north, 3 south under the lane 0 column
     - north edge at x 245.4, 764.1 and 1,322.7, south edge at x 125.7, 405.0 and 684.3
   * - VSS
     - 3 north, 3 south under the lane columns
     - north edge at x 285.3, 843.9 and 1,362.6, south edge at x 444.9, 1,242.9 and 2,040.9
   * - VDD_EN
     - 4 over the region, one in each quarter
     - (1,203.0, 302.0), (1,203.0, 782.0), (2,001.0, 302.0), (2,001.0, 782.0)

The floorplan stage writes these points to ``build/incana_ec/power_sources.toml``
as a ``[power]`` table of ``sources``, in the form the sign-off configuration
takes. The VDD_EN and VSS supply pins of every switched cell and SRAM are
connected by the script, instance by instance, and the stage stops unless the
count on VDD_EN equals the number of ``u_sw`` instances.

IR drop budget
--------------

The specification's limit is 1.6% of the supply per net at the workload's
power, 19.2 mV at 1.2 V, with the taps as the only sources.

The workload keeps all three lanes coding one bin a cycle at 137 MHz. Each
context store then reads and writes a word every cycle, 26.0 pJ and 33.4 pJ
at the typical corner, 8.1 mW a lane. The FIFOs, neighbour lines and tables
are accessed a few hundred times less often. The lanes' and shared logic's
flops, their clock tree and the switching logic add 40 to 90 mW. The grid is
sized for 120 mW in all, the top of that range, with 60 mW on VDD, 60 mW on
VDD_EN and 120 mW on VSS.

The drop is dominated by the spreading of each tap's current into the mesh.
With each net's TopMetal1 and TopMetal2 straps covering 12.5% of the area, the
mesh has 0.17 ohm per square vertically and 0.12 ohm per square horizontally,
and a tap's 16 um of TopMetal2 carries its current into it. A rail segment and
its stacked via add well under 1 mV.

The placed design at the plan's outline (2,286.72 x 1,905.12 um), with an
earlier netlist, was analysed with OpenROAD's ``analyze_power_grid`` at the
typical corner, with the taps as the only sources (the block pins) and every
net and SRAM enable toggling at 15% of the clock. That gives 119 mW in all,
55 mW on VDD and 64 mW on VDD_EN. The figures below are the worst cell supply
pins. The drop scales with current, so the last column scales them to the
sizing power.

.. list-table::
   :header-rows: 1

   * - Net
     - Analysed at
     - Worst drop
     - At the sizing power
     - Limit
   * - VDD
     - 55 mW
     - 5.3 mV (0.44%)
     - 5.8 mV at 60 mW
     - 19.2 mV
   * - VDD_EN
     - 64 mW
     - 5.6 mV (0.47%)
     - 5.3 mV at 60 mW
     - 19.2 mV
   * - VSS
     - 119 mW
     - 7.8 mV (0.65%)
     - 7.9 mV at 120 mW
     - 19.2 mV

Sign-off's own static analysis of the routed block at the frozen outline
(second full pass, ``runs/09_second_full_pass.rst``), with the peak workload's
activity on the routed netlist, 55.3 mW in all, and the 6 + 6 + 4 taps as the
only sources, gives 3.2 mV (0.27%) on VDD, 1.9 mV (0.16%) on VDD_EN and
3.6 mV (0.30%) on VSS; the check passes. The estimate above is the one the
grid was sized by.

One cell and its neighbours are left out of the table: the switched region's
clock gate ``u_pwr.u_sw_gate``, which before the clock tree is built drives
all 4,434 flops of ``u_sw`` alone and so draws the whole clock net's current
through 26 um of Metal1 rail (71 mV on VDD, 21 mV on VSS). With the tree in
place that current is spread over the tree's buffers. These figures predate
the frozen outline, at which the region is larger and the taps have moved (see
above). The drop is judged again by sign-off on the routed design, at the
workload's power.

Placement
---------

Global placement is timing-driven, with the region's fence, at a target
density of 0.60. It weighs the nets once, at 30% overflow, since each weighing
runs a trial repair that takes about ten minutes at this size, and it keeps
none of its trial buffers, because cells it adds would join no group. Scan
chains are stitched on the global placement. Electrical repair follows, then
a repair of every failing setup endpoint on the legal placement's parasitic
estimate, and a second such repair once the first repair's cells are
legalized, since legalization moves them and breaks some of the paths it
mended. New cells join the region as described above, and the legalizer may
move an always-on cell up to 1,000 um across and 500 um up or down, since the
global placer can leave it deep inside the fence.

The stage reports utilization from ``scripts/utilization.py``, the worst setup
slack of each clock at the slow corner on the placement's parasitic estimate,
and a picture of the layout, ``reports/3_place.png``, drawn by
``scripts/layout_png.py`` from the placed DEF. It saves a database after
global placement, after stitching and at its end. At the frozen outline, with
the tables in one stack (commit 41418cd), the worst setup slack after
placement was -0.012 ns on ``clk_core`` and 1.022 ns on ``clk_ahb`` at the
slow corner; with the tables in facing pairs (commit e807288) it is -0.011 ns
and 0.772 ns, and with lane 2's neighbour line also moved (commit 4882aab)
+0.008 ns and 0.348 ns; the picture above is that last run's.
