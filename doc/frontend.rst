Lane front end
==============

The front end of a lane turns syntax words into bins and gives each regular
bin its context index. It is built from four units: the syntax queue
``ec_synq``, the binarizer ``ec_binz``, the context selector ``ec_ctxsel`` and
the neighbour line ``ec_nbr``. It issues one bin a cycle on the bin interface
of :doc:`specification` and starts each syntax element in the cycle after the
last bin of the previous one. The binarizations and context rules are those of
:doc:`syntax`.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work in the cycle
     - Output register
   * - 1
     - ``ec_synq``
     - stores the accepted word, computes the registered ``syn_ready``
     - ``SYNQ_DEPTH`` words of 48 bits, count and pointers
   * - 2
     - ``ec_binz``
     - forms one bin of the word register (value, kind, context base and
       increment rule) and loads the next word in the cycle of the last bin
     - bin register with the word's kind, aux and value
   * - 3
     - ``ec_ctxsel``
     - computes the increment from the macroblock registers, adds it to the
       base, and updates the macroblock registers at the element's last bin
     - ``bin_kind``, ``bin_val``, ``bin_ctx`` and the held valid flag

The binarizer keeps the word it works on in a register of its own, so the
queue's read multiplexer only feeds that register. Each word loaded there also
gets its magnitude: ``|value|`` for ``mvd_l0`` and levels, and the mapped value
for ``mb_qp_delta``. Words that give no bin (the first ``MB`` of a slice,
``BASE``, and words of unknown kind) take one cycle of the binarizer. Unknown
words, the enhancement words in lane 0, and every word before the next
``SLICE`` word (while ``slice_open`` is 0) give no bin there and never reach
the context selector.

Units and ports
---------------

The lane instantiates the four units as ``u_synq``, ``u_binz``, ``u_ctxsel``
and ``u_nbr``, so the neighbour line macro is ``u_nbr.u_ram`` in every lane.
The binarizer's ``bin_*`` outputs connect to the selector's ``in_*`` inputs
of the same name, ``bin_accept`` to ``in_accept``, the binarizer's ``idle`` to
``binz_idle``, and the selector's ``nbr_*`` signals to ``ec_nbr``.

``ec_synq`` (parameter ``SYNQ_DEPTH``, 8 to 32, default 16):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``syn_data``, ``syn_valid``
     - in
     - 48, 1
     - syntax word
   * - ``syn_ready``
     - out
     - 1
     - from a flip-flop, low in reset and while the queue is full
   * - ``out_data``, ``out_valid``
     - out
     - 48, 1
     - oldest word
   * - ``out_ready``
     - in
     - 1
     - the binarizer takes the oldest word

``ec_binz`` (parameter ``ENHANCED``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``be_hold``
     - in
     - 1
     - clock, reset, hold from the back end
   * - ``word_data``, ``word_valid``
     - in
     - 48, 1
     - from ``out_data`` and ``out_valid`` of the queue
   * - ``word_ready``
     - out
     - 1
     - to ``out_ready`` of the queue
   * - ``init_req``, ``init_set``
     - out
     - 1, 2
     - initialization request of the lane, to ``u_init``
   * - ``init_qp``
     - out
     - 6
     - SliceQP, to the lane's initialization datapath ``u_init_mac``
   * - ``init_done``
     - in
     - 1
     - from the lane's initialization datapath ``u_init_mac``
   * - ``bin_valid``, ``bin_real``, ``bin_kind``, ``bin_val``
     - out
     - 1, 1, 2, 1
     - bin or event for the selector (``bin_real`` is 0 for an event
       without a bin)
   * - ``bin_base``, ``bin_rule``, ``bin_index``, ``bin_last``
     - out
     - 10, 4, 2, 1
     - context base, increment rule, low bits of binIdx, last bin of the
       element
   * - ``bin_word_kind``, ``bin_word_aux``, ``bin_word_value``
     - out
     - 5, 9, 25
     - fields of the word the bin belongs to
   * - ``bin_accept``
     - in
     - 1
     - the selector takes the bin register
   * - ``idle``
     - out
     - 1
     - queue empty, word and bin registers empty, no slice open, no table
       load pending

``ec_ctxsel`` (parameter ``ENHANCED``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``be_hold``
     - in
     - 1
     - clock, reset, hold from the back end
   * - ``in_valid`` to ``in_word_value``
     - in
     - as ``ec_binz``
     - the binarizer's bin register
   * - ``in_accept``
     - out
     - 1
     - the bin register is taken this cycle
   * - ``binz_idle``
     - in
     - 1
     - the binarizer's ``idle``
   * - ``bin_valid``, ``bin_kind``, ``bin_val``, ``bin_ctx``
     - out
     - 1, 2, 1, 10
     - the bin interface
   * - ``nbr_read``, ``nbr_write``, ``nbr_address``, ``nbr_write_record``
     - out
     - 1, 1, 8, 64
     - neighbour line access
   * - ``nbr_read_record``
     - in
     - 64
     - record captured by ``ec_nbr``
   * - ``idle``
     - out
     - 1
     - the front end's contribution to the lane's ``idle``, from a flip-flop

``ec_nbr``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset
   * - ``read``, ``write``, ``address``, ``write_record``
     - in
     - 1, 1, 8, 64
     - one access a cycle on the 256 x 64 single-port macro
   * - ``read_record``
     - out
     - 64
     - read data, captured at the macro's pins in the cycle after the read

The front end's outputs to the rest of the lane are the bin interface (``bin_*`` of ``ec_ctxsel``), the initialization request
(``init_*`` of ``ec_binz``), the idle contribution (``idle`` of ``ec_ctxsel``)
and ``syn_ready``.

Syntax queue
------------

The queue holds ``SYNQ_DEPTH`` words in flip-flops. ``syn_ready`` is
registered and computed from the count after the cycle's push and pop, so a
word offered while it is high always finds room. It is low in reset and rises
one cycle after reset is released, which keeps the first cycle after reset
free of transfers. Reserved word bits (aux 10:9, value 31:25) are not used by
any unit, so synthesis removes their storage.

Binarizer
---------

The binarizer works through the word in its register with a bin counter
(binIdx) and, for ``mvd_l0`` and levels, a phase: truncated unary prefix,
Exp-Golomb unary part, Exp-Golomb bits, sign. At the end of the prefix the
magnitude register is reloaded with ``|value| - uCoff`` and a one-hot
register holds ``2^k``. Each unary cycle compares and subtracts, and each bit
cycle selects one bit with the one-hot register, so no stage holds more than a
16-bit compare and subtract.

Every bin leaves the binarizer with a context base and an increment rule. The
base contains every part of ctxIdx that depends only on the word and binIdx
(ctxIdxOffset, ctxBlockCatOffset, the scanning position, and the fixed
increments of Table 9-39). The rule names the part that depends on earlier
elements or on the neighbours, which the selector adds:

.. list-table::
   :header-rows: 1

   * - Rule
     - Code
     - Increment added by the selector
   * - none
     - 0
     - 0 (also every bypass, terminate and slice start)
   * - skip
     - 1
     - ``mb_skip_flag`` A + B
   * - mb type
     - 2
     - ``mb_type`` bin 0 of an I slice, A + B
   * - ref idx
     - 3
     - ``ref_idx_l0`` bin 0, A + 2B
   * - mvd
     - 4
     - 0, 1 or 2 from the sum of ``absMvdComp``
   * - qp delta
     - 5
     - 1 when the previous macroblock coded a non-zero ``mb_qp_delta``
   * - chroma pred
     - 6
     - ``intra_chroma_pred_mode`` bin 0, A + B
   * - cbp luma
     - 7
     - prefix bin ``b8``, A + 2B
   * - cbp chroma
     - 8
     - suffix bin 0, A + 2B
   * - cbp chroma second
     - 9
     - suffix bin 1, A + 2B (the 4 is in the base)
   * - cbf
     - 10
     - ``coded_block_flag``, A + 2B
   * - level first
     - 11
     - first prefix bin of a level
   * - level rest
     - 12
     - later prefix bins of a level (the 5 is in the base)
   * - base mode
     - 13
     - ``base_mode_flag``, A + B
   * - residual pred
     - 14
     - ``residual_prediction_flag``, 0 when the macroblock has
       ``base_mode_flag`` = 1, else 1

Context selector
----------------

The selector holds the current macroblock's registers: the luma, DC and chroma
AC ``coded_block_flag`` bits, both ``absMvdComp`` values of every 4x4 block
(saturated at 33), the ``ref_idx_l0`` > 0 bit of every 8x8 block, the coded
block pattern, the class, the chroma prediction and ``mb_qp_delta`` flags, the
level counters, and in the enhancement lanes ``base_mode_flag``. A
partition's ``mvd_l0`` and ``ref_idx_l0`` are written to every block that the
partition covers. Each register is updated when the element's last bin is
taken, so the next element sees it in the next cycle. Within
``coded_block_pattern`` the earlier bins of the same word give the in-macroblock
terms.

The left register set holds the right column of the previous macroblock and
the above set the bottom row of the macroblock above, both in the same
unpacked form. At an ``MB`` word the left set is loaded from the current
macroblock's right column, the above set from the record captured by
``ec_nbr``, and the availability flags are computed from the column and the
count of macroblocks in the slice as in :doc:`syntax`. Every neighbour term is
gated by the availability flag of its macroblock. The above set is also
cleared when the new macroblock has no neighbour above, so that words of the
line that were never written cannot reach the selector's logic in a
four-state simulation. A term from an unavailable
macroblock is 0, except for ``coded_block_flag`` of an intra macroblock, where
it is 1.

Slice start and initialization
------------------------------

A ``SLICE`` word gives a slice start (``bin_kind`` = 3) in its single cycle and
sets the slice state of both units. The binarizer then raises ``init_req``
with ``init_set`` = 0 for an I slice and 1 + ``cabac_init_idc`` for a P slice,
and holds it until ``init_done``. It also sets ``init_qp`` = SliceQP, which
stays in the lane and feeds the lane's initialization datapath
``u_init_mac``. The request follows the slice start by 8 cycles without
``be_hold``, so that the previous slice's last regular bins have written
their contexts back before the datapath writes the store. Regular bins wait
until ``init_done`` has been seen, and so does the next ``SLICE`` word.
Terminate bins and the slice start do not wait.

Stalls
------

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
     - Cost
   * - ``be_hold`` high
     - every stage keeps its contents, ``bin_valid`` is low, the queue still
       accepts words
     - one cycle for each held cycle
   * - table load pending
     - regular bins and a new ``SLICE`` wait in the binarizer
     - from the slice start to ``init_done``, before the slice's first
       regular bin
   * - ``MB`` or ``END`` word within two cycles of the previous ``MB`` word
     - the word waits in the binarizer's output register
     - only for macroblocks of fewer than three bins (a skipped macroblock
       of lane 0 loses one cycle)
   * - word without a bin
     - one empty cycle on the bin interface
     - the first ``MB`` of a slice, each ``BASE`` word

``bin_valid`` is the held valid flag gated by ``be_hold``, so a bin held by
``be_hold`` is issued in the first cycle without it, exactly once.

Neighbour line schedule
-----------------------

The neighbour line has one port, and each macroblock needs one write and one
read. Both are placed around the ``MB`` word:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Access
   * - ``t``: ``MB`` word taken by the selector
     - write of the finished macroblock's record at its column, formed from
       the current registers in this cycle (none at the first ``MB`` of a
       slice)
   * - ``t + 1``
     - read of the record above the macroblock after the new one, at the
       column after the new one
   * - ``t + 2``
     - read data captured at the macro's pins
   * - ``t + 3`` or later, next ``MB`` word
     - the above set is loaded from the captured record

The ``END`` word writes the last macroblock's record in the same way and
reads nothing. In a picture one macroblock wide the macroblock above is the
previous one, whose record is not yet written when the read happens, so the
above set is then loaded straight from the current macroblock's bottom row.
For a width of 2 the read in cycle ``t + 1`` returns the record written in
cycle ``t``, as required. Availability alone decides whether a record is
used, so records of earlier slices are never seen.

An intra macroblock has many more than three bins, so the intra workload
loses no cycle to the neighbour line. Lanes 1 and 2 lose one cycle a
macroblock for the ``BASE`` word.

Record packing
--------------

The record layout is given in :doc:`syntax`, "Neighbour record".
``ec_csel_pack`` forms the four mvd pairs as ``32x + 2x + y`` and replaces
pair 0 by ``1156 + 4 * class + 2 * chroma_pred_nonzero + base_mode_flag`` for
a macroblock that is not plain inter. ``ec_csel_unpack`` detects the class
code by ``pair 0 >= 1156`` and divides each pair by 34 as
``(pair * 241) >> 13``, which is exact for every pair up to 1155. The
remainder is ``pair - 34x``. Lane 0 ignores the ``base_mode_flag`` bit of the
class code.

Results
-------

Synthesis with Yosys (``synth``, the flow's ABC script at 7300 ps, slow
corner library) and OpenSTA with ideal clocks and no wire load give the
following for ``SYNQ_DEPTH`` = 16. The figures exclude placement and wires.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane 0
     - Lanes 1 and 2
   * - flip-flops: ``ec_synq``, ``ec_binz``, ``ec_ctxsel``, ``ec_nbr``
     - 639, 170, 426, 62
     - 639, 170, 430, 62
   * - cells in total
     - 9,167
     - 9,096
   * - worst logic path (``bin_rule`` to ``bin_ctx``)
     - 4.52 ns
     - 4.43 ns
   * - worst path overall (macro output to read capture)
     - 5.31 ns
     - 5.30 ns

The queue takes 39 flip-flops a word, so each step of ``SYNQ_DEPTH`` moves
the lane by 39 flip-flops.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Result
   * - every case and lane against the model's bin trace, without stalls
     - no mismatch
   * - the same with 25% random ``be_hold`` and 15% input gaps
     - no mismatch
   * - the same with a reset in mid-traffic and a restart from the first word
     - no mismatch
   * - ``workload`` bins per cycle, first to last bin, no ``be_hold``
     - lane 0 100.00%, lanes 1 and 2 99.91%
   * - ``SYNQ_DEPTH`` 8 and 32
     - no mismatch

Unit testbench
--------------

The testbench in ``tests/unit/front`` connects the four units as the lane
does, feeds each case's ``synN.hex`` and compares every issued bin with the
model's trace ``build/trace/NAME/binsN.hex``. Traces that are missing or
older than their words are written first by running the model on the words.
Lane 0 runs with ``ENHANCED`` = 0, lanes 1 and 2 with ``ENHANCED`` = 1. The
bench also fails on a bin issued while ``be_hold`` is high, a regular bin
between a slice start and ``init_done``, a ready, bin or request during reset,
a ready in the first cycle after reset, and a front end that is not idle at
the end. ``make lint`` runs Verilator's lint on the units in three
configurations, and ``make run SYNQ_DEPTH=N`` builds and runs every case.
