# Incana-EC

Incana-EC is the entropy encoder of a surveillance-camera SoC. It has three
CABAC coding lanes (ITU-T H.264, clause 9.3 and Annex G), one for each layer of
a scalable stream, and each lane codes one bin per cycle. The block,
`incana_ec`, is one flat block in IHP SG13G2 at 137 MHz with 13 SRAM macros.
Lanes 1 and 2 sit in a switched power domain (`u_sw` on `VDD_EN`), the block
has full scan, and its outline is an L around the motion estimator's
reference cache.

![Routed layout of release 1.1 (row 47), Metal2 to TopMetal2](runs/24_routed_layout.png)

## Release

**Layout rules (rows 44 to 48, [runs/23](runs/23_layout_rules.rst) and
[runs/24](runs/24_mend_session.rst)).** The layouts of rows 33 and 43 break
a rule of the kit that their sign-off runs did not judge: at the switched
region's west edge, `VDD`'s and `VDD_EN`'s n-wells stand 1.44 um apart, and
NW.b1 wants 1.8 um of p-well between n-wells on different nets. Row 33 also
breaks the antenna rule on nets into SRAM inputs: the cumulative ratio
reaches 249.4 against 200 (lane 2's context SRAM), counting the SRAM's own
wire behind the pin. signoff's `drc` runs NW.b1, a rule of the kit's main
deck (table `nwell`), over the whole die, and its `antenna` check reads the
database, in which SRAM pins have no gate area; with signoff 1.6d both pass
row 33's layout ([runs/24_signoff_retry_row33.txt](runs/24_signoff_retry_row33.txt)).
The project's n-well spacing check (`make nwell-space`,
`make eco-nwell-space`) and strict antenna check (`make antenna-strict`,
`make eco-antenna-strict`) judge each final GDS in their place, under two
`tool:` rows of `signoff/pending`. A layout rules stage after the closing
stage (`make rules`, [flow chapter](doc/flow.rst), "Layout rules stage")
mends both in each release: it widens the edge's always-on gap to five
sites, puts a diode beside each SRAM input that logic drives, gives the
registers that its routes left short of setup a later clock, and in a mend
session after its antenna sessions repairs slew once more and puts diodes
beside the pins that the block names.

**Release 1.1's layout is signed off (row 47).** It is the RTL of commit
e474ab2 built by the flow of commit 866559b (row 47 of the
[runs table](runs/runs.rst)). Its whole sign-off run gave `SIGNOFF PASS
incana_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record` ([runs/24_signoff_release_1_1.txt](runs/24_signoff_release_1_1.txt),
layout [runs/24_routed_layout.png](runs/24_routed_layout.png)), with the
kit's extra rules in DRC: setup +0.027 ns (func) and +0.038 ns (iso), hold
+0.030 ns, no pin over the slew limit. On the same final database and GDS
the strict antenna check and the n-well spacing check pass, the gate-level
checks of `make signoff` pass, and the target check passes all 15 targets.
Row 33, the layout first signed off as release 1.1 (the flow of commit
99a56f5, [A repeatable chain](runs/18_repeatable_chain.rst)), breaks NW.b1
and the antenna rule; row 47 replaces it, and the RTL is unchanged.
Release 1.1 replaced release 1.0, which no clean checkout rebuilt. The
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
gated clock tree. Row 43 gave `SIGNOFF PASS incana_ec-eco` at commit
9a4acf1 ([runs/22_signoff_close.txt](runs/22_signoff_close.txt)) but breaks
NW.b1 as row 33 does.

**Row 48 is what `make eco` builds now**: row 43's chain through the layout
rules stage, whose mend session changes nothing in this release, so its
DEF and netlist are row 46's byte for byte. Its whole sign-off run gave
`SIGNOFF PASS incana_ec-eco: 30 passed; not applicable: rebuilt,
levels, faults, record`
([runs/24_signoff_release_1_2.txt](runs/24_signoff_release_1_2.txt),
layout [runs/23_routed_layout_eco.png](runs/23_routed_layout_eco.png)),
with the kit's extra rules in DRC. Its figures are row 46's: setup met by 0.001 ns
(0.000781 ns, func and iso, slow corner), hold by 0.049 ns, the shift
mode's port register skew 1.072 ns (at most 1.2), the worst clock pin slew
137.0 ps; 61,753 placed cells, 67.38 mW, IR drop at most 0.339%. The run
was made with `--record`, and its figures in `runs/signoff.csv` equal row
46's. On the same final database
`make eco-gate` passes all seven gate-level runs, the target check (as
`make eco-check-targets` runs it) passes all 15 targets, and the strict
antenna check and the n-well spacing check pass.
The ECO's rules stay in `eco/layout.mk`, outside the build and CI; they run
at commit 43528c0.

Rows 47 and 48 are the flow of commit 866559b, built from empty build
folders at commit 0132087, whose flow is the same. `bash .ci/run` passed on
clean clones of 63961ae, the commit of rows 47 and 48's records, and of
bfe726e (7 passed, 0 failed each). The commits after bfe726e change
documents and mend how `scripts/manifest.py` finds a mode's constraint
files for `make views`, which CI does not run.

## Targets and results

Row 47 is the whole sign-off run of release 1.1's build through the layout
rules stage (excerpt
[runs/24_signoff_release_1_1.txt](runs/24_signoff_release_1_1.txt)). The
gate-level checks, the target check, the strict antenna check and the
n-well spacing check ran on the same final database and GDS. Other sources
are named in their row.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bin rate, slowest lane, workload run | 98% or more | 99.76% | row 47 |
| Testbench on the RTL, gate-level simulation | all pass | 10 of 10 runs; gatesim 20 of 20 items | row 47 |
| Line and branch coverage | 90% each | 98.9% and 98.5% | row 47 |
| Mutants killed, all and control | 26 of 30, 14 of 20 | 29 of 30 (the survivor argued equivalent), 20 of 20 | row 47 |
| Instances | about 32,000 planned, 64,000 ceiling | 51,380 synthesized, 60,375 placed without fill | row 47 |
| Scan chains | 8, none across the boundary, longest at most 1.10 x shortest | 3 + 5 chains of 1,008 to 917 flops, ratio 1.099; all 8 flushed in 2,016 shift cycles | `make check-targets` and `make scan-flush` on row 47 |
| Utilization over the L | 52% at RTL freeze | netlist 51.8%, final 55.4% | `make check-targets` on row 47 |
| Floorplan and scan targets | all pass | 15 of 15 | `make check-targets` on row 47 |
| Setup, slow corner | met | +0.027 ns func, +0.038 ns iso | row 47 |
| Hold, every mode and corner | met | +0.030 ns (fast corner) | row 47 |
| Port register skew from the mean, slow corner | 0.5 ns func, 1.2 ns shift | 0.496 ns, 0.875 ns | row 47 |
| Clock pin slew, typical corner | 150 ps | 146.3 ps worst, 0 of 7,617 pins over | row 47 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 0.5913 ns against 0.5952 ns, worst load 295.5 fF against 300 fF (slow corner) | row 47 |
| Power over the coding window | no limit | 66.75 mW | row 47 |
| Static IR drop, VDD / VDD_EN / VSS | 1.6% each | 0.286% / 0.176% / 0.337% | row 47 |
| Routing, antenna, DRC, LVS | clean | 0 router violations, 0 antenna nets in signoff's check, DRC with the kit's extra rules and LVS clean (density not checked) | row 47 |
| Antenna rule on the GDS (strict antenna check) | 200 | pass, no marker | `make antenna-strict` on row 47 |
| NW.b1 between `VDD`'s and `VDD_EN`'s n-wells (n-well spacing check) | 1.8 um | pass, 1.920 um at the least | `make nwell-space` on row 47 |
| Scan flush, isolation, four-state reset, power cycle | pass | pass (scan flush, isolation, power cycle, four-state on the RTL and at gate level) | `make signoff`'s gate-level checks on row 47 |

## Closed and open

Closed:

- The specification, the Python model with its independent decoder and the
  review findings up to DR-26, apart from DR-20 and DR-23.
- The RTL, frozen at e474ab2, with its testbench and unit benches, whose
  coverage and mutant checks run in CI.
- Release 1.1's layout (row 47), signed off by `signoff/incana_ec.toml`
  with the gate-level checks, the target check, the strict antenna check
  and the n-well spacing check. Its release-bar run (`signoff run
  --release`, at commit b525b0d) gave `SIGNOFF PASS incana_ec: 30 passed`
  with the release flag set
  ([runs/24_signoff_release_1_1_bars.txt](runs/24_signoff_release_1_1_bars.txt));
  as on every release of over 10,000 cells, its DRC left out the kit's
  extra rules, which the ordinary run above passed. `make views` on row 47
  wrote its 16 files, and its manifest check passed with the sign-off
  verdict PASS recorded (commit 952d865).
- Release 1.2's patches (DR-27 to DR-31 and the six mends), with their
  bench, coverage and mutant checks, and its layout (row 48), signed off by
  `signoff/incana_ec_eco.toml` with the same checks of the project's own.
- The flow from RTL to GDS with the post-route, closing and layout rules
  stages, the hand-off views (`make views`) and a chain that repeats from a
  clean checkout (row 44 rebuilt row 33 byte for byte on this host, and
  row 48, from empty build folders, rebuilt row 46).
- NW.b1 at the switched region's west edge in both releases. The layout
  rules stage takes one site off each always-on row that ends at the edge,
  so the n-wells stand 1.92 um apart; the n-well spacing check passes on
  rows 47 and 48 and fails on row 33's layout (67 places at 1.44 um).
- The antenna rule at the SRAM inputs in both releases: the strict antenna
  check passes on rows 47 and 48 with no marker.

Open:

- **Two checks of signoff cannot judge this design** (`signoff/pending`,
  rows that start with 'tool:'). Its `drc` runs NW.b1 over the whole die
  and passes row 33's layout with 1.44 um between the n-wells, and its
  `antenna` check reads the database, in which SRAM pins have no gate area,
  and passes row 33's layout at ratios up to 249.4 on the GDS; both were
  tried again with signoff 1.6d on row 33's layout
  ([runs/24_signoff_retry_row33.txt](runs/24_signoff_retry_row33.txt)).
  `make nwell-space` and `make antenna-strict` (and their `eco-` forms)
  stand in, and `make signoff` runs them.
- Release 1.2 is not yet released: its RTL and testbench live as patches
  in `eco/`, and no clean-checkout `make signoff` of both releases has been
  run.
- DR-23: the switched region's rows stay 63% used after placement, since an
  extension missed at placement in three attempts.
- The closing stage has no setup repair, because OpenROAD's crashed in it.
  Its edits name cells of their chain, so any change before the closing
  stage needs them read again off that chain's own reports. The layout
  rules stage's timing session mends setup with later clocks and faster
  delay cells only: in a scratch session on release 1.1's edits database
  and its extraction, the resizer's setup repair crashed as in the closing
  stage (signal 11 in `GlobalRouter::getPinGridPositions`, and in
  `GlobalRouter::addDirtyNet` with buffering left out).
- The floorplan still leaves four sites at the region's edge; the layout
  rules stage makes the fifth on the routed database. Putting five in the
  floorplan would rebuild both releases from placement on.
- The mend session's diodes are named for release 1.1's chain
  (`flow/incana_ec/rules_mend.tcl`): a change before the layout rules stage
  needs the strict antenna check's report read again, and the names
  written anew.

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
- **Thin margins.** Release 1.1 (row 47): setup +0.027 ns, hold +0.030 ns,
  port register skew 0.496 ns against 0.5 ns, the slew at lane 2's
  neighbour SRAM `A_DIN[13]` (0.5913 ns against 0.5952), the load of
  `u_init.g40/Y` (295.5 fF against 300) and the worst clock pin (146.3 ps
  against 150). Nine of lane 2's registers meet setup only through the
  later clocks of the layout rules stage's timing session.
- **Diodes far from their pins.** The layout rules stage puts each SRAM
  input's diode in the nearest free site, up to 116 um from the pin, and
  where the router joins it to the net decides whether it protects the
  gate; the strict antenna check on the GDS is the only judge. SRAM
  inputs with no free site within 60 um get no diode from the edits
  session (21 in release 1.1, one of which the mend session then diodes,
  and 31 in release 1.2, `reports/5_rules_macro_inputs.rpt`); they pass
  the strict check on rows 47 and 48, but a new route can push one over.
- **Lane 1's binarizer into its context selector** runs about 6.3 ns of
  logic and is met only through later capture clocks on `bin_ctx` (three
  `buf_2` stages on bits 4 to 9). A register stage between the two units is
  the RTL change that the reports would justify. It was not made.
- **Release 1.2's margins.** Row 48 meets setup by 0.001 ns in signoff's
  own timing, and many of its registers meet only through later clocks from
  the closing stage: lane 2's byte counter bits 22 to 31, every slice queue
  entry of lane 2, and `sel_row`, `bin_ctx`, `table_data`, `wr_data`,
  `magnitude` and `product` bits, and `u_lane0.u_sel.sel_row[0]` from the
  layout rules stage. Those clocks use most of the shift mode's 1.2 ns
  bound on port register skew (1.072 ns). A 32-bit ripple-carry byte
  counter spread along 800 um of lane 2's channel is the cause; placing the
  packer's counter and queue together is the lasting remedy, and it was not
  made.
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
| `make post-route`, `make close`, `make rules`, `make final` | the post-route rounds, the closing stage, the layout rules stage, and fill, extraction and GDS |
| `make views` | the hand-off views of the final database with their manifest |
| `make eco` | release 1.2: the patched copy (`make eco-src`) through every stage to GDS as the variant `eco`, in `build/incana_ec_eco`; `make eco-synth`, `eco-place` and `eco-route` stop earlier |
| `make eco-gate`, `make eco-check-targets` | the gate-level checks and the target check on release 1.2's final database |
| `make antenna-strict`, `make eco-antenna-strict` | the strict antenna check of each release's final GDS (`scripts/antenna_strict.py`), which stands in for what signoff's `antenna` check cannot see |
| `make nwell-space`, `make eco-nwell-space` | the n-well spacing check of each release's final GDS (`scripts/nwell_space.py`): p-well between `VDD`'s and `VDD_EN`'s n-wells against NW.b1's 1.8 um, standing in for signoff's whole-die NW.b1 |
| `make nwell-space-gap`, `make eco-nwell-space-gap` | the closing stage's database through the final stage without the layout rules stage, on which the n-well spacing check must fail |
| `make signoff` | both releases to GDS, their target checks, the two `signoff run`s side by side, the gate-level checks of each, and the strict antenna and n-well spacing checks of each |
| `python3 -m model.gen`, `python3 -m model.check` | regenerate the vectors; round-trip every case through the decoder |

The [flow chapter](doc/flow.rst) describes each stage, and `make` rebuilds
everything in `build/` from the committed files.

