# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC. It has three
CABAC coding lanes (ITU-T H.264, clause 9.3 and Annex G), one for each layer of
a scalable stream, and each lane codes one bin per cycle. The block,
`incana_ec`, is one flat block in IHP SG13G2 at 137 MHz with 13 SRAM macros.
Lanes 1 and 2 sit in a switched power domain (`u_sw` on `VDD_EN`), the block
has full scan, and its outline is an L around the motion estimator's
reference cache.

![Routed layout of release 1.1, Metal2 to TopMetal2](runs/18_routed_layout.png)

## Release

**Release 1.1 is signed off: `SIGNOFF PASS incana_ec: 30 passed; not
applicable: frozen, rebuilt, levels, faults`.** It is the RTL of commit
e474ab2 built by the flow of commit 99a56f5 (row 33 of the
[runs table](runs/runs.rst), [A repeatable chain](runs/18_repeatable_chain.rst)).
`signoff/pending` holds no row of its configuration, and `make signoff` from a clean checkout rebuilt
the same final DEF, netlist and sign-off figures. Release 1.1 replaces
release 1.0, which no clean checkout rebuilt. The
[release notes](doc/release_notes.rst) cover both releases and the work
before them.

**Release 1.2's layout is signed off; the release is not yet made.** It
adds a slice number to `SLICE_BYTESn[30:24]`, reads an empty queue as zero (DR-27 to DR-31), and
mends six defects of that patched design: words before a lane's next `SLICE`
word are dropped, a slice keeps the `EPB` it started with, `mb_type` bin 0 of
EI slices takes a term from a `base_mode_flag` = 1 neighbour, a `TABLE` write
taken before `hresetn` is kept, the crossing synchronizers have no reset, and
the table engine's control flops are reset through `core_run` (commit
d8e7af2). The RTL and testbench changes are patches in `eco/`, and the
patched RTL passes the bench (ten runs), coverage and mutants. The gate-level
`split-sim` fails on the netlist of the patch before the mends and passes
after them.

Three layouts as an ECO on release 1.1's final database missed (rows 34 to
36, [runs/19](runs/19_slice_number_eco.rst) to
[runs/21](runs/21_defect_mends_eco.rst); best setup -2.156 ns). Release 1.2's
layout is a run of the patched RTL through the whole flow: `make eco`, the
variant `eco` ([flow chapter](doc/flow.rst), "Release 1.2"), signed off by
`signoff/incana_ec_eco.toml` ([runs/22](runs/22_release_1_2_run.rst)). Its
first build with a final database (row 38, no named closing edits) missed
setup by 1.623 ns on lane 2's 32-bit byte counter and slice queue, whose
critical nets ran to buffers beside the isolation clamps and back. The
closing stage's named edits (`flow/incana_ec/variants/eco/close.tcl`, rows
39 to 43) remove those detours, move two carry chains onto the line between
their neighbours, and give later clocks to registers whose launch has time
to spare, among them the counter's upper bits and each slice-queue entry's
gated clock tree.

**Row 43 is what `make eco` builds, and its whole sign-off run gave
`SIGNOFF PASS incana_ec-eco: 30 passed; not applicable: rebuilt, levels,
faults, record`** ([runs/22_signoff_close.txt](runs/22_signoff_close.txt),
layout [runs/22_routed_layout_close.png](runs/22_routed_layout_close.png)).
Setup is met by 0.023 ns (func and iso, slow corner) and hold by 0.047 ns,
the shift mode's port register skew is 1.065 ns (at most 1.2), the worst
clock pin slew 137.0 ps, and DRC and LVS are clean; 60,925 placed cells,
67.36 mW, IR drop at most 0.340%.
The run was made with `--record`, which wrote row 43's figures to
`runs/signoff.csv`, and `signoff/pending` holds no row. On the same final
database `make eco-gate` passes all seven gate-level runs (`four-state` at
gate level and `split-sim` among them) and `make eco-check-targets` passes
all 15 targets. The ECO's rules stay in `eco/layout.mk`, outside the build
and CI; they run at commit 43528c0.

Row 43 is the flow of commit 9a4acf1. `bash .ci/run` passed on a clean clone
of 9a4acf1 (7 passed, 0 failed); the commits after it change documents only.
Release 1.1's closing and final stages, run again in this checkout with the
changed closing-stage scripts, gave its final DEF and netlist byte for byte. The
whole sign-off run of release 1.1 on its rebuild in this checkout, with the
crossing entries moved into each configuration, gave `SIGNOFF PASS` again.

## Targets and results

Row 33 is the whole sign-off run of release 1.1's build (excerpt
[runs/18_signoff.txt](runs/18_signoff.txt)). The gate-level checks and the
target check ran on the same final database. Other sources are named in
their row.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | 98% or more | 99.76% | row 33 |
| Testbench on the RTL, gate-level simulation | all pass | 10 of 10 runs; gatesim 20 of 20 items | row 33 |
| Line and branch coverage | 90% each | 98.9% and 98.5% | row 33 |
| Mutants killed, all and control | 26 of 30, 14 of 20 | 29 of 30 (the survivor argued equivalent), 20 of 20 | row 33 |
| Instances | about 32,000 planned, 64,000 ceiling | 51,380 synthesized, 59,538 placed without fill | row 33 |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed in 2,016 shift cycles | [runs/18_final_reports.txt](runs/18_final_reports.txt); `make scan-flush` on row 33 |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, final 55.3% | `make check-targets` at e742a1b; [runs/18_final_reports.txt](runs/18_final_reports.txt) |
| Floorplan and scan targets | all pass | 15 of 15 | `make check-targets` on row 33 |
| Setup, slow corner | met | +0.040 ns func, +0.047 ns iso | row 33 |
| Hold, every mode and corner | met | +0.010 ns (fast corner) | row 33 |
| Port register skew from the mean, slow corner | 0.5 ns func, 1.2 ns shift | 0.491 ns, 0.926 ns | row 33 |
| Clock pin slew, typical corner | 150 ps | 144.8 ps worst, 0 of 7,617 pins over | row 33 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass; worst slew 0.5943 ns against 0.5952 ns, worst load 296.9 fF against 300 fF | row 33 |
| Power over the coding window | no limit | 66.64 mW | row 33 |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each | 0.289% / 0.176% / 0.339% | row 33 |
| Routing, antenna, DRC, LVS | clean | 0 router violations, 0 antenna nets, DRC and LVS clean (density not checked) | row 33 |
| Scan flush, isolation, four-state reset, power cycle | pass | pass | `make signoff`'s gate-level checks on row 33 |

## Closed and open

Closed:

- The specification, the Python model with its independent decoder and the
  review findings up to DR-26, apart from DR-20 and DR-23.
- The RTL, frozen at e474ab2, with its testbench and unit benches, whose
  coverage and mutant checks run in CI.
- Release 1.2's patches (DR-27 to DR-31 and the six mends), with their
  bench, coverage and mutant checks, and its layout (row 43), signed off by
  `signoff/incana_ec_eco.toml` with the gate-level checks and the target
  check.
- The flow from RTL to GDS with the post-route and closing stages, the
  hand-off views (`make views`) and a chain that repeats from a clean
  checkout.
- Sign-off of release 1.1 with the gate-level checks and the target check.

Open:

- Release 1.2 is not yet released: its RTL and testbench live as patches
  in `eco/`, and no clean-checkout `make signoff` of both releases has been
  run.
- DR-23: the switched region's rows stay 63% used after placement, since an
  extension missed at placement in three attempts.
- The closing stage has no setup repair, because OpenROAD's crashed in it.
  Its edits name cells of their chain, so any change before the closing
  stage needs them read again off that chain's own reports.

## Known weaknesses

- **DR-27, empty slice-count reads.** An empty `SLICE_BYTESn` queue must read
  as zero in all 32 bits ([interface chapter](doc/interface.rst), "Counters
  and slice byte counts"). Release 1.1 returns bit 31 clear but a stale byte
  count in bits 23:0, because `counter_value` in the core register file
  (`rtl/ec_regs_core.sv`) takes `sq_bytes` unmasked. Once eight entries have
  been read, the queue's head wraps to slot 0, and the next read of the
  empty queue shows slice 1's count. The released testbench
  (`tb/incana_ec_tb.sv`) compares every empty read under the mask
  `32'h8000_0000`, bit 31 only, which hid it. A driver of release 1.1 must
  ignore bits 23:0 while bit 31 is clear. Release 1.2 mends it.
- **DR-20.** A slice count carries no slice number, so after a dropped count
  a driver that matches counts by order cannot tell which later slice a
  count belongs to.
- **Thin margins.** Setup +0.040 ns, hold +0.010 ns (into SRAM
  `u_lane0.u_nbr.u_ram.u_macro` from `u_lane0.u_ctxsel.mb_class[1]`), port
  register skew 0.491 ns against 0.5 ns, the slew at
  `u_init.u_tab0.u_macro/A_DIN[44]`, the load of `u_init.g40/Y` and the worst
  clock pin (144.8 ps), all from row 33.
- **Lane 1's binarizer into its context selector** runs about 6.3 ns of
  logic and is met only through later capture clocks on `bin_ctx` (three
  `buf_2` stages on bits 4 to 9). A register stage between the two units is
  the RTL change that the reports would justify. It was not made.
- **Release 1.2's margins.** Row 43 meets setup by 0.023 ns (lane 0's
  neighbour SRAM `A_DIN[32]`, behind post-route hold cells) in the flow's
  extraction, and many of its registers meet only through later clocks
  from the closing stage: lane 2's byte counter bits 22 to 31, every slice
  queue entry of lane 2, and `sel_row`, `bin_ctx`, `table_data`, `wr_data`,
  `magnitude` and `product` bits. Those clocks use most of the shift mode's
  1.2 ns bound on port register skew (row 42 broke it with eleven stages).
  A 32-bit ripple-carry byte counter spread along 800 um of lane 2's
  channel is the cause; placing the packer's counter and queue together
  is the lasting remedy, and it was not made.
- **Crowded switched region.** Each closing-stage edit reroutes neighbouring
  nets and moved other endpoints by up to 0.15 ns between builds. Lane 1's
  upper clock tree levels stand in a row at y 750 to 815 um, so some leaves
  get slow edges.
- **Size.** 6,347 of the synthesized instances are tie cells, and the design
  is larger than the planned 32,000 instances.
- **Annex G.** No stream from an outside scalable encoder was available. The
  enhancement-layer rules rest on the standard's typed figures and the
  project's own decoder.

## RTL freeze

The RTL of commit e474ab2 is frozen, and the outline was derived from the
frozen netlist's area ([floorplan chapter](doc/floorplan.rst), "Outline").
A later RTL change needs a reason from a report, a review finding or a
failing test. Release 1.2 changes the RTL only through its patches in `eco/`:
DR-27 to DR-31 and the mends of six defects of that patched design.

## Tools

The project needs the installed `signoff` command, version 1.6d. It is the
sign-off, and only `SIGNOFF PASS` signs the block off. The flow also uses
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3.11 and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command that CI runs, `make ci` |
| `make ci` | the lock, design, bench, coverage and mutant checks, the ECO's lock, design and bench checks on its patched copy, `make unit`, the flow through placement, `signoff run --early` and the target check |
| `make unit` | the model's round trips, the init image against Annex G's tables, and the unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route` | one stage each, redone only when an input's content changes |
| `make post-route`, `make close`, `make final` | the post-route rounds, the closing stage, and fill, extraction and GDS |
| `make views` | the hand-off views of the final database with their manifest |
| `make eco` | release 1.2: the patched copy (`make eco-src`) through every stage to GDS as the variant `eco`, in `build/incana_ec_eco`; `make eco-synth`, `eco-place` and `eco-route` stop earlier |
| `make eco-gate`, `make eco-check-targets` | the gate-level checks and the target check on release 1.2's final database |
| `make signoff` | both releases to GDS, their target checks, the two `signoff run`s side by side, and the gate-level checks of each |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

The [flow chapter](doc/flow.rst) describes each stage, and `make` rebuilds
everything in `build/` from the committed files.

