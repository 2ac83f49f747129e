Design review
=============

The plan was reviewed before RTL in three parts: ordinary operation, limits
and mode changes, and budgets. Each finding below has its failing case, its
severity, the fix that the plan now carries, and the test or run that covers
it in this repository. The state column says whether that test or run has
passed, and on which commit. Findings DR-27 to DR-31 concern release 1.1's
slice-count reads and the slice number that release 1.2 adds. Their fixes
belong to release 1.2, whose layout is signed off (row 48,
:doc:`../runs/24_mend_session`) but which is not yet released, so they stay open
until it is.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - First macroblock of an I slice: both neighbours missing, intra, so
       coded_block_flag takes condTermFlagN = 1 (ctxIdxInc 3); a zero rule
       gives 0 and a standard decoder loses sync
     - high
     - availability gates each term; condTermFlagN tabulated per syntax
       element in :doc:`syntax`
     - bench ``test=edges``; every case round-trips through the model's
       independent decoder
     - passed on RTL and synthesized netlist (4095daa)
   * - DR-02
     - ctxIdx 74, 75, 74 in one word: a byte-masked write-back and single
       forwarding gives bin k+2 a stale slot
     - high
     - whole-word write-back; the youngest same-word write is forwarded to
       every bin that read before it landed, the write edge included
     - bench ``test=same_word``
     - passed (4095daa)
   * - DR-03
     - DMA stalled, two slice ends queued in the FIFO: the first leaves
       without a last mark
     - high
     - slice-end queue of 8 entries beside the FIFO; slice byte counts queued
       for AHB
     - bench ``test=short_slices``
     - passed (4095daa)
   * - DR-04
     - AHB read of a live byte count while it changes gives a torn value; no
       return path for table reads
     - high
     - counters on ``clk_core``, snapshots by request and acknowledge
     - bench ``test=ahb``
     - passed (4095daa)
   * - DR-05
     - a second stop bit after the flush puts a 1 where an alignment bit
       must be 0
     - high
     - no second stop bit; zero bits to the byte boundary
     - every bench case against the model and its decoder
     - passed (4095daa)
   * - DR-06
     - toggle crossings fall out of step when one domain alone is reset
     - high
     - four-phase handshakes with held data; the core asks for the
       configuration again after its reset
     - bench ``test=core_reset`` and ``test=ahb_reset``
     - passed (4095daa)
   * - DR-07
     - AHB accepts a transfer while the logic behind it is in reset
     - medium
     - interface flops released by ``hresetn`` directly; ERROR for core
       resources while the core is in reset
     - bench ``test=ahb``
     - passed (4095daa)
   * - DR-08
     - the clamp enable passed through the AHB clock and reset
     - high
     - ``pwr_iso_en`` synchronized on ``clk_core`` with reset value
       isolated; bounded by set_max_delay
     - bench ``test=isolation`` and ``test=ahb_reset``; the gate-level
       isolation run
     - bench passed (4095daa); isolation run passed on the synthesized netlist, on the fourth ECO round's routed netlist (``runs/15_fourth_eco.rst``) and on the signed-off builds' final netlists (8dc6fc5, ``runs/17_closing_stage.rst``; 99a56f5, release 1.1, ``runs/18_repeatable_chain.rst``), whose sign-off runs also pass the ``pwr_iso_en`` bound; closed
   * - DR-09
     - stitched switched-region scan outputs bypass the clamps
     - medium
     - ``u_sw`` scan ports, each scan-out through a clamp open in test mode
     - gate-level isolation run; chain flush run
     - chain flush passed on the placed netlist (ea53d38), on the fourth ECO round's routed netlist (``runs/15_fourth_eco.rst``) and on the signed-off builds' final netlists (8 chains, 2,016 shift cycles; 8dc6fc5, ``runs/17_closing_stage.rst``; 99a56f5, ``runs/18_repeatable_chain.rst``); closed
   * - DR-10
     - a short slice shortly after another overwrites a single count
       register
     - medium
     - as DR-03
     - bench ``test=short_slices``
     - passed (4095daa)
   * - DR-11
     - the 784.5 um neighbour-line macro does not fit a 760 um lane column
     - high
     - neighbour lines in rows of their own
     - floorplan run, legal macro placement, layout picture
     - passed: macros legal in the placed database (608d9e8)
   * - DR-12
     - the coder loop with slot select, forwarding and table lookup is about
       1 ns over the cycle
     - high
     - select stage ahead of the coder; next state and rLPS row looked up in
       parallel
     - placed timing at the slow corner, coder path reported
     - coder loop met at placement, worst +0.07 ns on lane 2's low register and +0.87 ns on range (ed5f930); at the signed-off build clk_core's setup is met at every endpoint (+0.021 ns; lane 2's ``u_bac.low_q[7]`` needed two fanout buffers resized in the closing stage, 8dc6fc5, ``runs/17_closing_stage.rst``; on release 1.1's build +0.040 ns, with ``u_sw/fanout14693`` resized, 99a56f5, ``runs/18_repeatable_chain.rst``); closed
   * - DR-13
     - the estimated flop split makes no 4 + 4 or 3 + 5 chain split within
       10%
     - medium
     - ratio reported at every synthesis; whole units moved across the
       boundary; ``SYNQ_DEPTH`` chosen with it in view
     - synthesis report, stitched chain lengths
     - passed: chains 938 and 887, ratio 1.059 (608d9e8)
   * - DR-14
     - the neighbour record needs 65 to 68 bits
     - medium
     - class and flags carried in unused mvd-pair codes
     - bench ``test=edges``
     - passed (4095daa)
   * - DR-15
     - three lanes starting one cycle apart wait about 780 cycles for
       initialization
     - medium
     - a datapath per lane, shared reads for a shared table
     - bench ``test=init3``
     - passed: 287 cycles at most (4095daa); the bench's limit of 300
       cycles still holds with the table-pin and datapath input stages
       (c5ec42a)
   * - DR-16
     - first synthesis: r = 0.771 lies between the 4 + 4 and 3 + 5 windows,
       so no chain split meets 10%
     - medium
     - ``SYNQ_DEPTH`` 8; lanes 1 and 2's skid buffers and initialization
       datapaths moved into the switched region as whole units
     - synthesis report of r and the stitched chain lengths
     - passed: r = 0.635, 3 + 5 chains (608d9e8); after the table-pin and
       datapath input stages r = 0.660 gave a ratio of 1.1003, and moving the
       init request's register into the lanes took it to r = 0.659, chains
       1,008 to 917, ratio 1.099 (e474ab2)
   * - DR-17
     - lanes 1 and 2 switched off or in reset: a skid buffer that drives
       ``syn1_ready`` itself takes words that enter the lane ahead of the
       next slice start; and a word on its way from a skid into the lane
       read as idle for a cycle
     - high
     - the skids sit in the switched region on the lane reset with ready
       reset low and clamped to 0 (DR-16); the lane's idle also needs an
       empty skid and no word passed in the previous cycle
     - bench ``test=isolation`` (words offered through isolation and the
       lane reset, ready checked low at every edge); RTL assertion on idle
       in ``ec_sw``, which failed in all ten runs before the fix
     - passed (991c479)
   * - DR-18
     - the enhancement flags' contexts lie beyond the 1,024-entry store, and
       their initial values were a neutral guess, so a conforming decoder
       starts from other states; the ``base_mode_flag`` terms were also
       inverted and ``residual_prediction_flag`` read the base layer's
       residual
     - high
     - entries 460 to 465 hold Annex G's contexts 1024 to 1030 with the
       (m, n) of Tables G-12 and G-13 in all four sets (n stored less 16),
       and the increments of clause G.9.3.3.2
     - ``tests/unit/annex_g`` (the tables' figures typed in, failed with 72
       mismatches on the old image); bench ``test=edges`` with an EI slice
       and an EP slice per ``cabac_init_idc``; the decoder written from the
       clause
     - passed (f423721); no stream from an outside encoder was available, so
       the check against the standard rests on its typed figures and the
       project's decoder
   * - DR-19
     - a core reset asserted mid-cycle changes the init tables' enable and
       address pins inside the macro's setup and hold window and can
       disturb or write a row; the tables are not reloaded after a core
       reset
     - high
     - every table pin from a clk flop without reset, loaded only when its
       access is granted; enables also cleared through a sampled copy of the
       reset
     - RTL assertion that the pins change only at rising clk edges (failed
       in all ten runs before the fix); bench ``test=core_reset`` resets
       mid-cycle during the sweeps and sixteen table writes, then codes a
       slice without reloading
     - passed (991c479) in RTL simulation; the macro's own response to a
       disturbed cycle is not modelled
   * - DR-20
     - the slice byte-count queue has no depth or full rule in the plan, so
       RTL, model and driver can disagree when software reads late
     - medium
     - the specification gives 8 entries, drops the new count when full
       without stalling the lane, and sets the sticky ``SLICESn[31]``;
       ``SLICESn[15:0]`` counts every slice
     - bench ``test=short_slices`` (a second pass that nobody reads
       overflows the queue, then every kept entry and the flag are checked);
       back-end unit test with late reads
     - passed (c5ec42a). Open weakness: an entry carries no slice number, so
       after a drop a driver that matches counts by order cannot tell which
       later slice a count belongs to; it sees only the sticky flag. Release
       1.2's ECO addresses it with a slice number in each entry (DR-28 to
       DR-31); open until that ECO is signed off
   * - DR-21
     - the clock tree is too deep for its constraints: clk_core's mean
       insertion was 4.01 ns at the slow corner and clk_ahb's 1.65 ns
       (``runs/15_fourth_eco.rst``), so the shift-mode port skew (2.33 ns against 1.2 ns), the
       ``pwr_iso_en`` bound and the 5% derate on the trees' unshared parts
       pull against each other
     - high
     - the tree built again as a structure: ``clk`` on the south edge, its
       port buffer driving the region's gate (at the region's entry, on the
       strip under it) and an always-on root side by side, buffers 300 um
       apart with ``buf_16`` at the root, the trunk on the default rule (a
       double width and spacing rule broke every incremental route of the
       trunk, see DR-25), subtree roots over a fanout of 8 split, the AHB
       clock delayed to 0.8 ns before the core clock's mean (at most 1.5 ns); target at the slow corner: clk_core at
       most 2.4 ns, clk_ahb between 1.0 ns below it and 1.5 ns
     - the clock tree stage's clock tree report (``runs/16_sixth_pass.rst``), then sign-off's
       ``clocks`` check on the routed build
     - closed for the insertion targets: at the clock tree stage of the sixth
       pass (``runs/16_sixth_pass.rst``, placement estimates, slow corner) clk_core's mean
       insertion is 2.36 ns (always-on 2.58 ns, switched 2.22 ns) and
       clk_ahb's 1.50 ns; the whole sign-off run of its third build (row 26)
       reads 2.17 ns and 1.38 ns, and the shift-mode port skew passes (0.87
       ns against 1.2 ns). On the fourth build's whole run (row 27) the
       means are 2.16 ns and 1.35 ns and the port skew passes in every mode
       (0.59 ns in func on the third build); the ``clocks`` check stays open
       on 9 clock pins over 150 ps at the typical corner (worst 182 ps)
   * - DR-22
     - ``pwr_iso_en`` has 0.007 ns to spare in its functional bound, so the
       shift-mode hold at the fast corner (-0.014 ns) cannot be mended by
       delay
     - medium
     - the synchroniser's first stage is clocked three levels above its
       leaf by the clock stage itself; with the AHB tree at most 1.5 ns the
       bound gains about 0.25 ns. A shift-mode ``set_false_path -hold`` into
       the first stage, with a bound of one scan period, was tried and is
       refused by sign-off (``sdc`` limits/shift: ``set_max_delay`` 40 ns
       against the 7.3 ns limit), and a 7.3 ns bound cannot hold the
       port's 10 ns shift input delay
     - sign-off's ``slack`` check, hold/shift at the fast corner and
       setup/func at the slow corner, on the routed build
     - closed: on the sixth pass's clock tree stage the enable's path is
       0.07 ns from the port to the first stage (0.40 ns before the move);
       on the third build's whole sign-off run (row 26) the bound has
       0.395 ns to spare at the slow corner and shift hold is +0.001 ns at
       the fast corner (-0.014 ns in ``runs/15_fourth_eco.rst``); no exception was added
   * - DR-23
     - the switched region's rows held 63% of their area after placement
       and the always-on rows 23%, so repairs, leaf buffers, hold and
       antenna cells land far from their pins
     - medium
     - an upper box above the L's inner corner, up to the channel over the
       lowest init table (``region_upper_box``): the region's rows at 49%
       after placement. Three attempts failed at placement: lane 2's cells
       spread into the box, above lane 1's column, and split lane 2's byte
       counter (setup -6.45 ns; -2.40 ns at a placement density of 0.70;
       -4.56 ns with the box 300 um short of lane 2's column, rows at 54%;
       -0.03 ns without the box). The box is left out
     - placement runs in ``runs/16_sixth_pass.rst``
     - open after three attempts: best region rows 49% (attempt 2) at a
       setup of -2.40 ns after placement; limited by lane 2's logic, which
       spreads into any free region rows near the upper block. Not tried:
       the placement's repair without ``buf_1``, which strung rebuffer
       chains on the split nets
   * - DR-24
     - the power run averaged the init-table load over the AHB (the first
       115.6 us of 404 us) into the peak
     - medium
     - ``[power]`` counts from the workload run's ``workload_start_ns`` to
       its ``workload_end_ns`` (115,587.4 to 402,957.4 ns)
     - sign-off's ``power`` and ``ir`` checks
     - passed on e6deec5's build: 65.6 mW over the window (55.3 mW over the
       whole run), IR drop 0.28% VDD, 0.18% VDD_EN, 0.33% VSS; on the sixth
       pass's third build (row 26) 66.3 mW and at most 0.34% drop
   * - DR-25
     - the ECO flow is four stacked rounds, some naming instances of one
       database
     - medium
     - one post-route stage (``flow/stages/post_route.tcl``) for any routed
       database, run for the rounds that the block's setup gives, with the
       block's own edits in ``flow/incana_ec/eco.tcl``, and a closing stage
       after it; the fourth round's chain buildable as ``make VARIANT=eco4``
       until the new stages' build beats it
     - the stage's rounds on the fourth pass's routed database, then on the
       sixth pass's
     - closed (row 30); the stage runs whole on the sixth pass's third build (row 26):
       two rounds took setup from -1.247 ns on the first extraction to
       -0.419 ns at sign-off, and the antenna sessions from 51 nets to 1.
       DRT-0206 and FLW-0105 came from the trunk's non-default rule: the
       incremental route rewrote the trunk net's pin segments at the wide
       width, and the extraction then missed the always-on root's input;
       with the trunk on the default rule neither occurs. On the fourth build
       (row 27, two rounds; a third round's setup repair crashed twice in
       OpenROAD) the run is SIGNOFF OPEN, but not as good as the fourth ECO round in every
       class (setup -0.362 against -0.090 ns; 3 antenna nets; one SRAM pin's
       capacitance). The closing stage after the rounds (``runs/17_closing_stage.rst``, named edits
       in ``flow/incana_ec/close.tcl``, no setup repair since the resizer's
       crashed there) took the fourth build of that stage (commit 8dc6fc5,
       row 30) to setup +0.021 ns with every check passing in its whole
       sign-off run, better than the fourth ECO round in every class; closed. The fourth
       round's chain (the variant ``eco4``) was then removed from the flow;
       git keeps it
   * - DR-26
     - 260 nets left detailed routing over the antenna ratio; four rounds of
       diodes took them to 3
     - medium
     - repair on the global routes that runs all its rounds: pin access is
       made again after the region fix-ups rename cells (the repair had
       stopped on a renamed cell, DRT-9419, after one round), the
       cumulative ratio lowered by the 20% margin while it runs, and the
       routes kept with their jumpers after it
     - the global routing stage's antenna report and the detailed route's
       ``check_antennas``, then sign-off's ``antenna`` check
     - on the fifth pass's clock tree database: no net over the rule on the
       global routes, 40 nets (47 pins, one clock net) after detailed
       routing against 249; on the sixth pass 0 nets on the global routes and
       38, 41 and 39 nets after detailed routing in its three builds
       (``runs/16_sixth_pass.rst``), and 49 in the fourth; the post-route antenna sessions took
       them to 1 and 3 nets at sign-off (gates whose diode did not suffice or
       found no gap). The closing stage's antenna sessions put a diode in the
       nearest gap on either side of the switched region's edge; on its third
       and fourth builds (``runs/17_closing_stage.rst``, rows 29 and 30) no net is over the rule at
       sign-off; closed
   * - DR-27
     - a lane's ``SLICE_BYTESn`` queue read empty after eight entries were
       read, so that its head has wrapped to slot 0: the read returns bit 31
       clear with slice 1's byte count in bits 23:0, where :doc:`interface`,
       "Counters and slice byte counts", gives zero in all 32 bits. The core
       register file's ``counter_value`` (``rtl/ec_regs_core.sv``) takes
       ``sq_bytes`` unmasked, and the released testbench
       (``tb/incana_ec_tb.sv``) compares every empty read under the mask
       ``32'h8000_0000`` (bit 31 only), which hid it
     - medium
     - the ECO gates bits 30:0 of that read with ``sq_valid``
     - the ECO's testbench compares every empty read as a whole word
     - open: the ECO's testbench passes on the patched RTL and fails on the released one (empty reads with stale bits in four runs); release 1.2's layout (row 48) passes ``bench`` and is signed off; release 1.2 is not yet made. Release 1.1 deviates from the
       specification here (README, integration notes)
   * - DR-28
     - the slice number carried in the released queue entries (``sq_queue``,
       8 x 24 bits) widens them and renames released registers: flat names
       index bits, so ``sq_queue[46]`` is entry 1 bit 22, and a wider array
       moves 168 of the 192 flops of each lane to other cones and clock
       gates, which defeats a small ECO
     - medium
     - each lane's packer keeps the numbers in an array of their own
       (``sq_number``, 8 x 7 bits) with a lane output of its own; the 14 new
       clamps of lanes 1 and 2 (clamp value 0) go at the most significant end
       of the clamp vector and at the end of the UPF's list, so no released
       clamp is renumbered and the gate test's bypassed clamp still names the
       same one
     - the ECO's ``[frozen]`` check and equivalence; the isolation run with
       the new outputs forced unknown
     - open: the ECO's first build passes ``[frozen]`` (0 cells moved) and ``equiv``, and the isolation run forces the 14 new outputs (runs/19); release 1.2's layout (row 48) passes ``frozen`` and ``equiv`` and is signed off; release 1.2 is not yet made
   * - DR-29
     - a number taken beside the count register (``cnt_slices`` at the push)
       is one low, since the count is incremented in the same cycle
     - high
     - the number is bits 6:0 of ``cnt_slices + 1`` at the push, which is the
       ``SLICESn[15:0]`` count that includes the slice
     - the ECO testbench's number check against the model on every entry;
       the first slice after each reset is number 1
     - open: the ECO's testbench passes on the patched RTL and fails on the released one in all ten runs (slice number 0, expected 1); release 1.2's layout (row 48) is signed off; release 1.2 is not yet made
   * - DR-30
     - without numbering rules a driver cannot tell a lost count from a
       numbering that started again, nor whether it can read every count
     - medium
     - :doc:`interface`, "Counters and slice byte counts", states the rules,
       marked as from release 1.2. Between two resets, consecutive entries'
       numbers differ by one more than the counts lost between them, modulo
       128. A count is lost when it is dropped on a full queue
       (``SLICESn[31]`` set) or when a read that an AHB reset abandoned has
       removed its entry (``SLICESn[31]`` clear). A core reset, a cleared
       enable bit or a power cycle of lanes 1 and 2 clears the queue, and
       numbering starts again at 1. A lane can go idle or be powered down
       with entries unread
     - the ECO testbench's gap-after-overflow, AHB-reset-during-held-read
       and per-reset first-slice tests
     - open: the ECO's testbench passes (gap after overflow, abandoned read, first slice after each reset); release 1.2's layout (row 48) is signed off; release 1.2 is not yet made
   * - DR-31
     - with the released design file, the ECO's ``rtl`` sign-off check
       compares its netlist with the released RTL and fails at the read
       data's bits 30:24, and no testbench test sees the number
     - high
     - a design file of the ECO's own names the patched RTL and testbench
     - the ``rtl``, ``equiv`` and ``bench`` checks of the ECO's sign-off
       configuration
     - open: the ECO's ``rtl``, ``equiv`` and ``bench`` checks pass on its first build (runs/19) and on release 1.2's layout (row 48), which is signed off; release 1.2 is not yet made
