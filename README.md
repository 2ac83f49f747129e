# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC: three CABAC
coding lanes (H.264 clause 9.3, with the enhancement-layer flags of Annex G),
one per layer of a scalable stream, each coding one bin per cycle. It is one
flat block, `incana_ec`, in IHP SG13G2 at 137 MHz, with 13 SRAM macros, a
switched power domain for the two enhancement lanes, full scan and an L-shaped
outline around the motion estimator's reference cache.

![Routed layout after the second ECO round: Metal2 to TopMetal2](runs/12_routed_layout.png)

**Status: not signed off.** The whole `signoff run` after the second ECO
round and the diode stage (`runs/12_second_eco.rst`, on the fifth pass's
routes) ended `SIGNOFF OPEN`, with four checks open and every failing item on
`signoff/pending` with its reason: slack (setup -0.53 ns on 22 endpoints, in
func and iso; functional hold -0.048 ns on 7 endpoints at the fast corner;
shift-mode hold -0.10 ns on `pwr_iso_en`), electrical (27 slew and 8
capacitance pins at the slow corner, most on SRAM pins), clocks (port-register
skew in func and shift, 19 clock pins over 150 ps) and antenna (18 nets, from
260). The round closed the shift-mode output hold on `hrdata` (-1.65 ns) and
the `rst_n` removal (-0.21 ns), and made functional hold fail where it had
passed. Routing, DRC and LVS pass (25 checks pass in all). The RTL of commit
e474ab2 is frozen (see RTL freeze).

## Targets and results

Figures name the commit and the run that made them. Runs of the flow are
described in `runs/`; sign-off runs are `signoff run signoff/incana_ec.toml`,
whole or with the `--only` groups given. "Second ECO round" (`runs/12`) is the
fifth pass (`runs/11`: the RTL of e474ab2 on the placement of the second full
pass, with the clock tree, global and detailed routing of efae057 and the
first ECO round of e6fbe2d) carried on by the stages of commit 21d0139: an
extraction of the first round's database, the second ECO round, the diode
stage and the final stage, built by `make` in the project's build with eight
threads, and signed off whole with the configuration of 21d0139. The commit
that records it also makes the second round put the buffers that it inserts
where it means them (`insert_buffer` did not keep its location; see Open), so
`make` from it reruns the second round and the stages after it. That build
(37b16b6, signed off whole, `runs/13_signoff.txt`, row 22 of `runs/runs.rst`;
`runs/signoff.csv` holds its figures) came out close to `runs/12`, since the
legalization still moved the gate's buffer: setup -0.535 ns (14 endpoints,
the same crossing), functional hold -0.026 ns at the fast corner (5),
shift-mode hold -0.097 ns on `pwr_iso_en` and, new, -0.6 ps of output hold
on `hrdata[3]` at the typical corner; clk_core port registers 1.06 ns from
the mean, 19 clock pins over 150 ps (worst 256 ps), 25 slew and 7
capacitance pins at the slow corner, 17 antenna nets; routing, DRC and LVS
pass, and the gate-level checks pass on its netlist. The table gives
`runs/12`. "Fifth pass" figures are `runs/11`.

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | at least 98% | 99.76% | `--only bench`, commit e742a1b (CI) |
| Bench runs on the RTL | all pass | 10 of 10 | whole run, second ECO round |
| Bench runs on the routed netlist | all pass | pass (gatesim, 20 of 20) | whole run, second ECO round |
| Line and branch coverage | 90% each | 98.9% and 98.5% | `--only coverage`, commit 2b4246e; passes in the whole run |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | `--only mutants`, commit 2b4246e; passes in the whole run |
| Cells (instances) | about 32,000 planned, 64,000 ceiling | 51,393 synthesized (41,357 logic cells, 3,676 buffers, 6,347 ties); 62,154 placed cells after the second ECO round, fill not counted (sign-off's figure; 61,316 on the fifth pass) | `make synth`, commit e474ab2; second ECO round |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed on the routed netlist (2,016 shift cycles) | `make place`, commit e474ab2; `make scan-flush` on the fifth pass |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, placed 52.2% (outline 2,413.44 x 2,010.96 um) | `make check-targets`, commit e742a1b (CI) |
| Floorplan and scan targets | all | 15 of 15 pass | `make check-targets`, commit e742a1b (CI) |
| Setup, func, slow corner | met | -0.530 ns (22 of 16,224 endpoints, 2.45 ns in all): the crossing from `u_regs.access_addr[0]` into `u_regs.u_core.access_read_data[5]` (bound at 7.3 ns; +0.087 ns before the round); lane 1's context selector -0.289 ns; outputs met; fifth pass -0.489 ns (30, 3.48 ns) | whole run, second ECO round |
| Setup, iso, slow corner | met | -0.530 ns (5 of 6,532 endpoints), the same crossing; fifth pass -0.372 ns (9) | whole run, second ECO round |
| Hold, func / iso, every corner | met | func: -0.048 ns at the fast corner (7 endpoints), -0.034 ns typical (3), -0.002 ns slow (1), `u_sw/u_lane1.u_binz.value[17]` to `bin_word_value[17]`, behind a far-sink clock buffer; iso met (fifth pass: met in both) | whole run, second ECO round |
| Shift mode | met | hold -0.099 ns from `pwr_iso_en` into `u_pwr.u_iso_sync.stage1` (6 to 9 endpoints by corner); output hold on `hrdata` and `rst_n` removal met (fifth pass -1.650 and -0.209 ns) | whole run, second ECO round |
| Clock slew and port-register skew | 150 ps at typical; 0.5 ns of the mean (1.2 ns in shift) | 19 of 7,617 clock pins over 150 ps (worst 277 ps; fifth pass 86, 332 ps); clk_core port registers up to 1.09 ns from the mean at the slow corner (35 of 620, lane 1's output FIFO; fifth pass 0.79 ns); shift: AHB registers 2.32 ns from the scan clock's mean (146 of 4,777) | whole run, second ECO round |
| Electrical (slew, capacitance, fanout) | Liberty's and the SDC's limits | slow corner: 27 pins over the slew limit (worst `A_DIN[13]` of both init tables, 0.92 ns against 0.595 ns), 8 over the capacitance limit (worst 321 fF against 300 fF); typical and fast: the same data inputs and four `A_DOUT` pins (fifth pass: 29 and 15 at the slow corner) | whole run, second ECO round |
| Power, peak workload | no limit; feeds the IR check | 55.3 mW (internal 41.2, switching 14.1, leakage 0.016; clock 21.0, sequential 22.5, macros 6.8) over a 404 us workload | whole run, second ECO round |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each | 0.26% / 0.16% / 0.30% (pass) | whole run, second ECO round |
| Routing (router's checker) | no marker | none: the second round's route of its 930 changed nets and the diode stage's of 37 reached 0 violations after five iterations each, and sign-off's checker finds none | whole run, second ECO round |
| Antenna | no violation | 18 nets over the ratio (worst cumulative area ratio 453 against 200, `u_sw/scan_branch_503_net`), after diodes beside every gate of each violating net (260 nets, worst 1,527, on the fifth pass; 42 after the second round) | whole run, second ECO round |
| DRC | clean | clean: 0 markers from 862 rules (front end, back end, wells and the extra rules); density not checked | whole run, second ECO round |
| LVS | clean | clean: 11 of 11 items (no open, no short, no port fault) | whole run, second ECO round |
| Scan flush, isolation run, four-state reset runs on the routed netlist | pass | pass (8 chains, 2,016 shift cycles; lane 0 bit-exact, 3,096 always-on sequential cells and every output known, 56 antenna diodes on switched nets passed as loads without an output; every control output known) | `make scan-flush iso-sim four-state` and `make four-state GATE_LEVEL=1`, second ECO round |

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
  to zero violations, extraction, an ECO on the extracted parasitics with the
  changed nets routed again, a second ECO round on its extraction with
  antenna diodes and a diode stage, fill, the GDS and the hand-off views
  (`make views`, six sessions; run on the second pass).
- Legalization after the repairs: each side of the switched region is
  legalized in a pass of its own behind placement blockages; the balanced
  tree's global routing stage moved cells 0.4 um on average (it had moved
  8,427 unchanged cells over 50 um, up to 806 um, before).
- Extracted parasitics in the flow: written and read with the divider that
  sign-off uses, and checked for annotation; the flow's extracted setup slack
  equals sign-off's (-0.489 ns on the fifth pass; the fourth pass's final
  stage had timed 1,590 drivers without parasitics).
- Antenna diodes after detailed routing, placed by the flow itself: a diode
  beside every gate of each violating net, in the second ECO round and in the
  diode stage (260 nets over the ratio on the fifth pass, 42 after the round,
  18 after the stage).
- The shift mode's port timing in the flow's hold repair: the `hrdata`
  outputs' hold (-1.65 ns on the fifth pass) and the `rst_n` removal
  (-0.21 ns) pass in `runs/12`; in the build of 37b16b6 one output,
  `hrdata[3]`, misses by 0.6 ps at the typical corner.
- Output setup in every mode, and iso hold in every corner.
- In the whole run after the second ECO round: routing, DRC, LVS, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, lock and goals pass. The run's figures are
  in `runs/signoff.csv` and its excerpt in `runs/12_signoff.txt` (the fifth
  pass's in `runs/11_signoff.txt`). Scan flush, the isolation run and both
  four-state runs pass on its netlist.
- CI (`bash .ci/run` = `make ci`): passed on clean clones of 21d0139 and
  37b16b6 (5 passed, 0 failed each); the commit after 37b16b6 changes the
  README, the flow notes, the run records, `runs/signoff.csv` and
  `signoff/pending` only.

Open (each is on `signoff/pending` with its reason):

- Timing (second ECO round, sign-off): setup -0.530 ns at the slow corner in
  func and iso (22 and 5 endpoints): the crossing from `u_regs.access_addr[0]`
  into `u_regs.u_core.access_read_data[5]`, bound at 7.3 ns, had +0.087 ns
  before the round and lost it on a rerouted net (the `nor3_1`
  `u_regs.g379`, 0.86 to 1.27 ns); lane 1's context selector path went from
  -0.489 to -0.289 ns (its launch clock, behind gate `g40`, arrives 0.54 ns
  after its capture clock, behind `g25`). The round's setup repair ended at
  -0.070 ns on estimates; the nets that it and the diodes changed are timed
  on estimates until the next extraction. Functional hold, met on the fifth
  pass, misses by 0.048 ns at the fast corner (7 endpoints) behind one of the
  round's far-sink clock buffers. Shift: `pwr_iso_en` misses hold by 0.10 ns
  at the isolation synchroniser; its functional bound (a 5.0 ns input delay
  against the AHB registers' mean and 7.3 ns to the core's synchroniser)
  leaves 0.03 ns, so the delay that hold wants breaks setup.
- Buffer placement in the second round: lane 1's output FIFO gate got its
  buffer at the far end of its 0.19 pF wire, so its 35 port registers moved
  from 0.79 to 1.09 ns after the clock's mean, and far-sink buffers stood
  200 um from their sinks. `insert_buffer` does not keep its `-location`,
  and 37b16b6 places each inserted buffer itself, but the legalization then
  moves the gate's buffer 205 um, to the nearest free site wide enough for a
  `buf_8`; letting the neighbours shift, or a narrower buffer, is the next
  step.
- Clocks: 19 clock pins over 150 ps at the typical corner (worst 277 ps);
  clk_core port registers up to 1.09 ns from the mean (limit 0.5 ns); shift:
  AHB registers 2.32 ns from the scan clock's mean (limit 1.2 ns), since the
  AHB tree is 2.4 ns shorter than the core tree; lengthening the AHB tree
  breaks the `pwr_iso_en` bound (tried on the fourth pass and again with 25
  buffers in the second round: -3.19 ns), so the core tree (4.2 ns) has to
  get shorter.
- Electrical: 27 slew and 8 capacitance pins at the slow corner, most of
  them SRAM pins (worst `A_DIN[13]` of both init tables at 0.92 ns against
  0.595 ns; a register driving 321 fF); at the typical and fast corners the
  same data inputs and four `A_DOUT` pins.
- Antennas: 18 nets over the ratio (worst 453). On one that was looked at
  (`_16239_`), the gate's wire climbs to Metal4 before its diode joins the
  net, so the diode earns no credit at Metal4; a jumper or a route with the
  diode below the failing layer is the next step. `repair_antennas` on the
  detailed routes crashed in its diode placement (signal 11) on the fourth
  and fifth passes' databases.
- A third ECO round (sizing for setup, then hold) was tried and is not in the
  flow: it crashed in its first resize unless `repair_design` ran first, and
  with `repair_design` it left two switched outputs without a clamp
  (`runs/12_second_eco.rst`).
- The antenna repair on the global routes still stops on the pin access of a
  renamed cell (DRT-9419) after inserting its diodes; the legalizer places
  them.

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
without reset. The clock tree is deep (about 4.3 ns at the slow corner), so
the 5% derate on its unshared part costs setup and hold margin. Each ECO
round times the nets that it changes on placement estimates until the next
extraction, and the second round's setup result (-0.070 ns on estimates)
came out at -0.530 ns extracted. Antenna repair after detailed routing
crashes in this OpenROAD (signal 11 in `setDiodeLoc`); the flow's own diodes
leave 18 nets over the ratio. A slice count carries no slice number, so after a
dropped count a driver that matches counts by order cannot tell which later
slice a count belongs to (DR-20). No stream from an outside encoder of the
scalable extension was available; the Annex G rules rest on the standard's
figures typed into a test and the project's own decoder. The design is larger
than the planned 32,000 instances; nothing was cut to meet that estimate.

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
| `doc/` | the specification and integration notes (reStructuredText) |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make eco2`, `make diodes`, `make final` | one stage; each stage is redone only when the content of its inputs changes (four threads to placement, eight after); `make route ROUTE_END_ITER=N` ends the detailed router after its iteration N (counted from 0); the fifth pass ran without it, and the router finished after five iterations; `make eco` extracts the routed database and runs the ECO on it; `make eco2` extracts that and runs the second round; `make diodes` adds diodes for the nets that still break the antenna rule |
| `make views` | hand-off timing views, one session for each corner and power state |
| `make signoff` | every stage to GDS, the target check on the final database, the whole `signoff run`, and the project's gate-level checks (scan flush, isolation run, four-state runs) |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

`build/` may be a link to a folder elsewhere; `make` rebuilds everything in it
from the committed files.
