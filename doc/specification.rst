Incana-EC specification
=======================

Incana-EC is the entropy encoder of a surveillance-camera SoC. It codes three
layers of a scalable stream at once (base, spatial refinement and quality
refinement), one layer per lane, with the context-adaptive binary arithmetic
coding of H.264/AVC clause 9.3 (CABAC) and the enhancement-layer flags of
H.264 Annex G. Each lane takes syntax elements from the encoder pipeline and
returns the slice data of its layer as a byte stream. The block is one flat
partition, ``incana_ec``, in IHP SG13G2, with the core clock at 137 MHz.

The interface seen by software and by the neighbouring blocks is given in
:doc:`interface`. The syntax elements and their context rules are given in
:doc:`syntax`. The floorplan, power and test plans are in :doc:`floorplan`,
:doc:`power` and :doc:`flow` (its "Scan" section).

Scope
-----

The lanes code frame pictures with I and P slices (reference list 0 only),
4:2:0 chroma and the 4x4 transform. The enhancement lanes also code
``base_mode_flag``, ``motion_prediction_flag_l0`` and
``residual_prediction_flag``. Field and MBAFF coding, B slices, I_PCM and the
8x8 transform are not supported. The slice header is written by software and
is not part of the byte stream.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk_core``
     - ``clk``
     - 7.30 ns
     - lanes, initialization engine, power control, core side of the crossings
   * - ``clk_ahb``
     - ``hclk``
     - 10.0 ns
     - AHB-Lite interface and register file; asynchronous to ``clk_core``
   * - ``clk_scan``
     - ``clk`` and ``hclk``
     - 40.0 ns
     - scan shift (``scan_en`` = 1, ``test_mode`` = 1), one clock on both ports

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. Both are
active low and asserted asynchronously. ``rst_n`` is released through a
two-stage reset synchronizer on ``clk_core``. The AHB interface flops are
released directly by ``hresetn``, which the fabric releases synchronously to
``hclk``; the rest of the AHB domain uses a synchronizer. In ``test_mode`` the
reset synchronizers are bypassed.

Lane pipeline
-------------

Each lane codes one bin per cycle: regular, bypass or terminate. The stages
are listed below; stage 2 to 7 names are the RTL module names.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Function
   * - 1
     - ``ec_synq``
     - syntax queue, ``SYNQ_DEPTH`` words of 48 bits in flip-flops, registered ready
   * - 2
     - ``ec_binz``
     - binarization, one bin per cycle; the next syntax element starts in the
       cycle after the last bin of the previous one
   * - 3
     - ``ec_ctxsel``
     - context index (offset + increment) from the current macroblock's
       registers, the left registers and the above record of the neighbour line
       (``ec_nbr``); issues the context store read
   * - 4
     - ``ec_ctx``
     - context store, 256 x 32 two-port SRAM, read data registered at the pins
   * - 5
     - ``ec_select``
     - slot select, forwarding, state unpack, rLPS row lookup
   * - 6
     - ``ec_bac``
     - arithmetic coder: range and low update with renormalization in one cycle
   * - 7
     - ``ec_pack``
     - carry resolution, byte assembly, emulation prevention, flush
   * - 8
     - ``ec_ofifo``
     - output FIFO, 256 x 32 two-port SRAM, two-word read-ahead in flip-flops,
       slice-end queue of 8 entries

Bin interface
~~~~~~~~~~~~~

Stages 1 to 3 form the lane front end and stages 4 to 8 the back end. The
front end hands over one bin per cycle with these signals. The back end never
refuses a bin that has been issued; it raises ``be_hold`` early enough to
absorb every bin that is already on its way, and the front end issues no bin
while ``be_hold`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bin_valid``
     - 1
     - a bin or a slice start is issued this cycle
   * - ``bin_kind``
     - 2
     - 0 regular, 1 bypass, 2 terminate, 3 slice start (no bin; resets the
       coder and the packer)
   * - ``bin_val``
     - 1
     - the bin value
   * - ``bin_ctx``
     - 10
     - context index, for regular bins; the store is read at word
       ``bin_ctx[9:2]``, slot ``bin_ctx[1:0]``
   * - ``be_hold``
     - 1
     - from the back end: stop issuing

A terminate bin with value 1 ends the slice: the coder flushes (H.264
9.3.4.5), and the packer aligns the stream to a byte with zero bits and closes
the slice. The last 1 written by the flush is the rbsp stop bit, so no second
stop bit is written.

Context store
~~~~~~~~~~~~~

Each word holds four contexts; context ``c`` is in word ``c / 4``, byte
``c % 4`` (byte 0 in bits 7:0). A byte holds ``{1'b0, valMPS, pStateIdx[5:0]}``.
Port A reads for the coder; port B writes, either the coder's write-back or the
lane's own initialization datapath. The coder writes back a whole word, its forwarded input
word with its own slot replaced, never a byte-masked slot. The youngest write to
a word is forwarded to every bin that read that word before the write landed,
including a read at the write's own clock edge, because the macro gives no
defined data for a read and a write of one address at one edge.

Initialization
~~~~~~~~~~~~~~

At a slice start the lane asks the initialization engine ``u_init`` for its
table (init set 0 for I slices, 1 + ``cabac_init_idc`` for P slices). The
engine holds the four tables and sweeps the requested table, and hands the
lane one table word a cycle with its word address. Lanes on one table share
its reads. ``SliceQP`` stays in the lane. Each lane has its own initialization
datapath ``u_init_mac`` (module ``ec_init_mac``), which clips ``SliceQP``,
computes the four states of each table word and writes them to the context
store, so all three lanes initialize at the same time. The datapath registers
the word as it arrives, multiplies in the next cycle and adds, clips and
writes in the one after; the input register takes the table select's wires
across the die out of the multiply's cycle. Each table word holds
four (m, n) pairs, one per context of the matching context-store word: pair
``k`` in bits ``16k+15 : 16k``, with m in the upper byte and n - 16 in the
lower byte, both signed. The offset gives n a range of -112 to 143, which
holds the n of 138 and 140 of H.264 Table G-12. Word ``w`` of a set holds the
pairs of contexts ``4w`` to ``4w + 3``, pair ``k`` for context ``4w + k``. For
each context::

    preCtxState = Clip3(1, 126, ((m * Clip3(0, 51, SliceQP)) >> 4) + n)
    valMPS      = preCtxState > 63
    pStateIdx   = valMPS ? preCtxState - 64 : 63 - preCtxState

One context-store word is written a cycle, so a lane is initialized in 256
cycles after its table reads start, and in under 300 cycles however many lanes
start together. The lane's datapath writes each word on port B of the context
store and raises ``init_done`` for one cycle after the last word, which ends
the lane's request.

Lane signals to the shared units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``init_req``, ``init_set[1:0]``
     - lane to ``u_init``
     - held from the slice start until the lane's own ``init_done``
   * - ``init_valid``, ``init_addr[7:0]``, ``init_word[63:0]``
     - ``u_init`` to lane
     - one table word a cycle from the lane's init set, with the address of
       the context-store word that it initializes
   * - ``init_last``
     - ``u_init`` to lane
     - with ``init_valid``, marks the last of the lane's 256 table words
   * - ``cfg_epb``
     - ``u_regs`` to lane
     - emulation prevention enable, static during a slice
   * - ``cnt_bins[31:0]``, ``cnt_bytes[31:0]``, ``cnt_slices[15:0]``
     - lane to ``u_regs``
     - free-running counters on ``clk_core``, cleared by ``rst_n``
   * - ``sq_valid``, ``sq_bytes[23:0]``, ``sq_pop``
     - lane to and from ``u_regs``
     - slice byte-count queue, 8 entries; ``sq_pop`` removes the oldest
   * - ``sq_overflow``
     - lane to ``u_regs``
     - sticky: a slice ended while the queue was full; its count was dropped
   * - ``idle``
     - lane to ``u_regs`` and ``u_pwr``
     - syntax queue empty, no slice open, pipeline and FIFO empty
