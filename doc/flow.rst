Implementation flow
===================

The block is built by ``make`` from its own checkout with the installed tools:
Yosys with its built-in ``read_slang`` front end for synthesis, OpenROAD for
every physical stage and ``signoff`` for the checks. Each stage reads the
previous stage's result from ``build/incana_ec/`` and writes its own, so a
stage can be rerun alone. The kit is IHP SG13G2, found through ``$PDK_ROOT``
and the flow platform under ``$FLOW_HOME``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Script
     - Work
   * - ``make synth``
     - ``1_synth.v``
     - ``flow/synth.tcl``
     - synthesis, clock gating, cell report
   * - ``make floorplan``
     - ``2_floorplan.odb``
     - ``flow/stages/floorplan.tcl``
     - scan replacement, outline, switched region, macros, pins, power grid
   * - ``make place``
     - ``3_place.odb``
     - ``flow/stages/place.tcl``
     - global placement, scan stitching, electrical repair, legal placement
   * - ``make cts``
     - ``4_cts.odb``
     - ``flow/stages/cts.tcl``
     - clock tree, timing repair
   * - ``make global-route``
     - ``5_global_route.odb``
     - ``flow/stages/global_route.tcl``
     - global routing, repairs on its parasitics, antenna diodes
   * - ``make route``
     - ``5_route.odb``
     - ``flow/stages/route.tcl``
     - detailed routing
   * - ``make post-route``
     - ``5_post_route_N_extracted.*.spef``, ``5_post_route_N_repaired.odb``,
       ``5_post_route_N.odb``
     - ``flow/stages/extract.tcl``, ``flow/stages/post_route.tcl``,
       ``mk/post_route.mk``
     - rounds of extraction, repairs and antenna repair on the routed
       database
   * - ``make close``
     - ``5_close_edits.odb``, ``5_close_edits_extracted.*.spef``,
       ``5_close_repaired.odb``, ``5_close_antennas_N.odb``
     - ``flow/stages/close.tcl``, ``flow/stages/extract.tcl``,
       ``mk/close.mk``
     - closing stage: the block's named edits and their routes; extraction;
       electrical and hold repair; antenna sessions
   * - ``make rules``
     - ``5_rules.odb``, ``5_rules_extracted.*.spef``, ``5_rules_timing.odb``,
       ``5_rules_antennas_N.odb``
     - ``flow/stages/rules.tcl``, ``flow/lib/rules.tcl``,
       ``flow/stages/extract.tcl``, ``flow/stages/close.tcl``, ``mk/rules.mk``
     - layout rules stage: the n-well gap at the switched region's west edge
       and diodes at the SRAM inputs, with their routes; extraction; later
       clocks and faster delay cells for the setup misses, slew and hold
       repair; antenna sessions
   * - ``make final``
     - ``6_final.odb``, ``final.gds``
     - ``flow/stages/final.tcl``
     - fill, final reports, GDS
   * - ``make views``
     - ``views/``
     - ``flow/stages/views.tcl``, ``mk/views.mk``, ``scripts/manifest.py``
     - hand-off views of the final database and their manifest
   * - ``make signoff``
     - ``build/signoff/incana_ec/``
     - ``signoff/incana_ec.toml``
     - the whole chain to GDS, then every sign-off check

A physical stage is run as ``openroad -exit -threads N`` on its script in
``flow/stages/`` with the environment below, N pinned at four up to placement
and at eight from the clock tree on (``THREADS`` and ``BACKEND_THREADS`` in
the Makefile), since a stage repeats exactly only at the same count. Its log
goes to ``build/incana_ec/logs/`` and its reports to
``build/incana_ec/reports/``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
   * - ``FLOW_BLOCK``
     - ``incana_ec``, which selects ``flow/incana_ec/`` for the block's setup,
       floorplan and grid scripts
   * - ``FLOW_BUILD``
     - ``build/incana_ec``
   * - ``FLOW_IN``
     - the previous result: ``1_synth.v`` for the floorplan, the previous
       database after it
   * - ``FLOW_OUT``
     - the stage's database

A stage is redone only when the content of one of its inputs changes. For
each stage, ``scripts/stamp.py`` writes a stamp file holding a hash of the
previous result, the stage script, the flow library, the block's scripts, the
constraints and the tool version. The floorplan and placement stamps leave out
``flow/lib/backend.tcl`` and the block's clock and routing files, which only
the later stages read, so that a change there does not redo placement. The stamp is rewritten only when the hash
changes, so ``make`` sees a newer stamp only then. A ``build/`` folder can
therefore be reused across checkouts and edits that change nothing.

A stage must also give the same database from the same inputs, since the
closing stage's edits name cells and nets that the stages before it made.
OpenROAD's ``optimize_mirroring`` did not: it orders its nets by walking a
hash map keyed by their memory addresses and sorts them by length with no
tie-break, so the order, and with it the cells it mirrors, follows where the
nets happen to lie in memory. A clean-checkout build of commit 77d5c72
mirrored one cell fewer in placement than the build it repeated
(``u_sw/u_lane2.u_pack.sq_queue[46]``, R180 against MX), and every stage
after it then differed: global routing at -1.382 ns against -1.166 ns, and
a named edit of the closing stage found no such cell. Placement and the
clock tree stage therefore mirror with ``mirror_for_wirelength``
(``flow/lib/physical.tcl``), which takes the tool's steps in a fixed order
(nets by falling half-perimeter, ties by database id) and keeps a mirror only
where it shortens the cell's nets; the tool's pass also keeps mirrors that
change nothing. From commit 0d244ba on, two builds from empty folders at
the same time, one of them in a clean checkout, gave byte-identical
placement and clock tree databases, the same cells, connections, routing
guides and pin access points after global routing, and the same DEF after
detailed routing and after both post-route rounds; those stages' ``.odb``
files differ in a few hundred bytes that neither comparison holds, and the
rounds' SPEF files only in their date line.

Flow library
------------

Every stage script starts with ``source flow/lib/flow.tcl``, which reads the
block's setup and the procedures below.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Work
   * - ``load_design``
     - reads the slow and fast Liberty of cells and SRAMs as two corners, then
       the netlist with the LEFs or the previous database; sets don't-use
       cells, layer RC from the platform's ``setRC.tcl`` (from the clock
       tree on, calibrated to the extraction: see `Parasitic estimates`_),
       the routing layers and the flow's constraints (from the clock tree on,
       with the shift mode's scan clock: see `Timing repair`_)
   * - ``load_constraints``
     - reads the SDC files and stops the stage when a name in them matches
       nothing
   * - ``add_tracks``
     - routing tracks on the cell grid, 0.48 um across and 0.42 um up on
       Metal1 to Metal5
   * - ``set_layer_adjustments``
     - global-route capacity reductions of the setup
   * - ``check_constraints``
     - stops the stage on an unconstrained endpoint, an unclocked register, a
       register with several clocks or a combinational loop
   * - ``report_stage``
     - worst slack, total negative slack and the worst paths of each corner,
       slew, capacitance and fanout violators, and a small metrics file
   * - ``save_design``
     - runs ``check_constraints`` and writes the stage's database
   * - ``replace_scan_flops``
     - swaps every flop for its scan twin (see `Scan`_)
   * - ``stitch_scan_chains``
     - builds the scan chains after global placement (see `Scan`_)

``flow/incana_ec/setup.tcl`` holds the block's settings and nothing else, so
that Yosys and OpenROAD both read it. The SRAM views come from the kit's
``sg13g2_sram`` folder. The flow platform's copy of the 256 x 64 Liberty
gives every output a ``max_capacitance`` of 6.4e-14 pF, which stops
electrical repair (RSZ-0169), and the kit's own copy gives 0.064 pF. Sign-off
is pointed at the same files.

Synthesis
---------

``flow/synth.tcl`` reads the RTL files of ``design.json`` with
``read_slang --keep-hierarchy``. The lanes and the shared units keep their
boundaries until mapping, so that every mapped cell carries its unit's name
(``u_lane0.g123``). After mapping, everything is flattened except ``u_sw``,
which stays a module of its own, ``ec_sw``, so that the switched region's
cells and boundary nets are found by name in every netlist. The clamp cells
of ``u_iso`` are kept as written.

Clock gating uses Yosys ``clockgate`` with the kit's ``sg13g2_slgcp_1`` for
every enable shared by at least eight flops. The test enable ``SCE`` of every
clock gate, inferred or written in the RTL, is joined to ``scan_en`` inside
its module. Flops are renamed after the register they hold before
``dfflibmap``, so that registers keep their RTL names through the flow.
Logic is mapped by ABC with the area-recovery script ``flow/synth.abc``
(``strash; dch; map -B 0.9`` followed by sizing and buffering), which maps
for delay at 7.30 ns and gave faster logic on this kit than the stock speed
script. Constants become one tie cell per bit.

After every synthesis, ``scripts/cell_report.py`` writes
``build/incana_ec/reports/cells.txt`` and prints a summary.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - unit
     - ``lane0``, ``lane1``, ``lane2``, ``init``, ``regs``, ``pwr``, ``iso``,
       ``skid``, ``other`` (the top's own cells and the tie cells), and the
       totals of the always-on (AO) and switched (EN) domains
   * - logic
     - instances less buffers, ties and macros, as sign-off counts them
   * - flops, gates
     - flip-flops and clock gates
   * - area
     - Liberty area of the logic cells, slow corner

The report ends with r = AO flops / EN flops and the chain split that r
allows (see `Scan`_). ABC's buffers and the tie cells are counted apart.

Scan
----

Full scan uses the kit's ``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq`` flops. A flop
without a reset in the RTL has its reset pin tied high, and its scan twin
keeps the tie.

Replacement
~~~~~~~~~~~

``replace_scan_flops`` runs in the floorplan stage before the power grid,
since the kit's cells cannot be swapped once the grid exists. Each flop is
rebuilt under its own name as its scan twin, because the twin has two more
pins. ``SCE`` goes to ``scan_en``. Until the chains are stitched, each flop
shifts into itself (``SCD`` on its own ``Q``), so no scan input floats and
the constraint check stays clean.

Stitching
~~~~~~~~~

``stitch_scan_chains`` runs after global placement and before electrical
repair. Chain ``k`` starts at ``scan_in[k]`` and ends at ``scan_out[k]``.

* A chain whose ``scan_out`` bit is driven by a clamp of ``u_iso`` is a
  switched chain. It holds only flops of ``u_sw`` and ends at the clamp's data
  input through a buffer inside ``u_sw``, so its output is clamped when the
  region is off. There are as many switched chains as ``u_sw`` has scan
  ports: five in the RTL, for a split of 3 + 5.
* Each domain's flops are cut into strips across the die, one strip a chain,
  with equal numbers of flops to within one. Each strip is walked in 30 um
  bands from south to north, in alternating directions.
* A chain starts and ends on the core clock, which times its scan ports, and
  visits the flops of ``hclk`` in between. Where the clock changes, a lockup
  latch ``sg13g2_dllrq_1`` (``RESET_B`` tied high) on the previous flop's
  clock holds the bit through the next clock's rising edge.
* The two stages of every synchroniser stay next to each other, first stage
  first, so no chain leaves a first stage for any flop but its own second
  stage, and no chain ends on one.
* Cells added inside the region (latches, ties, the output buffer) take the
  ``u_sw/`` prefix and join its region.

The chain lengths are written to ``build/incana_ec/reports/scan_chains.rpt``.

Chain split
~~~~~~~~~~~

The eight chains may not cross the domain boundary, and the longest may be at
most 1.10 times the shortest. With ``a`` always-on chains and ``8 - a``
switched chains, the lengths are AO/``a`` and EN/``(8 - a)``, which gives
these windows for r.

.. list-table::
   :header-rows: 1

   * - Split (AO + EN)
     - r
   * - 3 + 5
     - 0.55 to 0.66
   * - 4 + 4
     - 0.91 to 1.10
   * - 5 + 3
     - 1.52 to 1.83

The cell report prints the split that fits, or how far r lies from the
nearest window and how many flops would have to move across the boundary.

Constraints
-----------

The SDC files are arranged by clock and by interface. A mode is an ordered list
of them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Case analysis
   * - ``func``
     - ``clocks.sdc``, ``func.sdc``, ``interfaces.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``iso``
     - ``clocks.sdc``, ``func.sdc``, ``iso.sdc``, ``interfaces.sdc``
     - as ``func``, and the isolation synchroniser's output held at isolated
   * - ``shift``
     - ``shift.sdc``
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - flow
     - ``clocks.sdc``, ``interfaces.sdc``
     - none

The flow leaves ``scan_en`` and ``test_mode`` free, so that shift paths are
timed and repaired for hold together with the functional ones, and the
reset bypass paths are kept in bound. Sign-off holds them by case analysis in
each mode.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Modes
   * - ``clk_core``
     - ``clk``
     - 7.30 ns
     - 0.219 ns, 0.05 ns
     - ``func``, ``iso``
   * - ``clk_ahb``
     - ``hclk``
     - 10.0 ns
     - 0.30 ns, 0.05 ns
     - ``func``, ``iso``
   * - ``clk_scan``
     - ``clk`` and ``hclk``
     - 40.0 ns
     - 1.20 ns, 0.05 ns
     - ``shift``

Every mode derates cells and nets by 0.95 early and 1.05 late. Clocks are
propagated once the tree is built (``clock_tree_built``).

Ports
~~~~~

Every input is driven by ``sg13g2_buf_2`` and every output loaded with 10 fF.
Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off SDC library), which is the clock itself
before the tree.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Delay (max, min)
   * - west, syntax
     - ``synN_data``, ``synN_valid`` in, ``synN_ready`` out
     - ``clk_core``
     - 2.9 ns, 0
   * - south, byte streams
     - ``bsN_data``, ``bsN_valid``, ``bsN_last``, ``bsN_bcnt`` out,
       ``bsN_ready`` in
     - ``clk_core``
     - 3.3 ns, 0
   * - north, AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready`` in, ``hrdata``,
       ``hreadyout``, ``hresp`` out
     - ``clk_ahb``
     - 5.0 ns, 0
   * - north, power control
     - ``pwr_iso_en`` in, ``pwr_en_idle`` out
     - ``clk_ahb``
     - 5.0 ns, 0
   * - north, test
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 2.0 ns, 0
   * - every port, ``shift``
     - all but the clocks
     - ``clk_scan``
     - 10.0 ns, 0

``hresetn`` is released synchronously to ``hclk`` by the fabric and releases
the AHB interface flops directly, so it carries the AHB budget and its
recovery and removal are timed.

Exceptions
~~~~~~~~~~

Every exception stands in the SDC with its reason right above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``, ``iso``
     - shift and the test bypasses are off in operation
   * - ``set_case_analysis 0`` on ``u_pwr.u_iso_sync.q$_DFF_PN1_/Q``
     - ``iso``
     - holds the isolated state, so every clamp is active and the switched
       clock is stopped. The kit has no flop with a set, so the
       synchroniser's last stage stores the inverted enable and 0 means
       isolated.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - every flop takes its scan input, the reset synchronisers are bypassed
       and the clamps are open
   * - ``set_max_delay 7.30 -ignore_clock_latency`` from ``rst_n``, with
       ``set_false_path -hold``
     - ``func``, ``iso``
     - the core reset is asynchronous and released through its synchroniser;
       one core period bounds its wires
   * - ``set_max_delay 7.30 -ignore_clock_latency`` from ``pwr_iso_en`` to
       ``clk_core``, with ``set_false_path -hold``
     - ``func``, ``iso``
     - the enable enters the ``clk_core`` isolation synchroniser directly,
       with no AHB flop on the way; its 5.0 ns budget counts within the bound
   * - ``set_max_delay 7.30 -ignore_clock_latency`` between ``clk_core`` and
       ``clk_ahb`` both ways, with ``set_false_path -hold``
     - ``func``, ``iso``
     - the clocks are asynchronous; every crossing ends in a synchroniser or
       a word held stable by a four-phase handshake, and one core period
       bounds its wires. No clock groups and no full false paths are used, so
       every crossing keeps a bound.

Sign-off configuration
----------------------

``signoff/incana_ec.toml`` includes the locked limits and adds what follows
the implementation.

.. list-table::
   :header-rows: 1

   * - Entry
     - Content
   * - ``[files]``
     - ``1_synth.v``, ``6_final.odb`` and ``final.gds``; ``-D stage=3_place``
       points the database at an earlier stage for checks that need no
       routing, such as ``crossings``
   * - ``[[mode]]``
     - ``func`` (main), ``iso`` and ``shift`` with the files above
   * - ``[[timing.port]]``
     - scan ports in ``func`` and ``iso`` at 2.0 ns against the core clock;
       every port in ``shift`` at 10.0 ns against the scan clock, with the
       same driver and load as the other modes
   * - ``[[macro]]``
     - the two SRAMs; the 256 x 64 one with the kit's Liberty
   * - ``[power]``
     - the supply taps as feed points: six each for ``VDD`` and ``VSS`` on
       the north and south edges, four for ``VDD_EN`` over its region, copied
       from the coordinates that the grid script writes; they move with the
       outline
   * - ``[[inserted]]``
     - the scan ports, with ``scan_en`` and ``test_mode`` held at 0
   * - ``[[crossing]]``
     - the isolation enable, both handshakes' requests and acknowledges,
       the status bits, the held words, the core reset (``func``, ``iso``),
       the synchronised resets that clear the other domain's synchronisers,
       and the reset bypass in ``shift``
   * - ``[[allow]]``
     - the lockup latches
   * - ``[decks]``
     - ``extra_rules = true``: the ``drc`` check runs the kit's extra rules
       (``sg13g2_maximal.drc``) as well. A ``--release`` run of a block of
       over 10,000 cells leaves them out all the same.

``signoff/pending`` holds a row for every check that cannot pass yet, with its
reason. Rows with a key of the form ``targets.ITEM`` belong to the target
check below.

Target check
------------

``scripts/check_targets.py`` runs in OpenROAD's Python on the placed database
and holds it to the floorplan and scan targets. Its report is
``build/incana_ec/reports/targets.txt``. An item that fails and has a row in
``signoff/pending`` is reported as open.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``outline``
     - the die is L-shaped, with width 1.2 times its height to within 0.5%
   * - ``notch``
     - no cell, row, supply wire or pin lies in the northeast notch (a third
       of the width by half the height)
   * - ``utilization``
     - placed cells and macros fill at most 70% of the L area
   * - ``utilization_freeze``
     - the netlist's cells and macros fill 52% of the L area, to within one
       point
   * - ``keep_outs``
     - no cell lies within the macro halo (20 um) of a macro
   * - ``region``
     - every instance of ``u_sw`` lies inside the switched region and every
       other instance outside it
   * - ``pin_sides``
     - syntax ports on the west edge, byte-stream ports and ``clk`` on the
       south edge, every other signal port on the north edge west of the
       notch
   * - ``macros``
     - every SRAM is fixed, inside the L, on the manufacturing grid, not
       rotated, and overlaps no other
   * - ``macro_orientation``
     - every SRAM has at least twice the halo of free space in front of its
       pin edge, so its pins face logic
   * - ``supplies``
     - every supply pin is connected, ``u_sw`` on ``VDD_EN`` and the rest on
       ``VDD``
   * - ``scan_enable``
     - every scan flop's ``SCE`` reaches ``scan_en``, through buffers only
   * - ``scan_chains``
     - eight chains from ``scan_in[k]`` to ``scan_out[k]``, none crossing the
       boundary, switched ones ending on a clamp, a lockup latch at every
       change of clock, no chain ending on a synchroniser's first stage, and
       every scan flop in a chain
   * - ``scan_balance``
     - the longest chain is at most 1.10 times the shortest
   * - ``routing_layers``
     - signals up to Metal5, signal pins on Metal5 or below, supply straps
       on Metal1, Metal5, TopMetal1 and TopMetal2 only
   * - ``placed_timing``
     - worst setup slack after placement at the slow corner is within 5% of
       the core period

Strict antenna check
--------------------

signoff's ``antenna`` check reads the database, whose SRAM pins carry no
gate area, and the kit's KLayout antenna deck, which reads the GDS, marks a
net as protected as soon as a diffusion joins it on any layer: a gate whose
lower metal reaches its driver or a diode only through a higher metal passes
there. ``make antenna-strict`` (release 1.2: ``make eco-antenna-strict``)
runs ``scripts/antenna_strict.py`` on the final GDS. The script writes a copy
of the kit's deck into ``build/antenna_strict/BUILD/`` at run time, with
three edits: each layer's ratio counts as zero only where a diffusion of over
0.16 um2 is joined to the gate through that layer and those below it; the
net-wide diode flag is held at zero, so the bars without a diode (Ant.b,
cumulative metal, 200; Ant.d, cumulative via, 20) judge every gate; and the
rule values are read from the kit's folder. It then runs the copy in KLayout
on four threads. Any marker fails the check, and each is named by the
instance whose outline holds it in the final database
(``summary.txt`` beside the report). So does a KLayout run that stops, a
missing or unreadable report, and a kit deck in which an edit's text is not
found exactly once. The check is the project's own, and stands in for what
signoff's ``antenna`` check cannot see (the ``tool:`` row in
``signoff/pending``).

N-well spacing check
--------------------

On a die of over 1 mm2, signoff's ``drc`` runs the kit's ``nwell`` table,
which holds NW.b1, over the whole chip in a run of its own. That run passes
a layout with 1.44 um of p-well between the ``VDD`` and ``VDD_EN`` n-wells,
and runs of the same table on windows of that layout find the fault in some
windows and not in others. ``make nwell-space`` (release 1.2: ``make
eco-nwell-space``) therefore measures the rule directly on the final layout,
over the whole die. ``scripts/supply_nets.py`` runs in OpenROAD's Python and
writes every placed instance of the final database with its master, origin,
orientation and the net on its power pins. ``scripts/nwell_space.py`` then
reads the final GDS in KLayout, matches each instance in the top cell to the
database instance of the same master and placement, and merges the n-well of
the instances on each net. The NWell layer is read from the kit's layer table
and the 1.8 um of NW.b1 from the kit's rule values. Every place where the two
nets' n-wells are closer than that, touch or overlap is a marker and fails
the check. ``build/nwell_space/BUILD/summary.txt`` lists the markers with
their coordinates, the smallest space found between the two nets' n-wells
and the instances matched on each net.

The check also fails, without judging the layout, on any of these:

- a missing or unreadable GDS or database
- an instance in the GDS with no database instance of its master at its
  place, or a database instance missing from the GDS
- an instance whose power pins are unconnected, or on a net other than
  ``VDD`` and ``VDD_EN``
- n-well drawn in the top cell itself, or in a cell that is not a database
  master
- a net with no n-well

The check is the project's own and stands in for signoff's whole-chip NW.b1
(the ``tool:`` row in ``signoff/pending``). ``make eco-nwell-space-gap``
repeats the case on which it was seen to fail (:doc:`verification`, "Checks
shown to fail"). It takes release 1.2's closing-stage database through the
final stage into ``build/nwell_space/incana_ec_eco_gap/`` with the layout
rules stage left out, and passes only when the check runs and finds markers.
``make nwell-space-gap`` does the same for release 1.1, into
``build/nwell_space/incana_ec_gap/``; that layout is row 33's.
``scripts/gds_window.py`` cuts a window of a GDS into a flat GDS of its own,
so that the kit's ``run_drc.py`` can run every table on a small area, such
as the region's edge; ``make`` does not run it.

Continuous integration
----------------------

``.ci/run`` checks that the tools and the kit are installed and runs
``make ci``, which runs these steps and ends with a line ``N passed, N
failed``. Every step runs even after another has failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - ``ci-signoff``
     - ``signoff run signoff/incana_ec.toml --only
       lock,design,bench,coverage,mutants``
   * - ``unit``
     - the model's round trips (``python3 -m model.check``), the init image
       against Annex G's tables, and the front-end, back-end and shared-unit
       benches
   * - ``place``
     - synthesis, floorplan and placement; every stage stops on a constraint
       name that matches nothing or an unconstrained endpoint, and the
       physical stages on an unconnected supply
   * - ``early``
     - ``signoff run --early`` on ``3_place.odb``: constraints of every mode
       and corner, exceptions and the lock
   * - ``check-targets``
     - the target check above, which also fails on an illegal macro or an
       unconnected supply

The run aims at 20 minutes on four threads. Synthesis takes about 2 minutes,
the floorplan 1, the mutant check 5 and the early sign-off run 3; timing-driven
global placement of the full design takes most of the rest. ``build/`` may be
kept between runs, and the stamps then skip the stages whose inputs are
unchanged.

Clock tree and routing
----------------------

The physical stages after placement build the clock tree and repair timing
(``flow/stages/cts.tcl``), route globally and repair again
(``flow/stages/global_route.tcl``), route in detail (``flow/stages/route.tcl``),
repair on the extraction (the post-route and closing stages) and finish the
layout (``flow/stages/final.tcl``). The block's clock settings are in
``flow/incana_ec/clock.tcl``, and the procedures that these stages share are
in ``flow/lib/backend.tcl``. Every stage after the tree reads the constraints
with ``clock_tree_built`` set, so clocks are propagated and the port budgets
count from the registers' mean clock arrival. These stages set their
thread count from ``FLOW_THREADS``, 4 when it is unset; ``make`` passes its
``THREADS``. The runs of each stage on the current RTL are recorded in
``runs/``.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters at ``clk`` on the south edge, 40 um west of lane 1's
stream, and ``clk_ahb`` at ``hclk`` on the north edge among the AHB pins.
``clk_core`` feeds the always-on registers, the always-on clock gates and the
region's own clock gate ``u_pwr.u_sw_gate``, which in turn feeds every
register, clock gate and SRAM of ``u_sw``. Six in seven of the core clock's
registers lie in the lower half of the block, so the core tree has its trunk
there. Before the tree is built, the stage prepares the clock nets
(``flow/incana_ec/clock.tcl``, procedures in ``flow/lib/backend.tcl`` and
``flow/lib/trunk.tcl``):

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Why
   * - port buffers
     - each clock port drives a ``buf_16`` on the always-on row nearest its
       pin, which takes all the port's loads
     - the port's stand-in driver (``sg13g2_buf_2``) cannot drive the trunk
   * - lockup latches
     - each lockup latch and its tie cell move to the flop that drives the
       latch, whose clock the latch takes
     - the stitch puts a latch beside the next segment's first flop, far
       from its own clock's tree
   * - clock gates
     - every clock gate moves to the centre of its registers; the region's
       own gate goes to the always-on strip under the region, level with the
       centre of its registers, where the trunk from ``clk`` enters the
       region, and is locked there while the tree is built; each gate then
       drives a ``buf_8`` beside it, which takes the gate's loads
     - the kit's only gate size (``slgcp_1``) cannot drive a subtree's root
       wire
   * - trunk
     - the port buffer's loads other than the region's gate move to a
       ``buf_16`` at their centre (the always-on root), so that the port
       buffer drives the region's gate and the always-on root side by side
     - with one tree for both, the region's gate hung at a leaf of the
       always-on tree and its own tree started there: the region's registers
       came 1.8 ns after the always-on ones, and the builder padded the
       always-on root with 18 delay buffers (fourth pass, 4.2 ns mean
       insertion at the slow corner)
   * - SRAM clock pins and the isolation synchroniser
     - taken off the clock nets, and hung on the tree after it (below); the
       synchroniser's first stage also moves beside the inverter at
       ``pwr_iso_en``'s pin
     - so that the builder gives the macros no tree of their own, and the
       synchroniser's first stage is clocked early; the inverter drove 250 um
       of wire to the stage (0.28 ns of the enable's 0.40 ns path)

The tree is built by ``clock_tree_synthesis`` with the settings below; the
builder skips each net that drives one buffer (CTS-0041) and builds below the
buffer, and it balances the trees below the region's gate and the always-on
root against each other.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - buffers
     - ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``; root ``buf_16``; leaf
       ``buf_4``
     - the kit has no dedicated clock buffers
   * - leaf cluster
     - 8 sinks, at most 60 um across
     - the Liberty's fanout limit of 8 holds on clock nets too
   * - buffer distance
     - 300 um
     - at 100 um every level of the H-tree took three repeaters
   * - clock nets
     - rebuffered by ``-repair_clock_nets``; every clock net on the default
       rule, the trunk (the nets from the port buffer to the region's gate
       and the always-on root) included
     - with a rule on each of the 2,700 clock nets, global routing spent its
       time taking the rules off again one net at a time; with a double
       width and spacing rule on the trunk alone, the post-route stage's
       incremental routes rewrote the trunk's pin segments at the wide width,
       the extraction missed the always-on root's input (FLW-0105) and the
       antenna session's route stopped (DRT-0206)

After the builder, the stage edits the tree in four steps:

- The builder gives the port buffer's net an H-tree of its own for its two
  loads. Its two buffers go again (``flatten_trunk``), so that the port
  buffer drives the region's gate and the always-on root directly and both
  sides lose the same two levels.
- The SRAMs and the isolation synchroniser's first stage are hung on the
  tree (``attach_macro_clocks``), as described below.
- Every tree buffer that drives more than eight loads, which the builder
  leaves where it drops an H-tree's inner levels at 300 um spacing, is split
  into copies on the same input net, each at the centre of at most eight of
  its loads (``split_clock_fanout``, ``flow/lib/trunk.tcl``). No buffer
  level is added.
- After legalization, clock sinks with a slow edge get a buffer of their own
  (below).

The SRAMs' clock pins are taken off the clock nets before the tree is built,
so that the builder does not give the 19 pins a macro tree of their own. After
the tree, each SRAM gets one buffer, driven from the net that feeds the leaf
buffer of the registers nearest its clock pins, so the macro is clocked one
buffer delay after that net, like the registers at its pins. An SRAM clocked a
little early costs nothing here: its inputs have about 5 ns to spare, and the
read path and the macros' hold time (0.85 to 1.03 ns at the slow corner) both
gain.

After the tree is legalized, every register clock pin whose slew at the slow
corner exceeds 0.200 ns (about 130 ps at the typical corner, where sign-off
allows 150 ps) is moved to a ``buf_4`` at the centre of each group of such
pins within 60 um, which the pins' old net drives; legalization after the tree
moves registers away from their leaf buffers in the crowded bands.

The gated branches keep the builder's own balance. The library's
``balance_clock_gates`` (a ``buf_4`` chain after each gate whose registers
arrive more than 0.12 ns before the median, one buffer for each 0.10 ns, and a
clock from higher up the parent's tree for each gate more than 0.12 ns late)
runs only for a block whose clock script has no ``balance_clock_trees`` of its
own. On the fourth pass's single tree, where the mean arrival of a gate's
registers ranged from 3.84 to 4.83 ns at the slow corner, one round delayed 39
gates with 70 buffers and clocked 67 from higher up (a second round overshot).
It took the skew of the core clock's registers from 0.82 to 0.64 ns
(always-on) and from 1.06 to 0.77 ns (switched), and setup after the stage's
repairs from -1.443 to -1.076 ns (``runs/10_fourth_pass.rst``). On the present
tree, with the region's gate and the always-on root side by side, it took the
switched registers' skew from 0.63 to 1.87 ns (``runs/16_sixth_pass.rst``), so
this block leaves it out.

The block's ``balance_clock_trees`` balances the AHB tree against the core
tree instead. The AHB clock gets ``buf_8`` delay buffers behind its port
buffer until its registers' mean arrival at the slow corner is nearest to
0.8 ns before the core clock's mean, and never later than 1.5 ns. In shift
one scan clock drives both ports and sign-off holds every port register
within 1.2 ns of their mean, while ``pwr_iso_en`` arrives 5.0 ns after the AHB
registers' mean clock and must reach the core synchroniser within 7.3 ns, so
the AHB tree may be neither much shorter than the core tree nor long.

The isolation synchroniser's first stage takes its clock from three levels
above the leaf nearest to it (``attach_macro_clocks``), so that its
shift-mode hold against the port's zero input delay does not need the delay
that its bound cannot give. A shift-mode bound with a hold exception was
tried instead and is refused by sign-off's limit on ``set_max_delay``
(7.3 ns), since shift holds the port 10 ns after the scan clock.

``report_clock_tree`` writes ``reports/STAGE_clock_tree.rpt`` after the tree,
routing and the final stage: the latest clock arrival at every register and
SRAM clock pin, grouped by clock, domain (``ao``, ``en``), sink kind and
corner, with its minimum, mean (the insertion delay), maximum and spread (the
skew).

Deliberate skew
^^^^^^^^^^^^^^^

Release 1.1's final clock tree report gives clk_core's register skew at the
slow corner as 1.186 ns on the always-on side and 1.204 ns in the switched
region (``runs/18_final_reports.txt``). A few register groups are clocked
early or late on purpose, by the steps in the table below, and the rest of the
spread is the balance that the tree builder left between gated branches.

.. list-table::
   :header-rows: 1

   * - Register group
     - Mechanism
     - Where it is made
     - Amount at the slow corner (ns)
   * - isolation synchroniser's first stage, ``u_pwr.u_iso_sync.stage1``
     - clocked early, from a ``buf_4`` hung three tree levels above the leaf
       nearest to it (``clkbuf_early_0``), for its shift-mode hold against
       ``pwr_iso_en``
     - ``flow/incana_ec/clock.tcl``: ``detach_register_clocks``, then
       ``attach_macro_clocks`` with 3 levels and the kind ``early``
     - -0.26 against the 89 registers below the same tree net (-0.14
       against its own second stage)
   * - lane 1's ``bin_ctx`` bits 0 to 3 (``u_sw/u_lane1.u_ctxsel``)
     - later capture clock, one ``buf_8`` in front of the bits of each leaf
       (``close_clk_binctx_*``), for the setup of the path from the binarizer
     - ``flow/incana_ec/close.tcl``, ``block_close_edits``:
       ``buffer_clock_pins``
     - +0.10 to +0.11 against the other registers on their leaves
   * - lane 1's ``bin_ctx`` bits 4 to 9
     - later capture clock, a ``buf_8`` behind three ``buf_2`` delay stages
       on each leaf (``close_clk_binctx_late_*``)
     - ``flow/incana_ec/close.tcl``, ``block_close_edits``:
       ``buffer_clock_pins`` with three delay stages
     - +0.43 to +0.44 against the other registers on their leaves
   * - far register groups of the closing stage: lane 1's output FIFO
       ``write_ptr`` bits 6 to 8 and packer ``cnt_bytes`` bits 1 and 2, lane
       2's initializer (``product[6]``, ``offset[0]``, ``product[55]``),
       ``u_sw/moved1``, eight ``bin_word_value`` and ``bin_word_aux`` bits of
       lane 1's binarizer
     - a ``buf_8`` at the centre of each group of one leaf net
       (``close_clk_wptr_hi_*``, ``close_clk_cnt_*``, ``close_clk_mac_*``,
       ``close_clk_moved_*``, ``close_clk_bwv_*``), for clock pin slew
     - ``flow/incana_ec/close.tcl``, ``block_close_edits``:
       ``buffer_clock_pins``
     - +0.18 to +0.22 after the leaf net
   * - clock sinks over 0.200 ns of slew after the tree: lane 0's output FIFO
       ``write_ptr`` and packer ``cnt_bytes`` bits 29 and 30, lane 2's
       packer ``cnt_bytes[23]`` and ``sq_head[0]``
     - a ``buf_4`` at the centre of each group within 60 um
       (``clkbuf_slew_*``)
     - ``flow/stages/cts.tcl``: ``repair_clock_sink_slew``
     - +0.19 to +0.23 after the leaf net

No committed report gives these amounts. They were measured once, in a
separate OpenROAD session on the final database of a rebuild of release 1.1
at flow commit 99a56f5, whose final DEF and netlist have the signed-off
build's MD5 sums. The session read the slow Liberty of the cells and SRAMs,
the final stage's slow SPEF and the func mode's constraints (``clocks.sdc``,
``func.sdc``, ``interfaces.sdc``), and took the latest clock arrival at each
register as ``report_clock_tree`` does. Its domain figures equal the
committed report's. An amount is the group's arrival less that of the other
registers on the same tree net, or, where the group took every register of
its leaf, less the arrival at its buffer's input, so it holds the buffer's
delay and its wire.

Two of the groups set the domains' extremes. The latest always-on registers
are lane 0's ``cnt_bytes`` bits 29 and 30 behind a slew buffer (3.259 ns),
and the latest switched registers are ``bin_ctx`` bits 6 to 9 (3.174 ns).
Without the groups in the table, the skew is 0.994 ns on the always-on side
(2.073 ns at lane 0's ``sq_queue`` to 3.068 ns at lane 0's ``cnt_bytes``)
and 0.941 ns in the switched region (1.971 ns at lane 2's ``ctx_index[0]`` to
2.912 ns at lane 1's binarizer). That remainder is the builder's balance. The
AHB clock's delay buffers (``balance_clock_trees``) and the SRAM clocks lie
outside these register figures.

Region fix-ups
~~~~~~~~~~~~~~

The tree builder, timing repair and antenna repair add cells that belong to no
group, and the legalizer stops on an always-on cell deep inside the switched
region. ``settle_region_cells`` runs before every legalization. It renames and
moves the region's tree cells as above, and so the clock gates that the
builder clones from a gate of ``u_sw``. It moves into the region every chain
of buffers that carries a switched output to clamps or to switched cells, so
that no always-on cell takes an input from ``VDD_EN``; such a chain may hold
buffers, inverters and the hold repair's delay cells. It gives antenna diodes
and fill cells over the region the region's prefix, claims the other new cells
inside the region by the placement stage's rule, moves every always-on cell
left over the region to the nearest always-on row, adds the region's cells to
its group, and connects the supply pins again, switched cells to ``VDD_EN``
instance by instance.

``check_isolation`` stops the clock tree, routing and final stages before
they write their database when a net driven by a switched cell reaches a port
or an always-on cell other than a clamp, a fill, decap or antenna cell. On the
placed database it found one such net, a repair buffer between the switched
``idle2`` output and its clamp, which the fix-ups of the clock tree stage then
moved into the region.

Legalization
~~~~~~~~~~~~

The bands between the SRAM rows are crowded, the lane 1 front end most of all
(90% of its row area after placement). After the tree, the tree's buffers
keep the places that the builder chose, and the legalizer moves the logic
around them, up to 1,000 um across and 500 um up or down as in placement.
After each timing or antenna repair, only new, resized and moved cells and
their unchanged neighbours are legalized: every unchanged cell outside the
10 um bins around a changed one, and the bins next to those, is locked.
Legalized without the locks, the repair's work was undone: the worst slack
went from -0.65 ns after repair to -4.4 ns after legalization, which had moved
cells up to 740 um. The window does not cure a repair that piles hundreds of
delay cells into a full band: on the first full pass's hold repair at global
route (about 800 delay cells in lane 0), it moved 10,554 cells by 235 um on
average and doubled the wirelength (``runs/09_second_full_pass.rst``).

The detailed placer legalizes the cells of a group that has a region by a
method of its own, not by its search outward from each cell's position. With
the balanced clock tree (fifth pass, ``runs/11_fifth_pass.rst``) that moved
8,427 unchanged cells of the switched region by more than 50 um, many by about
580 um, and doubled the placement's wirelength, while the 8,457 free
always-on cells moved 0.2 um on average; opening the fence (``INCLUSIVE``)
changed nothing, since the placer keeps every cell of no group out of a
group's region whatever its type. ``legalize_changed_cells`` therefore takes
the region from its group (``detach_region``) and legalizes each side in a
pass of its own, the other side's cells locked and its area covered by hard
placement blockages: over the region for the always-on pass, and over the
core around it for the switched pass. On the same database the switched
side's 11,487 free cells then moved 0.3 um on average and 202 um at most (a
new hold cell at the region's crowded lower edge), in two minutes. The wire
buffers that global routing's repairs insert come ``FIRM`` and are legalized
with the others when a repair resizes them (one had been resized in place to
overlap its neighbour).

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

The repairs of the clock tree and global routing stages see parasitics
estimated from placement (``set_wire_rc``) and from the global routes (layer
RC). On the second full pass, setup was -0.82 ns on global-route parasitics
and -2.36 ns extracted, on nets that weak gates drove 1.1 to 1.3 mm round the
SRAMs with slews of 3.7 to 4.4 ns. A least-squares fit of the extracted wire
capacitance of 14,603 routed signal nets on their routed length per layer
gave 0.129, 0.145, 0.180, 0.162 and 0.187 fF/um on Metal1 to Metal5; the
platform's estimates are close on Metal2 to Metal4 but 0.086 fF/um on Metal5,
which carries the long nets over the SRAMs. From the clock tree on, the
layer capacitances are the fitted ones, scaled by each corner's extraction
factor (1.12 slow, 0.88 fast), and the placement estimate's capacitance per
um is 1.2 times the platform's, the median shortfall over nets of more than
50 fF (``flow/incana_ec/rc.tcl``). Resistances stay the platform's.

Timing repair
~~~~~~~~~~~~~

After the tree and its legalization, the constraints are read again with
``clock_tree_built`` set, since the reference registers of the port budgets
are chosen from propagated latencies. ``repair_design`` first mends slew,
capacitance and fanout: the tree builder moves every clock gate to the centre
of its sinks and the legalizer moves logic around the tree's buffers, which
left enable nets of up to 1,000 um and a slew of 3.65 ns against the limit of
2.51 ns on 40 nets. A length limit for ``repair_design`` was tried and
dropped: at 300 um, meant for the nets that the router takes round the SRAMs
at two to four times their length between pins, it inserted 2,743 buffers
on 1,577 nets, and legalizing them with the other repairs moved cells 59 um
on average and up to 864 um, for a setup slack of -27.3 ns after the tree
(fourth pass, first try). ``repair_timing`` then repairs setup and hold with the
slow and fast Liberty (cells and SRAMs) loaded as two corners, hold with a
margin of 0.05 ns. A chain's scan input shares its net with the logic that
the flop before it drives, and hold repair put its delay cells on that shared
net, on setup paths too (a 0.73 ns delay cell on the worst path of the second
full pass). Before hold repair, every scan input (``SCD``) that misses hold by
less than the margin, on a net that also feeds other pins, is moved to a
``buf_1`` beside its flop that drives it alone, so that hold repair delays
that branch only. The same repairs run again on global-route parasitics in
the routing stage.

In shift, one scan clock drives both clock ports, so that the paths from AHB
registers to core registers, asynchronous in the functional mode, are timed
for hold across the difference of the two trees, about 2.5 ns at the slow
corner; the kit's scan flops time ``D`` even while ``scan_en`` selects
``SCD``. The second full pass missed hold there by 2.53 ns on 64 endpoints
(``u_regs.access_data`` to ``u_init.pin_data``). Once the tree is built, the
flow's constraints therefore carry the scan clock as well
(``flow/incana_ec/scan_clock.sdc``): on both clock ports, physically exclusive
of the functional clocks, without the reset pins (which test mode bypasses),
so that one hold repair serves both modes.

Routing
~~~~~~~

Signals route on the layers and tracks of the setup, which match the cell
grid (0.48 um across and 0.42 um up). The layers reach the pin access step
and the detailed router through ``set_routing_layers``, since both refuse
layer options of their own (DRT-0511). Placement keeps the setup's capacity
reductions (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), so that the
placer spreads the cells; global routing takes its own from
``flow/incana_ec/route.tcl`` (Metal1 0.8, Metal2 0.4, Metal3 0.3, Metal4 and
Metal5 0.1), with which the placed design at the frozen outline used a fifth
of the capacity and overflowed nowhere. Global routing reroutes for up to 50
rounds. The stage stops with the congestion report written when more than 50
tracks of overflow remain; the overflow is summed from the report's congested
gcell edges, and no report means none. After the clock tree, one track on each
of five gcell edges at the mouth of an init-table channel remained, which is
left to the detailed router. The setup repair on global-route parasitics is
bounded at 300 iterations: it once held one path at -0.975 ns for 600
iterations without gain. After the repairs on global-route parasitics the netlist is routed globally a
second time, from scratch: the region fix-ups rename the repair's cells into
``u_sw``, and the incremental global router, which finds cells by name, stopped
on a renamed buffer (DRT-0297). The globally routed and repaired database is
``5_global_route.odb``.

Antennas are repaired on the global routes by ``repair_antennas``
(``sg13g2_antennanp``), three iterations a round: each checks the routes,
moves the wires of a violating net up a layer near its gates (jumpers, which
the guides carry to the detailed router) and puts a diode beside each gate
still over the ratio. The kit's metal layers carry a cumulative ratio only
(``ANTENNACUMAREARATIO 200``), and ``-ratio_margin`` lowers the partial
ratios alone, so the stage lowers the cumulative limits by its 20% margin in
the session's technology while the repair runs and restores them after; the
database keeps the kit's values. The region is taken from its group for the
repair (``detach_region``); the fix-ups then give each diode over the region
its prefix, group and supply, and the changed cells are legalized inside an
incremental global route (``-start_incremental`` / ``-end_incremental``, with
the same overflow stop), so that the repair's routes and jumpers are kept.
Rounds repeat, up to three, until one adds no diode; ``check_antennas`` then
reports the kit's rule on the routes that the detailed router gets
(``reports/5_global_route_antennas.rpt``).

The router's pin access keeps its own copy of the cells, found by the names
they had when it ran and sorted by place. A cell that the fix-ups rename and
the legalizer then moves is moved behind its back, and the next incremental
pin-access update, which incremental global routes and the antenna repair
call, stopped on it (DRT-9419 on the fifth pass, after the first round of
diodes). ``pin_access`` is therefore run again after every fix-up that
renames cells, before anything moves (about ten minutes on four threads).

On the fifth pass's clock-tree database the repair ran two rounds to the end:
527 jumpers and 298 diodes (183 in ``u_sw``), no net over the rule on the
global routes, and 40 nets (47 pins, one clock net) over it after detailed
routing, against 249. Before, the repair stopped after its first diodes and
the full route that followed dropped its jumpers: the routes that the
detailed router got broke the rule on 266 nets, and 354 of the 376 gate
ratios over the limit after detailed routing were over it there already. Of
the 47 pins left, 38 were tied to their driver's or a diode's diffusion on
the global routes at or below the violating layer, a tie that the detailed
router made on a higher layer; the post-route stage mends them.

The detailed router runs in a stage of its own, in a new session on that
database: the router's pin access, run before global routing, keeps the names
of cells added later, and in one session the router stopped on cells that the
fix-ups had renamed (DRT-1231). It runs on the stage's threads, and ends after its
iteration ``ROUTE_END_ITER`` (counted from 0) when that is set. Antenna violations on the
detailed routes are reported (``reports/5_route_antennas.rpt``) and left to
the post-route stage.

Extraction
~~~~~~~~~~

Every stage after detailed routing times the layout on its own extraction
(``extract_layout`` in ``flow/lib/extraction.tcl``). OpenRCX extracts with the
kit's rules, which are nominal, and the SPEF of each corner is the nominal one
with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
corner, the spread of the kit's other rule sets, as sign-off scales them. Via
resistances are the technology LEF's. A session that extracts writes its
database first or not at all, since extraction drops the detailed router's
patches from the database in memory.

SPEF files are written and read with the divider ``|``, as sign-off's are,
since the flat names hold slashes (``u_sw/...`` and the tree's nets below the
switched clock gates). Written with ``/`` and read through a copy with the
divider changed, the fourth pass's final stage had timed 1,590 drivers, most of
them clock buffers below the switched gates, with no parasitics, and its setup
slack read -1.133 ns where sign-off read -1.563 ns. Every session that reads an
extraction checks its annotation (``check_annotation``): a driver without
parasitics stops the session unless its net has no other pin (unused input
ports, open SRAM outputs, the tree builder's dummy loads).

Post-route stage
~~~~~~~~~~~~~~~~

The post-route stage repairs the routed database on its own extraction, in
rounds that any routed database of the block can go through unchanged. The
block's ECO file gives their number (``post_route_rounds`` in
``flow/incana_ec/eco.tcl``, a plain ``set`` line that the Makefile reads);
``make post-route`` builds them (``mk/post_route.mk``), round N reading
``5_route.odb`` or round N-1's database, and the closing stage (below)
reads the last round's ``5_post_route_N.odb``. A round is three sessions:

- ``flow/stages/extract.tcl`` writes the round input's SPEF files
  (``5_post_route_N_extracted``) and no database, since extraction drops the
  detailed router's patches from the database in memory.
- ``flow/stages/post_route.tcl`` with ``FLOW_STEP=repairs``
  (``5_post_route_N_repaired.odb``) estimates every net from placement and
  reads the extraction over the estimate, so that the nets which the repairs
  change fall back to the estimate. It holds the shift mode's ports at the
  scan clock's mean arrival, then repairs: a ``buf_4`` in front of each SRAM
  input over its slew limit and a ``buf_8`` after the driver of every other
  net that ``report_check_types`` shows over its slew or capacitance limit; a
  ``buf_8`` beside each driver on the worst 300 failing paths whose output
  slew is over 0.8 ns into more than 0.06 pF (``buffer_slow_drivers``), since
  the resizer's own rebuffering gives up on such nets (RSZ-0075); chains of
  three or more rebuffers removed; setup repair of 200 iterations without
  ``buf_1`` and without pin swaps, one of which crashed the tool; hold repair
  with the 0.05 ns margin. There is no ``repair_design``: its fanout repair counted
  antenna diodes as loads, and its ``buf_1`` fanout buffers, legalized away
  from their loads, took recovery to -0.92 ns on the extraction. Every new,
  resized or moved cell then goes into the nearest free gap of the rows on
  its own side of the switched region's edge before the legalizer sees it,
  since with its neighbours locked the legalizer sent cells up to 205 um away
  where the rows were full. The changed nets lose their wires, and
  ``global_route``, which routes only the nets that have none, guides them;
  the detailed router then routes them and keeps every other wire
  (``reroute_nets``). The incremental global router was tried instead and
  dropped: started before the repairs it gave a rebuffered net no segment at
  its new pins (GRT-0703), and started after them its guides left 205 shorts
  to the Metal4 straps.
- the same script with ``FLOW_STEP=antennas`` (``5_post_route_N.odb``) checks
  the antenna rule on the new routes. A gate that breaks it with a diode
  within 10 um gets a ``buf_8`` in front of it; every gate of any other
  failing net gets an ``sg13g2_antennanp`` in the nearest gap on the gate's
  side. The nets are routed again. The diodes are the stage's own because
  ``repair_antennas`` crashed on detailed routes (signal 11 in
  ``setDiodeLoc``). This is a session of its own because the detailed router
  keeps its first pin access in a session, and stopped on a diode added after
  it (DRT-1231).

The block's named edits are in ``flow/incana_ec/eco.tcl``, each next to the
report line that calls for it; both hooks get the round's number, so that an
edit is made in one round only. ``block_post_route_repairs`` runs on the
extraction before the stage's own repairs and may call the resizer.
``block_post_route_edits`` moves cells, swaps masters or reconnects pins, and
runs after the session's last resizer call: such edits made before the
resizer's in a session made the parasitic estimator refuse the resizer's
edits (EST-0104). Its effect is therefore timed by the next round's
extraction; the last round's is timed only by the final stage. The library
has two tools for such edits: ``delay_load_pins``, a delay cell in front of
named pins of one net (a resizer edit), and ``clock_pin_to_ancestor``, a
register's clock pin taken from a clock net higher up the tree (a database
edit). New cells are named after their round (``pr1_elec_*``,
``pr1_drive_*``, ``pr1_antenna_*``, ``pr1_diode_*``). At release 1.1 both
hooks of the block are empty.

Each session reports the worst setup and hold slack of each corner
(``reports/STAGE_corners.rpt``). The repair session's ``_before`` report is on
the extraction. Its closing report estimates the changed nets from global
routes, and on them it has shown hold misses that the extraction does not
have, so the next round's extraction, or the final stage's, gives the figures
to go by. Register clock pins over the flow's sink slew limit are counted but
not repaired, since a buffer at a clock pin moves that register's clock.

On the fifth pass's routed database (``runs/16_sixth_pass.rst``, scratch
build, four threads), round 1 took setup on the extraction from -1.124 to
-0.491 ns, hold from -0.442 to +0.053 ns and antenna nets from 260 to 24.
Round 2 reached -0.270 ns and 11 antenna nets. A third round made setup worse
(-0.382 ns) and left 9 antenna nets, and on the sixth pass's fourth build its
setup repair crashed, so the block runs two rounds. A round took 55 to 60
minutes on four threads of a loaded machine.

The post-route and closing stages replace four ECO rounds that earlier passes
ran on the routed database, each a stage script of its own stacked on the one
before (``runs/11_fifth_pass.rst``, ``runs/12_second_eco.rst``,
``runs/14_third_eco.rst``, ``runs/15_fourth_eco.rst``). The rounds were
removed from the flow once the closing stage's build beat the fourth round in
every class (review finding DR-25). Their records, and the release notes'
history, describe them as they ran.

Closing stage
~~~~~~~~~~~~~

The closing stage (``make close``, ``mk/close.mk``, ``flow/stages/close.tcl``
with the tools of ``flow/lib/close.tcl``) takes the last post-route round's
database to the final stage, for the misses that the rounds leave. It has no
round count and one stamp for its whole chain. Its sessions:

- ``FLOW_STEP=edits`` (``5_close_edits.odb``) removes chains of three or more
  rebuffers, then makes the block's named edits (``block_close_edits`` in
  ``flow/incana_ec/close.tcl``), each beside the report line that calls for
  it, puts every new or resized cell into the nearest gap and routes the
  changed nets. The edits are resizer edits: a buffer after a named driver,
  beside it (``buffer_after_driver``); a buffer in front of named register
  clock pins of one leaf net, at their centre, with delay stages in front
  of it where named (``buffer_clock_pins``); a buffer or delay cell in front
  of named load pins, such as a scan input or a reset pin
  (``buffer_load_pins``, which stops on an empty pin list); a resize
  (``replace_cell``). The edits name cells and pins of one chain: since the
  stages before them are repeatable they hold for every build of the same
  commit, and any change before the closing stage needs them read again
  off its own reports, as the repeatable chain's did
  (``runs/18_repeatable_chain.rst``).
- ``flow/stages/extract.tcl`` extracts that database.
- ``FLOW_STEP=repairs`` (``5_close_repaired.odb``) repairs slew and
  capacitance as a post-route round does, and hold where the extraction
  misses it. It has no setup repair: on two trials of the stage on the
  fourth build's routes, the resizer's setup repair crashed in this session
  (signal 11 in ``GlobalRouter::getPinGridPositions`` from
  ``Rebuffer::rebufferPin``, and with rebuffering left out, in
  ``GlobalRouter::addDirtyNet`` from a resize), as a third post-route round's
  had (``runs/16_sixth_pass.rst``). Setup misses are therefore the named edits' work, read
  off the report paths.
- ``FLOW_STEP=antennas`` (``5_close_antennas_N.odb``, ``CLOSE_ANTENNA_SESSIONS``
  of them, 3) is a post-route round's antenna session whose diodes go into
  the nearest gap on either side of the switched region's edge
  (``insert_close_antenna_diodes``): a diode is a physical-only cell and
  takes the supply of the place it sits in. The three gates that the fourth
  build left over the ratio sit in the region's bottom row, with free sites
  in the always-on row under them and none on their own side within 40 um.

``CLOSE_STAGE = 0`` leaves the stage out, and the final stage then reads the
last post-route round's database.

Layout rules stage
~~~~~~~~~~~~~~~~~~

The layout rules stage (``make rules``, ``mk/rules.mk``,
``flow/stages/rules.tcl`` with the tools of ``flow/lib/rules.tcl``) reads
the closing stage's last database and runs in sessions under one stamp of
its own. It mends two of the kit's rules that the routed database can
break where the flow's own checks do not look.

- NW.b1 wants 1.8 um of p-well between n-wells on different nets. The
  floorplan cuts every row that crosses the switched region's west edge and
  leaves four sites (1.92 um) free on the always-on side. The kit's cells
  draw their n-well 0.24 um past each side (``sg13g2_stdcell.gds``), so the
  last always-on cell's n-well (``VDD``) and the first switched cell's
  (``VDD_EN``) stand 1.44 um apart. ``widen_region_edge_gap`` shortens each
  always-on row that ends at the edge until the gap less two overhangs is
  1.8 um or more: five sites, 2.40 um, for n-wells 1.92 um apart. Cells on
  the dropped sites move to the nearest gap on the always-on side, and fill
  goes only into rows, so none is put there later. The floorplan still cuts
  four sites; the stage makes the fifth, since a floorplan change would
  rebuild both releases from placement on. ``make nwell-space`` judges the
  result on the GDS (`N-well spacing check`_).
- Antennas at the SRAM inputs. The technology LEF gives a macro's input
  pins no gate area, and the macro's own wire behind each pin is not in the
  database, so ``check_antennas``, the router's repair and signoff's
  ``antenna`` check pass nets that the GDS can fail. ``diode_macro_inputs``
  puts an ``sg13g2_antennanp`` in the nearest gap to each SRAM input that
  logic or a port drives, on the SRAM's side of the region's edge. Tie
  cells protect their own nets with their diffusion, and clock pins get no
  diode, since it would move the SRAM's clock arrival, on which hold into
  the SRAMs depends. ``make antenna-strict`` judges the result on the GDS
  (`Strict antenna check`_).

These edits (``FLOW_STEP=edits``, ``5_rules.odb``) end with the changed nets
routed as the closing stage routes its edits. ``flow/stages/extract.tcl``
then extracts that database, and a timing session (``FLOW_STEP=timing``,
``5_rules_timing.odb``) reads the extraction. Rerouting the edits' nets also
reroutes neighbours, and in lane 2's crowded channel that moved setup by
about 0.1 ns. Each register that misses setup at the slow corner takes a
later clock (``delay_missing_captures``): its clock pin goes behind a
``buf_8``, with up to two ``buf_2`` stages in front of it, grouped by leaf
net, where its own hold slack and the setup slack of the paths that it
launches both stay 0.03 ns above the lateness. A miss that no later clock
mends, such as an SRAM input, gets the hold repair's delay cells on its
worst path made faster, one step of the ``dlygate4sd3_1``, ``sd2_1``,
``sd1_1`` family at a time, the cell with the most hold slack through it
first, each step kept only while that slack stays above 0.03 ns
(``speed_up_delay_cells``). Slew and capacitance are then repaired as in
the closing stage's repairs session, and hold where the extraction misses
it. The resizer's setup repair is not used: in a scratch session on that
extraction it crashed as in the closing stage. Three antenna sessions of
the closing stage (``flow/stages/close.tcl``, ``FLOW_STEP=antennas``,
``5_rules_antennas_N.odb``) follow, each a session of its own, since the
detailed router keeps the names of the cells it has seen and the region
fix-ups rename diodes that go on the switched side (DRT-0297).

Each session's reroutes move neighbouring nets as well, so slew and
capacitance are repaired once more on the routes that the antenna sessions
leave. A mend session (``flow/stages/rules_mend.tcl``, ``5_rules_mend.odb``,
under a stamp of its own) reads the extraction of the last antenna
session's database and buffers every slew or capacitance violator there, as
the closing stage's repairs session does. It then puts a diode beside each
pin that the block names in ``flow/incana_ec/rules_mend.tcl`` (release 1.2's
variant names none). A named pin takes the nearest gap within 60 um. Where
the rows are full, up to six neighbours in one row shift along it so that
the gaps between them join, and the diode goes where they meet
(``diode_with_room``). Cells on clock tree outputs or non-default rule nets
never shift. The changed nets are rerouted, and one more antenna session
(``5_rules_mend_antennas.odb``) follows. ``RULES_STAGE = 0`` leaves the
whole stage out, and the final stage then reads the closing stage's
database.

Final stage
~~~~~~~~~~~

The final stage reads the layout rules stage's last database
(``5_rules_mend_antennas.odb``;
the closing stage's last antenna session's, ``5_close_antennas_3.odb``,
with ``RULES_STAGE = 0``, or the last post-route round's with
``CLOSE_STAGE = 0`` as well) and fills the rows with ``sg13g2_fill_1`` to ``fill_8``
only, since the kit's decap cells break Metal1 spacing (M1.b) next to routed
wires. Supplies are connected again by script, and the database, the DEF and
the netlist are written before the extraction (see `Extraction`_). The final
reports (stage, clock slack and clock tree) read the slow and fast SPEF.

The GDS is streamed by ``scripts/stream_gds.py`` in KLayout from the DEF,
with the kit's technology file and layer map, the LEFs named by full path and
the cells' and SRAMs' GDS merged in. The layer map puts pins on the drawing
datatype and the pin datatype together, with their labels, so the decks need
no copy of them.

.. list-table::
   :header-rows: 1

   * - File in ``build/incana_ec/``
     - Content
   * - ``6_final.odb``, ``6_final.def``
     - the routed and filled layout
   * - ``6_final.v``
     - the netlist without fill cells
   * - ``6_final.slow.spef``, ``6_final.typical.spef``, ``6_final.fast.spef``
     - extracted parasitics of each corner
   * - ``final.gds``
     - the layout stream

Release 1.2
~~~~~~~~~~~

Release 1.2 is a run of the patched RTL through the whole flow, the variant
``eco`` (``make eco``, build folder ``build/incana_ec_eco``). Release 1.1's
stages read the same files as before, so ``make`` still rebuilds release 1.1:
the placement and closing stage scripts now look for a variant's own files
and find none, and release 1.1's placement and closing edits session, run
again with them, gave byte-identical databases. In a build folder made
before that change, ``make`` runs those two stages of release 1.1 once more,
since their stamps hash the stage scripts; in this checkout release 1.1's
closing and final stages, run again so, gave its final DEF and netlist byte
for byte (commit 9a4acf1). ``make eco-src`` copies the RTL, testbench, model, cases
and constraints, applies ``eco/rtl.patch`` and ``eco/bench.patch``, and writes
the copy's cases again with its patched generator; ``eco/design.json`` names
the patched files, and the variant's synthesis reads them. Every stage from
synthesis to the final one is release 1.1's, with four files of the variant's
own in ``flow/incana_ec/variants/eco``:

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - What it holds
   * - ``scan_rules.tcl``
     - placement, before the chains are stitched
     - the test of whether a flop may end a chain: its reset must assert
       with ``rst_n`` or ``hresetn`` alone, so no chain ends on a flop reset
       through ``u_init.core_run``, which clears the table engine's control
       flops only at a ``clk`` edge
   * - ``floorplan.tcl``
     - the floorplan stage, in place of release 1.1's, which it sources
     - a soft blockage of 60% maximum density over the west 240 um of lane
       1's channel between its context and neighbour SRAMs, which the
       global placer charges to the region and the detailed placer ignores
   * - ``clock.tcl``
     - the clock tree stage, in place of release 1.1's, which it sources
     - rebuffer chains of three or more removed before the tree is built and
       after the stage's setup repair
   * - ``close.tcl``
     - the closing stage's edits session
     - the named edits of this chain, each beside the report line of this
       chain that calls for it: later clocks for registers whose launch has
       time to spare (delay stages in front of a leaf group's buffer, or at
       the root of a queue entry's gated tree), clock buffers for slow clock
       pins, drivers relieved of their far loads, two carry chains moved
       onto the line between their neighbours, and one hold cell made
       smaller

The Makefile hands each file only to the stages that read it: a change to
``close.tcl`` redoes the closing stage on, one to ``clock.tcl`` the clock
tree stage on, and one to the other two every stage from the floorplan. ``make
eco-check-targets`` runs the target check on the variant's final database
against its own floorplan, and ``make eco-gate`` the gate-level checks on its
netlist. ``signoff/incana_ec_eco.toml`` signs it off; its ``[frozen]`` table
holds the ports, pin shapes, pin order and outline to release 1.1's.

A later clock in the closing edits has two bounds besides the time that the
register's launch has to spare. Hold at the register's scan input falls by
the same delay, and the repairs session mends it where it misses, if its
buffers find room. In the shift mode every scan flop is a port register,
so no register's clock may arrive more than 1.2 ns after the mean at the
slow corner; on this tree that allows about ten ``buf_2`` stages behind a
leaf. The edits name cells and nets of this chain, so any change before the
closing stage needs them read again off that chain's own reports.

Release 1.2 was first attempted as an ECO on release 1.1's final database
(rows 34 to 36 of the runs table): the patched synthesis's changed cones
copied into that database, then scan, routing, repairs and antennas. Its
rules are ``eco/layout.mk``, which no target includes, with
``scripts/eco_cones.py``, ``flow/stages/eco.tcl``, ``flow/eco/eco.tcl``,
``flow/stages/eco_timing.tcl`` and ``scripts/eco_report.py``. They run at
commit 43528c0.

Hand-off views
~~~~~~~~~~~~~~

``make views`` (``make release-views``) writes the views for chip
integration into ``VIEWS`` (``build/incana_ec/views/``). It never runs a flow
stage. It reads the final stage's database, netlist, SPEF files and GDS as
they are, and fails when one is missing. A stamp of its own hashes them with
the scripts and constraint files, so that a change to any of them makes every
view again. ``flow/stages/views.tcl`` makes one kind of view a session:

* a timing model for each power state and corner, six sessions. With
  several corners loaded, every timing view would get the slow corner's
  clock-to-output and hide hold misses at the top. The ports' stand-in
  driving cells are left out, because ``write_timing_model`` would count
  the clock port's driver into every arc and the top drives the ports with
  its own cells;
* the constraints of each mode of the sign-off configuration (``func``,
  ``iso``, ``shift``), read from the same files as sign-off reads them,
  drivers included and clocks propagated, with every corner loaded;
* the abstract.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``incana_ec.v``
     - the final netlist, without fill cells
   * - ``incana_ec.lef``
     - abstract with the pins and the occupied layers
   * - ``incana_ec.gds``
     - the layout stream of the final stage
   * - ``incana_ec_CORNER.spef``
     - the final stage's parasitics of each corner
   * - ``incana_ec_func_CORNER.lib``, ``incana_ec_iso_CORNER.lib``
     - timing views with all three lanes running and with the switched
       region isolated, for ``slow``, ``typical`` and ``fast``
   * - ``incana_ec_func.sdc``, ``incana_ec_iso.sdc``,
       ``incana_ec_shift.sdc``
     - the constraints of each mode
   * - ``incana_ec.upf``
     - a copy of the power intent, ``constraints/incana_ec.upf``
   * - ``manifest.json``
     - each file with its generator, size and SHA-256; the commit and the
       files modified in the tree; the database's checksum; and the
       sign-off verdict, with the checks that did not pass

The manifest is written only when every view is there, the copies equal
their sources, and every file that the sign-off report (``SIGNOFF_REPORT``)
names, including the database, the GDS and the constraint files of each
mode, is the one sign-off read. ``make release-check`` checks a release
folder's files against its manifest. ``make -j4 release-views`` takes
about 3 minutes.
