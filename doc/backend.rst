Lane back end
=============

The back end of a lane codes the bins that the front end issues and returns
the slice data of its layer as 32-bit words. It is built from five units: the
context store ``ec_ctx``, the select stage ``ec_select``, the binary arithmetic
coder ``ec_bac``, the packer ``ec_pack`` and the output FIFO ``ec_ofifo``. Two
table modules, ``ec_rlps`` (H.264 Table 9-44) and ``ec_trans`` (H.264 Table
9-45), are instantiated inside the select stage and the coder. The back end
takes one bin a cycle without a per-bin handshake. It raises ``be_hold`` when
its queues could not absorb the bins that are already on their way, and every
bin that has been issued is coded.

Pipeline
--------

A bin issued on the bin interface in cycle ``n`` moves through the back end
at a fixed pace. No stage of the context pipeline ever stalls, so the
forwarding distances below are counted in cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - ``n``
     - ``ec_ctx``
     - the bin is on the bin interface; a regular bin reads word
       ``bin_ctx[9:2]`` on port A of the store
   * - ``n + 1``
     - ``ec_ctx``
     - the macro's read access; the bin waits in the issue register
   * - ``n + 2``
     - ``ec_select``
     - the word comes from the pin flip-flops; forwarding, slot select,
       unpack and rLPS row lookup
   * - ``n + 3``
     - ``ec_bac``
     - range and low update with renormalization; next state of the context;
       the whole word is built for the write-back
   * - ``n + 4``
     - ``ec_ctx``, ``ec_pack``
     - the write-back lands on port B at the end of the cycle; the packer's
       accumulator forms the next byte
   * - ``n + 5`` and later
     - ``ec_pack``, ``ec_ofifo``
     - carry resolution, emulation prevention, word assembly, FIFO write and
       read-ahead

The last word of a slice reaches ``bs_data`` 13 cycles after the slice's
terminate bin is issued, when the FIFO is empty and ``bs_ready`` is high.

Context store
-------------

The store is a 256 x 32 two-port macro, ``u_ctx.u_ram``. Byte ``k`` of word
``w`` holds context ``4w + k`` as ``{1'b0, valMPS, pStateIdx}``. Port A reads
for regular bins only. Its data arrives 5.3 to 5.5 ns after the clock edge at
the slow corner and is captured by flip-flops without an enable, with no logic
between the macro and them. Port B writes either the word of the lane's initialization datapath
(``init_we``) or the coder's write-back. The initialization word has
priority. The two never meet in normal operation, because the front end asks
for the table only after the store has drained (see `Integration`_).

Select stage
------------

The select stage forms everything that the coder's one-cycle loop needs and
registers it: the bin's kind and value, the context's ``valMPS`` and
``pStateIdx``, the rLPS row, and the word that the coder will write back. The
row holds four entries, one for each value of ``range[7:6]``, and each entry
carries rangeTabLPS and the renormalizing shift of that value, so the coder
does no lookup of its own for a least probable symbol.

A terminate bin takes the row of ``pStateIdx`` 63 (four entries of 2 with a
shift of 7) and ``valMPS`` 0. The coder then handles it exactly as a regular
bin: value 0 subtracts 2 from the range, and value 1 adds ``range - 2`` to low
and renormalizes by 7, which is the first step of the flush.

Forwarding
~~~~~~~~~~

The coder writes back the whole word it received with its own slot replaced,
never a byte-masked slot (DR-02). A bin therefore needs only the youngest
write to its word. The writes that had not landed when the bin read the store come from the
four bins issued one to four cycles before it.

.. list-table::
   :header-rows: 1

   * - Bin issued before this one
     - Its write when this bin is selected
     - Source used
   * - 1 cycle
     - not yet formed, the bin is in the coder
     - same context: the coder's next state and its row; same word: the
       coder's next word
   * - 2 cycles
     - in the write-back register, landing at the end of this cycle
     - ``wb_data``
   * - 3 cycles
     - landed one edge after this bin's read
     - first history register
   * - 4 cycles
     - landed on the edge of this bin's read, where the macro gives no
       defined data
     - second history register
   * - 5 cycles or more
     - landed before the read
     - the pin flip-flops

The three registered sources are compared with the word address and the
youngest match wins. The bin in the coder is handled at the end of the cycle.
For the same context the coder's next state and row replace the looked-up
ones. For the same word in another slot the bin's own state is already correct
in the registered sources, and only the word to be written back is taken from
the coder.

Arithmetic coder
----------------

The coder keeps ``range`` (9 bits) and ``low`` (10 bits). Its loop is:

1. ``range[7:6]`` selects one entry of the registered row.
2. ``rMPS = range - rLPS``.
3. The bin value against ``valMPS`` chooses the outcome. A most probable
   symbol keeps ``low`` and takes ``rMPS``, shifted by one when it is below
   256. A least probable symbol adds ``rMPS`` to ``low`` and takes rLPS
   shifted by the shift stored in the row.
4. ``low`` is shifted by the same count.

The transition of the context's state (H.264 Table 9-45) and the row of the
next state are looked up beside the loop for both outcomes, from the
registered ``pStateIdx``, and chosen by the outcome at the end of the cycle.

``low`` is kept as the 10 bits below the bits already written. The sum of step
3 can reach bit 10, which is a carry into the bits already written, and the
shift moves out up to 7 bits. The coder hands both to the packer on a token.
This is the standard's arithmetic with the outstanding bits of PutBit left as
carries, so the bytes are those of H.264 9.3.4.

.. list-table::
   :header-rows: 1

   * - Bin
     - Token to the packer
     - Registers after the bin
   * - regular, terminate with value 0
     - carry, the top ``shift`` bits of ``low``
     - ``range``, ``low`` as above
   * - bypass
     - carry and bit 10 of ``2 low + value * range``, one bit
     - ``low`` = bits 9 to 0 of that sum, ``range`` kept
   * - terminate with value 1
     - carry, bits 9 to 1 of ``low + range - 2`` and a 1, ten bits, end of
       slice
     - not used until the next slice start
   * - slice start
     - none
     - ``range`` = 510, ``low`` = 0

The ten bits of the end of slice are the seven bits of the renormalization by
7, ``PutBit`` of bit 9 and the two bits of ``WriteBits`` of H.264 9.3.4.5. The
last of them is the rbsp stop bit, so no further stop bit is written (DR-05).
``cnt_bins`` counts every regular, bypass and terminate bin in the coder's
cycle.

Timing of the loop
~~~~~~~~~~~~~~~~~~

The longest path of the loop starts at ``range[6]``, which drives the row
selection of all 44 row bits, and runs through the subtraction, the addition
to ``low`` and the shift into ``low[9]``. The select stage's paths and the
state loop through ``ec_trans`` and ``ec_rlps`` are shorter. The figures below
come from Yosys (``synth -flatten``, then ``abc -D 7300`` with the flow's
mapping script) with the slow-corner library (1.08 V, 125 C) and OpenSTA,
without placement or wires, with a 7.30 ns clock and 0.219 ns of setup
uncertainty. The flip-flops are the plain ones here. The scan flip-flops of
the final netlist need a little more setup time (0.25 ns in the plan's
budget, against 0.21 ns here).

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Slack
   * - coder loop, ``range[6]`` to ``low[9]`` (clock to output 0.85 ns)
     - 4.70 ns
     - 2.18 ns
   * - coder loop, ``range[6]`` to ``range[5]``
     - 4.13 ns
     - 2.73 ns
   * - state loop, ``sel_pstate`` to ``sel_row``
     - 3.30 ns
     - 3.57 ns
   * - select stage, ``ctx_index`` to ``sel_row``
     - 3.90 ns
     - 2.99 ns
   * - packer, ``wr_bcnt`` to ``cnt_bytes``
     - 4.58 ns
     - 2.30 ns
   * - FIFO read pointer through ``wr_ready`` to ``cnt_bytes``
     - 4.81 ns
     - 2.07 ns
   * - FIFO macro output to the pin register
     - 5.44 ns
     - 1.37 ns
   * - ``bs_ready`` (3.3 ns input delay) to ``bs_data``
     - 4.16 ns
     - 2.69 ns

The coder loop takes 4.3 to 4.7 ns, depending on how the mapping of the whole
back end falls out, against the 4.3 ns planned for it (DR-12). The back end
maps to about 6,500 cells, 1,026 of them flip-flops, besides the two macros
and the 876 tie cells on their unused test pins.

Packer
------

The packer runs in three steps, each one cycle, joined by a queue and two
registers.

Accumulator
~~~~~~~~~~~

The accumulator holds the bits not yet formed into a byte, left-aligned below
one more bit, the carry slot. A token's carry is added at the accumulator's
lowest held bit and the token's bits are joined below it. When nine bits or
more are present, the top nine leave as a raw byte: the carry slot, which is a
carry into the byte before, and eight bits. At the start of a slice the
accumulator is empty, so the first bit of the slice lands in the carry slot.
That bit is always 0 and is the bit that the first-bit flag of H.264 9.3.4.1
drops. A normal token carries at most 7 bits and forms at most one byte. The
end-of-slice token forms two or three, the last one padded with zero bits to
the byte boundary and marked as the slice's last.

Raw bytes wait in a queue of eight entries. ``be_hold`` is registered and is
high in the cycle after the queue holds two entries or more. At that point at
most four bins are between the bin interface and the queue, and with the bits
already in the accumulator they give at most five more bytes, so the queue has
room for one bin more than the contract needs.

Carry resolution
~~~~~~~~~~~~~~~~

The last byte that is not 0xFF is held, with a count of the 0xFF bytes that
follow it. A raw byte of 0xFF without a carry only increments the count. Any
other raw byte releases the held byte, plus its carry, and then the run, as
0x00 bytes when the carry is set and as 0xFF bytes otherwise. The new byte is
held in turn. The last byte of a slice releases everything and follows it.
Bytes leave one a cycle. While a run is released the queue is not read, so a
long run is, besides a full FIFO, the one cause for the queue to fill. The run
count has 24 bits, so a slice may hold at most 2\ :sup:`24` - 1 consecutive
0xFF bytes.

Emulation prevention and words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer takes ``cfg_epb`` for a slice when the slice's start bin crosses
the bin interface, and keeps it until the slice's last byte has been taken
into a word. ``epb`` holds the value of the slice being assembled and
``epb_pending`` those of up to two slices started behind it. With the value
set, a 0x03 is inserted in front of a byte of 0x00 to 0x03
that follows two 0x00 bytes, and the count of zeros restarts after it. The
count is cleared at the end of each slice, so the first bytes of a slice are
never joined to the previous slice. One or two bytes a cycle are appended to
the word being assembled, first byte in bits 31:24. A full word goes to the
FIFO register. At the end of a slice the partial word goes out with its bytes
after the valid ones set to zero, with ``wr_last`` and ``wr_bcnt`` = valid
bytes less one. When the last byte and its 0x03 make five bytes, the last word
holds one byte and leaves a cycle later. The next slice then starts in a new
word.

``cnt_bytes`` counts the bytes of every word written into the FIFO, inserted
0x03 bytes included and padding excluded. A slice closes when its last word
is written into the FIFO. In the next cycle ``cnt_slices`` is incremented and
the slice's byte count, the low 24 bits of ``cnt_bytes`` less their value at
the slice's start, is pushed into the slice byte-count queue (8 entries). The
count thus needs no adder of its own behind the inserted-byte decision, which
had been the longest path of the lane. The pending push counts as busy. Because the
last word waits while the slice-end queue is full, a slice is never counted
before its end is queued for the port. With ``bs_ready`` held low, eight
slices close and no more, provided that they fit the FIFO. If the byte-count queue is full and ``sq_pop`` does not
free an entry in the same cycle, the count is dropped and ``sq_overflow`` is
set until reset. ``sq_valid`` and ``sq_bytes`` show the oldest count and
``sq_pop`` removes it.

Output FIFO
-----------

The FIFO is a 256 x 32 two-port macro, ``u_ofifo.u_ram``, with 9-bit write and
read pointers. ``wr_ready`` is low while it holds 256 words, and for a slice's
last word also while the slice-end queue is full, so the packer waits there.
The slice-end queue has eight entries of flip-flops, each the address of a
slice's last word and its ``bcnt``. An entry is added when the last word is
written and freed when that word leaves on the port (DR-03, DR-10).

Words are read ahead into two registers, the pin register at the macro's
output and the output register that drives ``bs_data``, ``bs_valid``,
``bs_last`` and ``bs_bcnt``. A read is marked last when its address matches
the oldest slice-end entry not yet read, and ``bs_bcnt`` is 3 on every other
word. A read is issued only when the pin register is sure to be free when the
data lands, decided from registers alone, so ``bs_ready`` only moves the
output register. The FIFO then delivers half a word a cycle at most, which is
more than the packer produces.

Integration
-----------

The lane instantiates the units as ``u_ctx``, ``u_sel``, ``u_bac``,
``u_pack`` and ``u_ofifo``, so the macros are ``u_ctx.u_ram`` and
``u_ofifo.u_ram`` in every lane. Signals between the units keep one name on
both sides: ``ctx_*`` from ``u_ctx`` to ``u_sel``, ``sel_*`` from ``u_sel`` to
``u_bac``, ``next_*`` from ``u_bac`` to ``u_sel``, ``wb_*`` from ``u_bac`` to
``u_ctx`` and ``u_sel``, ``tok_*`` from ``u_bac`` to ``u_pack`` and ``wr_*``
between ``u_pack`` and ``u_ofifo``. Every unit has ``clk`` and ``rst_n``
(asynchronous, active low) and a ``busy`` output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``ec_ctx``
     - ``bin_valid``, ``bin_kind[1:0]``, ``bin_val``, ``bin_ctx[9:0]``,
       ``init_we``, ``init_addr[7:0]``, ``init_data[31:0]``, ``wb_valid``,
       ``wb_addr[7:0]``, ``wb_data[31:0]``
     - ``ctx_valid``, ``ctx_kind[1:0]``, ``ctx_val``, ``ctx_index[9:0]``,
       ``ctx_word[31:0]``, ``busy``
   * - ``ec_select``
     - ``ctx_valid``, ``ctx_kind[1:0]``, ``ctx_val``, ``ctx_index[9:0]``,
       ``ctx_word[31:0]``, ``next_mps``, ``next_pstate[5:0]``,
       ``next_row[3:0][10:0]``, ``next_word[31:0]``, ``wb_valid``,
       ``wb_addr[7:0]``, ``wb_data[31:0]``
     - ``sel_valid``, ``sel_kind[1:0]``, ``sel_val``, ``sel_ctx[9:0]``,
       ``sel_mps``, ``sel_pstate[5:0]``, ``sel_row[3:0][10:0]``,
       ``sel_word[31:0]``, ``busy``
   * - ``ec_bac``
     - ``sel_valid``, ``sel_kind[1:0]``, ``sel_val``, ``sel_ctx[9:0]``,
       ``sel_mps``, ``sel_pstate[5:0]``, ``sel_row[3:0][10:0]``,
       ``sel_word[31:0]``
     - ``next_mps``, ``next_pstate[5:0]``, ``next_row[3:0][10:0]``,
       ``next_word[31:0]``, ``wb_valid``, ``wb_addr[7:0]``,
       ``wb_data[31:0]``, ``tok_valid``, ``tok_carry``, ``tok_bits[9:0]``,
       ``tok_count[3:0]``, ``tok_end``, ``cnt_bins[31:0]``, ``busy``
   * - ``ec_pack``
     - ``cfg_epb``, ``tok_valid``, ``tok_carry``, ``tok_bits[9:0]``,
       ``tok_count[3:0]``, ``tok_end``, ``wr_ready``, ``sq_pop``
     - ``wr_valid``, ``wr_data[31:0]``, ``wr_last``, ``wr_bcnt[1:0]``,
       ``be_hold``, ``cnt_bytes[31:0]``, ``cnt_slices[15:0]``, ``sq_valid``,
       ``sq_bytes[23:0]``, ``sq_overflow``, ``busy``
   * - ``ec_ofifo``
     - ``wr_valid``, ``wr_data[31:0]``, ``wr_last``, ``wr_bcnt[1:0]``,
       ``bs_ready``
     - ``wr_ready``, ``bs_data[31:0]``, ``bs_valid``, ``bs_last``,
       ``bs_bcnt[1:0]``, ``busy``

The lane connects the following signals to its own ports or to the shared
units.

.. list-table::
   :header-rows: 1

   * - Signal
     - Connection
   * - ``bin_*`` of ``u_ctx``, ``be_hold`` of ``u_pack``
     - the front end's bin interface
   * - ``init_we``, ``init_addr``, ``init_data`` of ``u_ctx``
     - the lane's initialization datapath ``u_init_mac``
   * - ``cfg_epb``, ``sq_pop`` of ``u_pack``; ``cnt_bins`` of ``u_bac``;
       ``cnt_bytes``, ``cnt_slices``, ``sq_*`` of ``u_pack``
     - the register file
   * - ``bs_*`` of ``u_ofifo``
     - the lane's byte stream ports; ``bs_ready`` only feeds flip-flops and
       must not pass another register on its way in
   * - ``busy`` of ``u_ctx``, ``u_sel`` or ``u_bac``
     - the lane's ``idle``, together with the others
   * - all five ``busy`` outputs low
     - the back end's part of ``idle``: no bin in flight, packer and FIFO
       empty

The back end relies on the front end for the following.

* No bin is issued in a cycle in which ``be_hold`` is high. The queue also
  absorbs one more bin for a front end that sees ``be_hold`` a cycle late.
* Each slice ends with a terminate bin of value 1 before the next slice
  start. The packer returns to its start-of-slice state after the last byte
  of a slice, and the coder's registers are set by the slice start.
* Initialization writes reach the store only once no bin is in flight. A
  regular bin's write-back lands at the end of the fourth cycle after
  its issue, so the drain of 8 cycles in the front end covers it.
* Regular bins of a slice are issued only after the last initialization
  write, which ``init_done`` follows.

Verification
------------

The unit testbench in ``tests/unit/back`` connects the five units as the lane
does (``back_harness.sv``) and plays bin traces into them. It writes the
context store through the initialization port at each slice start, once
``store_busy`` is low, and compares every byte, every slice length, every
padding byte, ``bs_bcnt`` on words that are not last, the counters, the slice
byte-count queue and ``sq_overflow`` with the expected data. It also fails on
an unknown control output after reset, on a raw queue deeper than eight
entries and on more than eight slices closed ahead of the byte stream.

The expected bytes come from two sources. ``cabac_ref.py`` is a direct
transcription of H.264 9.3.4 with PutBit and outstanding bits, used by
``make_cases.py`` to write the bench's own cases. Every case of the model is
also played lane by lane, with its bin trace and with the context images
computed from ``init.hex`` and the slice's ``SLICE`` word. A trace that is
missing or older than its syntax words is written first by the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``dr02``
     - the context sequences 74, 75, 74 and 75, 76, 76, 74 repeated, then
       random bins on contexts 72 to 79 (DR-02)
   * - ``same_word``
     - four slices of bins that mostly stay within two store words
   * - ``mixed``
     - six slices of regular, bypass and terminate bins over all contexts
   * - ``zeros``
     - runs of zero bytes that need emulation prevention
   * - ``ones``
     - long 0xFF runs with carries into them
   * - ``lps``
     - least probable symbols only, the most bits per bin
   * - ``short``
     - 300 slices of zero to four bins before the end of slice (DR-03, DR-10)
   * - ``long``
     - one slice of 60,000 bins with the statistics of coded video

Each of these cases runs with emulation prevention off and on, each case of
the model with its own setting, and every run is made with each of the
following settings and two seeds.

.. list-table::
   :header-rows: 1

   * - Setting
     - Purpose
   * - no gaps, ``bs_ready`` always high
     - throughput
   * - 25% gaps between bins, ``bs_ready`` 60%
     - forwarding at every distance
   * - ``bs_ready`` 30%, slice counts read only at the end
     - ``sq_overflow`` and the first eight counts
   * - ``bs_ready`` low for 900 of every 1,024 cycles
     - FIFO back-pressure
   * - ``bs_ready`` low for 7,000 of every 8,192 cycles, ``be_hold`` seen late
     - slice-end queue full, the packer waiting at a slice end
   * - ``bs_ready`` 8% and 1%
     - FIFO full, ``be_hold`` for long periods
   * - a reset at cycle 2,500, then the whole trace again
     - reset in mid-traffic and a bin in the first cycle after it

The bench takes its settings as plusargs: ``+case``, ``+epb``, ``+seed``,
``+gap``, ``+ready``, ``+stall`` with ``+period``, ``+pop``, ``+late`` and
``+reset_at``. ``make run`` lints the units with Verilator (``-Wall``), builds
the bench and makes 592 runs, and ``make four-state`` runs four cases in Icarus, where an
unknown control output fails. The back end also passes Yosys ``read_slang``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - every case of the bench and every lane of the model's cases, all settings
     - 592 passed, 0 failed
   * - Icarus, four cases with a reset in mid-traffic
     - 4 passed, no unknown output
   * - ``workload`` bins per cycle, first to last bin, no gaps, ``bs_ready``
       high
     - 100.00% in all three lanes, no ``be_hold``
   * - deepest raw queue
     - 5 entries, in the ``lps`` case
