# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC: three CABAC
coding lanes (H.264 clause 9.3, with the enhancement-layer flags of Annex G),
one per layer of a scalable stream, each coding one bin per cycle. It is one
flat block, `incana_ec`, in IHP SG13G2 at 137 MHz, with 13 SRAM macros, a
switched power domain for the two enhancement lanes, full scan and an L-shaped
outline around the motion estimator's reference cache.

![Placed layout at the frozen outline](doc/floorplan.png)

**Status: not signed off.** The RTL, model, testbench and constraints pass
the RTL-level sign-off checks, and the flow places the design at the outline
of RTL freeze within its timing bound, with every floorplan and scan target
met. The clock tree stage runs at the frozen outline. The first full pass
(routing, GDS and the whole `signoff run`) has not finished: see Open.

## Targets and results

Figures name the commit and the run that made them. Runs of the flow are
described in `runs/`; sign-off runs are `signoff run signoff/incana_ec.toml`
with the `--only` groups given.

| Target (the specification's) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | at least 98% | 99.76% | `--only bench`, commit e742a1b (CI) |
| Bench runs on the RTL | all pass | 10 of 10 | `--only bench`, commit e742a1b (CI) |
| Bench runs on netlists | all pass | 10 of 10 on the synthesized and the clock-tree netlists, three random starts and all ones | `--only gatesim -D stage=4_cts`, first full pass (RTL of e474ab2, flow of 3ec81db) |
| Line and branch coverage | 90% each | 98.9% and 98.5% | `--only coverage`, commit 2b4246e |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | `--only mutants`, commit 2b4246e |
| Cells (instances) | about 32,000 planned, 64,000 ceiling | 51,393 synthesized (41,357 logic cells, 3,676 buffers, 6,347 ties) | `make synth`, commit e474ab2 |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; r = 3,023 / 4,588 = 0.659 | `make place`, commit e474ab2 |
| Placed setup slack, clk_core, slow corner | no worse than -0.365 ns (5%) | +0.005 ns | `make place`, commit e474ab2 |
| Placed setup slack, clk_ahb | met | +1.226 ns | `make place`, commit e474ab2 |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, placed 52.2% (outline 2,413.44 x 2,010.96 um) | `make check-targets`, commit e742a1b (CI) |
| Floorplan and scan targets | all | 15 of 15 pass | `make check-targets`, commit e742a1b (CI) |
| SDC against the limits, in func, iso and shift | pass | sdc, constrained and exceptions pass | `make early` (`signoff run --early`), commit e742a1b (CI) |
| Clock tree (flow's own report, slow corner) | fanout 8, region tree on VDD_EN | insertion 5.01 ns (always-on registers) and 4.81 ns (switched), skew 1.08 and 0.77 ns; setup -0.483 ns, hold +0.018 ns after the stage | `make cts`, commit 3ec81db |
| Scan flush, isolation run, four-state reset run on a netlist | pass | pass on the clock-tree netlist (8 chains, 2,016 shift cycles; lane 0 bit-exact with 299 clamped inputs forced unknown; every control output known) | `make scan-flush iso-sim four-state`, commit 6c0afe6 |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each at the workload's power | estimate 0.44% / 0.47% / 0.65% at 119 mW, old outline | one-off `analyze_power_grid` before the clock tree, `doc/floorplan.rst` (not sign-off) |
| Setup and hold in func, iso and shift, both corners | met | not measured by sign-off; on global-route parasitics the repair ends at -0.78 ns setup and -0.448 ns hold, and after its cells are legalized a second global route shows -15.4 ns setup | `make route` of the first full pass, commits d0dab4f and e30c382 |
| DRC and LVS | clean | not run | no GDS of the current RTL yet |
| Netlist checks on the clock-tree database: size, equiv, rtl, structure, crossings, placement, macros, grid | pass | all pass | `signoff run --only ... -D stage=4_cts` on the clock-tree database of commit d0dab4f, configuration of 7aa7b3d |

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
- Constraints for `func`, `iso` and `shift`; `signoff run --early` passes
  `sdc`, `constrained` and `exceptions` in all three modes.
- Synthesis, the L-shaped floorplan at the outline of 52% of the measured
  netlist (the init tables in facing pairs, lane 2's neighbour line against
  the notch, so that global routing of the placed design has no overflow), the
  grid with the 6 + 6 + 4 taps, scan stitching in a 3 + 5 split, timing-driven
  placement within 5% of the period, and the clock tree stage.
- CI (`bash .ci/run` = `make ci`): passed on a clean clone of commit e742a1b
  (5 passed, 0 failed, 33 minutes).

Open (each is on `signoff/pending` with its reason):

- Routing, the final stage, the GDS, the hand-off views and the whole
  `signoff run`. Global routing at the frozen outline leaves 5 tracks of
  overflow after the clock tree (one on each of five gcell edges at the mouth
  of an init-table channel), which the stage leaves to the detailed router.
  The first full pass stopped after the repairs on global-route parasitics,
  in the incremental global route, on a cell that the region fix-ups had
  renamed (`runs/07_first_full_pass.rst`); the stage now routes the repaired
  netlist globally afresh (commit e30c382). In that run the legalization of
  the repairs' cells moved 898 cells up to 886 um in the crowded switched
  region, and the second global route showed -15.4 ns of setup slack, so the
  repairs at global route must change before the detailed route is worth its
  time. Every check that needs the routed layout stays on `signoff/pending`.
- Timing after the clock tree is -0.483 ns on `clk_core` at the slow corner
  (commit 3ec81db); on global-route parasitics the setup repair ends at
  -0.78 ns, on the path from `pwr_iso_en` to its synchroniser, and hold repair
  works on scan-shift paths of up to -0.45 ns. No ECO stage exists yet.
- RTL freeze is not declared: it follows the first whole sign-off run and the
  RTL changes that it calls for. The outline already comes from the measured
  netlist (865,863 um2 with scan flops, RTL of c5ec42a): H = 2,010.96 um,
  W = 2,413.44 um, a bounding box of 4,853,331 um2, core margins of 15.36 um
  east and west and 15.12 um north and south.

Known weaknesses: 6,347 of the synthesized instances are tie cells, one for
each constant SRAM pin or reset pin of a scan flop standing for a flop
without reset. The clock tree is deep (about 5 ns at the slow corner, 1.8 ns
of it delay buffers that balance gated against ungated branches), so the
5% derate on its unshared part costs setup and hold margin. A slice count
carries no slice number, so after a dropped count a driver that matches
counts by order cannot tell which later slice a count belongs to (DR-20). No
stream from an outside encoder of the scalable extension was available; the
Annex G rules rest on the standard's figures typed into a test and the
project's own decoder. The design is larger than the planned 32,000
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
