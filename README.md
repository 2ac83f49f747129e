# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC: three CABAC
coding lanes (H.264 clause 9.3, with the enhancement-layer flags of Annex G),
one per layer of a scalable stream, each coding one bin per cycle. It is one
flat block, `incana_ec`, in IHP SG13G2 at 137 MHz, with 13 SRAM macros, a
switched power domain for the two enhancement lanes, full scan and an L-shaped
outline around the motion estimator's reference cache.

![Routed layout of release 1.1: Metal2 to TopMetal2](runs/18_routed_layout.png)

**Status: SIGNOFF PASS.** The last whole `signoff run` is release 1.1's
build, the closing stage's third build on the repeatable chain (flow commit
99a56f5, RTL e474ab2; `runs/18_repeatable_chain.rst`, excerpt
`runs/18_signoff.txt`, row 33 of `runs/runs.rst`). It ended `SIGNOFF PASS
incana_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`:
setup +0.040 ns and hold +0.010 ns in every mode and corner, no clock pin
over 150 ps, no antenna net, DRC and LVS clean, and `signoff/pending` empty.
The project's gate-level checks and `make check-targets` pass on its final
database (see Release for which of them have run and where).

Release 1.0 (flow 8dc6fc5, row 30, `runs/17_closing_stage.rst`) was signed
off too, but a clean checkout did not rebuild it: OpenROAD's
`optimize_mirroring` orders its work by the nets' memory addresses, so one
clean build mirrored one cell differently in placement, and every later stage
and the closing stage's named edits no longer matched. The flow now mirrors
in a fixed order (`mirror_for_wirelength`, commit 0d244ba); two builds from
empty folders gave the same databases stage by stage, and the closing
stage's edits were read again off the new chain's own reports (commits
0252ecf to 99a56f5, rows 31 to 33).

Before the closing stage, the sixth pass's fourth build (376b678, row 27,
`runs/16_sixth_pass.rst`), ended `SIGNOFF OPEN` with setup -0.362 ns, 9 clock
pins over 150 ps, 3 antenna nets and one SRAM output over its capacitance
limit. The closing stage (`make close`, commits 15e37ca to 8dc6fc5) takes the
last post-route round's database through named edits read off the sign-off
report (clock buffers for far register groups, later capture clocks for
lane 1's `bin_ctx` bits, buffers after slow drivers, resized fanout buffers,
a buffer at the SRAM output), then electrical and hold repair where needed and
antenna sessions whose diodes may stand on either side of the switched
region's edge. It has no setup repair: OpenROAD's crashed in it on every
trial (signal 11). Four builds of the stage took the design from the
fourth build's figures to release 1.0's pass (rows 28 to 30), and three
more on the repeatable chain to release 1.1's (rows 31 to 33).

The sixth pass carries the fixes of review findings DR-21 to DR-26: the clock
tree built again as a structure (`clk` on the south edge; clk_core's mean
register clock 2.20 ns and clk_ahb's 1.35 ns at the slow corner at release
1.1's sign-off, against 4.01 and 1.65 ns in `runs/15`), the isolation synchroniser's first
stage beside the `pwr_iso_en` pin, the power run over the coding window, one
post-route stage and a closing stage in place of the four ECO rounds, and
antenna repair on the global routes. The fourth ECO round's chain (the
variant `eco4`) was removed once the closing stage's build beat it in every
class; git keeps it. The switched region's extension (DR-23)
missed at placement in three attempts and is open with its best figure
(region rows 49% at a setup of -2.40 ns after placement); the signed-off
build keeps the region's rows at 63% after placement. The RTL of commit
e474ab2 is frozen (see RTL freeze).

## Targets and results

Figures name the commit and the run that made them. Runs of the flow are
described in `runs/`; sign-off runs are `signoff run signoff/incana_ec.toml`,
whole or with the `--only` groups given. The table gives the last whole run:
release 1.1's build, the closing stage's third build on the repeatable chain
(flow commit 99a56f5, on the RTL of e474ab2, built by `make` in a build
folder of its own with eight threads from the clock tree on;
`runs/18_repeatable_chain.rst`, excerpt `runs/18_signoff.txt`, row 33 of
`runs/runs.rst`) unless it names another. Before it came the new chain's
builds of rows 31 and 32, release 1.0's build (8dc6fc5, row 30), the sixth
pass's fourth build (376b678, row 27) and the fourth ECO round (e6deec5,
`runs/15`).

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | at least 98% | 99.76% | whole run, row 33 |
| Bench runs on the RTL | all pass | 10 of 10 | whole run, row 33 |
| Bench runs on the routed netlist | all pass | pass (gatesim, 20 of 20) | whole run, row 33 |
| Line and branch coverage | 90% each | 98.9% and 98.5% | `--only coverage`, commit 2b4246e; passes in the whole run |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | `--only mutants`, commit 2b4246e; passes in the whole run |
| Cells (instances) | about 32,000 planned, 64,000 ceiling | 51,380 synthesized (sign-off's count; `make synth`'s report counts 51,393: 41,357 logic cells, 3,676 buffers and 6,347 ties); 59,538 placed cells in the final layout, fill not counted (sign-off's figure) | whole run, row 33 |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed on the routed netlist (2,016 shift cycles) | `make place`, commit e474ab2; `make scan-flush` on row 33's final netlist |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, placed 52.2%, final 55.3% with the tree and repairs (outline 2,413.44 x 2,010.96 um) | `make check-targets`, commit e742a1b (CI); `runs/18_final_reports.txt` |
| Floorplan and scan targets | all | 15 of 15 pass | `make check-targets` on row 33's final database |
| Setup, func, slow corner | met | +0.040 ns (16,224 endpoints; see Known weaknesses); -0.617 ns on row 31 | whole run, row 33 |
| Setup, iso, slow corner | met | +0.047 ns | whole run, row 33 |
| Hold, func / iso, every corner | met | met at every corner (+0.010 ns in each mode at the fast corner) | whole run, row 33 |
| Shift mode | met | met: hold and removal +0.010 ns or more (fast), setup, and port skew (0.926 ns against 1.2 ns) | whole run, row 33 |
| Clock slew and port-register skew | 150 ps at typical; 0.5 ns of the mean (1.2 ns in shift) | 0 of 7,617 clock pins over 150 ps (worst 144.8 ps); clk_core port registers within 0.491 ns of their mean in func at the slow corner; 9 pins over on row 31 | whole run, row 33 |
| Electrical (slew, capacitance, fanout) | Liberty's and the SDC's limits | pass in every mode and corner (worst slew 0.5943 ns against 0.5952 ns at `u_init.u_tab0.u_macro/A_DIN[44]`, worst capacitance 296.9 fF against 300 fF at `u_init.g40/Y`; one SRAM output over on row 32) | whole run, row 33 |
| Power, peak workload | no limit; feeds the IR check | 66.64 mW over the coding window, 115.6 to 403.0 us (internal 50.8, switching 15.8, leakage 0.016; clock 23.0, sequential 24.3, macros 12.7) | whole run, row 33 |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each (the requirements' 2% at 1.25 times the run's power) | 0.289% / 0.176% / 0.339% (3.47, 2.11 and 4.07 mV); maps `runs/18_ir_VDD.png`, `runs/18_ir_VDD_EN.png`, `runs/18_ir_VSS.png` | whole run, row 33 |
| Routing (router's checker) | no marker | pass: 0 router violations after every route; sign-off's checker finds no marker | whole run, row 33 |
| Antenna | no violation | 0 nets | whole run, row 33 |
| DRC | clean | clean (3 of 3 items); density not checked | whole run, row 33 |
| LVS | clean | clean (11 of 11 items) | whole run, row 33 |
| Scan flush, isolation run, four-state reset runs, power cycle on the routed netlist | pass | pass (8 chains, 2,016 shift cycles; 315 nets leave `u_sw`, lane 0 bit-exact, 3,096 always-on sequential cells and every output known; power cycle with all three streams bit-exact; every control output known from reset) | `make scan-flush iso-sim four-state power-cycle` and `make four-state GATE_LEVEL=1` on row 33's final netlist |

## Closed and open

Closed:

- The specification (`doc/`), the review table with DR-01 to DR-20, the
  Python model with its independent decoder, and the bench vectors. Every case
  round-trips through the decoder (`python3 -m model.check`: 8 passed). The
  enhancement-layer flags use the contexts and (m, n) values of H.264 Annex G
  (Tables G-12 and G-13, clause G.9.3.3.2), checked by `tests/unit/annex_g`.
- The whole RTL at full size: three lanes, the shared initialization engine,
  the AHB-Lite register file with four-phase crossings, power control, the
  clamps and all 13 SRAMs. The init tables' pins come from flops without reset,
  so that they change only at clock edges when a core reset arrives in
  mid-cycle (DR-19; checked in RTL simulation, where the macro's response to a
  disturbed cycle is not modelled).
- The top-level testbench (ten runs) and the unit benches; coverage and
  mutants meet their bars and run in CI.
- Constraints for `func`, `iso` and `shift`; `sdc`, `constrained` and
  `exceptions` pass on the routed block.
- The flow from RTL to GDS: synthesis, the L-shaped floorplan, the grid with
  the 6 + 6 + 4 taps, scan stitching in a 3 + 5 split, timing-driven
  placement, the clock tree with port and gate buffers and the balance of the
  gated branches, parasitic estimates calibrated to the extraction, hold
  repair in the functional and shift modes at once, global routing without
  overflow, antenna jumpers and diodes on the global routes, detailed routing
  to zero violations, extraction, the post-route stage's rounds (repairs on
  the extraction with every new cell in its nearest gap, the changed nets
  routed again, antenna sessions), the closing stage, fill, the GDS and the
  hand-off views (`make views`: a Liberty model for each mode and corner,
  the SDC of each mode, the abstract, netlist, SPEF, GDS and UPF copies and
  a manifest; run on the signed-off build: 16 files, `manifest.py check`
  PASS, the manifest giving the sign-off verdict PASS; the views are build
  output and are not committed). The four ECO rounds that came before the
  post-route stage (runs/11 to runs/15) are removed from the flow, and git
  keeps them.
- Legalization after the repairs: each side of the switched region is
  legalized in a pass of its own behind placement blockages; the balanced
  tree's global routing stage moved cells 0.4 um on average (it had moved
  8,427 unchanged cells over 50 um, up to 806 um, before).
- Extracted parasitics in the flow: written and read with the divider that
  sign-off uses, and checked for annotation; the flow's extracted setup slack
  equals sign-off's (-0.489 ns on the fifth pass; the fourth pass's final
  stage had timed 1,590 drivers without parasitics).
- Antenna diodes after detailed routing, placed by the flow itself: a diode
  beside every gate of each violating net (second round and diode stage),
  and from the third round a `buf_8` before a gate that still breaks the
  rule with a diode beside it (260 nets over the ratio on the fifth pass, 17
  in the build of 37b16b6, 5 after the third round, 3 after the fourth).
- Placement of every cell that the third and fourth rounds add, move or
  resize in the nearest free gap on its side of the region edge, before the
  legalizer: lane 1's output FIFO gate, which drove 180 fF over 200 um,
  stands beside its buffer, and its 38 port registers, up to 1.06 ns after
  the core clock's mean in the build of 37b16b6, now have their mean within
  0.15 ns of it in the flow's measure (clk_core port skew passes since
  `runs/14`); electrical buffers stand at their SRAM pins and
  drivers, and the electrical check passes in every mode and corner
  (`runs/15`).
- Setup: the crossing into `u_regs.u_core.access_read_data[5]` (-0.535 ns in
  the build of 37b16b6) and iso setup met since the third round; functional
  and iso hold met at every corner since the third round.
- The shift mode's port timing in the flow's hold repair: the `hrdata`
  outputs' hold and the `rst_n` removal pass.
- Output setup in every mode.
- In the whole run of the fourth round's build: routing, DRC, LVS, design,
  size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
  placement, macros, grid, power, ir, corners, parasitics, sdc, constrained,
  exceptions, lock and goals pass, and electrical passes (see Status). The
  run's figures are in `runs/signoff.csv` and its excerpt in
  `runs/15_signoff.txt` (the third round's in `runs/14_signoff.txt`). Scan
  flush, the isolation run and both four-state runs pass on its netlist and
  on the third round's.

- The closing stage (`make close`, `runs/17`, `runs/18`): named edits read
  off the sign-off report and the flow's extraction, electrical and hold
  repair where the extraction shows a miss, and antenna sessions with diodes
  on either side of the region edge. Release 1.0's build (row 30) and release
  1.1's (row 33) are signed off whole (`SIGNOFF PASS`), with the gate-level
  checks and `make check-targets` passing on their final databases.
- A repeatable chain (`runs/18`): placement and the clock tree mirror cells
  in a fixed order (`mirror_for_wirelength`) in place of OpenROAD's
  `optimize_mirroring`, whose order follows memory addresses. Two builds from
  empty folders at commit 0d244ba, one in a clean clone, gave byte-identical
  placement and clock tree databases, identical global routes (cells, pins,
  guides, access points) and identical DEF after detailed routing and after
  both post-route rounds; `make signoff` from a clean checkout rebuilt
  release 1.1 with the same final DEF, netlist and sign-off figures (see
  Release).
- The static IR drop maps of VDD, VDD_EN and VSS (`scripts/ir_map.py`;
  `runs/18_ir_*.png` from row 33's run, `runs/17_ir_*.png` from row 30's).
- CI (`bash .ci/run` = `make ci`): passed on clean clones of e6deec5,
  72f2e6c, 3dd139c, a69a143, 6c0f046 and 4cd95dc (5 passed, 0 failed each);
  for the commits after 4cd95dc see Release.

Open (`signoff/pending` is empty: nothing is open at sign-off):

- DR-23: the switched region's rows hold 63% of their area after placement;
  three attempts at an upper box missed at placement (best 49% at -2.40 ns),
  so the region keeps the fourth pass's shape.
- The closing stage has no setup repair: OpenROAD's setup repair crashed
  (signal 11, in `GlobalRouter::getPinGridPositions` from
  `Rebuffer::rebufferPin`, and with rebuffering left out in
  `GlobalRouter::addDirtyNet` from a resize) on every trial of the stage, as
  a third post-route round's had in a pin swap and a buffer removal. Its
  setup edits are named in `flow/incana_ec/close.tcl`, each beside the
  report line that calls for it, so a new RTL, floorplan or flow change
  before the closing stage needs them read again off its own report (as the
  repeatable chain did, rows 31 to 33).
- The hand-off views are build output and are not committed; `make views`
  writes them with their manifest.

## Release

**Release 1.1** is the closing stage's third build on the repeatable chain:
RTL e474ab2, flow commit 99a56f5 (row 33 of `runs/runs.rst`); release notes
in `doc/release_notes.rst`. It replaces release 1.0, which no clean checkout
rebuilt.

- `signoff run signoff/incana_ec.toml --release` on it: `SIGNOFF PASS
  incana_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
  with the report's release flag set (excerpt `runs/18_signoff_release.txt`).
  Its DRC notes say what it did not run: the kit's extra rules ("this is a
  release of over 10,000 cells"), density, and the insides of the SRAM
  macros, which are the kit's black boxes; LVS also treats the SRAMs as
  black boxes.
- `make views` on it: 16 files, `scripts/manifest.py check` PASS, the
  manifest recording the sign-off verdict PASS; the views are build output
  and are not committed.
- Its figures are recorded in `runs/signoff.csv` (`signoff run --record`
  with `--only size,routing,power,slack`, then `--only placement`, on the
  same build: setup, hold, power, wire length and cell area changed).
- **Rebuilt from a clean checkout.** `make signoff` in a clean clone,
  with `build/` an empty folder, ran 9,201 s (2 h 33 min) and ended with
  every step passing: the closing stage's build, `make check-targets` (15
  of 15), `signoff run` (`SIGNOFF PASS`, 30 passed) and the gate-level
  checks. Its final DEF and netlist have the signed-off build's MD5 sums,
  its GDS equals it apart from the date fields, its SPEF apart from the
  header's date and version lines, and its sign-off run gave the same
  verdict, the same status for each check and the same 102 figures, all but
  the RTL simulation's wall time (5.9 s against 5.1 s). The clone was made
  at 0252ecf and fast-forwarded to faa0c0d and then 99a56f5 while its
  global routing stage ran, before the closing stage began; those commits
  change only the closing stage's edits file, so no earlier stage's input
  differs from a clone of 99a56f5. It shared the machine with the working
  build's runs; `doc/release_notes.rst` gives the wall time of each stage.
- CI (`bash .ci/run`, CI=true, empty HOME): passed on clean clones of
  99a56f5 (810 s) and c1c8c7d (732 s), 5 passed and 0 failed each; the
  later commits change only documents.

**Release 1.0** (flow 8dc6fc5, row 30) passed `signoff run` whole and with
`--release` (`runs/17_signoff.txt`, `runs/17_signoff_release.txt`), but a
clean clone of its records (commit 77d5c72) stopped in the closing stage
after 4,935 s: its placement had mirrored
`u_sw/u_lane2.u_pack.sq_queue[46]` as MX where the signed-off chain has R180,
every later stage differed (global routing -1.382 against -1.166 ns), and a
named edit found no such cell. The cause is OpenROAD's `optimize_mirroring`
(`runs/18_repeatable_chain.rst`); the flow no longer calls it, so release
1.0's layout cannot be rebuilt by this flow, and its records stay in
`runs/17`.

## RTL freeze

The RTL of commit e474ab2 is frozen. The whole sign-off run of the second full
pass gave no reason for an RTL change: its failures lie in the layout's
timing, clocks and routing, where the flow has steps left to take (repairs on
extracted parasitics, hold repair in shift mode, a detailed route to its end),
and none was traced to the RTL. On the fourth pass the worst setup path ran
from lane 2's output FIFO pointers through the idle detection and its clamp to
`u_regs.u_core.lane_idle_q[2]` (-1.56 ns at sign-off), and registering the idle
flag inside the lane was the RTL change that report would have justified. It
was not made: on the fifth pass a buffer after each of the two weak gates on
long wires (the ECO's slow-driver buffers) and the balanced tree took that
path out of the failing set, and the worst setup path is now inside lane 1
(-0.49 ns; -0.29 ns after the second ECO round). Every path met timing after placement, with
ideal clocks (WNS +0.005 ns). The measured areas at freeze (floorplan database of
e474ab2, scan flops included): standard cells 865,369 um2, SRAM macros
1,229,863 um2, 2,095,232 um2 in all. At 52% over the L's area (W = 1.2 H,
notch W/3 x H/2, area H squared) that gives H = 2,007.3 um, W = 2,408.8 um, a
bounding box of 4,835,147 um2. The outline in use was frozen from the netlist
of c5ec42a (865,863 um2 of cells): H = 2,010.96 um, W = 2,413.44 um (rows and
sites of the kit), a bounding box of 4,853,331 um2, core margins of 15.36 um
east and west and 15.12 um north and south; at freeze the netlist fills 51.8%
of it, which `make check-targets` accepts, so the outline stays. Later RTL
changes need a reason from a report, a review or a failing test.

Known weaknesses: 6,347 of the synthesized instances are tie cells, one for
each constant SRAM pin or reset pin of a scan flop standing for a flop
without reset. Release 1.1's build passes with thin margins (row 33): setup
+0.040 ns (func) and +0.047 ns (iso); hold +0.010 ns in every mode at the
fast corner, into SRAM `u_lane0.u_nbr.u_ram.u_macro` from
`u_lane0.u_ctxsel.mb_class[1]`; clk_core's port registers within 0.491 ns
of their mean against 0.5 ns in func at the slow corner; the slew at
`u_init.u_tab0.u_macro/A_DIN[44]` at 0.5943 ns against 0.5952 ns; the load
of `u_init.g40/Y` at 296.9 fF against 300 fF; the worst clock pin at
144.8 ps against 150 ps. Lane 1's binarizer into its context selector runs
about 6.3 ns of logic and is met through later capture clocks on `bin_ctx`
bits (three `buf_2` stages on bits 4 to 9), and a register stage between the
two units is the RTL change that the reports would justify (not made).
Each edit of the closing stage reroutes some neighbouring nets and moves
cells in the crowded region, which moved other endpoints by up to 0.15 ns
from build to build (`runs/17`, `runs/18`). The
clock tree's upper levels of lane 1's register tree stand in a row at y 750
to 815 um, so some leaf buffers get slow edges from long parent wires. A
slice count carries no slice number, so after a dropped count a driver that
matches counts by order cannot tell which later slice a count belongs to
(DR-20). No stream from an outside encoder of the scalable extension was
available; the Annex G rules rest on the standard's figures typed into a test
and the project's own decoder. The design is larger than the planned 32,000
instances; nothing was cut to meet that estimate.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | Python model of a lane with an independent CABAC decoder, and the vector generator |
| `tests/cases/` | bench vectors, generated by `python3 -m model.gen` (do not edit) |
| `tests/unit/` | unit benches of the lane front end, back end and shared units |
| `tests/gate/` | the project's own gate-level checks: scan flush, isolation run, four-state reset run |
| `constraints/` | SDC by mode (func, iso, shift) and the UPF |
| `flow/` | the Tcl flow library (`flow/lib/`), the block's setup, floorplan, grid and clock files (`flow/incana_ec/`) and the stage scripts (`flow/stages/`) |
| `scripts/` | Python and Tcl reports and checks used by the flow |
| `signoff/` | the specification's limits (locked), the sign-off configuration and the pending list |
| `doc/` | the specification, integration notes and release notes (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |

The specification starts at `doc/specification.rst`; the ports and registers
are in `doc/interface.rst`, the context rules in `doc/syntax.rst`, the
verification plan in `doc/verification.rst` and the review findings in
`doc/design_review.rst`.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` signs the block off. It also uses Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, `make unit`, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make unit` | the model's round trips, the init image against Annex G's tables, and the front-end, back-end and shared-unit benches |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | one stage; each stage is redone only when the content of its inputs changes (four threads to placement, eight after); `make route ROUTE_END_ITER=N` ends the detailed router after its iteration N (counted from 0) |
| `make post-route` | the post-route stage's rounds (`post_route_rounds` in `flow/incana_ec/eco.tcl`): extraction, repairs with the changed cells in their nearest gaps and their nets routed again, and the antenna session where `mk/post_route.mk` runs it |
| `make close` | the closing stage on the last post-route round's database (`mk/close.mk`): the named edits of `flow/incana_ec/close.tcl` and their routes, extraction, electrical and hold repair, three antenna sessions |
| `make views` | the hand-off views of the final database with their manifest: a Liberty model for each mode and corner, the SDC of each mode, abstract LEF, netlist, SPEF, GDS and UPF |
| `make power-cycle` | the gate-level power cycle: isolation, rail down with unknowns in the region, up, release, and new slices on lanes 1 and 2 |
| `make signoff` | every stage to GDS, the target check on the final database, the whole `signoff run`, and the project's gate-level checks (scan flush, isolation run, four-state runs, power cycle) |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

`build/` may be a link to a folder elsewhere; `make` rebuilds everything in it
from the committed files.
