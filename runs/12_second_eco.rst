Second ECO round and diodes
===========================

The fifth pass (``runs/11_fifth_pass.rst``) carried on from its first ECO
round with the stages of commit 21d0139: an extraction of ``5_eco.odb``, the
second ECO round (``flow/stages/eco2.tcl``), the diode stage
(``flow/stages/diodes.tcl``) and the final stage, built by ``make final`` in
the project's build with eight threads. ``make`` first ran the detailed
routing, extraction and first ECO stages again (their scripts' comments had
changed in 571a4a4): the detailed router repeated its iterations exactly
(44,801, 10,040, 8,543, 145 and 0 violations) and wrote a database of the
same size, and the first round's database was the same size as before.
Doc: ``doc/flow.rst``, Second ECO round.

Second ECO round
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - before (the flow's extraction of ``5_eco.odb``)
     - setup -0.489 ns, hold +0.025 ns; 260 nets and 280 gate pins over the
       antenna ratio
   * - clock gate outputs over 0.5 ns
     - one: ``u_sw/u_lane1.g10`` (1.278 ns), a ``buf_8`` beside it
   * - clock sink slew over 0.19 ns at the slow corner
     - 26 clock nets, 44 ``buf_4`` at their 103 far sinks
   * - shift ports
     - held and strobed at ``u_sw/u_lane1.u_sel.sel_word[0]`` (4.128 ns, the
       scan clock's mean at the slow corner)
   * - electrical repair, margins of 20%
     - 102 slew and 75 capacitance violations; 26 cells resized, 62 buffers
       on 149 nets; 9 ``buf_8`` after slow drivers
   * - rebuffer chains
     - 5 chains of three or more, 39 buffers removed
   * - setup repair without ``buf_1``
     - 28 endpoints, -0.776 to -0.070 ns on estimates for the changed nets
       (``u_sw/u_lane1.u_ctxsel.bin_ctx[8]``)
   * - reset synchroniser
     - ``eco2_reset_delay`` (``dlygate4sd3_1``) before the two reset pins
   * - hold repair, shift ports included
     - 104 endpoints, 60 delay cells; left at -0.107 ns:
       ``pwr_iso_en`` into ``u_pwr.u_iso_sync.stage1``, whose functional
       bound has 0.03 ns to spare
   * - antenna diodes
     - 539 beside the gates of the 260 nets
   * - legalization
     - 376 switched and 499 always-on free cells, 0.2 and 0.1 um on average
   * - routes
     - 930 nets; detailed route in five iterations (8,780, 1,893, 1,768, 21,
       0); 42 nets and 45 pins over the antenna ratio after it

Diode stage: 57 diodes on the 42 nets, 37 nets routed again (1,257, 183,
137, 2, 0 violations); 18 nets and 19 pins over the ratio after it. Final
stage, on its own extraction: setup -0.530 ns, hold -0.048 ns at the fast
corner.

The setup figure rose on a path that the round had not seen failing: the
crossing from ``u_regs.access_addr[0]`` into
``u_regs.u_core.access_read_data[5]``, bound at 7.3 ns, had +0.087 ns before
the round and -0.530 ns after it, where the ``nor3_1`` ``u_regs.g379`` took
1.27 ns instead of 0.86 ns on its rerouted net. Lane 1's context selector
path went from -0.489 to -0.289 ns. The hold miss is behind one of the new
far-sink clock buffers (``u_sw/u_lane1.u_binz.bin_word_value[17]``, fast
corner), which the hold repair saw with the placement estimate.

Trials on the way
-----------------

- A chain of 25 ``buf_4`` at the AHB tree's root brought the AHB registers'
  mean arrival (1.716 ns) past the core registers' (4.203 ns, slow corner) to
  5.016 ns, and the setup repair then met -3.189 ns at
  ``u_pwr.u_iso_sync.stage1``: ``pwr_iso_en``'s 5.0 ns input delay counts from
  the AHB registers' mean arrival, within the 7.3 ns bound to the core's
  synchroniser. Dropped; the shift mode's AHB port registers stay 2.4 ns
  before the scan clock's mean.
- Sign-off's helper for the mean arrival took 221 s a call on this layout
  in a session with one corner, so the round finds the reference register
  itself.
- Diodes placed before the repairs stopped the parasitic estimator
  (EST-0104, inconsistent parasitics state); they go in after the repairs.
- A diode only at the violating gate left 52 nets over the ratio after the
  reroute (25 changed by the round; of 27 with a diode, 21 at the same gates,
  6 at others); a diode at every gate left 42.
- A second diode round in the round's own session stopped in the detailed
  router (DRT-1231, no access point for a diode added after its first run);
  it is a stage of its own.
- A third round, sizing only for setup and then hold, on the diode stage's
  extraction: with nothing run before it the sizing stopped on its first
  resize (signal 11 in ``GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``); after ``repair_design`` with 10% margins it ran
  (-0.530 to -0.177 ns on estimates, 12 delay cells for hold), but the
  electrical repair's fanout buffers left two switched outputs unclamped
  (``clamp_low_in[258]``, ``clamp_low_in[53]``; FLW-0047) and the stage
  stopped before writing its database. It is not in the flow.

Gate-level checks on the final netlist: ``make scan-flush iso-sim
four-state`` and ``make four-state GATE_LEVEL=1`` pass (8 chains, 2,016
shift cycles; lane 0 bit-exact with 3,096 always-on sequential cells and
every output known, 56 antenna diodes on switched nets passed as loads
without an output; every control output known from the reset on).

Sign-off
--------

Whole ``signoff run`` on the final stage's database (excerpt
``runs/12_signoff.txt``, figures in ``runs/signoff.csv``): ``SIGNOFF OPEN``,
25 checks pass, four open.

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth pass (``runs/11``)
     - After the second round and the diode stage
   * - setup, func / iso, slow corner
     - -0.489 ns (30 endpoints) / -0.372 ns (9)
     - -0.530 ns (22) / -0.530 ns (5)
   * - hold, func
     - met
     - -0.048 ns at the fast corner (7 endpoints)
   * - shift
     - output hold -1.650 ns (35), removal -0.209 ns (2), hold -0.102 ns
     - hold -0.099 ns (``pwr_iso_en``, 6 to 9 endpoints)
   * - clock pins over 150 ps (typical)
     - 86 (worst 332 ps)
     - 19 (worst 277 ps)
   * - clk_core port registers from the mean (slow)
     - 0.79 ns (35 of 620)
     - 1.09 ns (35 of 620)
   * - slew / capacitance pins (slow)
     - 29 / 15
     - 27 / 8
   * - antenna nets
     - 260 (worst ratio 1,527)
     - 18 (worst ratio 453)
   * - routing, DRC, LVS
     - pass
     - pass
   * - power, peak workload
     - 55.2 mW
     - 55.3 mW

The port-register skew grew because ``insert_buffer`` did not keep its
``-location``: lane 1's output FIFO gate (``u_sw/u_lane1.g10``, at y =
45.4 um beside its registers) got its buffer at y = 241.9 um, beside the far
end of its 0.19 pF wire, so the gate still drove that wire (1.12 ns), and the
far-sink buffer of those registers stood at y = 253.3 um, 200 um from them,
adding 0.33 ns. The functional hold miss is behind such a buffer too. The
commit that records this run places each inserted buffer itself
(``place_at`` in ``flow/lib/eco2.tcl``); in a session on the first round's
database, the gate then drove 9 fF and its buffer 49 fF on the estimate, and
the far-sink buffer 3 fF. In the stage, though, the two-pass legalization
moved the gate's buffer from the gate's place (1,238.4, 45.4 um) to
(1,247.0, 241.9 um): the nearest free site wide enough for a ``buf_8`` was
205 um away (one diamond move, in a session that ran the round's first steps
and the legalization alone on the first round's database). The change's own
run is ``runs/13`` in ``runs/runs.rst``.
