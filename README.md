# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC: three CABAC
coding lanes (H.264 clause 9.3, with the enhancement-layer flags of Annex G),
one per layer of a scalable stream, each coding one bin per cycle. It is one
flat block, `incana_ec`, in IHP SG13G2 at 137 MHz, with 13 SRAM macros, a
switched power domain for the two enhancement lanes, full scan and an L-shaped
outline around the motion estimator's reference cache.

![Routed layout of the fifth pass: Metal2 to TopMetal2](runs/11_routed_layout.png)

**Status: not signed off.** The whole `signoff run` of the fifth pass
(`runs/11_fifth_pass.rst`) ended `SIGNOFF OPEN`, with four checks open and
every failing item on `signoff/pending` with its reason: slack (setup
-0.49 ns on 30 endpoints, iso -0.37 ns; shift-mode output hold -1.65 ns on
`hrdata`, removal -0.21 ns on `rst_n`, hold -0.10 ns on `pwr_iso_en`),
electrical (29 slew and 15 capacitance pins at the slow corner; two SRAM
data inputs and three SRAM outputs at the typical corner), clocks (port-register skew in
func and shift, 86 clock pins over 150 ps) and antenna (260 nets).
Functional hold, output setup, routing, DRC and LVS pass (25 checks pass in all).
The RTL of commit e474ab2 is frozen (see RTL freeze).

## Targets and results

Figures name the commit and the run that made them. Runs of the flow are
described in `runs/`; sign-off runs are `signoff run signoff/incana_ec.toml`,
whole or with the `--only` groups given. "Fifth pass" is the RTL of e474ab2
on the placement of the second full pass, with the clock tree (with the
balance of the gated branches), global routing and detailed routing stages of
commit efae057 and the extraction, ECO and final stages of e6fbe2d, built by
`make` in the project's build with eight threads (`runs/11`); its whole
sign-off run used the configuration of 571a4a4 (unchanged since) and its
pending rows, whose reasons were still the fourth pass's; the commit that
records the run gives them the fifth pass's reasons, for the same four
checks. Commit 571a4a4 dropped the antenna stage that e6fbe2d had added
after the ECO (it crashed) and corrected comments in the detailed routing and
ECO stage scripts, so `make` from it reruns those two stages and the final
stage once; every other input is the one that ran. "Fourth pass" is
`runs/10`.

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | at least 98% | 99.76% | `--only bench`, commit e742a1b (CI) |
| Bench runs on the RTL | all pass | 10 of 10 | whole run, fifth pass |
| Bench runs on the routed netlist | all pass | pass (gatesim, 20 of 20) | whole run, fifth pass |
| Line and branch coverage | 90% each | 98.9% and 98.5% | `--only coverage`, commit 2b4246e; passes in the whole run |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | `--only mutants`, commit 2b4246e; passes in the whole run |
| Cells (instances) | about 32,000 planned, 64,000 ceiling | 51,393 synthesized (41,357 logic cells, 3,676 buffers, 6,347 ties); 61,316 placed cells in the routed block of the fifth pass, fill not counted (sign-off's figure) | `make synth`, commit e474ab2; fifth pass |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed on the routed netlist (2,016 shift cycles) | `make place`, commit e474ab2; `make scan-flush` on the fifth pass |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, placed 52.2% (outline 2,413.44 x 2,010.96 um) | `make check-targets`, commit e742a1b (CI) |
| Floorplan and scan targets | all | 15 of 15 pass | `make check-targets`, commit e742a1b (CI) |
| Setup, func, slow corner | met | -0.489 ns (30 of 16,224 endpoints, 3.48 ns in all), lane 1's binarizer (`bin_word_aux[3]`) to its context selector (`bin_ctx[1]`); outputs met; fourth pass -1.563 ns (139) | whole run, fifth pass |
| Setup, iso, slow corner | met | -0.372 ns (9 of 6,532 endpoints), `u_lane0.u_binz.index[2]` to the clock gate `u_lane0.g45`; fourth pass -0.748 ns (57) | whole run, fifth pass |
| Hold, func / iso, every corner | met | met (fourth pass: -0.535 ns func, -0.364 ns iso) | whole run, fifth pass |
| Shift mode | met | output hold -1.650 ns on `hrdata` (35 outputs); removal -0.209 ns on `rst_n` (2); hold -0.102 ns from `pwr_iso_en` to `u_pwr.u_iso_sync.stage1` (1 endpoint; fourth pass -0.603 ns on 101) | whole run, fifth pass |
| Clock slew and port-register skew | 150 ps at typical; 0.5 ns of the mean (1.2 ns in shift) | 86 of 7,617 clock pins over 150 ps (worst 332 ps); clk_core port registers up to 0.79 ns from the mean at the slow corner (35 of 620; fourth pass 1.38 ns, 71); shift: AHB registers 2.35 ns from the scan clock's mean (146 of 4,777) | whole run, fifth pass |
| Electrical (slew, capacitance, fanout) | Liberty's and the SDC's limits | slow corner: 29 pins over the slew limit (worst 2.97 ns against 2.507 ns), 15 over the capacitance limit (worst 335 fF against 300 fF); typical and fast: `A_DIN[13]` of the two init tables, three `A_DOUT` pins of lane 0's context memory (fourth pass: 80 and 17 at the slow corner) | whole run, fifth pass |
| Power, peak workload | no limit; feeds the IR check | 55.2 mW (internal 41.1, switching 14.1, leakage 0.016; clock 21.0, sequential 22.5, macros 6.8) over a 404 us workload | whole run, fifth pass |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each | 0.26% / 0.16% / 0.30% (pass) | whole run, fifth pass |
| Routing (router's checker) | no marker | none: detailed routing reached 0 violations after five iterations, the ECO's route of its 1,064 changed nets after five more, and sign-off's checker finds none | whole run, fifth pass |
| Antenna | no violation | 260 nets over the ratio (worst cumulative area ratio 1,527 against 200, Metal4 on the net of `u_lane0.u_ofifo.bs_data[9]`'s scan input; the fourth pass's worst was 1,454, not the 290 that its first listed net showed), after jumpers and diodes on the global routes; no repair on the detailed routes (it crashes) | whole run, fifth pass |
| DRC | clean | clean: 0 markers from 862 rules (front end, back end, wells and the extra rules); density not checked | whole run, fifth pass |
| LVS | clean | clean: 11 of 11 items (no open, no short, no port fault) | whole run, fifth pass |
| Scan flush, isolation run, four-state reset runs on the routed netlist | pass | pass (8 chains, 2,016 shift cycles; lane 0 bit-exact, 3,096 always-on sequential cells and every output known, 35 antenna diodes on switched nets passed as no logic load; every control output known) | `make scan-flush iso-sim four-state` and `make four-state GATE_LEVEL=1`, fifth pass |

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
  changed nets routed again, fill, the GDS and the hand-off views
  (`make views`, six sessions; run on the second pass).
- Legalization after the repairs: each side of the switched region is
  legalized in a pass of its own behind placement blockages; the balanced
  tree's global routing stage moved cells 0.4 um on average (it had moved
  8,427 unchanged cells over 50 um, up to 806 um, before).
- Extracted parasitics in the flow: written and read with the divider that
  sign-off uses, and checked for annotation; the flow's extracted setup slack
  equals sign-off's (-0.489 ns on the fifth pass; the fourth pass's final
  stage had timed 1,590 drivers without parasitics).
- Functional hold in every mode and corner (fourth pass -0.535 ns), output
  setup, and setup down from -1.563 to -0.489 ns (func) and from -0.748 to
  -0.372 ns (iso).
- In the whole run of the fifth pass: routing, DRC, LVS, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, lock and goals pass. The run's figures are
  in `runs/signoff.csv` and its excerpt in `runs/11_signoff.txt`. Scan flush,
  the isolation run and both four-state runs pass on its netlist.
- CI (`bash .ci/run` = `make ci`): passed on a clean clone of 571a4a4 (5
  passed, 0 failed, 33 minutes, beside the sign-off run); the commits after
  it change the README, the run records, `runs/signoff.csv` and
  `signoff/pending`.

Open (each is on `signoff/pending` with its reason):

- Timing (fifth pass, sign-off): setup -0.489 ns at the slow corner (30
  endpoints, lane 1's binarizer to its context selector; its launch clock,
  behind lane 1's gate `g40`, arrives 0.54 ns after its capture clock, behind
  gate `g25`, in the flow's final report) and -0.372 ns in iso
  (9 endpoints, into the clock gate `u_lane0.g45`). The ECO ran one round,
  and the nets that it changed were timed on placement estimates until the
  final extraction. Shift: `hrdata` outputs miss hold by 1.65 ns against the
  scan clock's mean, since the AHB tree is 2.4 ns shorter than the core tree;
  lengthening it broke the `pwr_iso_en` bound (tried on the fourth pass), so
  the core tree (4.1 ns) has to get shorter. `rst_n` removal misses by
  0.21 ns and `pwr_iso_en` hold by 0.10 ns in shift.
- Clocks: 86 clock pins over 150 ps at the typical corner (worst 332 ps);
  clk_core port registers up to 0.79 ns from the mean (limit 0.5 ns);
  shift: AHB registers 2.35 ns from the scan clock's mean (limit 1.2 ns).
- Electrical: 29 slew and 15 capacitance pins at the slow corner (worst an
  `o21ai_1` at 2.97 ns and a delay cell driving 335 fF); the data input 13
  of both init tables and three outputs of lane 0's context memory at the
  typical and fast corners. The ECO's electrical repair saw these nets
  extracted and left them unchanged; a buffer after each such driver, as the
  ECO already does for slow drivers on failing paths, is the next step.
- Antennas: 260 nets over the ratio. `repair_antennas` on the detailed
  routes crashed in its diode placement (signal 11) on the fourth and fifth
  passes' databases, with the region's fence opened and with the region taken
  from its group; no repair follows the ECO.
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
(-0.49 ns). Every path met timing after placement, with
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
the 5% derate on its unshared part costs setup and hold margin. The ECO on the
extracted parasitics runs one round, and the nets that it changes are timed
on placement estimates until the final extraction. Its electrical repair left
the worst slew and capacitance misses where they were: those nets
(`u_sw/u_lane1.g1800`, the delay cell `hold18829`) have the same pins before
and after it. Antenna repair after
detailed routing crashes in this OpenROAD (signal 11 in `setDiodeLoc`), so
260 nets stay over the ratio. A slice count carries no slice number, so after a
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | one stage; each stage is redone only when the content of its inputs changes (four threads to placement, eight after); `make route ROUTE_END_ITER=N` ends the detailed router after its iteration N (counted from 0); the fifth pass ran without it, and the router finished after five iterations; `make eco` extracts the routed database and runs the ECO on it |
| `make views` | hand-off timing views, one session for each corner and power state |
| `make signoff` | every stage to GDS, the target check on the final database, the whole `signoff run`, and the project's gate-level checks (scan flush, isolation run, four-state runs) |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

`build/` may be a link to a folder elsewhere; `make` rebuilds everything in it
from the committed files.
