# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC: three CABAC
coding lanes (H.264 clause 9.3, with the enhancement-layer flags of Annex G),
one per layer of a scalable stream, each coding one bin per cycle. It is one
flat block, `incana_ec`, in IHP SG13G2 at 137 MHz, with 13 SRAM macros, a
switched power domain for the two enhancement lanes, full scan and an L-shaped
outline around the motion estimator's reference cache.

![Routed layout of the fourth pass: Metal2 to TopMetal2](runs/10_routed_layout.png)

**Status: not signed off.** The whole `signoff run` of the fourth pass
(`runs/10_fourth_pass.rst`) ended `SIGNOFF FAIL`. Routing and LVS now pass:
the detailed router finished on its own with no violation, and LVS has no
short. They failed only because their pending rows, from the second pass, no
longer had anything failing under them; DRC is clean (862 rules; density not
checked) and failed the same way. Those three rows are gone; run again with
`--only routing,lvs,drc,slack,electrical,clocks,antenna` and the new list on
the same database, routing, LVS and DRC pass and the other four stay open.
Open: slack (setup -1.56 ns, hold -0.54 ns, shift-mode output hold -1.64 ns),
electrical (slew and capacitance on long nets and SRAM pins), clocks
(port-register skew, clock slew), antenna (255 nets). Every failing check is
on `signoff/pending` with its reason. The RTL of commit e474ab2 is frozen (see
RTL freeze).

## Targets and results

Figures name the commit and the run that made them. Runs of the flow are
described in `runs/`; sign-off runs are `signoff run signoff/incana_ec.toml`,
whole or with the `--only` groups given. "Fourth pass" is the RTL of e474ab2
on the placement of the second full pass, with the clock tree, global
routing, detailed routing (`ROUTE_END_ITER=15`; the router finished after
five iterations) and final stages of commit 263bd0c, in a scratch build with
eight threads (`runs/10`); its whole sign-off run used the configuration of
263bd0c (unchanged since), and its isolation run the test scripts of 9baa38d. Commit 37e47ad
then added the balance of the gated branches to the clock tree stage, so
`make` from later commits differs from the fourth pass in that stage
(`runs/10` gives its figures through global routing).

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | at least 98% | 99.76% | `--only bench`, commit e742a1b (CI) |
| Bench runs on the RTL | all pass | 10 of 10 | whole run, fourth pass |
| Bench runs on the routed netlist | all pass | pass (gatesim, 20 of 20) | whole run, fourth pass |
| Line and branch coverage | 90% each | 98.9% and 98.5% | `--only coverage`, commit 2b4246e; passes in the whole run |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | `--only mutants`, commit 2b4246e; passes in the whole run |
| Cells (instances) | about 32,000 planned, 64,000 ceiling | 51,393 synthesized (41,357 logic cells, 3,676 buffers, 6,347 ties); 60,499 placed cells in the routed block of the fourth pass, fill not counted (sign-off's figure) | `make synth`, commit e474ab2; fourth pass |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed on the routed netlist (2,016 shift cycles) | `make place`, commit e474ab2; `make scan-flush` on the fourth pass |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, placed 52.2% (outline 2,413.44 x 2,010.96 um) | `make check-targets`, commit e742a1b (CI) |
| Floorplan and scan targets | all | 15 of 15 pass | `make check-targets`, commit e742a1b (CI) |
| Setup, func, slow corner | met | -1.563 ns (139 of 16,224 endpoints, 33.2 ns in all), `u_sw/u_lane2.u_ofifo.write_ptr[2]` to `u_regs.u_core.lane_idle_q[2]`; outputs -0.334 ns (4, `bs1_bcnt`); second pass -2.333 ns (612) | whole run, fourth pass |
| Setup, iso, slow corner | met | -0.748 ns (57 of 6,532 endpoints), `u_init.lane_set[4]` to the clock gate `u_init.g9` | whole run, fourth pass |
| Hold, func / iso, slow, typical, fast | met | func -0.535 / -0.359 / -0.229 ns, from `scan_in[3]` to a lane 1 scan input (99 to 164 endpoints); iso -0.364 / -0.239 / -0.188 ns, across gated branches of lane 0's output FIFO and into `u_init.u_tab3` data pins | whole run, fourth pass |
| Shift mode | met | hold -0.603 ns (101 endpoints; second pass -2.530 ns on 170); output hold -1.639 ns on `hrdata` (35 outputs); removal -0.244 ns on `rst_n` | whole run, fourth pass |
| Clock slew and port-register skew | 150 ps at typical; 0.5 ns of the mean (1.2 ns in shift) | 42 of 7,617 clock pins over 150 ps (worst 310 ps); clk_core port registers up to 1.38 ns from the mean at the slow corner (71 of 620); shift: AHB registers 2.32 ns from the scan clock's mean (181 of 4,777) | whole run, fourth pass |
| Power, peak workload | no limit; feeds the IR check | 55.6 mW (internal 41.4, switching 14.2, leakage 0.016; clock 21.3, sequential 22.5, macros 6.8) over a 404 us workload | whole run, fourth pass |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each | 0.26% / 0.16% / 0.30% (pass) | whole run, fourth pass |
| Routing (router's checker) | no marker | none: the detailed router finished with 0 violations after five iterations, and sign-off's checker finds none | whole run, fourth pass |
| Antenna | no violation | 255 nets over the ratio (worst 290 against 200), after jumpers and diodes on the global routes; 410 on the second pass | whole run, fourth pass |
| DRC | clean | clean: 0 markers from 862 rules (front end, back end, wells and the extra rules); density not checked; 34 markers on the second pass | whole run, fourth pass |
| LVS | clean | clean: 11 of 12 items pass, the twelfth being the stale pending row (12 shorts on the second pass) | whole run, fourth pass |
| Scan flush, isolation run, four-state reset runs on the routed netlist | pass | pass (8 chains, 2,016 shift cycles; lane 0 bit-exact, 3,096 always-on sequential cells and every output known, 36 antenna diodes on switched nets passed as no logic load; every control output known) | `make scan-flush iso-sim four-state` and `make four-state GATE_LEVEL=1`, fourth pass (iso-sim with the tests of 9baa38d) |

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
  placement, the clock tree with port and gate buffers (`runs/08`), parasitic
  estimates calibrated to the extraction, hold repair in the functional and
  shift modes at once, global routing without overflow, antenna jumpers and
  diodes on the global routes, detailed routing to zero violations, fill,
  extraction, the GDS and the hand-off views (`make views`, six sessions; run
  on the second pass).
- In the whole run of the fourth pass: routing (no violation), DRC (clean)
  and LVS (clean) pass all their own items; design, size, bench, coverage,
  mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
  power, ir, corners, parasitics, sdc, constrained, exceptions, lock and goals
  pass. The run's figures are in `runs/signoff.csv` and its excerpt in
  `runs/10_signoff.txt`. Scan flush, the isolation run and both four-state
  runs pass on its netlist.
- CI (`bash .ci/run` = `make ci`): passed on a clean clone of 9baa38d (5
  passed, 0 failed); the commits after it change the README, the run records,
  `runs/signoff.csv`, `doc/`, `signoff/pending` and a comment in the global
  routing stage.

Open (each is on `signoff/pending` with its reason):

- Timing (fourth pass, sign-off): setup -1.56 ns at the slow corner (139
  endpoints), worst on lane 2's idle detection to `u_regs.u_core.lane_idle_q[2]`
  through a `nor4_2` and a `nor3_2` on long wires, with its launch clock 0.6 ns
  after its capture clock; iso -0.75 ns; 4 outputs -0.33 ns. Hold -0.54 ns
  from `scan_in[3]`, and up to -0.36 ns between gated branches and into SRAM
  data pins. Shift: the internal paths between the two trees, -2.53 ns on the
  second pass, now pass; `hrdata` outputs miss hold by 1.64 ns against the scan
  clock's mean, and `rst_n` removal by 0.24 ns. The repairs run on estimates;
  the calibration took setup from -2.33 to -1.56 ns, but no repair on
  extracted parasitics (ECO stage) exists yet.
- Clocks: the extracted skew of the core clock is 1.27 ns (always-on) and
  1.68 ns (switched) at the slow corner, port registers up to 1.38 ns from the
  mean (limit 0.5 ns), 42 clock pins over 150 ps. In shift the AHB tree is
  2.4 ns shorter than the core tree (limit 1.2 ns from the mean); lengthening
  it breaks the `pwr_iso_en` bound, so the core tree has to get shorter. The
  balance of the gated branches (commit 37e47ad, `runs/10`) cut the estimated
  skew after the tree by about a quarter, but its global routing stage was
  stopped after the legalizer moved cells up to 806 um; no routed result with
  it exists.
- Electrical: 80 pins over the slew limit (worst SRAM data inputs of the init
  tables, 1.23 ns against 0.595 ns) and 17 over the capacitance limit.
- Antennas: 255 nets over the ratio after the repair on the global routes; no
  repair round after detailed routing.
- Legalization after the repairs is not robust: with the 10 um window it
  kept cells within about 210 um on the fourth pass, but moved cells up to
  806 um (41 um on average) in the run with the balanced tree, and up to
  864 um with a wire-length limit in the electrical repair.
- `make` from the committed files differs from the fourth pass in the clock
  tree stage (the balance of commit 37e47ad); every other stage is the one
  that ran.

## RTL freeze

The RTL of commit e474ab2 is frozen. The whole sign-off run of the second full
pass gave no reason for an RTL change: its failures lie in the layout's
timing, clocks and routing, where the flow has steps left to take (repairs on
extracted parasitics, hold repair in shift mode, a detailed route to its end),
and none was traced to the RTL. On the fourth pass the worst setup path runs
from lane 2's output FIFO pointers through the idle detection and its clamp to
`u_regs.u_core.lane_idle_q[2]` (-1.56 ns at sign-off): registering the idle
flag inside the lane would shorten it, and is the RTL change that this report
would justify; it has not been made, since the path also carries 0.6 ns of
clock skew that the flow can still remove. Every path met timing after placement, with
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
the 5% derate on its unshared part costs setup and hold margin. The flow's
repairs run on estimated parasitics: calibrated to the second pass's
extraction, the global-route estimate of the fourth pass (-2.16 ns) is now
more pessimistic than its extraction (-1.13 ns by the flow, -1.56 ns by
sign-off), and there is no repair on extracted parasitics. A slice count carries no slice number, so after a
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | one stage; each stage is redone only when the content of its inputs changes (four threads to placement, eight after); `make route ROUTE_END_ITER=N` ends the detailed router after its iteration N (counted from 0); the fourth pass ran with 15, and the router finished on its own after five iterations |
| `make views` | hand-off timing views, one session for each corner and power state |
| `make signoff` | every stage to GDS, the target check on the final database, the whole `signoff run`, and the project's gate-level checks (scan flush, isolation run, four-state runs) |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

`build/` may be a link to a folder elsewhere; `make` rebuilds everything in it
from the committed files.
