Syntax elements and contexts
============================

A lane turns each syntax word into bins and gives every regular bin a context
index ``ctxIdx``, which is ``ctxIdxOffset + ctxIdxInc`` as in H.264 clause
9.3.3.1. This chapter gives the binarization and the context rule of every
syntax element in scope, the neighbour data that the rules read, and the
packing of that data in the neighbour line. Where the rules follow H.264
exactly, the clause is cited and only the facts that an implementation needs
are repeated. Frame coding is assumed throughout, so field and MBAFF variants
of the rules never apply.

Slice state
-----------

A ``SLICE`` word opens a slice. The lane initializes its context store from
init set 0 for an I slice and from set ``1 + cabac_init_idc`` for a P slice,
with the word's ``SliceQP`` (see :doc:`specification`, "Initialization"),
and resets the arithmetic coder (H.264 9.3.1.2). The width ``W`` (1 to 256
macroblocks) and the first macroblock column come from the same word.

Each ``MB`` word starts the next macroblock of the slice. The lane counts the
macroblocks of the slice from 0 (``i``) and keeps the column ``x`` of the
current one. ``x`` is the first column for ``i = 0`` and advances by one
modulo ``W`` at every later ``MB`` word. The neighbours of the current
macroblock are available as follows.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Available when
   * - A (left)
     - ``x`` is not 0 and ``i`` is at least 1
   * - B (above)
     - ``i`` is at least ``W``

This is H.264 clause 6.4.8 for a slice without FMO, since the macroblocks of a
slice are consecutive in raster order. Data of the other macroblocks of the
picture is never read.

Before every ``MB`` word except the first of the slice the lane codes
``end_of_slice_flag`` = 0, and at the ``END`` word it codes
``end_of_slice_flag`` = 1, both as terminate bins. The terminate bin with value
1 flushes the coder (H.264 9.3.4.5). The last bit written by the flush is the
rbsp stop bit, and zero bits follow it up to the byte boundary.

Word order
----------

The lane takes the words in decoding order. Its context state depends on that
order, so a stream must follow the macroblock layer below, which is the
CABAC subset of H.264 clause 7.3.5 with the scalable extension of Annex G
clause G.7.3.6 for lanes 1 and 2. Each word is present only where its
condition holds.

.. list-table::
   :header-rows: 1

   * - Order
     - Words
     - Condition
   * - 1
     - ``MB``
     - always
   * - 2
     - ``BASE``
     - lanes 1 and 2
   * - 3
     - ``mb_skip_flag``
     - P slices
   * - 4
     - ``base_mode_flag``
     - lanes 1 and 2, macroblock not skipped
   * - 5
     - ``mb_type``
     - not skipped and ``base_mode_flag`` = 0
   * - 6
     - 16 intra 4x4 prediction mode words, in ``luma4x4BlkIdx`` order
     - I_NxN
   * - 7
     - ``intra_chroma_pred_mode``
     - I_NxN and I_16x16
   * - 8
     - four ``sub_mb_type``
     - P_8x8
   * - 9
     - one ``motion_prediction_flag_l0`` a partition
     - lanes 1 and 2, inter macroblock types 0 to 3
   * - 10
     - one ``ref_idx_l0`` a partition
     - inter macroblock types 0 to 3, where the partition's
       ``motion_prediction_flag_l0`` is 0 or absent
   * - 11
     - ``mvd_l0`` horizontal then vertical, a partition (sub-macroblock
       partitions in ``mbPartIdx``, ``subMbPartIdx`` order)
     - inter macroblock types 0 to 3
   * - 12
     - ``residual_prediction_flag``
     - lanes 1 and 2, P slice, ``base_mode_flag`` = 1 or an inter macroblock
       type
   * - 13
     - ``coded_block_pattern``
     - not skipped, not I_16x16
   * - 14
     - ``mb_qp_delta``
     - I_16x16, or a non-zero ``coded_block_pattern``
   * - 15
     - residual blocks (H.264 7.3.5.3): luma DC (I_16x16), luma 4x4 or AC
       blocks of each 8x8 block whose ``coded_block_pattern`` bit is set, in
       ``luma4x4BlkIdx`` order, then chroma DC Cb and Cr when the chroma
       pattern is not 0, then the four chroma AC blocks of Cb and of Cr when
       it is 2
     - as for ``mb_qp_delta``

A macroblock with ``base_mode_flag`` = 1 has no ``mb_type`` and no prediction
words. It is coded like an inter macroblock from ``residual_prediction_flag``
on, with luma 4x4 blocks of ctxBlockCat 2. A residual block is its
``coded_block_flag``, one significance word for each scanning position from 0
up to the last significant coefficient (none for the position
``maxNumCoeff - 1``), and one level word for each significant coefficient in
reverse scanning order. The position in the significance word is the index in
the block's coefficient list, ``levelListIdx`` (0 to 14 for ctxBlockCat 0 and
2, 0 to 13 for 1 and 4, 0 to 2 for 3).

Binarization
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Syntax element
     - Binarization (H.264 9.3.2)
     - ctxIdxOffset
   * - 0x08
     - ``mb_skip_flag``
     - FL, one bin
     - 11
   * - 0x09
     - ``mb_type``, I slice
     - Table 9-36
     - 3
   * - 0x09
     - ``mb_type``, P slice
     - Table 9-37: prefix, and for values 5 to 29 the suffix of Table 9-36 for
       ``mb_type - 5``
     - prefix 14, suffix 17
   * - 0x0A
     - ``sub_mb_type``
     - Table 9-38 (P)
     - 21
   * - 0x0B
     - ``ref_idx_l0``
     - U
     - 54
   * - 0x0C
     - ``mvd_l0``
     - UEG3, signed, uCoff = 9
     - 40 (horizontal), 47 (vertical)
   * - 0x0D
     - ``mb_qp_delta``
     - U of the mapped value of Table 9-3 (positive ``k`` gives ``2k - 1``,
       others ``-2k``)
     - 60
   * - 0x0E
     - ``prev_intra4x4_pred_mode_flag``, then ``rem_intra4x4_pred_mode`` when
       the flag is 0
     - FL, one bin, then FL, three bins, least significant bit first
     - 68, 69
   * - 0x0F
     - ``intra_chroma_pred_mode``
     - TU, cMax = 3
     - 64
   * - 0x10
     - ``coded_block_pattern``
     - prefix FL of the luma part (four bins, bin ``b8`` is bit ``b8``),
       suffix TU of the chroma part with cMax = 2
     - prefix 73, suffix 77
   * - 0x11
     - ``coded_block_flag``
     - FL, one bin
     - 85
   * - 0x12
     - ``significant_coeff_flag``, then ``last_significant_coeff_flag`` when
       the first is 1
     - FL, one bin each
     - 105, 166
   * - 0x13
     - ``coeff_abs_level_minus1`` then ``coeff_sign_flag``
     - UEG0, unsigned, uCoff = 14, then one bypass bin (1 for a negative
       level)
     - 227
   * - 0x18
     - ``base_mode_flag``
     - FL, one bin
     - 460
   * - 0x19
     - ``motion_prediction_flag_l0``
     - FL, one bin
     - 463
   * - 0x1A
     - ``residual_prediction_flag``
     - FL, one bin
     - 464
   * - \-
     - ``end_of_slice_flag``
     - FL, one terminate bin
     - 276

The bin strings of the tables, written ``b0 b1 ...`` in coding order, are as
follows. In I slices ``mb_type`` 0 (I_NxN) is ``0``. ``mb_type`` 1 to 24
(I_16x16) is ``1``, a terminate bin of value 0 (I_PCM is never coded), the
luma bit (1 for types 13 to 24), ``0`` when the chroma pattern
``((mb_type - 1) / 4) % 3`` is 0 or else ``1`` followed by 1 for pattern 2 and
0 for pattern 1, and finally the two bits of the prediction mode
``(mb_type - 1) % 4``, most significant first. In P slices ``mb_type`` 0 is
``0 0 0``, 1 is ``0 1 1``, 2 is ``0 1 0`` and 3 is ``0 0 1``. An intra
``mb_type`` of a P slice is the prefix ``1`` followed by the I-slice string of
``mb_type - 5``. ``sub_mb_type`` 0 is ``1``, 1 is ``0 0``, 2 is ``0 1 1`` and 3
is ``0 1 0``. P_8x8ref0 (P ``mb_type`` 4) has no bin string in CABAC and
I_PCM is out of scope, so neither is sent.

The UEGk bins beyond the truncated unary prefix are bypass bins, in the order
of H.264 9.3.2.3: the Exp-Golomb suffix of ``|value| - uCoff`` when the value
reaches uCoff, and for ``mvd_l0`` the sign when the value is not 0. The level
sign is a bypass bin after the level's suffix.

Context index increments
------------------------

The increment for each bin follows H.264 Table 9-39 and clause 9.3.3.1.2.
``A`` and ``B`` stand for ``condTermFlagA`` and ``condTermFlagB`` of the
element, given in the next section.

.. list-table::
   :header-rows: 1

   * - Element
     - binIdx 0
     - binIdx 1
     - binIdx 2
     - binIdx 3
     - binIdx 4
     - binIdx 5 and up
   * - ``mb_skip_flag``
     - A + B
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``mb_type`` I slice (offset 3)
     - A + B
     - terminate (276)
     - 3
     - 4
     - 5 when b3 is 1, else 6
     - 6 when b3 is 1, else 7 (binIdx 6: 7)
   * - ``mb_type`` P prefix (offset 14)
     - 0
     - 1
     - 2 when b1 is 0, else 3
     - \-
     - \-
     - \-
   * - ``mb_type`` P suffix (offset 17)
     - 0
     - terminate (276)
     - 1
     - 2
     - 2 when b3 is 1, else 3
     - 3
   * - ``sub_mb_type`` (21)
     - 0
     - 1
     - 2
     - \-
     - \-
     - \-
   * - ``ref_idx_l0`` (54)
     - A + 2B
     - 4
     - 5
     - 5
     - 5
     - 5
   * - ``mvd_l0`` prefix (40, 47)
     - 0, 1 or 2 from the sum below
     - 3
     - 4
     - 5
     - 6
     - 6
   * - ``mb_qp_delta`` (60)
     - 0 or 1, see below
     - 2
     - 3
     - 3
     - 3
     - 3
   * - prediction mode flag (68), remainder (69)
     - 0
     - 0
     - 0
     - \-
     - \-
     - \-
   * - ``intra_chroma_pred_mode`` (64)
     - A + B
     - 3
     - 3
     - \-
     - \-
     - \-
   * - ``coded_block_pattern`` prefix (73)
     - A + 2B for block ``b8`` = binIdx
     - A + 2B
     - A + 2B
     - A + 2B
     - \-
     - \-
   * - ``coded_block_pattern`` suffix (77)
     - A + 2B
     - 4 + A + 2B
     - \-
     - \-
     - \-
     - \-
   * - ``coded_block_flag`` (85)
     - ctxBlockCatOffset + A + 2B
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``base_mode_flag`` (460)
     - A + B
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``motion_prediction_flag_l0`` (463)
     - 0
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``residual_prediction_flag`` (464)
     - 0 when the current macroblock has ``base_mode_flag`` = 1, else 1
     - \-
     - \-
     - \-
     - \-
     - \-

For ``mvd_l0`` the first bin uses the sum ``absMvdComp(A) + absMvdComp(B)`` of
the same component: increment 0 when the sum is below 3, 1 from 3 to 32 and 2
above 32 (H.264 9.3.3.1.1.7). ``absMvdComp`` is kept saturated at 33, which
changes no increment. The prefix is the unary code of ``min(|mvd|, 9)``
truncated at 9.

For ``mb_qp_delta`` the first bin has increment 1 when the previous macroblock
of the slice in decoding order coded a non-zero ``mb_qp_delta``, and 0
otherwise, including for the first macroblock of a slice and after a
macroblock that coded none (skipped, or a zero pattern without I_16x16), as in
H.264 9.3.3.1.1.5.

For the residual the increments are those of H.264 9.3.3.1.3 for frame coding:

.. list-table::
   :header-rows: 1

   * - ctxBlockCat
     - Block
     - maxNumCoeff
     - ``coded_block_flag`` offset
     - significance offset
     - level offset
   * - 0
     - Intra16x16 DC
     - 16
     - 0
     - 0
     - 0
   * - 1
     - Intra16x16 AC
     - 15
     - 4
     - 15
     - 10
   * - 2
     - luma 4x4
     - 16
     - 8
     - 29
     - 20
   * - 3
     - chroma DC
     - 4
     - 12
     - 44
     - 30
   * - 4
     - chroma AC
     - 15
     - 16
     - 47
     - 39

``significant_coeff_flag`` uses ctxIdx ``105 + offset + levelListIdx`` and
``last_significant_coeff_flag`` uses ``166 + offset + levelListIdx``, where
``levelListIdx`` is the position in the significance word (for ctxBlockCat 3
the rule ``Min(levelListIdx / NumC8x8, 2)`` gives the same value for 4:2:0).
For a level, ``numDecodAbsLevelEq1`` and ``numDecodAbsLevelGt1`` count the
levels of the current block already coded with an absolute value of 1 and
above 1. Both are cleared by every significance word. The first prefix bin
has increment ``numDecodAbsLevelGt1 != 0 ? 0 : Min(4, 1 + numDecodAbsLevelEq1)``
and every later prefix bin ``5 + Min(4 - (ctxBlockCat == 3), numDecodAbsLevelGt1)``.

Neighbour terms
---------------

For each element, A and B are taken from the neighbouring macroblock or block
given below. A neighbour inside the current macroblock is always available and
was coded earlier in the macroblock. A neighbour in macroblock A or B uses the
availability of that macroblock.

.. list-table::
   :header-rows: 1

   * - Element
     - Neighbour granularity
     - Neighbouring unit (H.264 6.4.11)
   * - ``mb_skip_flag``, ``mb_type``, ``intra_chroma_pred_mode``,
       ``base_mode_flag``, ``coded_block_pattern`` suffix
     - macroblock
     - macroblocks A and B
   * - ``coded_block_pattern`` prefix
     - 8x8 block
     - the 8x8 block left of and above block ``b8``
   * - ``ref_idx_l0``
     - 8x8 block
     - the 8x8 blocks left of and above the partition's top-left 8x8 block
   * - ``mvd_l0``
     - 4x4 block
     - the 4x4 blocks left of and above the partition's top-left 4x4 block
   * - ``coded_block_flag``, ctxBlockCat 0 and 3
     - macroblock
     - macroblocks A and B, the same block type (and ``iCbCr``)
   * - ``coded_block_flag``, ctxBlockCat 1 and 2
     - 4x4 luma block
     - the 4x4 blocks left of and above the block
   * - ``coded_block_flag``, ctxBlockCat 4
     - chroma 2x2 arrangement
     - the chroma AC blocks left of and above the block, same ``iCbCr``

Taking the blocks at the partition's top-left corner is the rule that only the
leftmost above and the topmost left partition count. The table below gives
``condTermFlagN`` by the kind of the neighbouring macroblock. Intra means
I_NxN or I_16x16. Inter means an inter ``mb_type`` 0 to 3 or
``base_mode_flag`` = 1. Skipped means ``mb_skip_flag`` = 1.

.. list-table::
   :header-rows: 1

   * - Element
     - Unavailable
     - Skipped
     - Intra
     - Inter
   * - ``mb_skip_flag``
     - 0
     - 0
     - 1
     - 1
   * - ``mb_type`` (I slice, bin 0)
     - 0
     - 0
     - 1 for I_16x16, 0 for I_NxN
     - 1 when its ``base_mode_flag`` is 1, else 0
   * - ``base_mode_flag``
     - 1
     - 1
     - 1
     - 0 when its ``base_mode_flag`` is 1, else 1
   * - ``intra_chroma_pred_mode``
     - 0
     - 0
     - 1 when its ``intra_chroma_pred_mode`` is not 0
     - 0
   * - ``coded_block_pattern`` prefix
     - 0
     - 1
     - 1 when bit ``b8N`` of its luma pattern is 0
     - 1 when bit ``b8N`` of its luma pattern is 0
   * - ``coded_block_pattern`` suffix, bin 0
     - 0
     - 0
     - 1 when its chroma pattern is not 0
     - 1 when its chroma pattern is not 0
   * - ``coded_block_pattern`` suffix, bin 1
     - 0
     - 0
     - 1 when its chroma pattern is 2
     - 1 when its chroma pattern is 2
   * - ``coded_block_flag``
     - 1 when the current macroblock is intra, else 0
     - 0
     - the neighbouring block's flag, 0 when not coded
     - the neighbouring block's flag, 0 when not coded
   * - ``ref_idx_l0``
     - 0
     - 0
     - 0
     - 1 when the neighbouring 8x8 block coded ``ref_idx_l0`` > 0
   * - ``mvd_l0`` (``absMvdComp``)
     - 0
     - 0
     - 0
     - ``min(|mvd|, 33)`` of the neighbouring 4x4 block

The luma pattern of an I_16x16 macroblock is 0 or 15 and its chroma pattern is
``((mb_type - 1) / 4) % 3`` (P slices: ``mb_type - 5`` in place of
``mb_type``), both taken from ``mb_type``. A skipped macroblock has pattern 0.
Within the current macroblock the ``coded_block_pattern`` prefix term is 1
when the earlier bin of block ``b8N`` is 0. A ``coded_block_flag`` reads 0 for
a block that was not coded, which covers the cases of H.264 9.3.3.1.1.9 where
``transBlockN`` is not available in an available macroblock (8x8 block with a
zero pattern bit, chroma pattern 0 or 1, luma DC of a macroblock that is not
I_16x16). A ``base_mode_flag`` = 1 macroblock counts as inter for the
unavailable case of ``coded_block_flag``, since the lane has no record of the
base layer's prediction mode. ``ref_idx_l0`` and ``mvd_l0`` read 0 from
partitions that coded none, which includes partitions with
``motion_prediction_flag_l0`` = 1 for ``ref_idx_l0``.

Enhancement flags
-----------------

H.264 Annex G (clause G.9.3) assigns context indices 1024 to 1030 to the flags
of the scalable extension: ``base_mode_flag`` 1024 to 1026,
``motion_prediction_flag_l0`` 1027, ``motion_prediction_flag_l1`` 1028 and
``residual_prediction_flag`` 1029 and 1030. Each flag is binarized as FL with
cMax = 1, one bin (Table G-14). The context store holds 1,024 contexts, so the
lane maps them onto entries that no element in scope uses (460 to 1023 hold
the 4:4:4 and 8x8 transform contexts of H.264), and a decoder of lanes 1 and 2
maps them in the same way. In these lanes an I slice is an EI slice and a P
slice an EP slice.

.. list-table::
   :header-rows: 1

   * - Element
     - Annex G ctxIdx
     - Lane ctxIdx
     - Increment (H.264 clause)
   * - ``base_mode_flag``
     - 1024 to 1026
     - 460 to 462
     - ``condTermFlagA + condTermFlagB`` (G.9.3.3.2.1), each 0 when
       neighbour N is available and has ``base_mode_flag`` = 1, and 1 when
       it is not available or has ``base_mode_flag`` = 0
   * - ``motion_prediction_flag_l0``
     - 1027
     - 463
     - 0
   * - ``residual_prediction_flag``
     - 1029, 1030
     - 464, 465
     - 0 when the current macroblock has ``base_mode_flag`` = 1, else 1
       (G.9.3.3.2.2)

The lane takes ``base_mode_flag`` as 0 for a skipped or intra neighbour, so
such a neighbour gives a term of 1, as does a neighbour outside the slice or
the picture. The neighbour's flag is carried in the neighbour record below.
``motion_prediction_flag_l1`` does not occur with list 0 only.

No context rule reads the ``BASE`` word. Its format is unchanged and its bit 0
(a non-zero residual in the base macroblock) is accepted and ignored, so the
stream of a macroblock may carry any number of ``BASE`` words.

The (m, n) values are those of H.264 Tables G-12 and G-13. Table G-13 gives
no EI values, because ``motion_prediction_flag_l0`` and
``residual_prediction_flag`` are never coded in EI slices.

.. list-table::
   :header-rows: 1

   * - Lane ctxIdx
     - Set 0 (EI)
     - Sets 1 to 3 (EP, every ``cabac_init_idc``)
   * - 460
     - (-14, 138)
     - (0, 75)
   * - 461
     - (-22, 140)
     - (2, 65)
   * - 462
     - (-11, 99)
     - (2, 59)
   * - 463
     - (0, 0), not used
     - (-6, 67)
   * - 464
     - (0, 0), not used
     - (-23, 104)
   * - 465
     - (0, 0), not used
     - (-35, 106)

The n of 138 and 140 is above the range of the other tables (-94 to 127), so
the table word holds n - 16 (see :doc:`specification`, "Initialization").

Neighbour record
----------------

At the end of each macroblock (at the next ``MB`` or ``END`` word) the lane
writes the macroblock's bottom-row data to the neighbour line at address
``x``, and the macroblock below reads it there as neighbour B. The line is
never cleared, and availability alone decides whether a record is used. The
64-bit record is packed as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 43:0
     - four 11-bit mvd pairs, pair ``k`` in bits ``11k+10 : 11k`` for the
       bottom-row 4x4 block in column ``k``
   * - 47:44
     - luma ``coded_block_flag`` of the four bottom 4x4 blocks, bit 44 for
       column 0
   * - 48
     - luma DC ``coded_block_flag``
   * - 49
     - Cb DC ``coded_block_flag``
   * - 50
     - Cr DC ``coded_block_flag``
   * - 52:51
     - Cb AC ``coded_block_flag`` of the two bottom 2x2 blocks, bit 51 for
       column 0
   * - 54:53
     - Cr AC ``coded_block_flag`` of the two bottom 2x2 blocks, bit 53 for
       column 0
   * - 56:55
     - ``ref_idx_l0`` > 0 of the two bottom 8x8 blocks, bit 55 for the left
       one
   * - 58:57
     - luma ``coded_block_pattern`` bits 2 and 3
   * - 60:59
     - chroma ``coded_block_pattern``
   * - 63:61
     - zero

For a plain inter macroblock (``mb_type`` 0 to 3 with ``base_mode_flag`` = 0)
a pair holds ``34 * min(|mvdx|, 33) + min(|mvdy|, 33)``, 0 to 1,155. Any other
macroblock (skipped, intra, or ``base_mode_flag`` = 1) has no mvd, so its
pairs 1 to 3 are zero and pair 0 holds ``1156 + 4 * class +
2 * chroma_pred_nonzero + base_mode_flag``, 1,156 to 1,171, where ``class`` is
1 for skipped, 2 for I_NxN and 3 for I_16x16 and 0 otherwise, and
``chroma_pred_nonzero`` is 1 when the macroblock coded a non-zero
``intra_chroma_pred_mode``. A pair 0 below 1,156 therefore means class 0 with
both flags 0. Flags of blocks that were not coded, the ``ref_idx_l0`` bits of
partitions that coded none and the pattern bits of a skipped macroblock are 0.

The left neighbour comes from registers that hold the same fields for the
right column of the previous macroblock: the four right-column mvd pairs,
luma flags of the right column, the DC flags, the right Cb and Cr AC flags,
``ref_idx_l0`` > 0 of the right 8x8 blocks, luma pattern bits 1 and 3 and the
chroma pattern, with the same class code in its pair 0.

Initialization tables
---------------------

Each init set holds one (m, n) pair for every ctxIdx from 0 to 1023, taken
from H.264 Tables 9-12 to 9-33 for frame coding. Set 0 is the I-slice column
and sets 1 to 3 are the columns for ``cabac_init_idc`` 0 to 2.

.. list-table::
   :header-rows: 1

   * - ctxIdx
     - Sets
     - Source
   * - 0 to 10
     - all
     - Table 9-12
   * - 11 to 59
     - 1 to 3
     - Tables 9-13 to 9-16
   * - 60 to 69
     - all
     - Table 9-17
   * - 70 to 104
     - all
     - Table 9-18
   * - 105 to 226
     - all
     - Tables 9-19 and 9-20 (frame coded significance and last maps)
   * - 227 to 275
     - all
     - Table 9-21
   * - 460 to 462
     - all
     - Table G-12 (Enhancement flags above)
   * - 463 to 465
     - 1 to 3
     - Table G-13 (Enhancement flags above)

Every other entry, including 276 (terminate, no context) and the entries of a
set that does not use them, holds m = 0 and n = 0.
