Power
=====

Incana-EC has two power domains. The enhancement lanes sit in the switched
region ``u_sw`` on ``VDD_EN``, which the board's load switch turns off for
single-layer streams. Everything else stays on ``VDD``. Both rails share
``VSS``. The rail is switched off chip, so the block has no switch cells, and
both rails run at the same voltage, so it has no level shifters.

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
   * - ``PD_AO``
     - ``VDD``
     - everything outside ``u_sw``: ``u_lane0`` with its three SRAMs and its
       initialization datapath ``u_lane0.u_init_mac``, ``u_init`` with its
       four tables and the table sweep, ``u_regs``, ``u_pwr``, ``u_iso`` and
       the core reset synchronizer
   * - ``PD_EN``
     - ``VDD_EN``
     - ``u_sw``: the syntax skid buffers ``u_sw.u_skid1`` and
       ``u_sw.u_skid2``, and ``u_lane1`` and ``u_lane2`` with their six SRAMs
       and their initialization datapaths ``u_sw.u_lane1.u_init_mac`` and
       ``u_sw.u_lane2.u_init_mac``

``u_sw`` is a kept hierarchy boundary, so its cells, its boundary nets and the
clamps keep their names in every netlist.

Power control
-------------

``u_pwr`` runs on ``clk_core`` and is reset by the synchronized core reset.
Neither the AHB clock nor the AHB reset is on the isolation path, so an AHB
reset never opens the clamps on a dead region.

.. list-table::
   :header-rows: 1

   * - Signal
     - Reset
     - Function
   * - ``iso``
     - 1
     - ``pwr_iso_en`` through the two-stage synchronizer ``u_iso_sync``, which
       resets to isolated; drives every clamp
   * - ``sw_clk``
     - \-
     - ``clk`` through the clock gate ``u_sw_gate``, enabled while ``iso`` is
       low, with ``scan_en`` as its test enable; the only clock of ``u_sw``
   * - ``sw_rst_n[1:0]``
     - 0
     - resets of lanes 1 and 2 and of their skid buffers, low while ``iso`` is
       high or the lane's enable bit is 0, and released two cycles after
       ``iso`` falls. A skid buffer in reset is empty and holds its ready low.
   * - ``lane0_rst_n``
     - 0
     - reset of lane 0, low while its enable bit is 0
   * - ``pwr_en_idle``
     - 1
     - the clamped idle outputs of lanes 1 and 2 (see "Idle of lanes 1 and 2"
       below), combined in a ``clk_core`` flip-flop and synchronized to
       ``clk_ahb``; the synchronizer is cleared by the core reset, never by the
       AHB reset

The lane resets are flip-flop outputs on ``clk_core``. In test mode they are
taken from the ``rst_n`` pin instead, as the reset synchronizers are.

Idle of lanes 1 and 2
~~~~~~~~~~~~~~~~~~~~~

``u_sw`` outputs ``idle1`` and ``idle2``, which ``u_pwr`` combines into
``pwr_en_idle``. A lane's own idle covers its syntax queue and pipeline, but it
is registered, so it shows a word only from the cycle after the word has
entered the syntax queue. The idle output of each enhancement lane is
therefore high only when all three of these hold:

* the lane's own idle is high;
* its skid buffer is empty;
* no word moved from the skid buffer into the lane in the previous cycle
  (a flip-flop, reset with the lane).

A word accepted on ``syn1`` or ``syn2`` thus makes its lane busy from the cycle
after its acceptance, without a gap while it passes from the skid buffer into
the syntax queue, and the idle output does not pulse high in between.
Assertions in ``u_sw`` check this rule in every simulation.

Isolation
---------

Every output of ``u_sw`` passes exactly one clamp in ``u_iso`` on its way into
the always-on region. A clamp is a kit gate instantiated in the RTL and marked
to keep: ``sg13g2_and2_1`` clamps to 0 (A is the region's output, B is
``pass``) and ``sg13g2_or2_1`` clamps to 1 (A is the region's output, B is
``clamp``). ``clamp`` is ``iso`` and not ``test_mode``, and ``pass`` is its
inverse, so test mode opens every clamp. The clamp values keep every handshake
at rest: nothing is valid, no initialization is requested, and the lanes read
as idle.

.. list-table::
   :header-rows: 1

   * - Instances
     - Output of ``u_sw``
     - Width
     - Value
   * - ``u_iso.g_low[0]``
     - ``sq1_overflow``
     - 1
     - 0
   * - ``u_iso.g_low[1:24]``
     - ``sq1_bytes``
     - 24
     - 0
   * - ``u_iso.g_low[25]``
     - ``sq1_valid``
     - 1
     - 0
   * - ``u_iso.g_low[26:41]``
     - ``cnt1_slices``
     - 16
     - 0
   * - ``u_iso.g_low[42:73]``
     - ``cnt1_bytes``
     - 32
     - 0
   * - ``u_iso.g_low[74:105]``
     - ``cnt1_bins``
     - 32
     - 0
   * - ``u_iso.g_low[106:107]``
     - ``init1_set``
     - 2
     - 0
   * - ``u_iso.g_low[108]``
     - ``init1_req``
     - 1
     - 0
   * - ``u_iso.g_low[109:110]``
     - ``bs1_bcnt``
     - 2
     - 0
   * - ``u_iso.g_low[111]``
     - ``bs1_last``
     - 1
     - 0
   * - ``u_iso.g_low[112]``
     - ``bs1_valid``
     - 1
     - 0
   * - ``u_iso.g_low[113:144]``
     - ``bs1_data``
     - 32
     - 0
   * - ``u_iso.g_low[145]``
     - ``syn1_ready``
     - 1
     - 0
   * - ``u_iso.g_low[146:291]``
     - the same outputs of lane 2, in the same order
     - 146
     - 0
   * - ``u_iso.g_low[292:296]``
     - ``scan_out[4:0]`` of ``u_sw``, to ``scan_out[7:3]``
     - 5
     - 0
   * - ``u_iso.g_high[0]``
     - ``idle1``
     - 1
     - 1
   * - ``u_iso.g_high[1]``
     - ``idle2``
     - 1
     - 1

Each instance is named ``u_iso.g_low[i].u_clamp`` or
``u_iso.g_high[i].u_clamp``, 299 clamps in all: 297 clamps to 0 (146 for
each lane and 5 for the scan outputs) and 2 clamps to 1. The inputs of
``u_sw`` are driven from the always-on region or from the block's input pins
and need no clamp.

.. list-table::
   :header-rows: 1

   * - Input of ``u_sw``
     - Width
     - Driven by
   * - ``clk``
     - 1
     - ``sw_clk`` of ``u_pwr``
   * - ``rst_n[1:0]``
     - 2
     - ``sw_rst_n[1:0]`` of ``u_pwr``
   * - ``scan_en``
     - 1
     - the pin ``scan_en``
   * - ``scan_in[4:0]``
     - 5
     - the pins ``scan_in[7:3]``
   * - ``cfg_epb``
     - 1
     - ``u_regs``
   * - ``syn1_data``, ``syn1_valid``
     - 48, 1
     - the pins of the same names, into ``u_sw.u_skid1``
   * - ``syn2_data``, ``syn2_valid``
     - 48, 1
     - the pins of the same names, into ``u_sw.u_skid2``
   * - ``bs1_ready``, ``bs2_ready``
     - 1
     - the pins of the same names
   * - ``init1_valid``, ``init1_last``, ``init1_addr[7:0]``, ``init1_word[63:0]``
     - 1, 1, 8, 64
     - ``u_init``, for lane 1
   * - ``init2_valid``, ``init2_last``, ``init2_addr[7:0]``, ``init2_word[63:0]``
     - 1, 1, 8, 64
     - ``u_init``, for lane 2
   * - ``sq1_pop``, ``sq2_pop``
     - 1
     - ``u_regs``

Sequence
--------

The order that the chip's power controller keeps is given in :doc:`interface`
under "Power sequence". Inside the block, in ``clk_core`` cycles from the
edge at which ``iso`` changes:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Isolation on (``iso`` rises)
     - Isolation off (``iso`` falls)
   * - 0
     - clamps hold, ``sw_clk`` gives no further edge
     - clamps open, ``sw_clk`` runs from the next edge
   * - 1
     - ``sw_rst_n`` falls, which empties the skid buffers and drops their ready
     - \-
   * - 2
     - \-
     - ``sw_rst_n`` rises for each enabled lane
   * - 3
     - \-
     - the skid buffers of the enabled lanes raise their ready

``iso`` follows ``pwr_iso_en`` after two or three ``clk_core`` edges. The
controller's wait of 8 ``clk_core`` cycles before it switches ``VDD_EN`` off
covers the synchronizer and the reset, so the region's flip-flops are in reset
and its clock is stopped when the rail falls.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs
     - Behaviour
   * - ``func``
     - ``pwr_iso_en`` = 0, ``scan_en`` = 0, ``test_mode`` = 0
     - all three lanes code, clamps open, ``sw_clk`` runs
   * - ``iso``
     - ``pwr_iso_en`` = 1, ``scan_en`` = 0, ``test_mode`` = 0, ``VDD_EN`` off
     - lane 0, the initialization engine and the register file work; every
       clamp holds, ``sw_clk`` is stopped and lanes 1 and 2 are in reset
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, ``VDD_EN`` on
     - every clamp is open and the reset synchronizers are bypassed, so each
       chain and each ``scan_out`` bit is controlled from the pins;
       ``scan_en`` forces ``sw_clk`` on

Scan chains never cross the domain boundary. ``u_sw`` has its own scan ports,
one pair per switched chain (``EN_CHAINS`` = 5), so the eight chains split
into three always-on and five switched chains. A switched chain starts at
``scan_in[3 + k]``, ends at ``u_sw`` port ``scan_out[k]`` and reaches
``scan_out[3 + k]`` through its clamp, so an unpowered region never drives a
block output. The always-on chains run from ``scan_in[2:0]`` to
``scan_out[2:0]``. The RTL passes every ``scan_in`` bit straight to its
``scan_out`` bit, inside ``u_sw`` for the switched chains, and the flow
stitches the flip-flops in between.
