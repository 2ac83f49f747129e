Interface
=========

This chapter gives everything that can be seen at the ports and registers of
``incana_ec``. Lane ``N`` is 0 for the base layer, 1 for spatial refinement and
2 for quality refinement.

Ports
-----

Input and output delays are given against the clock named; the reverse signal
of a stream takes its stream's budget.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock, budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south, 40 um west of ``bs1``'s pins
     - \-
     - core clock, 137 MHz; six in seven of its registers lie in the block's
       lower half, where its tree has its trunk
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - core reset, active low
   * - ``synN_data``
     - in
     - 48
     - west
     - ``clk_core``, 2.9 ns
     - syntax word of lane N
   * - ``synN_valid``
     - in
     - 1
     - west
     - ``clk_core``, 2.9 ns
     - syntax word valid
   * - ``synN_ready``
     - out
     - 1
     - west
     - ``clk_core``, 2.9 ns
     - lane N accepts a word; from a flip-flop
   * - ``bsN_data``
     - out
     - 32
     - south
     - ``clk_core``, 3.3 ns
     - byte stream word of lane N, first byte in bits 31:24
   * - ``bsN_valid``
     - out
     - 1
     - south
     - ``clk_core``, 3.3 ns
     - byte stream word valid
   * - ``bsN_last``
     - out
     - 1
     - south
     - ``clk_core``, 3.3 ns
     - last word of a slice
   * - ``bsN_bcnt``
     - out
     - 2
     - south
     - ``clk_core``, 3.3 ns
     - valid bytes less one, with ``bsN_last``; 3 otherwise
   * - ``bsN_ready``
     - in
     - 1
     - south
     - ``clk_core``, 3.3 ns
     - the stream DMA accepts a word
   * - ``hclk``
     - in
     - 1
     - north
     - \-
     - AHB clock, 100 MHz
   * - ``hresetn``
     - in
     - 1
     - north
     - asynchronous assertion, release synchronous to ``hclk``
     - AHB reset, active low
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - \-
     - north
     - ``clk_ahb``, 5.0 ns
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - \-
     - north
     - ``clk_ahb``, 5.0 ns
     - AHB-Lite slave outputs
   * - ``pwr_iso_en``
     - in
     - 1
     - north
     - asynchronous (bounded at 5.0 ns against ``clk_ahb``)
     - isolation enable from the chip's power controller
   * - ``pwr_en_idle``
     - out
     - 1
     - north
     - ``clk_ahb``, 5.0 ns
     - lanes 1 and 2 are idle, safe to isolate
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - static in each mode
     - scan shift enable, test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - north
     - ``clk_scan``
     - scan chains

Every input is registered inside the block, and every output comes from a
flip-flop, except the AHB decode qualified by ``hready`` and the clamps on the
way out of the switched region.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SYNQ_DEPTH``
     - 8
     - depth of each lane's syntax queue in words, 8 to 32; the layout is
       built with the default

Syntax stream
-------------

A word is accepted on a rising edge of ``clk`` where ``synN_valid`` and
``synN_ready`` are both high. ``synN_data`` must be stable while
``synN_valid`` is high and ``synN_ready`` low. ``synN_valid`` may fall again
before the word is taken. ``synN_ready`` is low while the core domain is in
reset, while the lane is isolated (lanes 1 and 2), and while the syntax queue
is full.

No syntax port accepts a word while the logic behind it is in reset. The
syntax skid buffers of lanes 1 and 2 sit in the switched region and are reset
with their lanes. A skid buffer in reset holds its ready low, and the clamp of
``syn1_ready`` and ``syn2_ready`` holds them at 0 during isolation. The ready
of a lane therefore rises no earlier than one cycle after its reset is
released: after ``rst_n``, after isolation ends (see "Power sequence") and after
its enable bit is set.

A syntax word has three fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:43
     - ``kind``
   * - 42:32
     - ``aux``: block, partition or category information
   * - 31:0
     - ``value``

The kinds are listed below; :doc:`syntax` gives the binarization and context
rule of each syntax element. Unused bits must be zero. A word of an unknown kind
is dropped and counted in no register. So is every word that a lane takes
before its next ``SLICE`` word: the rest of a slice cut off by the lane's
enable bit, and the words taken after ``rst_n`` or after lanes 1 and 2 are
powered up.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - aux
     - value
   * - 0x01
     - ``SLICE``: slice start
     - 7:0 first macroblock row (informative)
     - 5:0 SliceQP, 7:6 ``cabac_init_idc``, 8 I slice, 16:9 picture width in
       macroblocks less one, 24:17 first macroblock column
   * - 0x02
     - ``MB``: macroblock start
     - 0
     - 0
   * - 0x03
     - ``BASE``: co-located base-layer record (lanes 1 and 2 only)
     - 0
     - 0 base macroblock has a non-zero residual (informative: no context
       rule reads it, see the syntax chapter)
   * - 0x04
     - ``END``: slice end
     - 0
     - 0
   * - 0x08
     - ``mb_skip_flag``
     - 0
     - 0 flag
   * - 0x09
     - ``mb_type``
     - 0
     - 5:0 mb_type as in H.264 Tables 7-11 and 7-13 (P slices: 5 to 30 are intra)
   * - 0x0A
     - ``sub_mb_type``
     - 1:0 mbPartIdx
     - 1:0 sub_mb_type (P)
   * - 0x0B
     - ``ref_idx_l0``
     - 1:0 top-left 8x8 block (raster), 3:2 width less one, 5:4 height less one, in 8x8 blocks
     - 4:0 ref_idx_l0
   * - 0x0C
     - ``mvd_l0``
     - 3:0 top-left 4x4 block (raster, ``4*y + x``), 5:4 width less one, 7:6
       height less one, in 4x4 blocks, 8 component (0 horizontal, 1 vertical)
     - 15:0 mvd, two's complement
   * - 0x0D
     - ``mb_qp_delta``
     - 0
     - 6:0 mb_qp_delta, two's complement (-26 to 25)
   * - 0x0E
     - intra 4x4 prediction mode
     - 0
     - 3 ``prev_intra4x4_pred_mode_flag``, 2:0 ``rem_intra4x4_pred_mode``
       (coded when the flag is 0)
   * - 0x0F
     - ``intra_chroma_pred_mode``
     - 0
     - 1:0 mode
   * - 0x10
     - ``coded_block_pattern``
     - 0
     - 3:0 luma, 5:4 chroma
   * - 0x11
     - ``coded_block_flag``
     - 2:0 ctxBlockCat, 6:3 block (luma: raster 4x4 block; chroma AC: 2x2
       block in bits 4:3), 7 iCbCr (chroma)
     - 0 flag
   * - 0x12
     - significance
     - 2:0 ctxBlockCat, 6:3 scanning position
     - 0 ``significant_coeff_flag``, 1 ``last_significant_coeff_flag`` (coded
       when bit 0 is 1)
   * - 0x13
     - level
     - 2:0 ctxBlockCat
     - 15:0 coefficient level, two's complement, not zero
   * - 0x18
     - ``base_mode_flag``
     - 0
     - 0 flag
   * - 0x19
     - ``motion_prediction_flag_l0``
     - 1:0 mbPartIdx
     - 0 flag
   * - 0x1A
     - ``residual_prediction_flag``
     - 0
     - 0 flag

The encoder pipeline sends the words of a slice in decoding order: ``SLICE``,
then for each macroblock ``MB`` followed by its syntax elements, and ``END``
after the last macroblock. A lane codes ``end_of_slice_flag`` itself: a 0 in
front of each ``MB`` but the first of the slice, and a 1 at ``END``. A residual
block is sent as its ``coded_block_flag`` (where the standard codes one), one
significance word for each scanning position from 0 up to the last significant
coefficient (none for the position ``maxNumCoeff - 1``, whose flag is
inferred), and then one level word for each significant coefficient in reverse
scanning order.

Byte stream
-----------

A word moves on a rising edge of ``clk`` where ``bsN_valid`` and
``bsN_ready`` are both high. A word on offer keeps ``bsN_data``, ``bsN_last``
and ``bsN_bcnt`` until it is taken, unless its lane is reset first. The first
byte of the stream is in bits 31:24.
Each slice starts in a new word. On the last word of a slice ``bsN_last`` is
high and ``bsN_bcnt`` gives the number of valid bytes less one; the bytes after
them are zero. The byte stream of a slice is its slice data from the first
CABAC byte to the byte holding the rbsp stop bit, with emulation prevention
bytes (0x03 after two zero bytes that are followed by a byte of 0x00 to 0x03)
when ``CTRL.EPB`` is set. The slice header, written by software, comes before
it in the NAL unit; emulation prevention across that boundary is left to
software.

Registers
---------

The register file answers on the AHB-Lite slave port, on ``clk_ahb``. A
transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high, so SEQ and NONSEQ transfers are served alike and IDLE
and BUSY transfers are ignored. Only 32-bit transfers (``hsize`` = 2) at
word-aligned addresses are supported. ``haddr[15:0]`` is decoded, and
``haddr[31:16]``, ``hburst`` and ``hprot`` are not used. Addresses that decode
to nothing read as zero and ignore writes.

Registers marked *AHB* live in the register file. Registers marked *core* live
on ``clk_core`` or reach it through a request and acknowledge crossing. Every
access is one of the cases below, and the first row that matches applies.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
     - ERROR
   * - core register or ``TABLE`` while ``STATUS.CORE_READY`` is 0
     - ERROR
   * - AHB register or undecoded address
     - OKAY without wait states
   * - write of a read-only core register, ``TABLE`` write of half 0
     - OKAY without wait states; the write of a read-only register is ignored
   * - read of a core register, ``TABLE`` read, ``TABLE`` write of half 1
     - wait states until the crossing completes, then OKAY

A transfer refused for its size, its alignment or ``STATUS.CORE_READY`` writes
nothing. An ERROR response takes two cycles: ``hreadyout`` low with ``hresp``
high, then both high. A core access that is still waiting when the core domain
enters reset also ends with an ERROR response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - AHB
     - 0x1EC0_0100
     - block identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - AHB
     - 0x0000_0107
     - 2:0 lane enables, 8 ``EPB`` emulation prevention enable
   * - 0x0008
     - ``STATUS``
     - RO
     - AHB
     - 0x0000_001E
     - 0 ``CORE_READY`` (out of reset, configuration delivered), 3:1 lane
       idle, 4 isolation active
   * - 0x0010 + 0x10 N
     - ``BINSn``
     - RO
     - core
     - 0
     - bins coded by lane N
   * - 0x0014 + 0x10 N
     - ``BYTESn``
     - RO
     - core
     - 0
     - bytes written to the byte stream of lane N, padding excluded
   * - 0x0018 + 0x10 N
     - ``SLICESn``
     - RO
     - core
     - 0
     - 15:0 slices completed by lane N, 31 slice-count queue overflow (sticky)
   * - 0x001C + 0x10 N
     - ``SLICE_BYTESn``
     - RO, pops
     - core
     - 0
     - 31 valid, 30:24 slice number (from release 1.2), 23:0 byte count of
       the oldest completed slice of lane N; a read with bit 31 set removes
       that entry
   * - 0x2000 to 0x3FFC
     - ``TABLE``
     - RW
     - core
     - \-
     - initialization tables: set ``t`` word ``w`` half ``h`` at
       ``0x2000 + 0x800 t + 8 w + 4 h``; half 0 holds pairs 0 and 1, half 1
       pairs 2 and 3

Bits that no field names read as zero and ignore writes.

Configuration
~~~~~~~~~~~~~

The core side fetches ``CTRL`` continuously through a four-phase handshake and
holds its own copy, so a ``CTRL`` write reaches the lanes within 8
``clk_ahb`` cycles plus 11 ``clk_core`` cycles after the write completes. A read
of ``CTRL`` returns the value written by the transfer before it, also when the
two transfers are back to back.

A lane whose enable bit is 0 is held in reset. Its ``synN_ready`` is low, and
its syntax queue, pipeline, counters and slice-count queue are cleared. A slice
in progress is cut off. The syntax skid buffers of lanes 1 and 2 are reset
with their lanes, so they drop the words that they hold. Setting the bit
releases the lane, which then waits for its next ``SLICE`` word. A lane takes
``EPB`` when its binarizer takes the ``SLICE`` word from the syntax queue, and
keeps that value for every byte of the slice, so a changed value applies from the lane's next slice. This includes
the reset value that the configuration fetch after ``hresetn`` carries.
Software should still change ``EPB`` only while every lane is idle, so that it
knows which slices use the new value.

``STATUS`` is taken from the core domain through synchronizers on
``clk_ahb`` that have no reset, so every bit, ``CORE_READY`` included, lags the
core by up to one ``clk_core`` cycle plus three ``clk_ahb`` cycles and no reset
changes it between ``clk_ahb`` edges. ``STATUS.CORE_READY`` is 0 from within
three ``clk_ahb`` cycles of the assertion of ``rst_n`` until the core has
fetched ``CTRL`` after the release. Until then every lane is held in reset and
accesses to core registers end with an ERROR response. The reset value of
``STATUS`` is that of the core domain in reset. It is read from the third
rising edge of ``hclk`` after ``rst_n`` falls, and at power-on once ``hclk``
has run three cycles with ``rst_n`` low. ``hresetn`` does not change
``STATUS``. Lanes 1 and 2 read as idle while they are isolated.

Counters and slice byte counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of ``BINSn``, ``BYTESn`` or ``SLICESn`` returns a snapshot that the core
side takes while the access waits, so every bit of the value belongs to one
``clk_core`` cycle. The counters wrap around and are cleared by ``rst_n``,
while the lane's enable bit is 0 and, for lanes 1 and 2, while those lanes are
isolated, so a power cycle of ``VDD_EN`` clears them too. Registers of lanes 1 and 2 read as zero while
those lanes are isolated.

A read of ``SLICE_BYTESn`` returns the oldest entry of the lane's slice-count
queue with bit 31 set and removes it from the queue in the same access. An
empty queue reads as zero in all 32 bits and nothing is removed. A slice that
ends while the read waits is queued behind the entry returned. When a slice
ends with eight entries queued, its count is dropped, ``SLICESn[31]`` is set,
and ``SLICESn[15:0]`` still counts it.

From release 1.2, bits 30:24 of an entry hold the slice's number: bits 6:0 of
the ``SLICESn[15:0]`` count that includes the slice, taken when the entry is
queued. The first slice after the lane's numbering starts is number 1, and
the number wraps from 127 to 0. Between two resets of the lane, the numbers of
two consecutive entries read differ by one plus the number of counts lost
between them, modulo 128. A count is lost in two ways:

- it is dropped on a full queue, and ``SLICESn[31]`` is set;
- an ``hresetn`` assertion abandons a ``SLICE_BYTESn`` read after the core side
  has removed its entry, and ``SLICESn[31]`` stays clear. Software sees such a
  loss only as a gap in the numbers.

The queue is cleared and numbering starts again at 1 after a core reset, while
the lane's enable bit is 0 and, for lanes 1 and 2, after a power cycle of
``VDD_EN``. A lane can go idle, and lanes 1 and 2 can be powered down, with
entries still unread, which are then lost with the queue. In release 1.1,
bits 30:24 read as zero, and an empty queue reads with bit 31 clear but with
a stale byte count in bits 23:0, the one left in the queue's head slot by
the entry eight places earlier, or zero if that slot has not been written
since the lane's reset (review finding DR-27).

Table window
~~~~~~~~~~~~

The four initialization tables are 256 words of 64 bits, one per init set
(set 0 for I slices, set 1 + ``cabac_init_idc`` for P slices), in the format
given in :doc:`specification` under "Initialization". A write of half 0 is
held in a single register of the register file and does not reach the table.
That register has no reset and keeps its value through both resets. A
write of half 1 writes the whole word, with half 0 taken from that register,
so a word is written by its half 0 and then its half 1. A read returns one half
of the word as stored. The tables have no reset and keep their contents
through both resets, but not through a loss of ``VDD``.

A table access waits while the initialization engine reads that table. Each
lane that starts on the table keeps it busy for 256 cycles from its start, so
the wait is bounded only by how often slices start on that table. An access
that is granted in the cycle in which a lane starts on the same table goes
first, and the lane's reads follow in the next cycle. A lane reads its table
once at each slice start, so a word written during a slice is used from the
lane's next slice on.

Resets
------

Each domain can be reset alone. Neither reset clears the initialization
tables.

``rst_n`` must stay low for at least one ``clk_core`` period. It clears both
flip-flops of the core reset synchronizer asynchronously, so no ``clk_core``
edge is needed while it is low, and the core reset is held until the second
rising edge of ``clk`` after ``rst_n`` rises.

Initialization tables and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software loads the four tables once, and a core reset alone does not require
a reload. ``rst_n`` is asserted asynchronously and may fall at any time within
a ``clk_core`` cycle, while the table macros need their inputs stable around
the clock edge (in the kit's slow-corner Liberty the hold time is up to
0.85 ns on the address and 1.05 ns on the write data and bit mask, and the
setup time up to 0.85 ns on the enable). A
flip-flop with an asynchronous reset that drove a macro pin would change that
pin in mid-cycle, and a change near an edge can disturb or write a row.
Therefore:

* every input pin of the four table macros (enable, write enable, address and
  write data; the read enable is the inverse of the write enable and the bit
  mask is constant) is driven by a flip-flop on ``clk_core`` without reset, so
  it changes only after a rising clock edge;
* the enable and write-enable flip-flops take 0 while a flip-flop that samples
  the core reset at the clock edge shows it asserted, so the macros stop one
  cycle after the first edge that sees the reset;
* the flip-flops whose outputs reach the data or load enable of a pin
  flip-flop (the initialization engine's state and the register file's table
  request) are reset from that sampled copy, so they too change only after a
  rising clock edge. The engine leaves reset one ``clk_core`` cycle after the
  rest of the core;
* a read or write that the initialization engine decides in one cycle is on
  the pins in the next and performed at the edge after that. A write that is on
  the pins when ``rst_n`` falls is completed with its own address and data.

The other SRAMs need no such rule, because their contents are either rebuilt
or unused after a core reset: the context store of each lane is written in
full by the lane's initialization at every slice start; a neighbour-line
record is used only for a macroblock above that the current slice has coded
and written, and any other record read from the line is replaced by zero; and
the output FIFO is empty after the reset and reads only words written after
it. A disturbed row in these SRAMs is therefore overwritten before it is used
or never used.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - ``rst_n`` asserted
     - The lanes, the initialization engine, the counters, the slice-count
       queues and the core side of the crossings are reset. Every
       ``synN_ready`` is low. The isolation synchronizer is set, so the
       clamps hold. ``STATUS.CORE_READY`` falls at the second or third rising
       edge of ``hclk`` after ``rst_n`` falls. A ``STATUS`` read whose address
       phase is taken before that edge returns ``CORE_READY`` as 1, and a core
       access taken before it waits. From that edge, accesses to core
       registers and ``TABLE`` end with an ERROR response, including one that
       was already waiting. A table write that was waiting may or may not have
       reached the table. AHB registers keep working.
   * - ``rst_n`` released
     - The core fetches ``CTRL``, sets ``STATUS.CORE_READY`` and releases the
       enabled lanes. A request that was aborted by the reset is not served.
   * - ``hresetn`` asserted
     - The AHB interface returns to idle and ``CTRL`` to its reset value. The
       lanes keep coding with their last configuration, and the counters,
       queues, isolation and ``pwr_en_idle`` are not affected. A transfer in
       progress is abandoned. If the core side has already taken its request,
       the step completes there: a table write still reaches the table, and a
       slice-count read still removes its entry, whose count is lost.
       ``STATUS`` keeps following the core domain.
   * - ``hresetn`` released
     - A transfer is accepted in the first cycle after the release. AHB
       registers respond without wait states. A core access inserts wait
       states until the core side has finished any step that it took before
       the reset, which the AHB side sees no earlier than the fifth rising edge
       of ``hclk`` after the release. The next configuration fetch
       carries the reset value of ``CTRL`` to the core.

Power sequence
--------------

Lanes 1 and 2 sit in a region on ``VDD_EN`` that the chip's power controller
can switch off (see :doc:`power`). ``pwr_en_idle`` is high while lanes 1 and 2
are both idle, and lags them by up to one ``clk_core`` cycle plus three
``clk_ahb`` cycles. A lane counts as idle only while its syntax skid buffer is
empty, no word has left that buffer in the cycle before, and its syntax queue
and pipeline are empty, so a word that the lane has accepted keeps it busy from
the cycle after its acceptance until the lane has finished with it. The
controller must keep to the order below.

.. list-table::
   :header-rows: 1

   * - Step
     - Controller
     - Block
   * - 1
     - waits for ``pwr_en_idle`` high, with no syntax offered to lanes 1 and 2
     - \-
   * - 2
     - raises ``pwr_iso_en``
     - within three ``clk_core`` cycles, holds every output of the region at
       its clamp value and stops the region's clock, and resets lanes 1 and 2
       one cycle later
   * - 3
     - waits at least 8 ``clk_core`` cycles, then switches ``VDD_EN`` off
     - \-
   * - 4
     - switches ``VDD_EN`` on and waits until the rail is stable
     - \-
   * - 5
     - drops ``pwr_iso_en``
     - within three ``clk_core`` cycles, opens the clamps and restarts the
       region's clock, and releases lanes 1 and 2 two cycles later

The controller may also drop ``pwr_iso_en`` without switching ``VDD_EN``
off, once it has been high for at least two ``clk_core`` cycles. Lanes 1 and 2
then restart as after a power cycle, with step 5's timing. A shorter pulse has
the same effect or none.

While the region is isolated, ``syn1_ready`` and ``syn2_ready`` are low,
``bs1_*`` and ``bs2_*`` are zero, the registers of lanes 1 and 2 read as zero,
``STATUS`` shows them idle and isolated, and ``pwr_en_idle`` is high. Lane 0
and the register file are not affected. After ``rst_n`` the region is isolated
until ``pwr_iso_en`` is seen low.
