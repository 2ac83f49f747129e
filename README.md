# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC: three CABAC
coding lanes (H.264 clause 9.3, with the enhancement-layer flags of Annex G),
one per layer of a scalable stream, each coding one bin per cycle. It is one
flat block, `incana_ec`, in IHP SG13G2 at 137 MHz, with 13 SRAM macros, a
switched power domain for the two enhancement lanes, full scan and an L-shaped
outline around the motion estimator's reference cache.

![Routed layout of the second full pass: Metal2 to TopMetal2](runs/09_routed_layout.png)

**Status: not signed off.** The first whole `signoff run` of the routed block
(second full pass, `runs/09_second_full_pass.rst`) ended `SIGNOFF FAIL`:
nine checks failed only because their old pending rows ("not routed yet") no
longer had anything failing under them, and seven were open (routing,
antenna, drc, lvs, slack, clocks, electrical). Commit 7c2a63b removed the
stale rows and lists the seven with their reasons. With
the new list, the nine checks were run again with `--only` on the same
database and all pass; a whole run with it has not been made. The RTL
level, the netlist and the layout's structure pass; timing, electrical rules,
clocks, routing, antennas, DRC and LVS shorts do not. Detailed routing was cut
short at four iterations to reach sign-off within the session, and no repair
has yet run on extracted parasitics. Every failing check is on
`signoff/pending` with its reason. The RTL of commit e474ab2 is frozen (see
RTL freeze).

## Targets and results

Figures name the commit and the run that made them. Runs of the flow are
described in `runs/`; sign-off runs are `signoff run signoff/incana_ec.toml`,
whole or with the `--only` groups given. "Second full pass" is the RTL of
e474ab2 with the clock tree stage of 281b7ac, the global routing of 281b7ac,
the detailed routing stage of 4905f33 run with `ROUTE_END_ITER=3` and the final
stage of 1fb92ec, in a scratch build with eight threads (`runs/09`); its
sign-off run used the configuration of 1fb92ec.

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | at least 98% | 99.76% | `--only bench`, commit e742a1b (CI) |
| Bench runs on the RTL | all pass | 10 of 10 | whole run, second full pass |
| Bench runs on the routed netlist | all pass | pass (gatesim) | whole run, second full pass |
| Line and branch coverage | 90% each | 98.9% and 98.5% | `--only coverage`, commit 2b4246e; passes in the whole run |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | `--only mutants`, commit 2b4246e; passes in the whole run |
| Cells (instances) | about 32,000 planned, 64,000 ceiling | 51,393 synthesized (41,357 logic cells, 3,676 buffers, 6,347 ties); 59,157 placed cells in the routed block, fill not counted (sign-off's figure) | `make synth`, commit e474ab2; second full pass |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed on the routed netlist (2,016 shift cycles) | `make place`, commit e474ab2; `make scan-flush` on the routed netlist |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, placed 52.2% (outline 2,413.44 x 2,010.96 um) | `make check-targets`, commit e742a1b (CI) |
| Floorplan and scan targets | all | 15 of 15 pass | `make check-targets`, commit e742a1b (CI) |
| Setup, func, slow corner | met | -2.333 ns (612 of 16,224 endpoints, TNS -380 ns), `u_sw/u_lane1.u_synq.read_ptr[0]` to `u_binz.magnitude[14]`; recovery -0.689 ns on lane 2's reset fanout; 2 outputs -0.19 ns | whole run, second full pass |
| Setup, iso, slow corner | met | -2.151 ns (108 of 6,532 endpoints), `u_init.lane_set[4]` to `u_init.pin_addr[30]` | whole run, second full pass |
| Hold, func / iso, slow, typical, fast | met | -0.342 / -0.223 / -0.167 ns (func; iso alike), into `u_lane0.u_nbr.u_ram` address pins; 45 to 74 endpoints | whole run, second full pass |
| Shift mode | met | hold -2.530 ns (170 endpoints) on paths between the `hclk` and `clk` trees; removal -0.310 ns on `rst_n` | whole run, second full pass |
| Clock slew and port-register skew | 150 ps at typical; 0.5 ns of the mean | 70 of 7,617 clock pins over 150 ps (worst 322 ps); port registers up to 1.27 ns from the mean at the slow corner (71 of 620) | whole run, second full pass |
| Power, peak workload | no limit; feeds the IR check | 55.3 mW (internal 41.3, switching 14.0, leakage 0.015; clock 21.2, sequential 22.5, macros 6.8) over a 404 us workload | whole run, second full pass |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each | 0.27% / 0.16% / 0.30% (pass) | whole run, second full pass |
| Routing (router's checker) | no marker | 94 violations (Metal2 spacing 49, Metal2 shorts 34, Metal3 shorts 9, Metal3 spacing 1, Via2 cut short 1), 18 shorts in the trace; detailed routing ended after four iterations | whole run, second full pass |
| Antenna | no violation | 410 nets over the ratio (no diodes placed yet) | whole run, second full pass |
| DRC | clean | 34 markers (M2.b 29, M2.a 2, M3.b 2, V2.a 1) at the router's violations; front-end, well and extra rules clean; density not checked | whole run, second full pass |
| LVS | clean | 10 of 11 items pass; 12 shorts, from the router's shorts | whole run, second full pass |
| Scan flush, isolation run, four-state reset runs on the routed netlist | pass | pass (8 chains, 2,016 shift cycles; lane 0 bit-exact, 3,096 always-on sequential cells and every output known; every control output known) | `make scan-flush iso-sim four-state` and `make four-state GATE_LEVEL=1`, second full pass |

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
  placement, the clock tree with port and gate buffers (`runs/08`), global
  routing without overflow, detailed routing, fill, extraction, the GDS and the
  hand-off views (`make views`, six sessions).
- In the whole run of the second full pass: design, size, bench, coverage,
  mutants, equiv, rtl, structure, crossings, placement, macros, grid and goals
  pass; gatesim, power, ir, corners, parasitics, sdc, constrained, exceptions
  and record pass all their own items and failed only on their stale pending
  rows, now removed. `lock` was not applicable in the scratch checkout and
  passes in the main checkout (`--only lock`, commit e97a195). The run's figures
  are in `runs/signoff.csv` and its excerpt in `runs/09_signoff.txt`.
- CI (`bash .ci/run` = `make ci`): passed on clean clones of commits 1fb92ec
  and 0eab05e (5 passed, 0 failed each); later commits change only the
  README, the run records, `runs/signoff.csv`, `doc/` and `signoff/pending`.

Open (each is on `signoff/pending` with its reason):

- Timing. On the extracted layout setup misses by up to 2.33 ns at
  the slow corner: the global-route estimate that the repairs used
  understates the extracted wires (-0.80 ns estimated before fill against
  -2.36 ns extracted), and nets driven by `buf_1` fanout trees and port
  buffers break the slew and capacitance limits. Hold misses by up to
  0.342 ns into an SRAM address pin, and by up to 2.53 ns in shift mode on
  paths between the `hclk` and `clk` trees, which are one clock in shift and
  which the flow's functional repair never sees. No repair on extracted
  parasitics (ECO stage) exists yet.
- Clocks: 70 register clock pins over 150 ps at the typical corner, and port
  registers up to 1.27 ns from the mean arrival at the slow corner (limit
  0.5 ns).
- Routing: detailed routing was ended after its fourth iteration (99
  violations by the router's own count, 94 by sign-off's checker), whose
  shorts also give LVS its 12 shorts. Antenna diodes are not placed (410 nets).
- `make` from the committed files does not yet reproduce the figures above:
  the clock tree stage now gives scan inputs that miss hold a buffer of their
  own (commit 9f50c93), which the second full pass did not have. That third
  pass has reached the end of its global routing repairs only (setup -0.635 ns
  and hold -0.057 ns on global-route estimates, `runs/09`).
- DRC: 34 metal markers where the router left its violations; nothing else.
- A whole run with the new pending list has not been made (the nine checks
  that failed on stale rows pass with `--only`).

## RTL freeze

The RTL of commit e474ab2 is frozen. The whole sign-off run of the second full
pass gave no reason for an RTL change: its failures lie in the layout's
timing, clocks and routing, where the flow has steps left to take (repairs on
extracted parasitics, hold repair in shift mode, a detailed route to its end),
and none was traced to the RTL. Every path met timing after placement, with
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
repairs run on estimated parasitics, which the extracted layout contradicts
by over 1.5 ns on long nets. A slice count carries no slice number, so after a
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | one stage; each stage is redone only when the content of its inputs changes (four threads to placement, eight after); `make route ROUTE_END_ITER=3` ends the detailed router after its iteration 3 (four iterations), as in the run that made the figures above |
| `make views` | hand-off timing views, one session for each corner and power state |
| `make signoff` | every stage to GDS, the target check on the final database, the whole `signoff run`, and the project's gate-level checks (scan flush, isolation run, four-state runs) |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

`build/` may be a link to a folder elsewhere; `make` rebuilds everything in it
from the committed files.
