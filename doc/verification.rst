Verification
============

The lanes are verified against a reference model of one lane that was written
before the RTL, from H.264 clause 9.3 and :doc:`syntax`. The model writes the
vector sets in ``tests/cases``, and every set is decoded again by a CABAC
decoder that shares no coding logic with the model's encoder. The testbench
described further below drives the block with these vectors and compares its
byte streams and counters with them.

Reference model
---------------

The model is a Python 3.11 package in ``model/`` that uses the standard library
only.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``tables.py``
     - rangeTabLPS and the state transitions (H.264 Tables 9-44 and 9-45),
       the (m, n) values of H.264 Tables 9-12 to 9-33 for the four init sets,
       and the image of the ``TABLE`` window
   * - ``encoder.py``
     - bit-exact model of a lane: binarization, context selection with the
       neighbour record and the left registers of :doc:`syntax`, the context
       store, the arithmetic coder of H.264 9.3.4, byte packing and emulation
       prevention. ``encode(words, epb)`` returns the bytes of each slice and
       the bins.
   * - ``decoder.py``
     - CABAC decoder written from the decoding process (H.264 9.3.1.2 and
       9.3.3.2) and the macroblock-layer parsing of the subset in scope. It
       keeps full macroblock data and derives every neighbour term with the
       neighbour processes of H.264 6.4.8 and 6.4.11, so the packed record and
       the saturation of the encoder are checked, not reused. It takes its
       (m, n) values from a case's ``init.hex``.
   * - ``gen.py``
     - writes the cases from seeded random choices
   * - ``check.py``
     - decodes every case and compares it with its words

``python3 -m model.gen`` rewrites every case, and ``python3 -m model.gen NAME``
one case. The output is the same on every run. ``python3 -m model.check``
prints one line a case and a final ``N passed, N failed`` line, and it exits
with a non-zero status when a check fails. Each command takes about ten
seconds. The check applies these rules to every case.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Table image
     - ``init.hex`` equals the image of ``tables.py``.
   * - Freshness
     - The files equal a new run of the generator, so a change of the model
       without new vectors fails.
   * - Counts
     - ``info.hex`` matches the files, and its bin counts match the bins
       that the decoder reads.
   * - Emulation prevention
     - With ``EPB`` set, no slice holds 00 00 00, 00 00 01 or 00 00 02, and
       every 00 00 03 is followed by a byte of 0x00 to 0x03. No slice ends in
       a zero byte.
   * - Round trip
     - Every slice decodes to exactly its words, less the words of unknown
       kinds. The last bit that the decoder reads is the stop bit, and only
       zero bits follow it to the end of the slice.
   * - Bin trace
     - The decoder's bins, each with its kind, value and ctxIdx, equal the
       encoder's bins.

A last entry, ``broken_input``, flips one byte of a slice and passes only when
the decoder rejects it or recovers different words, which shows that the check
can fail.

The round trip takes its (m, n) values from the image that it checks, so a
wrong value in the image goes unnoticed there. For the enhancement flags
(ctxIdx 460 to 465) ``tests/unit/annex_g/test_init.py`` holds the values of
H.264 Tables G-12 and G-13 as typed figures, computes pStateIdx and valMPS
from them at ``SliceQP`` 0, 26 and 51, and compares these with the states of
the pairs in every case's ``init.hex``, in all four sets. It prints one line
a file and exits with a non-zero status on any mismatch.

Test cases
----------

Each case has a ``README`` line saying that it is generated, and the files of
the "Case files" table below. ``CTRL.EPB`` is set (its reset value) except in
``epb_off``. The counts in the table are those of the current vectors.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Case
     - Content
     - Bins a lane
     - Findings
   * - ``workload``
     - One I slice a lane at QP 12, 28 macroblocks of a picture 11 wide,
       I_NxN with ``coded_block_pattern`` 0x2F and I_16x16, with three
       quarters of the coefficients non-zero. Lanes 1 and 2 code ``base_mode_flag`` = 0 in
       every macroblock.
     - 30,900 to 39,000
     - throughput and power activity
   * - ``mixed``
     - Six slices a lane: I slices at QP 28 and 45, P slices with
       ``cabac_init_idc`` 0, 1 and 2, widths of 5, 8 and 11 macroblocks and
       random first columns. Every syntax element occurs. In lanes 1 and 2 a
       fifth of the macroblocks has ``base_mode_flag`` = 1.
     - 40,100 to 48,100
     - general coverage
   * - ``short_slices``
     - 60 slices a lane of 1 to 3 macroblocks, I and P, random QP, init set,
       width (1, 2, 3 or 20) and first column.
     - 21,000 to 24,100
     - DR-03, DR-10
   * - ``edges``
     - Twelve slices in lane 0 and sixteen in lanes 1 and 2, listed below.
     - 107,200 to 125,400
     - DR-01, DR-05, DR-14
   * - ``same_word``
     - An I slice of 96 I_NxN macroblocks whose ``coded_block_pattern``
       values give the prefix contexts 74, 75, 74 in the first half and 75,
       76, 76, 74 in the second (about 28 of each a lane), then a P and an I
       slice with dense levels, frequent ``mb_qp_delta`` and large values,
       which repeat one context for many bins.
     - 54,300 to 55,500
     - DR-02
   * - ``init3``
     - One slice of 3 macroblocks a lane: lane 0 an I slice at QP 40 (set 0),
       lane 1 a P slice with ``cabac_init_idc`` 0 at QP 20 (set 1), lane 2 a P
       slice with ``cabac_init_idc`` 2 at QP 51 (set 3).
     - 1,250 to 1,900
     - DR-15
   * - ``epb_off``
     - ``EPB`` clear. A slice steered to a run of more than 512 outstanding
       bits that ends in a 1, which leaves 64 zero bytes in a row, then a P
       slice. The
       streams hold 186 byte triples that emulation prevention would change.
     - 4,400 to 5,000
     - emulation prevention off, core reset run

The slices of ``edges`` are, in order:

.. list-table::
   :header-rows: 1

   * - Slice
     - Purpose
   * - P, QP 0, width 6, first column 3
     - P_8x8 macroblocks with 4x4 sub-partitions and mvd values of 0, 32,
       33, 34, 2,000, 8,191 and their negatives, next to skipped, I_NxN and
       I_16x16 macroblocks with each ``intra_chroma_pred_mode`` and, in lanes
       1 and 2, ``base_mode_flag`` = 1 macroblocks. Lanes 1 and 2 also have
       macroblocks with two ``BASE`` words and with none.
   * - P, QP 51, width 4
     - plain inter macroblocks whose mvd saturate, up to the pair code 1,155
   * - P, QP 26, width 4
     - P_8x8 macroblocks with 4x4 sub-partitions and mvd magnitudes of 14 to
       31, so that a left term of 16 to 31 decides whether the sum of the two
       terms passes 32
   * - I, QP 0, width 3, from the top-left corner
     - the first ``coded_block_flag`` with both neighbours missing in an
       intra macroblock (DR-01), then the top row and left column
   * - I, QP 51, width 7, first column 5
     - a slice that starts mid-row and wraps, with all 48
       ``coded_block_pattern`` values
   * - P and I, width 1
     - the macroblock above is the previous one, so its record is read right
       after it is written
   * - P, QP 26, width 256
     - a full row of 256 macroblocks and 6 of the next, with P_8x8
       macroblocks at columns 0 and 255 of the first row and 0, 1 and 5 of
       the second
   * - I, QP 24, width 8
     - coded_block_flag patterns chosen at random for every block, so that
       every combination of the record's flag fields is read as a neighbour
   * - two steered I slices
     - runs of more than 512 outstanding bits, the first ending in a 0 (64
       bytes of 0xFF), the second in a 1 (a run of zero bytes, with 93
       emulation prevention bytes over the three lanes)
   * - I, width 4
     - three words of unknown kinds (0x00, 0x1F and 0x05) inside the slice,
       which must be dropped
   * - EI at QP 30, then EP at QP 10, 26 and 45 with ``cabac_init_idc`` 0, 1
       and 2, width 4, lanes 1 and 2 only
     - 24 macroblocks each, about 70% of the coded ones with
       ``base_mode_flag`` = 1 and half of the partitions with
       ``motion_prediction_flag_l0`` = 1, so that ``base_mode_flag`` is coded
       with each increment (ctxIdx 460, 461 and 462) in every init set, and
       ``motion_prediction_flag_l0`` (463) and ``residual_prediction_flag``
       with both increments (464 and 465) in every EP set

Across ``edges``, the records read as an available neighbour hold every class
code that can occur (1,157, 1,160, 1,164, 1,166, 1,168 and 1,170), mvd
components of 0 to 33 and the pair code 1,155, all 16 patterns of the four
luma flags, all patterns of the DC, chroma AC and ``ref_idx_l0`` fields, and
all 12 pattern combinations.

A steered slice chooses every syntax value in turn so that the coding
interval keeps containing the boundary of the outstanding bits, 512 in the
low register. Only one value of each element does that, so a run ends only when
an interval boundary meets the point exactly. Once 512 bits are outstanding,
the generator ends the run with a value whose first written bit is the one
wanted. Lane 0 uses QP 0 and three macroblocks, and lanes 1 and 2 QP 30 and
four macroblocks. These settings pass 512 bits with either ending, by 1 to 6
bits.

In lanes 1 and 2 every macroblock starts with ``MB`` and one ``BASE`` word,
except where stated above. The enhancement flags are sent as in the word
order of :doc:`syntax`: ``base_mode_flag`` in every macroblock that is not
skipped, ``motion_prediction_flag_l0`` for each partition of an inter
macroblock, and ``residual_prediction_flag`` in P slices after the
prediction words of inter and ``base_mode_flag`` = 1 macroblocks.

Bin traces
~~~~~~~~~~

``python3 -m model.gen`` also writes ``build/trace/NAME/binsN.hex``, which is
not committed. It lists the bins of lane ``N`` in coding order, one a line, as
4 hex digits holding ``{1'b0, kind[1:0], val, ctx[9:0]}``, with the kinds of
the bin interface in :doc:`specification`. A slice start (kind 3) has val
and ctx 0. A bypass bin has ctx 0 and a terminate bin ctx 276, so a front-end
or back-end test compares ctx for regular bins only. The traces let the lane
front end and back end be tested alone.

Testbench
---------

``incana_ec_tb`` (``tb/incana_ec_tb.sv``) is the self-checking top-level
testbench. It is written from :doc:`interface` and :doc:`specification` and
reaches the block only through its ports. It drives three syntax sources, three
byte-stream sinks, an AHB-Lite master, both resets and ``pwr_iso_en``, and it
checks every lane against the vectors that the reference model writes to
``tests/cases``. Verilator builds it with ``--binary --timing``, and each run is
selected by plusargs.

Clocks and input timing
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (7.30 ns by default).
``hclk`` runs at 10.0 ns with its first edge at 1.37 ns, so the two clocks drift
against each other through every run. The syntax sources and the byte-stream
sinks are clocked processes. The AHB master, the resets and ``pwr_iso_en`` are
driven by the sequencing tasks, which change their inputs 1 ns after a clock
edge, because Verilator lets clocked logic see a value that a task writes at the
edge itself. ``hresetn`` is released 1 ns after an ``hclk`` edge. ``rst_n`` and
``pwr_iso_en`` change at least 0.6 ns away from every edge of both clocks.

Case files
~~~~~~~~~~

Each case is a folder under ``tests/cases`` with these files.

.. list-table::
   :header-rows: 1

   * - File
     - Format
     - Content
   * - ``init.hex``
     - 2,048 lines of 8 hex digits
     - image of the ``TABLE`` window, word ``i`` at ``0x2000 + 4 i``
   * - ``synN.hex``
     - one 48-bit word (12 hex digits) a line
     - syntax words of lane ``N``, all slices back to back
   * - ``bsN.hex``
     - one byte (2 hex digits) a line
     - expected byte stream of lane ``N``, slices concatenated
   * - ``slicesN.hex``
     - one count (6 hex digits) a line
     - byte count of each slice of lane ``N``
   * - ``info.hex``
     - 12 lines of 8 hex digits
     - syntax-word, byte, slice and bin counts of lanes 0 to 2, in that order

On loading, the bench checks that the slice counts add up to the byte count and
that each lane has one ``SLICE`` word for each slice, starting with one. A
missing file, or one with fewer or more lines than ``info.hex`` gives, fails the
run.

Start of every run
~~~~~~~~~~~~~~~~~~

Both resets are held for 10 ``hclk`` cycles, and the port checks start only
then, because flip-flops and memories start random in gate-level runs. After
the release the bench reads ``ID``, ``CTRL``, ``STATUS`` (core ready, all lanes
idle, no isolation), the three counters of every lane (zero) and every
``SLICE_BYTESn`` (empty). It then writes the whole table image, since the SRAM
contents are undefined after power-up. The 2,048 writes go out as eight INCR
bursts of 256 beats, one for each 1 KB, with the transfers pipelined back to
back, so the load takes as long as the register file's wait states allow. A case
coded with emulation prevention off is run with ``CTRL`` written to 0x0000_0007
after the load.

Checks
~~~~~~

These checks apply in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Byte stream
     - Each word that moves (``bsN_valid`` and ``bsN_ready`` high) equals the
       next four expected bytes of its lane, the first in bits 31:24.
   * - Slice end
     - ``bsN_last`` is high on exactly the last word of each slice. There
       ``bsN_bcnt`` is (slice bytes - 1) mod 4 and the unused bytes are zero.
       On every other word ``bsN_bcnt`` is 3.
   * - Held word
     - While ``bsN_valid`` is high and ``bsN_ready`` low, ``bsN_valid`` stays
       high and the word, ``bsN_last`` and ``bsN_bcnt`` do not change. Lanes 1
       and 2 are exempt while ``pwr_iso_en`` is high.
   * - Slice byte counts
     - Every ``SLICE_BYTESn`` entry matches the next count in ``slicesN.hex``,
       and no entry appears before its slice's ``SLICE`` word was accepted. The
       bench reads the registers throughout the run, so the queue never
       overflows unless a run intends it.
   * - Final counters
     - ``BINSn``, ``BYTESn`` and ``SLICESn`` equal the case's counts times the
       number of passes, the overflow bit is clear, ``SLICE_BYTESn`` is empty,
       ``CTRL`` holds its last written value and ``STATUS`` shows every lane
       idle.
   * - Core reset
     - ``synN_ready`` and ``bsN_valid`` are low at every ``clk`` edge while
       ``rst_n`` is low.
   * - Lane reset
     - ``syn1_ready`` and ``syn2_ready`` are low at every ``clk`` edge while
       the lane is isolated or its reset is held: while ``rst_n`` is low and
       for 7 edges after it rises (two each for the core reset synchronizer,
       the isolation synchronizer and the lane reset, one for the skid
       buffer's ready), from the fourth edge after ``pwr_iso_en`` rises, and
       for 5 edges after it falls.
   * - Isolation
     - From the fourth ``clk`` edge after ``pwr_iso_en`` rises, lanes 1 and 2
       show ``synN_ready``, ``bsN_valid``, ``bsN_last`` and ``bsN_data`` at 0.
   * - ``pwr_en_idle``
     - Low once lane 1 or 2 has had a slice open for 8 ``hclk`` cycles, high
       once both have been idle for 24 cycles, and high from the eighth cycle
       of isolation. A lane has a slice open from the acceptance of its
       ``SLICE`` word until the last word of that slice has moved.
   * - ``STATUS``
     - On every read, the lane idle bits and the isolation bit follow the same
       rule as ``pwr_en_idle``.
   * - AHB responses
     - An ERROR response takes exactly two cycles, ``hreadyout`` low and then
       high with ``hresp`` high in both. With no transfer in its data phase the
       slave shows ``hreadyout`` high and ``hresp`` low.
   * - Unknown values
     - After reset, no control output is unknown, nor is a data bus while it is
       valid. Verilator is a two-state simulator, so this check only acts in a
       four-state one.
   * - Watchdogs
     - A run fails when no word moves on any lane with work for 20,000 ``clk``
       cycles, when a transfer waits more than 2,000 ``hclk`` cycles, or when
       the run exceeds 300,000 cycles plus eight for each bin and syntax word
       of the case.

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` as soon
as five errors have been printed or a watchdog fires.

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

The bench reaches the block only through its ports, so two rules on internal
signals are checked by assertions in the RTL. Verilator evaluates them in
every run, and a failed assertion stops the run. Synthesis and the gate-level
elaboration read the RTL with ``--ignore-assertions``.

.. list-table::
   :header-rows: 1

   * - Module
     - Rule
   * - ``ec_sw``
     - At every edge of the region's clock outside the lane's reset, an idle
       output ``idle1`` or ``idle2`` that is high implies that the lane's skid
       buffer is empty and that no word left it at the edge before.
   * - ``ec_init``
     - Every input of the four table macros changes only in the time step of
       a rising ``clk`` edge: at each change, ``clk`` is 1 and its sampled
       value from the start of the time step is 0. The check is exact in the
       zero-delay RTL simulation.

Checks shown to fail
~~~~~~~~~~~~~~~~~~~~

The checks added for the skid buffers of lanes 1 and 2 and for the table
macros were each seen to fail once, with the full bench run by the sign-off
command. The strict antenna check and the n-well spacing check of the
layout were each seen to fail on a GDS that breaks their rule.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Input
     - Result
   * - ``ec_sw`` idle assertion, skid part
     - the RTL before the change, whose idle outputs were the lanes' own idle
     - Fail in all ten runs, at the first word that lane 1 took.
   * - ``ec_sw`` idle assertion, previous-cycle part
     - ``idle1`` without the term for a word that left the skid buffer in the
       previous cycle
     - Fail in ``test=isolation`` only, at the single ``SLICE`` word taken
       after isolation ends.
   * - ``ec_init`` pin assertion
     - the RTL before the change, whose macro pins were driven by
       combinational logic
     - Fail in all ten runs, at the first change of the table address, which
       followed the AHB side's request register on an ``hclk`` edge.
   * - ``ec_init`` pin assertion with the mid-cycle reset during the sweeps
     - the enable and write-enable flip-flops of the pins given an
       asynchronous reset by ``rst_n``
     - Fail in ``test=core_reset`` only, at the core reset 82 cycles after
       the ``SLICE`` words.
   * - ``ec_init`` pin assertion with the mid-cycle reset during a table write
     - only the write-enable flip-flops given an asynchronous reset by
       ``rst_n``
     - Fail in ``test=core_reset`` only, at the fifth table write, whose
       write was on the pins when ``rst_n`` fell.
   * - Lane reset rule
     - the reset of lane 1 released one cycle early after isolation (without
       the one-cycle wait for the powered region in ``u_pwr``)
     - Fail in ``test=isolation`` only: ``syn1_ready`` high while the reset
       is held.
   * - Strict antenna check (``scripts/antenna_strict.py``, ``make
       antenna-strict``)
     - release 1.1's final GDS as the flow of commit 4f8d071 builds it,
       before the layout rules stage
     - Fail: 72 markers on 15 gate shapes, the worst 249.4 against 200 on
       Metal3 at an input of lane 2's context SRAM
       (:doc:`../runs/23_layout_rules`, row 44). The final GDS of rows 47
       and 48 pass with no marker (:doc:`../runs/24_mend_session`).
   * - N-well spacing check (``scripts/nwell_space.py``, ``make
       nwell-space``)
     - release 1.2's closing-stage database of row 46's build through the
       final stage without the layout rules stage, so that the rows at the
       switched region's west edge keep the floorplan's four-site gap
       (``make eco-nwell-space-gap``)
     - Fail: 67 markers, each 1.440 um of p-well between a ``VDD`` and a
       ``VDD_EN`` n-well, at x 802.800 to 804.240 um and y 47.110 to
       1,003.730 um. Release 1.1's closing-stage database through the same
       final stage (``make nwell-space-gap``, row 33's layout byte for byte)
       gives the same 67. The final layouts of rows 47 and 48 pass, with
       1.920 um at the least and all of their 183,611 and 182,921 instances
       matched (:doc:`../runs/24_mend_session`).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 56 20

   * - Run
     - Case
     - Sequence
     - Covers
   * - ``test=workload``
     - workload
     - All lanes code their slice with syntax always offered and
       ``bsN_ready`` always high. The bench measures the bin rate, prints
       ``FIGURE bin_rate_pct`` and fails the run below 98%. It also prints
       ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` around the
       coding, for the power window.
     - throughput goal
   * - ``test=stress``
     - mixed
     - ``bsN_ready`` is first held low until every syntax source has been
       blocked for 600 cycles, so the output FIFOs fill and back-pressure runs
       through the whole lane. Then follow random gaps on the syntax inputs
       (10, 30 and 50% of the cycles for lanes 0, 1 and 2) and random
       ``bsN_ready`` (high in 85, 60 and 35% of the cycles, with occasional
       stalls of 16 to 255 cycles), seeded by ``+seed``.
     - flow control
   * - ``test=short_slices``
     - short_slices
     - ``bsN_ready`` is held low until every syntax source has been blocked
       for 600 cycles. Where the first eight slices fit the FIFO, exactly eight
       must have closed (their counts read from ``SLICE_BYTESn``) and no word
       may have moved. Then ``bsN_ready`` is released. A second pass follows
       with nobody reading ``SLICE_BYTESn``. After it, the overflow bit of
       ``SLICESn`` is set when the case has more than eight slices, and the
       queue holds the first eight counts of that pass. Further passes follow,
       with the counts read, until every lane has completed at least 256
       slices (five passes, 300 slices), and ``SLICESn``, ``BINSn`` and
       ``BYTESn`` must then hold the totals, so that bit 8 of every slice
       count is seen high.
     - DR-03, DR-10
   * - ``test=edges``
     - edges
     - All lanes at full speed, except for one pause of each lane's
       ``bsN_ready``. The bench finds the first run of 48 or more equal bytes
       in each lane's expected stream (the 64 bytes of 0xFF of the first
       steered slice), which the packer's carry resolution releases at one
       byte a cycle. ``bsN_ready`` falls once the lane has delivered every
       word up to 258 words (the 256-word FIFO and its two-word read-ahead)
       before the middle of that run, and rises again when the lane's syntax source has
       accepted no word for 600 cycles. The FIFO thus becomes full while the
       run is released, and a formed byte must wait behind it.
     - DR-01, DR-05, DR-14, packer flow control
   * - ``test=same_word``
     - same_word
     - All lanes at full speed.
     - DR-02
   * - ``test=init3``
     - init3
     - The bench waits until all three ``synN_ready`` are high and offers the
       three ``SLICE`` words in one cycle, which must be accepted in one
       cycle. 50 cycles later it reads a word of lane 0's table, which must
       wait until at least 200 cycles after the ``SLICE`` word and then return
       the loaded value. The initialization time is bounded as described below
       and must be under 300 cycles. After the case, lane 1 codes its slice
       again alone. During its initialization the three tables that it does not
       use must each answer a read within 60 cycles, and its own table must
       again wait.
     - DR-15
   * - ``test=ahb``
     - mixed
     - ``hresetn`` is released with ``rst_n`` still low, with a NONSEQ write
       to ``CTRL`` in the first cycle, which must take effect. While the core is
       in reset, table writes and reads, counter reads and ``SLICE_BYTESn``
       reads end in ERROR and ``STATUS`` bit 0 is low. Decoding is checked
       (``haddr[31:16]`` ignored, unused addresses read zero and ignore
       writes), and byte, halfword and doubleword transfers and unaligned
       addresses end in ERROR without effect. After ``rst_n`` is released and
       the tables are loaded, four words of every set are read back, and one
       word of every set is changed, read back and restored. During the
       traffic the bench reads every lane's counters in turn. ``BINSn`` never
       decreases or passes the case's count, ``BYTESn`` lies between the bytes
       delivered when the read was issued and 64 more than those delivered when
       it completed, and ``SLICESn`` lies between the slices delivered at issue
       and one more than those at completion.
     - DR-04, DR-07
   * - ``test=core_reset``
     - epb_off, with ``CTRL.EPB`` clear
     - The tables are loaded once, at the start, and never reloaded. First the
       three lanes start their first slices; 40 cycles after the ``SLICE``
       words, while every ``BINSn`` still reads 0 and the lanes' table sweeps
       run, ``rst_n`` falls 0.37 of a ``clk`` period after a rising edge. Then,
       16 times with the lanes idle, a table word of set 2 is written with its
       inverted image value and ``rst_n`` falls 0.37 of a period after the
       edge that follows the issue by 0 to 15 cycles. The response may be
       OKAY or ERROR; the word must then read back whole, either unchanged or
       written (written if the response was OKAY), some of the 16 writes must
       have landed and some not, and the bench writes the image value back.
       After each of these resets the counters read zero. Then
       ``rst_n`` is pulled low alone once lane 0 has delivered a third of its
       bytes. The words on offer stay offered during the reset and must not be
       accepted. During the reset, ``STATUS`` shows the core not ready, counter
       reads and table writes end in ERROR, and ``ID`` and ``CTRL`` read
       normally. From the first ``hclk`` cycle after the release the bench
       writes both halves of a table word and reads ``BINS0``, back to back.
       Each access may end in ERROR or complete. A completed read must return
       0. A completed half-0 write must show in the word once a half-1 write
       follows, the bench's own if that one ended in ERROR. The bench then
       waits for core ready, checks that the counters are zero and the slice
       queues empty, writes back the image value of the word it changed and
       resends the case from its first word, which must be bit-exact with
       the tables as loaded at the start. Because this case is only right with
       emulation prevention off, it also shows that the core fetched
       ``CTRL`` again. At the end, four words of every set, among them the
       written ones, read back as loaded.
     - DR-06, DR-07, reset of the table macros
   * - ``test=ahb_reset``
     - mixed
     - With the lanes idle, ``CTRL`` is written to 0x0000_0007 and ``hresetn``
       is pulsed twice, first with ``hclk`` stopped from before the assertion
       until after the release, then with ``hclk`` running. Each time a read
       in the first cycle after the release must return the reset value
       0x0000_0107, and a ``BINS0`` read in the cycle after it must complete
       without ERROR. Then a ``TABLE`` half-1 write is abandoned by
       ``hresetn``, as described under "Mutants" below, and the word must
       read back unchanged. Then ``hresetn`` is pulsed alone once lane 0 has
       delivered a third of its bytes. ``CTRL`` read in the first cycle
       after that release returns its reset value, a ``BINS0`` read in the
       cycle after must complete without ERROR, and every lane must finish
       bit-exactly. Lanes 1 and 2 are then isolated and lane 0 codes the case
       again with another ``hresetn`` pulse in the middle. The clamps must hold
       through that pulse, and ``STATUS`` still shows isolation after it.
     - DR-06, DR-08
   * - ``test=isolation``
     - mixed
     - All lanes code the case, and ``pwr_en_idle`` must rise once they are
       idle. Then ``pwr_iso_en`` is raised as the power controller would. Lane
       0 codes the case a second time while lanes 1 and 2 are offered their
       words and must neither accept them nor leave their clamp values.
       ``pwr_iso_en`` is then dropped, with the ``SLICE`` words of lanes 1 and
       2 still offered through the lane reset, which the lane reset rule
       checks. Lanes 1 and 2 must be ready within 32 cycles, must take exactly
       their ``SLICE`` word in the next 8 cycles, as no other word is offered
       yet, and then code the case a second time correctly with random gaps of
       half the cycles on their syntax inputs.
     - DR-08, idle of lanes 1 and 2

Bin rate
~~~~~~~~

The rate of a lane is its bin count from ``info.hex`` divided by the cycles from
its first bin to its last. The bench observes both ends through ``BINSn``. From
the start of the workload it reads the three counters in turn, and a lane
whose last read is within 96 bins of its count is read alone, so the end of each
lane is seen closely. The first bin lies after the issue of the last read that
returned zero, and the last bin lies before the completion of the first read
that returned the full count. The span between those two cycles is therefore
an upper bound of the true span, and the printed rate is a lower bound. The
figure is the rate of the slowest lane, with two decimals. For each lane the
bench also prints an upper bound on the rate, taken from the completion of
the first nonzero read to the issue of the last read short of the count. The
difference between the two spans is the resolution. It is about four
counter reads on each side, or roughly 80 ``clk`` cycles in all, which is 0.25%
of the workload case's shortest lane.

Initialization time
~~~~~~~~~~~~~~~~~~~

A lane codes at most one bin a cycle. When a ``BINSn`` read returns ``v`` and
completes at cycle ``t``, the first bin was therefore coded at cycle
``t - v + 1`` or earlier. After the three ``SLICE`` words are accepted in cycle
``a``, the bench reads each lane's counter until it is nonzero and takes
``t - v + 1 - a`` as an upper bound of the initialization time. The bound also
contains the few cycles that the ``SLICE`` and ``MB`` words take to reach the
binarizer, so it errs on the safe side.

Plusargs
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, one of the names above
   * - ``+case=NAME``
     - the run's case
     - another case folder, run with ``CTRL`` at its reset value
   * - ``+ctrl=HEX``
     - the run's value
     - the ``CTRL`` value written after the table load
   * - ``+case_dir=PATH``
     - ``tests/cases``
     - the folder holding the cases
   * - ``+seed=N``
     - 1
     - seed of the random gaps and stalls
   * - ``+period_ns=X``
     - 7.30
     - ``clk`` period in ns

Limits of the bench
~~~~~~~~~~~~~~~~~~~

The specification does not say whether powering lanes 1 and 2 down clears
their counters, so after the power cycle in ``test=isolation`` the bench
accepts ``BINSn``, ``BYTESn`` and ``SLICESn`` counting either both passes or
only the second, as long as all three agree. The lane enables in ``CTRL`` stay
set in every run, because the specification gives no behaviour for a disabled
lane. The bench reloads the tables after a core reset rather than relying on
the SRAM keeping them, except in ``test=core_reset``, which relies on it.
Clamps cannot be told from a lane held in reset in an
RTL run, since the rail never drops there. The gate-level isolation run covers
that case.

Mutants
~~~~~~~

The sign-off's mutant check draws mutants of the RTL and runs every run of the
bench on each; a mutant that no run fails survives. With the bench before the
checks below, four mutants of the default draw survived. Three of them change
behaviour that the specification defines, and the bench now checks it. The
fourth changes nothing for any stream that keeps to the word order, as argued
further below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Behaviour it changes
     - Check, and its result on the mutant
   * - ``ec_pack``, lane 1: ``!byte_valid`` inverted in the packer's
       ``advance``
     - A formed byte is dropped, and the next one taken in its place, when the
       output FIFO is full. Bytes are normally formed far more slowly than
       words leave, so the FIFO fills with no byte waiting, and the mutant
       then stalls cleanly. A byte waits behind a full FIFO only when the FIFO
       fills while the carry resolution releases a run at one byte a cycle.
     - ``test=edges`` pauses each ``bsN_ready`` so that the FIFO fills in the
       middle of the first 64-byte run (see "Runs"). Fail: 29 bytes of lane 1
       slice 9 were lost, ``SLICE_BYTES1`` gave 62 bytes for 91, and the
       words from byte 36 of that slice on mismatched.
   * - ``ec_iso``: the pass signal inverted at the clamp of lane 2's
       ``cnt_slices[8]``
     - Bit 8 of ``SLICES2`` reads 0 while lane 2 is not isolated.
     - ``test=short_slices`` runs five passes, 300 slices a lane, and reads
       every ``SLICESn``. Fail: ``SLICES2`` read 0x8000_002C, expected
       0x8000_012C.
   * - ``ec_rst_sync`` in the register file: stage 2 of the AHB reset
       synchronizer without reset
     - The AHB domain behind the interface flip-flops enters reset only at
       the next rising ``hclk`` edge, and not at all while ``hclk`` is
       stopped, instead of at the assertion of ``hresetn``
       (:doc:`specification`, "Clocks and resets"). A core request that the
       AHB side has raised but the core side has not yet taken stays raised,
       and the core side serves it during the reset.
     - ``test=ahb_reset``, abandoned ``TABLE`` write, described below. Fail:
       the word read back with the written value.
   * - ``ec_binz``, lane 0: ``emit_kind == BIN_REGULAR`` stuck at 1 in
       ``emit_blocked``
     - None for a stream that keeps to the word order (argument below).
     - none; all ten runs pass on it

Each check was seen to fail once with the mutation applied by hand to a
scratch copy of the RTL, with the ten runs built by Verilator as the sign-off
builds them. Only the run named above failed in each case, and the ten runs
passed on the unchanged RTL. With these checks the sign-off's mutant check
drew the same 30 mutants and caught 29, the fourth one above surviving, and
caught all 20 of the control-logic draw.

Abandoned ``TABLE`` write. :doc:`interface`, "Resets", gives the rule: when
``hresetn`` is asserted, a transfer in progress is abandoned, and only a step
whose request the core side has already taken completes. The bench writes
half 0 of a word of set 3 with its inverted image value, then issues a
half-1 write of the word, with its inverted value, in an address phase
chosen so that at most one rising ``clk`` edge lies between that phase and
1 ns after the next ``hclk`` edge. At that edge the write must be in its wait
states. The bench then stops ``hclk`` and, 1 ns after the edge, asserts
``hresetn``. The bench assumes, as for any signal between the two
asynchronous clocks, that a request reaches the core side through a
synchronizer of at least two flip-flops. With one ``clk`` edge at most, the
core side cannot have taken the request, and the transfer is abandoned.
``hclk`` stays stopped for 32 ``clk`` cycles, ``hresetn`` is released,
``hclk`` starts again, and both halves of the word must read back with their
image values. The placement needs a ``clk`` period above 6.1 ns; the run
stops with an error when it finds no such address phase within 64 ``hclk``
cycles.

The sequencing tasks of the bench are static class tasks, and Verilator 5.046
does not evaluate continuous logic again when its input is a variable that
only class tasks write. The mutant check's model of the RTL ORs a mutant
select into the reset of the second synchronizer stage, so there the reset
pin is logic of ``hresetn``, and with ``hresetn`` written by a class task
that stage missed the assertion with no mutant on: the abandoned write
landed and the sign-off's mutant check failed its run without a mutant. The
bench therefore writes ``hresetn_drive``, and a module process copies it to
``hresetn`` in the same time step. ``rst_n`` and ``pwr_iso_en`` are still
written by class tasks, so a mutant on logic of those pins may be simulated
wrongly in the same way.

Equivalent mutant of ``ec_binz``. The mutant makes every real bin of lane 0
wait while the lane's table is loaded, where the design makes only regular
bins wait (:doc:`frontend`, "Slice start and initialization"). The load
starts at a ``SLICE`` word and ends at ``init_done``, and the next ``SLICE``
word waits for it under both. :doc:`interface`, "Syntax stream", and
:doc:`syntax`, "Word order", require every slice to be ``SLICE``, then
macroblocks, each an ``MB`` word followed by its syntax elements, then
``END``, and every macroblock to hold ``mb_skip_flag`` in a P slice or
``mb_type`` in an I slice. The first ``MB`` word of a slice codes no bin,
words of unknown kinds and, in lane 0, the enhancement words code none, and
both ``mb_skip_flag`` and ``mb_type`` start with a regular bin. The first real
bin after the slice start is therefore regular and waits for ``init_done``
under both versions, and every later bin of the slice follows it, when the
load has ended and the mutated term no longer matters. A core reset or a
cleared lane enable ends the load. So for every stream that keeps to the
word order, the mutant changes no output and no register. It acts only on a
slice with an empty macroblock, such as ``SLICE``, ``MB``, ``END``, which the
interface excludes. In a scratch run of the bench with lane 0 coding two such
slices, both versions gave the same bytes (0xFE 0x80 for each slice); the
first slice's word left 18 cycles after its ``SLICE`` word with the design
and 288 cycles after with the mutant. The same run also showed, with the
design, ``STATUS`` reporting lane 0 busy after both slices were delivered,
while its second table load was still running.

Release 1.2 testbench
---------------------

Release 1.2's testbench is release 1.1's with ``eco/bench.patch`` applied,
written from :doc:`interface` ("Counters and slice byte counts") and run on
the patched RTL through ``eco/design.json``. It keeps the ten runs and the
vectors. The bench keeps, for each lane, the count of slices since its
numbering last started and the entries removed, and expects an entry's number
to be bits 6:0 of the first count plus one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Runs and rule
   * - number of every entry read
     - every run that reads ``SLICE_BYTESn``, bits 30:24 against the bench's
       count
   * - empty read
     - every read with bit 31 clear must be zero in all 32 bits, the polling
       reads during traffic included; the released masks of
       ``32'h8000_0000`` on empty reads are full-word compares
   * - gap after an overflow
     - ``short_slices``: the eight entries kept after an unread pass are
       numbered 61 to 68, the next entry read is 121, past the 52 dropped
       counts, and five passes wrap the number twice
   * - core reset with entries queued
     - ``core_reset``: one entry queued in each lane at the mid-traffic
       ``rst_n``, the queues read zero after it and the first entry after it
       is number 1
   * - lane enable cleared and set
     - ``core_reset``: lanes 0 and 1 with two entries queued are disabled;
       their ``SLICE_BYTESn``, ``SLICESn`` and ``BINSn`` read zero, and they
       number from 1 again, while lane 2's numbers run on
   * - power cycle with entries queued
     - ``isolation``: lanes 1 and 2 go idle with five unread entries each,
       read zero after the power cycle, and number from 1 again
   * - ``hresetn`` during a held ``SLICE_BYTES0`` read
     - ``ahb_reset``: with ``hclk`` stopped in the read's first wait state and
       ``hresetn`` asserted 32 ``clk`` cycles later, the entry is taken and
       lost, so the next read shows a gap and ``SLICES0[31]`` stays clear;
       with at most one ``clk`` edge after the address phase, the core side
       cannot have taken the request and the next read returns the same entry
   * - words before the next ``SLICE`` word
     - ``core_reset`` (case ``restart``): lane 0 is cut by ``CTRL`` = 0x106
       after 13 words and set again 100 cycles later; the rest of the cut
       slice gives no stream word and leaves ``BINS0`` and ``BYTES0`` at
       zero, and the next slice is exact. Once more with only the word on
       offer (an ``mb_qp_delta``) sent again. After the mid-traffic
       ``rst_n`` the second half of each lane's slice is sent before a
       whole pass. ``isolation``: the same for lanes 1 and 2 after the
       second power-up
   * - ``EPB`` through ``hresetn``
     - ``ahb_reset`` (cases ``skip_run_epb_off`` and ``skip_run``): with
       ``CTRL`` = 0x007, each lane codes a P slice of 3,000 mostly skipped
       macroblocks, ``hresetn`` is held low for three ``hclk`` cycles 600 to
       1,600 cycles into it, and the slice must equal its coding without
       emulation prevention, the next slice its coding with it
   * - ``mb_type`` bin 0 beside ``base_mode_flag`` = 1
     - ``edges``: lanes 1 and 2 start with EI slices in which bin 0 of
       ``mb_type`` meets every pair of left and above neighbours
       (unavailable, I_NxN, I_16x16, base mode) with both bin values; the
       first is the two-macroblock case whose first word is 0xCD2C311B
   * - ``TABLE`` write taken before ``hresetn``
     - ``ahb_reset``: during lane 0's table read, a write of set 0 word 7
       waits, ``hresetn`` is pulsed once the core side has taken it, and a
       read (then, in a second pass, a write) of set 1 word 9 follows at
       once; set 0 word 7 must read back as written

The bench reads the second case of ``hresetn`` from the handshake's
two-flip-flop synchronizer, as for the abandoned ``TABLE`` write. It accepts
either outcome for ``SLICES1`` and ``SLICES2`` across a power cycle, although
:doc:`interface` now states that isolation clears them.

On release 1.1's RTL all ten runs fail, each first on a slice number (``slice
number 0, expected 1``), and ``short_slices``, ``edges``, ``ahb_reset`` and
``isolation`` also on stale empty reads. Scratch mutants of the patched RTL
(numbers that ignore drops, stale empty reads put back) and of the bench's
own rules (an abandoned read not counted as lost, a numbering that does not
restart) each made the runs named above fail. On the patched RTL the ten runs
pass, and the sign-off's ``coverage`` and ``mutants`` checks pass on the
patched copy; its draw takes mutants from the new logic, and the one survivor
is release 1.1's (``ec_binz``, see "Mutants").

The last four rows were added with the patch's mends. On the patched RTL
before them, ``core_reset`` failed on an unexpected stream word after the cut
slice (``BINS0`` read 7 for 0 with only the ``mb_qp_delta`` sent again),
``isolation`` on unexpected stream words of lanes 1 and 2, ``ahb_reset`` on
emulation prevention bytes in the slice started with ``EPB`` 0 (``got
00000300 expected 00000000``) and on the lost table word (``set 0 word 7 reads
00f000f0 00f000f0``, expected ``ff0fff0f ff0fff0f``), and ``edges`` on lane 1
and 2's first word (``got cd2c3e23 expected cd2c311b``).

Gate-level checks
-----------------

Five checks run on netlists in Icarus, because the sign-off command neither
traces scan chains nor simulates a powered-down region or a reset that reaches
two flip-flops on either side of a clock edge. They are the make
targets of ``tests/gate/gate.mk``. Each target reads the netlist named by
``GATE_NETLIST``, by default ``build/incana_ec/6_final.v`` from the final
stage, and fails when that file is missing. Before the final stage exists,
``make build/gate/NAME.v`` writes the netlist of any database
``build/incana_ec/NAME.odb`` with ``scripts/netlist_from_odb.tcl``, and the
synthesized netlist ``build/incana_ec/1_synth.v`` can be checked directly. The
checks run in ``make signoff`` and not in CI.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Target
     - Variables
     - Check
   * - ``scan-flush``
     - ``GATE_NETLIST``, ``SCAN_REPORT``
     - Every chain carries a pattern from ``scan_in[k]`` to ``scan_out[k]``
       in exactly its length, in shift mode.
   * - ``iso-sim``
     - ``GATE_NETLIST``, ``ISO_CASE``, ``ISO_SLICES``
     - With the switched region's outputs unknown, no unknown reaches an
       always-on flip-flop, latch or clock gate or a block output, and the
       base-layer stream is bit-exact.
   * - ``four-state``
     - ``GATE_LEVEL``, ``GATE_NETLIST``, ``GATE_DESIGN``
     - Once both resets have been asserted, no control output is unknown.
   * - ``power-cycle``
     - ``GATE_NETLIST``, ``POWER_CASE``, ``POWER_SLICES``
     - With ``VDD_EN`` off, every output of the switched region is
       unknown, no unknown reaches an always-on flip-flop, latch, clock
       gate, SRAM input pin or block output, and lane 0 is bit-exact.
       After a whole power cycle in the specification's order, lanes 1
       and 2 restart from unknown state and all three streams are
       bit-exact.
   * - ``split-sim``
     - ``GATE_NETLIST``, ``SPLIT_CASES``
     - A reset meets a waiting access or a table write, and one destination
       flip-flop sees its effect 0.3 ns late, after the clock edge, while
       the others see it before (``ready_split``: ``rst_n`` during a
       ``BINS0`` read, ``access_req`` late; ``request_split``: ``hresetn``
       as the core side takes a request, ``access_ack`` late;
       ``pin_split``: ``rst_n`` as a ``TABLE`` write is granted,
       ``pin_write`` late). The next ``BINS0`` read must complete within
       2,000 ``hclk`` cycles, and the table must read back only the
       documented outcomes. The flip-flops are found by register name, and
       the run fails when one is missing.

Each bench ends with a line holding ``PASS`` or ``FAIL``, each target prints
its run time, and make stops with an error on any failure. The logs are kept
in ``build/gate``.

``split-sim`` was run on the synthesized netlists of release 1.2's patched
RTL before and after the mends of the crossing synchronizers' resets and the
table engine's reset. Before, all three cases failed (a ``BINS0`` read still
waiting after 2,000 ``hclk`` cycles after either reset, and table 0 word 5
reading 0x1313_0000 for 0x5555_0000 after the core reset). After, all three
pass, in 28 s.

The checks can be pointed at another build. ``GATE_FLOW_BUILD`` is the flow's
build folder (``build/incana_ec``), from which ``GATE_NETLIST`` and
``SCAN_REPORT`` are taken, and ``GATE_BUILD`` holds the logs. The RTL run of
``four-state`` reads the files of the design file ``GATE_DESIGN``
(``design.json``). The benches are read from ``GATE_BENCH`` (``tests/gate``)
and the cases from ``GATE_CASES`` (``tests/cases``). ``make eco-gate`` runs
``scan-flush``, ``iso-sim``, ``four-state``, ``power-cycle``, ``split-sim`` and
``four-state GATE_LEVEL=1`` on release 1.2's build with the values below,
and ``split-sim`` again on its synthesized netlist.
Its RTL run reads the patched copy of the RTL that ``make eco-src`` writes.

.. list-table::
   :header-rows: 1

   * - Variable
     - ``eco-gate``
   * - ``GATE_FLOW_BUILD``
     - ``build/incana_ec_eco``
   * - ``GATE_BUILD``
     - ``build/gate_eco``
   * - ``GATE_DESIGN``
     - ``eco/design.json``
   * - ``SCAN_REPORT``
     - ``build/incana_ec_eco/reports/scan_chains.rpt``, the chain report of
       its placement
   * - ``SLICE_NUMBERS``
     - 1
   * - ``GATE_CASES``
     - ``build/incana_ec_eco/src/tests/cases``, written by the patched
       generator

With ``SLICE_NUMBERS=1`` the isolation run and the power cycle give their
benches ``+slice_numbers``, and they check the slice numbers in bits 30:24 of
``SLICE_BYTESn`` as :doc:`interface` defines them ("Counters and slice byte
counts"). Without it both benches expect those bits to be zero, as in release
1.1, and the power cycle checks only bit 31 of an empty queue's read.

Cell models
~~~~~~~~~~~

``tests/gate/liberty.py`` writes a Verilog model of every cell in the kit's
slow-corner Liberty. The kit's own models do not parse in Verilator, and in
Icarus their flip-flops change at once at the clock edge, before a flip-flop
behind a deeper clock tree has sampled them. A combinational cell follows its
``function`` attribute, and a flip-flop or latch its ``ff`` or ``latch``
group. The clock gate follows its statetable, which Yosys's ``read_liberty``
leaves out: the latch is open while the clock is low and takes the enable and
test pins together. The models have no delay. A flip-flop writes its state by
a non-blocking assignment, and Icarus runs a clock through every zero-delay
buffer before it applies any non-blocking assignment, so a flip-flop behind a
deeper clock tree still samples the old value. An unknown clock, enable,
clear or preset makes the state unknown unless the state cannot change. A
multiplexer modelled from its Liberty function gives an unknown output for an
unknown select even when both data inputs agree, so the models err on the
pessimistic side. The SRAM macros use the kit's functional models
(``FUNCTIONAL``).

``tests/gate/netlist.py`` reads the netlists that Yosys and OpenROAD write,
flat or with ``u_sw`` as a module of its own. A cell belongs to the switched
region when its instance path starts with ``u_sw/``, which is the flow's name
prefix for the region and the hierarchy of the synthesized netlist.

Scan shift
~~~~~~~~~~

``netlist.py chains`` first traces each chain from ``scan_out[k]`` back to
``scan_in[k]``. It follows ``SCD`` through scan flip-flops, ``D`` through
lockup latches, the data input ``A`` of a clamp in ``u_iso``, and the input of
buffers. Any other cell on the way, a net with more or fewer than one driver,
a loop, or a chain that starts at another port stops the check. The traced
chains must then meet these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Failure
   * - Every flip-flop is a scan flip-flop and lies on exactly one chain.
     - flip-flops without a scan input, or scan flip-flops on no chain
   * - No chain holds flip-flops of both domains.
     - a chain crossing the domain boundary
   * - Domain, length, lockup latch count, first and last flip-flop of each
       chain equal the flow's chain report (``SCAN_REPORT``, by default
       ``build/incana_ec/reports/scan_chains.rpt``).
     - a report field that differs from the netlist

An empty ``SCAN_REPORT`` skips the comparison with the report. ``scan_tb`` then
simulates the netlist in shift mode: ``scan_en`` and ``test_mode`` at 1, one
40 ns clock on ``clk`` and ``hclk``, ``rst_n`` and ``hresetn`` high and
``pwr_iso_en`` high, so that only ``test_mode`` opens the clamps of the
switched chains. Each chain is fed 32 random bits of its own as a marker and
then a one in every 64 bits. The sparse ones keep the functional logic quiet,
which cut the run time by about 40% against a random pattern, and the marker
shows a chain that is swapped with another or whose length is wrong. The bench
shifts for twice the longest chain, and it takes chains of up to 4,096
flip-flops. From edge ``L`` of a chain of length ``L`` on,
``scan_out[k]`` must equal the bit that entered ``L`` edges earlier, over as
many bits as the longest chain holds, and an unknown counts as a mismatch.

Isolation run
~~~~~~~~~~~~~

``netlist.py isolation`` finds every net that a cell of the switched region
drives and a cell outside it reads. Each such read must be the data input
``A`` of a clamp in ``u_iso``. A read by any other always-on cell or by a
block port fails the check, because that cell sees an undriven input while
``VDD_EN`` is off. The script writes the bench's part that forces every one
of these always-on inputs unknown for the whole run, watches the state and
data pins of every always-on flip-flop, latch and clock gate, and clears the
SRAM models.

``iso_tb`` starts every state element and every SRAM word at zero
(``GATE_ZERO_INIT``), so that an unknown can only come from the forced nets.
``pwr_iso_en`` is high from the start. Both resets are held for 10 ``hclk``
cycles and released, and the bench waits for ``STATUS.CORE_READY``. It loads
the tables of the init sets that lane 0 uses over AHB, then codes lane 0 of
the case ``ISO_CASE`` with ``bs0_ready`` held high. ``ISO_SLICES`` limits the
run to the first slices of lane 0. The defaults are the first slice of
``mixed`` (an I slice of 4,213 syntax words and 953 bytes), since the whole
``workload`` lane takes more than eight minutes. ``ISO_CASE=workload
ISO_SLICES=`` runs it. Lanes 1 and 2 are offered their first ``SLICE`` word
throughout.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Unknowns
     - At every falling edge of ``clk``, no block output is unknown, and
       neither is the state or a data pin of any always-on flip-flop, latch
       or clock gate.
   * - Clamp values
     - ``syn1_ready``, ``syn2_ready`` and every ``bs1_*`` and ``bs2_*``
       output are 0 at every falling edge of ``clk``.
   * - ``pwr_en_idle``
     - High at every falling edge of ``hclk``.
   * - Byte stream
     - Every lane 0 word equals the case's bytes, with ``bs0_last`` and
       ``bs0_bcnt`` as in the testbench's slice-end rule.
   * - Registers
     - ``ID``, ``CTRL`` and ``STATUS`` (0x0000_001F, isolation and all lanes
       idle) read as specified. ``BINS0`` (whole case only), ``BYTES0``,
       ``SLICES0`` and the ``SLICE_BYTES0`` entries match the case, and every
       counter and queue register of lanes 1 and 2 reads 0. With
       ``+slice_numbers`` the entries are numbered from 1, and the read
       after the last one returns 0.

Power cycle run
~~~~~~~~~~~~~~~

``netlist.py power`` finds the outputs of the switched region as the
isolation run does: every net that a cell of ``u_sw`` drives and an
always-on cell or a block port reads. Each such read must be the data input
of a clamp. Nets that leave the region only to antenna diodes feed no logic
and are counted apart. The script writes the part of the bench that forces
each output unknown at its driver's pin, so that every load of the net sees
it. It also writes the part that takes the rail down: an unknown in the
state of every switched flip-flop and clock gate and in every word and read
register of the six switched SRAM models, with the clear of every switched
flip-flop and the enable of every switched clock gate held unknown. The cell
models clear a flip-flop only when its clear pin changes, so the release of
that hold at power-up applies a lane reset that is still asserted, as the
powered cells would take it. Flip-flops without such a reset stay unknown
until the lane writes them. The bench watches the state and data pins of
every always-on flip-flop, latch and clock gate and every input pin of the
seven always-on SRAMs. The always-on state starts at zero
(``GATE_ZERO_INIT``), so that an unknown there can only come from the
region.

``power_tb`` codes the case ``POWER_CASE`` (``short_slices``) in this
order, with ``bsN_ready`` high. ``POWER_SLICES`` sets the number of slices
of each step.

.. list-table::
   :header-rows: 1

   * - Step
     - Sequence
   * - Power-on
     - ``VDD_EN`` is off before the first clock edge and ``pwr_iso_en`` is
       high. After the resets the bench loads the tables of every init set
       that the run uses, and lane 0 codes its first two slices. Lanes 1
       and 2 are offered their first ``SLICE`` word, which they must not
       take.
   * - Power-up
     - The rail comes up while the clamps hold, and ``pwr_iso_en`` falls 10
       cycles later. All three lanes code one slice.
   * - Power cycle
     - In the order of :doc:`interface`, "Power sequence": the bench waits
       for ``pwr_en_idle`` with no syntax offered to lanes 1 and 2, raises
       ``pwr_iso_en``, forces the region's outputs unknown 1 ps after the
       edge at which the clamp enable (``iso``, with ``test_mode`` low)
       rises, and takes the rail down 8 cycles after the clamps closed.
       Lane 0 codes one slice through this, and lanes 1 and 2 are offered
       their next slice, which they must not take.
   * - Restart
     - Lane 0 is offered its next slice, the rail comes up and the forces
       are released, and ``pwr_iso_en`` falls 10 cycles later. Lanes 1 and
       2 leave reset, take their ``SLICE`` word, initialize and code it.
       The outputs are unknown from the clamps' closing until the rail is
       up, before the enable falls.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Unknowns
     - At every falling edge of ``clk``, no control output, ``hrdata``,
       state or data pin of an always-on flip-flop, latch or clock gate, or
       input pin of an always-on SRAM is unknown. A ``bsN_data`` bus may be
       unknown only while it is neither valid nor clamped, since the
       region's memories are unwritten after power-up.
   * - Clamp values
     - While the clamp enable is high, ``syn1_ready``, ``syn2_ready`` and
       every ``bs1_*`` and ``bs2_*`` output are 0, and lanes 1 and 2 take
       no word.
   * - ``pwr_en_idle``
     - High at every falling edge of ``hclk`` while the rail is down.
   * - Byte streams
     - Every word of every lane equals the case's bytes, with ``bsN_last``
       and ``bsN_bcnt`` as in the testbench's slice-end rule.
   * - Registers
     - ``STATUS`` reads 0x0000_001F while isolated and 0x0000_000F after
       each power-up (lane 0's idle bit is not checked while it codes).
       ``BYTES1`` and ``BYTES2`` match the slices before the cycle. At the
       end, ``BYTES0``, ``SLICES0`` and every ``SLICE_BYTES0`` entry match.
       ``BYTES`` and ``SLICES`` of lanes 1 and 2 count both runs or only
       the one after the restart, and their ``SLICE_BYTESn`` queues hold
       the slices after the restart.
   * - Slice numbers (``+slice_numbers``)
     - Lane 0 is not reset by the power cycle, so its entries are
       numbered from 1 without a break (1 to 5 with the default
       ``POWER_SLICES``). ``SLICES1`` and ``SLICES2`` restart at the power
       cycle, and the entries of lanes 1 and 2 after it are numbered from 1
       again. Each queue reads 0 in all 32 bits once it is empty.

The bench stops at the tenth error, an AHB transfer fails after 2,000
``hclk`` cycles, and ``POWER_TIMEOUT`` (1,800 s) ends a run that hangs.
``make gate-bypass`` writes ``build/gate/bypass/NAME.v``, a copy of the
netlist with the clamp ``BYPASS_CLAMP`` replaced by a buffer from its data
input, for ``make power-cycle GATE_NETLIST=build/gate/bypass/NAME.v
POWER_RUN=power_bypass``.

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

``reset_tb`` runs with the lanes powered (``pwr_iso_en`` low) and no traffic.
After three ``hclk`` cycles at power-up values, it asserts ``rst_n`` and
``hresetn`` together, holds them for 10 ``hclk`` cycles, and releases
``hresetn`` and then ``rst_n``. From 1 ns after the assertion on, every edge
of either clock checks the control outputs: every output except ``bsN_data``
and ``hrdata``. A byte-stream bus must be known while its valid is high. The
bench then reads ``ID``, ``CTRL``, ``STATUS`` until the core is ready, three
core registers and, 100 cycles later, ``STATUS`` again, and ``hrdata`` must be
known when each read completes.

``make four-state`` runs the RTL of ``design.json``. Icarus does not parse
every RTL file (the loops over packed-structure fields in ``ec_ctxsel``), so
``tests/gate/elaborate.tcl`` first elaborates the RTL with Yosys
(``read_slang`` and ``proc``, with no optimization) and writes it back as plain
Verilog. Its multiplexers select with the conditional operator, which is more
pessimistic about an unknown condition than an ``if`` statement. The kit cells
in the RTL use the models in ``tests/models``. ``make four-state GATE_LEVEL=1``
runs the netlist in ``GATE_NETLIST`` with the generated cell models and
without ``GATE_ZERO_INIT``, so every flip-flop starts unknown.

Results
~~~~~~~

These runs were made on the synthesized netlist and on netlists written from
the placed databases before clock-tree synthesis (``3_place_stitched.odb``
right after stitching and ``3_place.odb`` after electrical repair and legal
placement, both with three always-on and five switched chains). The tables
name each netlist after its database; the rows for ``6_final`` are routed
netlists of the builds named beside them. The run
times are wall-clock times of the whole target, including model generation,
netlist reading and compilation, on one thread.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Netlist
     - Target
     - Result
     - Run time
   * - ``3_place``
     - ``scan-flush``
     - Pass. Chains of 938, 938, 938, 887, 887, 887, 887 and 886
       flip-flops as reported, 1,876 shift cycles.
     - 90 s
   * - ``3_place_stitched``
     - ``scan-flush``
     - Pass.
     - 101 s
   * - ``1_synth``
     - ``iso-sim``
     - Pass. 299 nets forced, 2,876 always-on sequential cells watched.
     - 139 s
   * - ``3_place``
     - ``iso-sim``
     - Fail. Three always-on buffers read switched outputs (see below). The
       simulation itself passed.
     - 131 s
   * - ``3_place``
     - ``iso-sim`` with ``ISO_CASE=workload ISO_SLICES=``
     - The simulation passed, with all 4,102 bytes of lane 0 bit-exact and
       ``BINS0`` at 39,038.
     - 8 min 23 s
   * - RTL
     - ``four-state``
     - Pass.
     - 5 s
   * - ``1_synth``
     - ``four-state``
     - Pass.
     - 20 s
   * - ``3_place``
     - ``four-state``
     - Fail. ``scan_out[1:0]`` is unknown from the reset on (see below).
     - 19 s
   * - ``6_final`` (e6deec5)
     - ``power-cycle``
     - Pass. 295 outputs forced (four nets each feed two clamps, where the
       last flip-flop of a switched chain is also a functional output), 13
       nets reach only antenna diodes. 1,892 of the 4,690 switched
       sequential cells hold no reset at power-up and stay unknown. Lane 0
       delivered 318 bytes in five slices, lanes 1 and 2 44 and 34 bytes
       after the restart, all bit-exact.
     - 3 to 4 min
   * - ``6_final`` (49d4c51, ``runs/16``, third build)
     - ``scan-flush``
     - Pass. 8 chains, 2,016 shift cycles.
     - not timed
   * - ``6_final`` (49d4c51, ``runs/16``, third build)
     - ``iso-sim``
     - Pass. 953 bytes of lane 0 bit-exact, 3,096 always-on sequential
       cells and every output known; 67 loads without an output (antenna
       diodes) passed.
     - not timed
   * - ``6_final`` (49d4c51, ``runs/16``, third build)
     - ``four-state``, RTL and ``GATE_LEVEL=1``
     - Pass, both.
     - not timed
   * - ``6_final`` (49d4c51, ``runs/16``, third build)
     - ``power-cycle``
     - Pass. 297 switched outputs forced while unpowered, 3,096 always-on
       sequential cells, 7 always-on memories and every output known, all
       three streams bit-exact.
     - not timed
   * - ``6_final`` (8dc6fc5, ``runs/17``, signed-off build)
     - ``scan-flush``
     - Pass. 8 chains, 2,016 shift cycles.
     - not timed
   * - ``6_final`` (8dc6fc5, ``runs/17``, signed-off build)
     - ``iso-sim``
     - Pass. 320 nets leave ``u_sw``, 299 always-on inputs forced; 953
       bytes of lane 0 bit-exact, 3,096 always-on sequential cells and
       every output known; 77 loads without an output (antenna diodes)
       passed.
     - not timed
   * - ``6_final`` (8dc6fc5, ``runs/17``, signed-off build)
     - ``four-state``, RTL and ``GATE_LEVEL=1``
     - Pass, both: every control output known from the reset on, read data
       known.
     - 9 s (gate level)
   * - ``6_final`` (8dc6fc5, ``runs/17``, signed-off build)
     - ``power-cycle``
     - Pass. 297 switched outputs forced while unpowered, 3,096 always-on
       sequential cells, 7 always-on memories and every output known, all
       three streams bit-exact.
     - 70 s
   * - ``6_final`` (99a56f5, ``runs/18``, release 1.1)
     - ``scan-flush``
     - Pass. 8 chains, 2,016 shift cycles.
     - not timed
   * - ``6_final`` (99a56f5, ``runs/18``, release 1.1)
     - ``iso-sim``
     - Pass. 315 nets leave ``u_sw``, 299 always-on inputs forced; 953
       bytes of lane 0 bit-exact, 3,096 always-on sequential cells and
       every output known; 63 loads without an output (antenna diodes)
       passed.
     - not timed
   * - ``6_final`` (99a56f5, ``runs/18``, release 1.1)
     - ``four-state``, RTL and ``GATE_LEVEL=1``
     - Pass, both: every control output known from the reset on, read data
       known.
     - not timed
   * - ``6_final`` (99a56f5, ``runs/18``, release 1.1)
     - ``power-cycle``
     - Pass. 297 switched outputs forced while unpowered, 3,096 always-on
       sequential cells, 7 always-on memories and every output known, all
       three streams bit-exact.
     - not timed
   * - ``1_synth`` of release 1.2's ECO RTL
     - ``iso-sim`` with ``SLICE_NUMBERS=1``
     - Pass. 313 nets leave ``u_sw``, the 14 slice-number outputs among
       them at ``u_iso.g_low[297]`` to ``g_low[310]``, all 313 forced;
       3,146 always-on sequential cells watched; entry 1 of
       ``SLICE_BYTES0`` numbered 1, and the empty queue reads 0.
     - 56 s
   * - ``1_synth`` of release 1.2's ECO RTL
     - ``power-cycle`` with ``SLICE_NUMBERS=1``
     - Pass. 313 outputs forced, 4,802 switched sequential cells lose
       their state. Lane 0 numbered 1 to 5 through the power cycle, lanes
       1 and 2 restart at 1, and every empty queue reads 0.
     - 90 s
   * - ``1_synth`` of release 1.2's ECO RTL
     - ``power-cycle`` with ``SLICE_NUMBERS=1`` and ``POWER_SLICES="+iso_slices=2
       +run_slices=2 +down_slices=1 +restart_slices=3"``
     - Pass. Lane 0 numbered 1 to 8, lanes 1 and 2 1 to 3 after the
       restart.
     - 109 s
   * - RTL of release 1.2's ECO
     - ``four-state``
     - Pass.
     - 2 s
   * - ``5_eco_repaired`` of release 1.2's ECO build
     - ``eco-gate``
     - Pass, all five. Chains of 1,027, 1,026, 1,026 and five of 940
       flip-flops as in ``eco_scan_chains.rpt``, 2,054 shift cycles. 329
       nets leave ``u_sw`` and 313 always-on inputs are forced, the 14
       clamps ``g_low[297]`` to ``g_low[310]`` among them, each fed by an
       ECO cell in ``u_sw`` (``eco_g_14`` to ``eco_g_196``). The power
       cycle forces 311 outputs, and lane 0 is numbered 1 to 5 through it
       while lanes 1 and 2 restart at 1.
     - 68 s, 72 s, 2 s, 98 s and 13 s
   * - ``6_final`` of release 1.2's run, row 38 (``runs/22``)
     - ``eco-gate``
     - Pass, all seven: ``scan-flush`` through chains of 1,029, 1,028,
       1,028, 942, 942, 941, 942 and 941 flip-flops (2,058 shift cycles),
       ``iso-sim``, ``four-state`` on the patched RTL and at gate level,
       ``power-cycle`` (311 outputs forced, lanes 1 and 2 restart at 1), and
       ``split-sim`` on the final netlist and on the patched synthesis. No
       chain ends on a flop reset through ``core_run``, so the gate-level
       ``four-state`` miss of row 36 is gone.
     - 60 s, 69 s, 2 s, 97 s, 25 s, 11 s and 22 s
   * - ``6_final`` of release 1.2's run, row 43 (``runs/22``)
     - ``eco-gate``
     - Pass, all seven, with the same chains (2,058 shift cycles), 311
       outputs forced in the power cycle and 3,158 always-on sequential
       cells; the closing stage's edits and hold buffers leave the chains'
       order as it was.
     - 74 s, 130 s, 3 s, 180 s, 36 s, 16 s and 31 s, beside a sign-off run
   * - eight shift registers of 1,027, 1,026, 1,025, 939, 938, 939, 938
       and 939 flip-flops in place of the netlist
     - ``scan_tb`` alone
     - Pass, 2,054 shift cycles.
     - under 1 s

The release 1.1 checks were run again on a rebuild of 99a56f5's final netlist
once the gate-level checks had taken their variables for other builds. They
gave the results above in 55 s (``scan-flush``), 55 s (``iso-sim``), 2 s and
10 s (``four-state``) and 76 s (``power-cycle``). The logs of the isolation
run and the power cycle equal those of release 1.1's own benches on the same
netlist, apart from the file names and line numbers.

Each check was shown once to fail on a broken input.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Target
     - Broken input
     - Result
   * - ``scan-flush``
     - ``3_place`` with ``SCE`` of one flip-flop of chain 5 tied to 0
     - Fail. The trace passes, and all 938 bits of chain 5 mismatch, unknown
       from the first.
   * - ``scan-flush``
     - the chain report with chain 2 one flip-flop longer
     - Fail before the simulation, on report length 939 against 938 in the
       netlist.
   * - ``scan-flush``
     - the bench told that chain 2 is 939 long
     - Fail, with 42 mismatches on chain 2.
   * - ``iso-sim``
     - ``1_synth`` with the clamp of lane 1's idle output held open (its
       clamp input tied to 0)
     - Fail. The data pins of ``u_pwr.idle_both`` and
       ``u_regs.u_core.lane_idle_q[1]`` are unknown from the first cycle,
       and later their state, the ``STATUS`` synchronizer and ``hrdata``.
   * - ``four-state``
     - the RTL with ``syn_ready`` taken out of the syntax queue's reset
     - Fail, with ``syn0_ready`` unknown during and after the reset.
   * - ``power-cycle``
     - ``6_final`` (e6deec5) with the clamp of lane 1's ``init_req``
       (``u_iso.g_low[108].u_clamp``) replaced by a buffer
     - Fail. The structure check names the buffer as an always-on reader of
       ``clamp_low_in[108]``. From the first falling ``clk`` edge (7 ns) the
       data pins of ``u_init.claimed[1]``, ``u_init.read_count[8]`` and
       ``u_init.running[1]`` and the clock gate ``u_init.g12`` are
       unknown; the run stops at ten errors after 27 s.
   * - ``power-cycle``
     - the same with the clamp of lane 1's ``init_set``
       (``u_iso.g_low[106]``)
     - Fail through the structure check only. The simulation passes,
       because ``u_init`` reads the set only with the request.
   * - ``scan_tb``
     - the shift registers above with chain 7 given as 938 long
     - Fail, with 51 mismatches on chain 7.
   * - ``power-cycle`` with ``SLICE_NUMBERS=1``
     - ``6_final`` of release 1.1 (a rebuild of 99a56f5), whose slice
       numbers read 0
     - Fail with seven errors, one for each entry read, starting with
       ``SLICE_BYTES0 reads 0x80000020 for the case's slice 0: slice number
       0, expected 1``. The empty queues read 0 in this run, since their
       head slots had not been written since the lanes' reset. Release
       1.1's ``1_synth`` fails in the same way.

Findings on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both findings below were made on the placed database of the table above. The
final netlists of e6deec5, of the sixth pass's third build and of the signed-off builds (8dc6fc5 and 99a56f5) pass
``iso-sim`` and both ``four-state`` runs; the sixth pass's placed database
was not run through these checks.

The placed database failed ``iso-sim``. Electrical repair put three always-on
buffers (``wire14832``, ``wire12486`` and ``wire12482``) between the switched
region and its clamps, on ``u_sw/scan_out_7`` and on the two idle outputs.
With ``VDD_EN`` off their inputs float. The clamps still hold, so no unknown
went further in the simulation. The flow must give such buffers to the region
or keep repair off those nets.

The placed database failed ``four-state``. The always-on chains 0 and 1 end on
flip-flops without a reset (``u_init.table_data``), so ``scan_out[1:0]`` is
unknown in functional mode after the reset. Ending every chain on a
flip-flop with a reset would fix it.

Limits
~~~~~~

The runs have no delays, so they show connectivity and logic, not timing.
``iso-sim`` forces only the switched region's outputs unknown.
``power-cycle`` models a powered-down region by its outputs and its state,
not by its combinational cells. The rail's own ramp is not modelled, and
the power cycle covers one slice a lane of ``short_slices``. The scan check covers shift only, not capture. The isolation
run codes lane 0 only, and the default run covers one slice of ``mixed``
rather than the whole ``workload`` lane. The netlists must be written without
supply pins, because the generated models have none. The routed netlists (with
the clock tree and the hold buffers) are checked for connectivity and logic
only, like the others.
