Integration notes
=================

These notes are for the team that places ``incana_ec`` in the SoC. They give
what the block expects at its edge and from its driver. Each item names the
chapter, constraint or run that it comes from. Where the repository does not
give a fact, these notes say so.

Which layout these notes describe
---------------------------------

The repository holds two layouts of the same RTL (commit e474ab2, frozen).

* The fourth ECO round's build (:doc:`../runs/15_fourth_eco`) is the last one
  taken through the final stage and a whole ``signoff run``. It ended
  ``SIGNOFF FAIL`` with three checks open (see `Known weaknesses`_). Its
  floorplan put ``clk`` on the north edge, between ``test_mode`` and
  ``rst_n``. That floorplan was kept as the flow variant ``eco4``
  until the signed-off build; it is removed from the flow, and git keeps it.
* The current flow, run as the sixth pass (:doc:`../runs/16_sixth_pass`), moves
  ``clk`` to the south edge and builds the clock tree again; its closing stage
  (:doc:`../runs/17_closing_stage`) brought the fourth build of that stage
  (flow commit 8dc6fc5, release 1.0) to ``SIGNOFF PASS``. Since a clean
  checkout did not rebuild release 1.0, the flow now mirrors cells in a
  fixed order, and the closing stage's third build on that repeatable chain
  (flow commit 99a56f5, row 33, :doc:`../runs/18_repeatable_chain`,
  :doc:`release_notes`) was signed off as release 1.1. The flow has since
  gained the layout rules stage (:doc:`flow`, "Layout rules stage"), and
  ``make views`` makes the hand-off views from the final database that the
  present flow builds. The sign-off state of each release's layout is given
  in the project README, "Release". Floorplan, pins, taps and port budgets
  are the same in both releases.

The outline, the supply taps, the port budgets, the registers and the power
sequence are the same for both. The pin positions below are those of the
current flow. Sign-off figures are from the fourth ECO round unless a row
names another run; release 1.1's figures (row 47, :doc:`../runs/24_mend_session`)
are given beside them where recorded.

Outline and notch
-----------------

The die is an L: a W x H box with a W/3 x H/2 notch cut from its northeast
corner for the motion estimator's reference cache (:doc:`floorplan`,
"Outline"). The origin is the die's southwest corner, and all figures are in
um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box, W x H
     - 2,413.44 x 2,010.96 (4,853,331 um2; the specification's outline goal
       is at most 4,853,400 um2)
   * - die polygon, anticlockwise
     - (0, 0), (2,413.44, 0), (2,413.44, 1,005.48), (1,608.96, 1,005.48),
       (1,608.96, 2,010.96), (0, 2,010.96)
   * - notch, W/3 x H/2 (804.48 x 1,005.48)
     - corners (1,608.96, 1,005.48), the L's inner corner, (2,413.44,
       1,005.48), (2,413.44, 2,010.96) and (1,608.96, 2,010.96)
   * - L area (die area)
     - 4,044,443 um2
   * - core polygon, inset 15.36 across and 15.12 up and down
     - (15.36, 15.12), (2,398.08, 15.12), (2,398.08, 990.36),
       (1,593.60, 990.36), (1,593.60, 1,995.84), (15.36, 1,995.84)

Sign-off's ``die_area_um2`` figure for the fourth ECO round is the bounding
box, 4,853,331 um2 (:doc:`../runs/15_fourth_eco`). The switched region
``PD_EN`` covers x 804.48 to 2,398.08 and y 45.36 to 1,005.48, lane 0 stands in
the west column, and the upper block west of the notch holds the tables, the
register file and power control (:doc:`floorplan`, "Regions").

Pins
----

Signal pins lie on three edges only: Metal3 on the west edge, Metal2 on the
north and south edges. None lies on the east edge or on the notch's edges. The
floorplan script spreads each group evenly over its span in the order of the
table below and puts each pin on the layer's track (0.42 um on Metal3, 0.48 um
on Metal2). The spans are those of :doc:`floorplan`, "Pins". The coordinates
of the single ports and the group ends are worked out from that rule and are
pin centres. The abstract in the hand-off views holds the pins as placed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports (count)
     - Edge, layer
     - Position (um)
   * - syntax input
     - ``synN_data[0..47]``, ``synN_ready``, ``synN_valid``, lane 0 first
       (150)
     - west, Metal3
     - y 985.32 (``syn0_data[0]``) down to 531.30; lane 0 985.32 to 836.22,
       lane 1 832.86 to 683.76, lane 2 680.40 to 531.30
   * - stream output
     - ``bsN_data[0..31]``, ``bsN_valid``, ``bsN_last``, ``bsN_bcnt[1:0]``,
       ``bsN_ready`` (37 a lane)
     - south, Metal2
     - 150 um under each lane's column: lane 0 x 335.04 to 484.80, lane 1
       1,131.84 to 1,281.60, lane 2 1,928.64 to 2,078.40
   * - core clock
     - ``clk`` (1)
     - south, Metal2
     - x 1,091.52 (pin 0.20 um wide, x 1,091.42 to 1,091.62), 40 um west of
       lane 1's span
   * - scan and test
     - ``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_en``, ``test_mode`` (18)
     - north, Metal2
     - x 840.00 to 931.68
   * - resets, AHB clock
     - ``rst_n``, ``hclk``, ``hresetn`` (3)
     - north, Metal2
     - x 936.96, 942.24 and 948.00
   * - AHB-Lite slave
     - ``hsel``, ``hready``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``haddr``, ``hwdata`` in; ``hrdata``, ``hreadyout``,
       ``hresp`` out (113)
     - north, Metal2
     - x 953.28 to 1,558.08; ``haddr`` 1,034.40 to 1,201.92, ``hwdata``
       1,207.20 to 1,374.72, ``hrdata`` 1,380.00 to 1,547.52
   * - power control
     - ``pwr_iso_en``, ``pwr_en_idle`` (2)
     - north, Metal2
     - x 1,563.36 and 1,569.12, nearest the notch

The north span, x 840.0 to 1,569.1, lies east of the table stack and 40 um
short of the notch. The target check's pin rule puts the syntax ports on the
west edge, the stream ports and ``clk`` on the south edge, and every other
signal port on the north edge west of the notch. The rule as written in
:doc:`flow`, "Target check", does not yet name ``clk``.

Clocks and resets
-----------------

* ``clk`` carries ``clk_core``, 7.30 ns (137 MHz), with 0.219 ns of setup
  and 0.05 ns of hold uncertainty in the constraints. It clocks the lanes, the
  initialization engine, power control and the core side of the crossings.
* ``hclk`` carries ``clk_ahb``, 10.0 ns (100 MHz), with 0.30 ns and 0.05 ns.
* In shift, one tester source drives both ports as ``clk_scan``, 40.0 ns, with
  1.20 ns of setup uncertainty.

``clk_core`` and ``clk_ahb`` are asynchronous, and the block needs no phase
relation between them. Every crossing ends in a synchronizer or in a word
held by a four-phase handshake, and the func mode's constraints bound each
crossing by one core period (7.30 ns) both ways (:doc:`flow`, "Exceptions").

Port budgets are counted from the mean clock arrival at the block's registers
(:doc:`flow`, "Ports"). The parent therefore has to use the block's insertion
delay. The hand-off timing models are written with the clocks propagated
through the tree. The figures recorded so far:

.. list-table::
   :header-rows: 1

   * - Build
     - clk_core mean, slow / typical / fast (ns)
     - clk_ahb mean, slow / typical / fast (ns)
   * - fourth ECO round, sign-off on the extraction, func mode
       (:doc:`../runs/15_fourth_eco`)
     - 4.013 / 2.495 / 1.662
     - 1.647 / 1.029 / 0.693
   * - sixth pass, clock tree stage, placement estimates
       (:doc:`../runs/16_sixth_pass`)
     - 2.36 at the slow corner (always-on 2.580, switched 2.223); fast
       1.392 always-on, 1.098 switched
     - 1.497 slow, 0.720 fast

Release 1.1's build (flow commit 99a56f5, whole sign-off run, func mode):
clk_core mean 2.203 / 1.396 / 0.942 ns and clk_ahb mean 1.352 / 0.855 /
0.579 ns at the slow, typical and fast corners; clk_core's port registers lie
within 0.491 ns of their mean at the slow corner (0.5 ns allowed). Release
1.0's build (8dc6fc5) gave 2.161 / 1.373 / 0.927 ns, 1.353 / 0.854 / 0.578 ns
and 0.456 ns.

Resets, both active low:

* ``rst_n`` resets the core domain. It may be asserted at any time and is
  released through the two-stage synchronizer on ``clk_core``, so the parent
  needs no synchronous release. It must stay low for at least one
  ``clk_core`` period. The func mode's constraints
  bound its path by 7.30 ns and drop its hold check.
* ``hresetn`` resets the AHB domain. It is asserted asynchronously, and the
  fabric must release it synchronously to ``hclk``. It drives the AHB
  interface flops directly and is timed as an AHB input (5.0 ns), with its
  recovery and removal.
* The synchronizers between the two domains have no reset and take each
  domain's reset values from its flip-flops, so both clocks must run while
  the resets are asserted at power-on. ``STATUS`` shows the core's reset
  state once ``hclk`` has run three cycles with ``rst_n`` low, and
  ``STATUS.CORE_READY`` falls within three ``hclk`` cycles of a later
  assertion of ``rst_n``.
* Either domain can be reset alone, and neither reset clears the tables.
  After ``rst_n`` the switched region stays isolated until ``pwr_iso_en`` is
  seen low (:doc:`interface`, "Resets"). In test mode the reset synchronizers
  are bypassed.

Supplies and grid
-----------------

The block has three supply ports in its power intent: ``VDD`` (always on),
``VDD_EN`` (switched off chip by the board's load switch) and ``VSS``. Both
rails run at the same voltage. The block has no switch cells and no level
shifters (:doc:`power`). Supply pins exist only at the taps, all on
TopMetal2, 16 um wide. An edge tap runs from the die edge to the nearest strap
of its net. The feed points below are those of the sign-off configuration's
power sources, which the grid script writes. An edge tap's feed point sits
1 um inside the die edge (y 2,009.96 on the north edge, y 1.00 on the south
edge).

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Feed points (x, y in um)
   * - ``VDD``
     - 3 north, 3 south under the lane 0 column
     - north x 245.42, 764.12, 1,322.72; south x 125.72, 405.02, 684.32
   * - ``VSS``
     - 3 north, 3 south under the three lane columns
     - north x 285.32, 843.92, 1,362.62; south x 444.92, 1,242.92, 2,040.92
   * - ``VDD_EN``
     - 4 pins over the switched region, one in each quarter, on its own
       TopMetal2 straps
     - (1,203.02, 302.00), (1,203.02, 782.00), (2,001.02, 302.00),
       (2,001.02, 782.00)

The grid has Metal1 rails (0.44 um), horizontal Metal5 stripes (1.6 um,
52.92 um pitch a net) across the SRAMs' Metal4 supply pins, vertical
TopMetal1 straps (10 um, 79.80 um pitch) and horizontal TopMetal2 straps
(10 um, 80.00 um pitch) that also carry every tap (:doc:`floorplan`, "Power
grid"). The always-on grid carries ``VDD`` and ``VSS`` and the region's grid
carries ``VDD_EN`` and ``VSS``, in the same phase, with the ground straps
joined across the region's edges.

The specification's IR limit is 1.6% of the supply per net, with the taps as
the only sources. The fourth ECO round's sign-off gives 0.26% on ``VDD``, 0.16%
on ``VDD_EN`` and 0.30% on ``VSS`` at 55.3 mW over the whole workload run
(:doc:`../runs/15_fourth_eco`). Counted over the coding window only,
:doc:`design_review` (DR-24) records 65.6 mW and 0.28%, 0.18% and 0.33% on
the same build.

The ``VDD_EN`` pins lie inside the block's area on TopMetal2, which is the
top of the flow's supply layers. The repository does not say how the
parent's ``VDD_EN`` feed reaches them. The IR figures above treat the feed
points as ideal sources.

Keep-outs
---------

* **Notch.** The notch lies outside the die polygon and the core. It has no
  rows and no power grid, and the floorplan puts an obstruction over it on
  every routing layer from Metal1 to TopMetal2. The target check fails on any
  cell, row, supply wire or pin in it (:doc:`flow`, "Target check"). The
  repository gives no spacing rule along its edges; the core stays 15.36 um
  west of its west edge and 15.12 um below its south edge.
* **Over the block.** Signals use Metal1 to Metal5, and the grid uses
  Metal1, Metal5, TopMetal1 and TopMetal2, so every routing layer of the
  flow carries the block's shapes. No layer or channel is reserved for the
  parent's routes across the block. The abstract is written with
  ``write_abstract_lef -bloat_occupied_layers``, which blocks each occupied
  layer whole.
* **The abstract over the notch.** The abstract is written from the database
  that holds the notch's obstructions. No views of the current flow are
  recorded, so these notes cannot say what the released LEF shows over the
  notch. The parent has to check it before it places the reference cache
  there.

Port budgets
------------

Each budget is the part of the path outside the block: for an input, from the
reference clock to the pin; for an output, from the pin to the next register.
Every input is driven by ``sg13g2_buf_2`` and every output loads 10 fF. These
figures are the func and iso modes' interface constraints. The
specification's port limits give the same values for the syntax, stream, AHB
and power-control ports.

.. list-table::
   :header-rows: 1

   * - Interface and ports
     - Clock
     - Max / min delay (ns)
   * - syntax: ``synN_data``, ``synN_valid`` in, ``synN_ready`` out
     - ``clk_core``
     - 2.9 / 0.0 in and out
   * - streams: ``bsN_data``, ``bsN_valid``, ``bsN_last``, ``bsN_bcnt``
       out, ``bsN_ready`` in
     - ``clk_core``
     - 3.3 / 0.0 in and out
   * - AHB-Lite: ``hresetn`` and the slave inputs in, ``hrdata``,
       ``hreadyout``, ``hresp`` out
     - ``clk_ahb``
     - 5.0 / 0.0 in and out
   * - power control: ``pwr_iso_en`` in, ``pwr_en_idle`` out
     - ``clk_ahb``
     - 5.0 / 0.0 in and out; ``pwr_iso_en`` also at most 7.30 to the
       ``clk_core`` synchronizer, without hold
   * - test (func, iso): ``scan_en``, ``test_mode``, ``scan_in`` in,
       ``scan_out`` out
     - ``clk_core``
     - 2.0 / 0.0 in and out
   * - core reset ``rst_n``
     - \-
     - at most 7.30, without hold
   * - shift mode: every port but the clocks
     - ``clk_scan``
     - 10.0 / 0.0 in and out

The func and iso modes set ``scan_en`` and ``test_mode`` to 0. The shift mode
sets both to 1. The iso mode also holds the isolation synchronizer at
isolated (:doc:`flow`, "Constraints").

Power sequence
--------------

Lanes 1 and 2 and their skid buffers are on ``VDD_EN``. Lane 0, the
initialization engine with its tables, the register file and power control are
on ``VDD``. The chip's power controller has to keep the order below
(:doc:`interface`, "Power sequence"; :doc:`power`, "Sequence").

.. list-table::
   :header-rows: 1

   * - Step
     - Controller
     - Block
   * - power-on
     - may keep ``VDD_EN`` off; ``pwr_iso_en`` high
     - the isolation synchronizer resets to isolated, so the clamps hold
       from the assertion of ``rst_n`` until ``pwr_iso_en`` is seen low
       after its release
   * - 1 (down)
     - waits for ``pwr_en_idle`` high with no syntax word offered to lanes 1
       and 2
     - ``pwr_en_idle`` lags the lanes by up to one ``clk_core`` cycle plus
       three ``clk_ahb`` cycles
   * - 2
     - raises ``pwr_iso_en``
     - within three ``clk_core`` cycles the clamps hold and the region's clock
       stops; one cycle later lanes 1 and 2 go into reset
   * - 3
     - waits at least 8 ``clk_core`` cycles after raising ``pwr_iso_en``,
       then switches ``VDD_EN`` off
     - region in reset with its clock stopped when the rail falls
   * - 4 (up)
     - switches ``VDD_EN`` on and waits until the rail is stable, with
       ``pwr_iso_en`` still high
     - clamps still hold
   * - 5
     - drops ``pwr_iso_en``
     - within three ``clk_core`` cycles the clamps open and the region's clock
       runs; two cycles later the enabled lanes leave reset, and their ready
       rises one cycle after that

While the region is isolated, ``syn1_ready``, ``syn2_ready`` and all
``bs1_*`` and ``bs2_*`` outputs are 0, ``pwr_en_idle`` is high and ``STATUS``
shows lanes 1 and 2 idle and isolated. ``pwr_iso_en`` goes straight into a
``clk_core`` synchronizer, so it may change at any time. The specification
gives no figure for the rail's ramp or for "stable".

The power-cycle run (``make power-cycle``) on the fourth ECO round's final
netlist (e6deec5, :doc:`../runs/15_fourth_eco`) passed (:doc:`verification`,
"Results"). The bench changes each controller input 1 ns after a ``clk``
edge. It takes the rail down 8 ``clk_core`` cycles after the clamps have
closed, treats the rail as stable 10 ``clk_core`` cycles after switching it
on, and drops ``pwr_iso_en`` at the next edge. These are the bench's choices,
not limits. The run does not model the rail's ramp, and it codes one slice a
lane of ``short_slices`` (:doc:`verification`, "Limits"). A power cycle of
``VDD_EN`` clears the counters and slice-count queues of lanes 1 and 2, and
their registers read as zero from step 2 on. A driver that needs those counts
reads them before step 2.

Registers
---------

The slave decodes ``haddr[15:0]``. It takes only 32-bit word-aligned
transfers; any other size or alignment gets an ERROR response. Core registers
and ``TABLE`` also get ERROR while ``STATUS.CORE_READY`` is 0. Undecoded
addresses read as zero (:doc:`interface`, "Registers").

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x1EC0_0100
     - block identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0107
     - 2:0 lane enables; 8 ``EPB``, emulation prevention
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_001E
     - 0 ``CORE_READY``; 3:1 lane idle; 4 isolation active
   * - 0x0010, 0x0014, 0x0018, 0x001C, + 0x10 N
     - ``BINSn``, ``BYTESn``, ``SLICESn``, ``SLICE_BYTESn``
     - RO; a read of ``SLICE_BYTESn`` pops
     - 0
     - bins coded; stream bytes without padding; 15:0 slices completed and
       31 queue overflow (sticky); 31 valid and 23:0 bytes of the oldest
       completed slice
   * - 0x2000 to 0x3FFC
     - ``TABLE``
     - RW
     - none
     - table ``t``, word ``w``, half ``h`` at ``0x2000 + 0x800 t + 8 w + 4 h``

Driver rules:

* Load the four tables once after ``VDD`` comes up, each word as half 0 and
  then half 1. The tables are on ``VDD``. They keep their contents through
  both resets and a ``VDD_EN`` cycle, but not through a loss of ``VDD``.
* Wait for ``STATUS.CORE_READY`` after ``rst_n`` before any core access.
* A ``CTRL`` write reaches the lanes within 8 ``clk_ahb`` plus 11 ``clk_core``
  cycles. Change ``EPB`` only while every lane is idle. A cleared enable bit
  holds its lane in reset and cuts off a slice in progress.
* Core register reads insert wait states. A ``TABLE`` access also waits
  while the initialization engine reads that table, 256 cycles for each lane
  that starts a slice on it.
* The slice byte-count queue holds 8 entries. A slice that ends while 8 are
  queued loses its count and sets ``SLICESn[31]`` (DR-20, below).
* In release 1.1, read only bit 31 of an empty ``SLICE_BYTESn``. Bits 23:0
  can hold a stale count while bit 31 is clear (DR-27, below).

Scan chains and test mode
-------------------------

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. None crosses
the domain boundary. Chains 3 to 7 hold only ``u_sw`` flops and reach
``scan_out[3..7]`` through the clamps ``u_iso.g_low[292..296]``, which test
mode opens (:doc:`power`, "Modes"; :doc:`flow`, "Scan"). Each chain starts and
ends on the core clock and visits the AHB clock's flops in between, with a
lockup latch at every change of clock. The lengths below are those of the
second full pass's placement (:doc:`../runs/09_second_full_pass`). The fifth pass and its ECO
rounds kept that placement, and the fourth ECO round's final netlist shifted
all eight chains in 2,016 cycles (:doc:`../runs/15_fourth_eco`).

.. list-table::
   :header-rows: 1

   * - Chain
     - In, out
     - Domain
     - Flops
     - Lockup latches
   * - 0, 1, 2
     - ``scan_in[0..2]``, ``scan_out[0..2]``
     - always on (``VDD``)
     - 1,008, 1,008, 1,007
     - 2 each
   * - 3, 4, 5, 6, 7
     - ``scan_in[3..7]``, ``scan_out[3..7]`` through clamps
     - switched (``VDD_EN``)
     - 918, 918, 917, 918, 917
     - none

The longest chain is 1.099 times the shortest. The first and last flop of
each chain, with its length and lockup count, are written by the placement
stage (``make place``) to its chain report, ``reports/scan_chains.rpt``.
``make scan-flush`` checks the netlist against that report. The hand-off
views do not include the report; a copy of release 1.1's, with each chain's
first and last flop, is in ``runs/18_final_reports.txt``, beside its
utilization and clock tree reports (release 1.0's in
``runs/17_final_reports.txt``; the chains are the same in both, since the
stitch comes before the mirroring pass). The lengths above are those
builds'.

Shift settings: ``scan_en`` and ``test_mode`` at 1 (``test_mode`` opens every
clamp and bypasses the reset synchronizers, and ``scan_en`` keeps the region's
clock running); one 40 ns scan clock on ``clk`` and ``hclk``; ``rst_n`` and
``hresetn`` held inactive (high) by the tester; ``VDD_EN`` on; ``pwr_iso_en``
held steady (the flush run holds it high, so that only ``test_mode`` opens the
clamps); tester inputs and outputs at 10.0 ns against the scan clock. The
gate-level scan check tests shift only, not capture (:doc:`verification`,
"Limits").

Known weaknesses
----------------

The sign-off state of each release's layout is given in the project README,
"Release", and ``signoff/pending`` lists the checks that are open. The
weaknesses below are those of the review
table (:doc:`design_review`) and the project README's "Closed and open" and
"Known weaknesses" paragraphs.

.. list-table::
   :header-rows: 1

   * - Reference
     - Weakness
   * - DR-27 (release 1.1)
     - A deviation from the specification. An empty ``SLICE_BYTESn`` queue
       must read as zero in all 32 bits (:doc:`interface`, "Counters and
       slice byte counts"). Release 1.1 returns bit 31 clear but a stale byte
       count in bits 23:0, because the core register file's
       ``counter_value`` (``rtl/ec_regs_core.sv``) takes ``sq_bytes``
       unmasked. After eight entries have been read, the queue's head wraps
       to slot 0, and the next read of the empty queue shows slice 1's
       count. The released testbench (``tb/incana_ec_tb.sv``) compares every
       empty read under the mask ``32'h8000_0000``, bit 31 only, which hid
       it. A driver of release 1.1 must take bit 31 alone as the sign of an
       entry. Release 1.2's ECO fixes the read.
   * - DR-20
     - A slice byte count carries no slice number. After a dropped count, a
       driver that matches counts to slices by order cannot tell which slice
       a later count belongs to; it sees only the sticky ``SLICESn[31]``.
       Release 1.2's ECO adds a slice number to each entry (DR-28 to DR-31).
   * - timing margins (release 1.1)
     - Row 47, release 1.1's layout, passes with thin margins: setup
       +0.027 ns in func and +0.038 ns in iso at the slow corner; hold
       +0.030 ns in every mode at the fast corner (into SRAM
       ``u_lane0.u_nbr.u_ram.u_macro`` from
       ``u_lane0.u_ctxsel.mb_class[1]``); clk_core's port registers within
       0.496 ns of their mean against 0.5 ns in func at the slow corner
       (``u_lane0.u_ofifo.bs_data[10]`` at 2.704 ns against a mean of
       2.209 ns), so the parent's port budgets have 4 ps of that spread
       left; the slew at ``u_sw/u_lane2.u_nbr.u_ram.u_macro/A_DIN[13]`` at
       0.5913 ns against 0.5952 ns and the load of ``u_init.g40/Y`` at
       295.5 fF against 300 fF, both at the slow corner; the worst clock pin
       at 146.3 ps against 150 ps. Lane 1's binarizer into its context
       selector is met through later capture clocks on ``bin_ctx``
       (:doc:`../runs/24_mend_session`).
   * - DR-21, DR-22, DR-25, DR-26
     - Closed at the signed-off builds: no clock pin over 150 ps (worst
       146.3 ps in release 1.1, row 47), the port registers within 0.5 ns of
       their mean in every mode (0.875 ns of 1.2 ns in shift), the ``pwr_iso_en``
       bound and hold met, 0 antenna nets. The closing stage has no setup
       repair, since OpenROAD's crashed in it; its setup edits are named for
       the chain that they were read off.
   * - DR-23
     - The switched region's rows are 63% used against 23% for the always-on
       rows. An upper box failed in three placements.
   * - DR-19
     - The table pins' reset rule was exercised in RTL simulation only. The
       macro's response to a disturbed cycle is not modelled.
   * - DR-18; README
     - No stream from an outside scalable encoder was available. The Annex G
       rules rest on the standard's typed figures and the project's decoder.
   * - README; verification
     - Post-route and closing-stage sessions time changed nets on placement
       estimates until the next extraction; database edits stop the resizer
       in the same session (EST-0104); antenna repair on global routes stops
       on a renamed cell (DRT-9419). 6,347 tie cells; 60,375 placed cells in
       release 1.1's layout (row 47), fill not counted,
       against 32,000 planned (ceiling 64,000). DRC is clean, but density was
       not checked.
       The gate-level runs have no delays, and the isolation run codes lane 0
       only.

Hand-off views
--------------

``make views`` (the same as ``make release-views``) writes the views into
``build/incana_ec/views/`` from the final stage's files as they are. It never
runs a flow stage, and it fails if a source is missing. ``make release-check``
checks a release folder against its manifest (:doc:`flow`, "Hand-off views").

.. list-table::
   :header-rows: 1

   * - File
     - Content, generator
   * - ``incana_ec.v``, ``incana_ec.gds``
     - the final stage's netlist without fill cells and its layout stream,
       copied
   * - ``incana_ec.lef``
     - abstract, ``write_abstract_lef -bloat_occupied_layers``
   * - ``incana_ec_slow.spef``, ``_typical``, ``_fast``
     - the final stage's extraction (OpenRCX, nominal rules scaled to each
       corner), copied
   * - ``incana_ec_func_CORNER.lib``, ``incana_ec_iso_CORNER.lib``
     - ``write_timing_model`` for each mode and corner alone (slow 1.08 V
       125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), six sessions, the
       ports' stand-in drivers left out
   * - ``incana_ec_func.sdc``, ``_iso.sdc``, ``_shift.sdc``
     - ``write_sdc`` after each mode's files as sign-off reads them, drivers
       included, clocks propagated, all corners loaded
   * - ``incana_ec.upf``
     - copy of the power intent
   * - ``manifest.json``
     - each file with its generator, size and SHA-256; the commit and the
       modified files; the database checksum; and the sign-off verdict with
       the checks that did not pass

The manifest is written only when every view exists, the copies match their
sources, and the database, GDS and constraint files are the ones the sign-off
report names. A release of a build that is not signed off therefore carries
its ``FAIL`` verdict and open checks. ``make views`` on row 47, release
1.1's present layout (:doc:`../runs/24_mend_session`), wrote the 16 files
above, and its manifest check passed with the sign-off verdict PASS
recorded. This chapter gives no figure from the views themselves.
