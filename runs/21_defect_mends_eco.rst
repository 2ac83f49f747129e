Release 1.2 ECO with the mends, third attempt
=============================================

The third attempt at release 1.2's ECO with the six mends (the second is
:doc:`20_defect_mends_eco`). The RTL and bench patches are those of commit
d8e7af2; the flow is that of commit 43528c0. The start database is release
1.1's final database of row 33, rebuilt in this checkout in the session of
:doc:`20_defect_mends_eco`. The result is row 36. It is not signed off.

Changes against the second attempt
----------------------------------

Each change answers a miss of row 35:

* **Rectification of the context selectors** (``scripts/eco_cones.py
  --rectify``, ``ECO_RECTIFY`` in ``mk/eco.mk``). Row 35 missed setup by
  2.156 ns because the ``mb_type`` mend changes every gate between the
  neighbour terms and ``bin_ctx``, so the copy rebuilt lane 1's adder. In a
  unit named by ``--rectify``, a changed register is to keep its released
  cone, and the loads of the first *twins* on its paths take the twin's
  function instead. A twin is a patched net that equals a released net on
  every simulated pattern but that ABC does not prove equal to it. The
  released netlist with those substitutions must pass ABC at every register
  after them before it is used; otherwise the unit takes the cone copy.
* **Port sources** (``flow/eco/eco.tcl``). A copied cell that reads a port now
  reads the output of the port's input buffer, since row 35 failed
  ``port_buffers`` on ``haddr[3]``, ``[6]`` and ``[7]``.
* **Fanout of the repairs' buffers.** A slew or capacitance buffer whose net
  has more loads than the limit of 8 hands the farthest ones to buffers of
  their own, since ``eco_elec_119906`` drove 12 loads in row 35.
* **Aims of new registers.** A new register's reference register counts as
  one pin of its aim, not four. In row 35, lane 0's ``epb_pending`` and
  ``epb_slices`` flops sat at ``be_hold``'s place, 280 um from the ``epb``
  register that they feed.
* **One repairs round** in the chain (``ECO_REPAIR_ROUNDS``), as row 35's final
  database was built, since the second round stopped with ``EST-0104``.

Build 3a
--------

``make eco`` ran once from the cones session to the final stage's reports,
with no stamp written by hand, in about 40 minutes (eight threads).
``scripts/eco_cones.py`` took 28 s. During the run, the script's
rectification block was rewritten for the test described below and then
written back by hand. The committed script (43528c0) differs in its text from
the one that ran, but it writes the same ``eco_cones.tcl`` and
``eco_cones.txt``, compared byte for byte with ``cmp`` and ``diff``. Its stamp
differs, so ``make`` would run the chain again from the cones session.

Rectification found no set that ABC proves, in either lane, and the report
says so. With the first twins substituted, lane 1's 17 registers after them
(7 twins) and lane 2's 11 (1 twin) were not proved. A variant of the script, run
outside the build and not committed, also failed with all twins in the cones
substituted (24 and 21). In lane 2's cone,
603 patched nets compute a function that no released net computes on the
simulated patterns. The patched synthesis restructures the context
selector's adder, so no cut of twins separates the changed term from
``bin_ctx``. The copy is the second attempt's, 1,215 cells (``eco_cones.tcl``
is the same file byte for byte).

.. list-table::
   :header-rows: 1

   * - Figure
     - Row 35 (second attempt)
     - Row 36 (build 3a)
   * - cells added, removed, moved
     - 1,437 and 168 antenna diodes; 562 and 19 diodes; 0
     - 1,439 and 139 antenna diodes; 562 and 19 diodes; 0
   * - nets rerouted, clock leaves added
     - 4,324; 27
     - 4,262; 27
   * - scan chains
     - 1,029 to 941, ratio 1.094
     - 1,029 to 941, ratio 1.094
   * - rows used, switched region and always-on
     - 72.2%, 27.2%
     - 72.2%, 27.2%
   * - setup, func, slow corner (sign-off)
     - -2.156 ns, 41 endpoints, -27.15 ns in all
     - -2.622 ns, 55 endpoints, -39.54 ns in all
   * - setup, iso, slow corner (sign-off)
     - -1.561 ns, 8 endpoints
     - -1.453 ns, 9 endpoints
   * - recovery, slow corner (sign-off)
     - iso -0.046 ns
     - func -0.097 ns (24 endpoints), iso -0.046 ns
   * - hold, every mode and corner (sign-off)
     - +0.010 ns
     - +0.010 ns
   * - electrical (sign-off)
     - fanout 12 on ``eco_elec_119906``; ``port_buffers`` on three
       ``haddr`` bits
     - fanout and ``port_buffers`` pass; ``u_init.g40/Y`` 329.8 fF (at most
       300) at the slow corner

The sign-off run took ``slack``, ``electrical``, ``equiv``, ``crossings`` and
``frozen`` (excerpt ``21_signoff.txt``). ``equiv`` passed. ``crossings``
passed, 13 of 13 items, with the ECO's crossing entries, whose texts state
what is true after the mends. This is the first run of that check on a
layout of the mends. ``frozen`` passed with the except list taken from this
build's ``eco_final_removed.txt`` (562 cells, antenna diodes left out) and the
new registers. DRC, LVS and the other sign-off checks were not run.

The target check ran on the final database with the recipe of ``make
eco-check-targets`` (its make target would have rebuilt the chain, since the
stamps follow the script's text): 14 of 15 passed, and ``placed_timing``
failed on the -2.622 ns. Utilization is 55.8% of the L, and the chains are
1,029 to 941 flops (ratio 1.094). The gate-level checks ran by ``make eco-gate``, which reads the final
netlist without rebuilding it:

* ``scan-flush`` passed (8 chains, 2,058 shift cycles), as did ``iso-sim``
  (953 bytes of lane 0 bit-exact) and ``power-cycle`` (all three streams
  bit-exact). The RTL ``four-state`` run passed too.
* ``split-sim`` passed all three cases (``ready_split``, ``request_split`` and
  ``pin_split``) on the final netlist and, run by its own make target, on the
  patched synthesis. Its first run stopped before simulating, because
  ``tests/gate/netlist.py flops`` took only a plain flop and the final
  netlist's registers are scan flops. It now also takes a scan flop, whose D
  the bench selects with ``scan_en`` held at 0 (commit after 478d6c1).
* **Miss:** ``four-state`` at gate level (``GATE_LEVEL=1``) failed with 3
  errors: ``scan_out[1]`` is unknown at 29, 31 and 33 ns. The bench asserts
  both resets at about 28 ns, from an unknown power-up state.

  * In this build, chain 1 ends at ``u_init.read_addr[29]``. Defect 6's mend
    resets that flop through ``engine_rst_n``, which in functional mode is
    ``u_init.core_run``: a flop without reset that samples the core reset on
    ``clk``.
  * So the flop clears only at the first ``clk`` edge after ``rst_n`` falls.
    A probe of the same simulation shows ``core_run`` 1 and
    ``read_addr[29]`` unknown until 33 ns, then both 0.
  * Release 1.1's chains end on flops that ``rst_n`` clears at once, and its
    netlist passed the same check (row 33).
  * This is the mend's intended timing. What misses is that a chain ends on
    such a flop: the scan session's stitching or the bench's expectation for
    ``scan_out`` has to change, and neither has been changed yet.

What limits it
--------------

* **func setup into ``bin_ctx``.** The copied adder is 19 gates deep after
  the released ``u_sw/u_lane1.g4810``. It takes 7.0 ns from 5.34 ns to
  12.37 ns, against a required time of 9.74 ns. Release 1.1 meets this path
  only with later capture clocks on ``bin_ctx``. Moving a few cells does not
  close 2.6 ns.
* **iso setup into ``u_lane0.u_pack.epb``.** The new ``epb`` logic
  (``eco_g_266``, ``eco_g_267``) still drives 147 fF and 178 fF of wire. Free
  sites near the aims are few: the cones session placed 1,260 cells 45.7 um
  from their aims on average and 573 um at most.
* **Recovery.** New flops load the reset trees (``u_pwr.lane_run[0]`` and
  ``[1]``), whose release 1.1 repeaters are ``buf_1`` chains up to eight
  deep. The repairs step does not resize released repeaters, since the
  ``[frozen]`` placement keeps them in place.
* **Capacitance on ``u_init.g40``.** This is an ``inv_1`` at 300 fF in release
  1.1 that also drives the new ``engine_rst_n`` gate. The repairs step buffers
  only nets that it reports over the limit at its own extraction, and it did
  not report this one.

This is the third attempt at release 1.2's ECO, after
:doc:`19_slice_number_eco` (row 34, the slice number before the mends, setup
-1.144 ns) and :doc:`20_defect_mends_eco`. The best setup figure is row 35's -2.156 ns. Row
36's electrical misses are fewer, and its iso setup is better. The change
that the ``mb_type`` mend makes cannot be laid into release 1.1's context
selector by cone copy or by twin substitution. The next step is a new run of
the patched RTL, with a closing stage read off its own reports.

.. image:: 21_eco_layout.png
