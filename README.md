# Zambezi-BPU

Zambezi-BPU is the conditional-branch direction predictor of one core: an
ahead-pipelined, path-based perceptron predictor that takes one fetch block per
core cycle and returns a direction and a low-confidence flag for each of its two
branch slots. The 8-bit signed weights are held in nine 1R1W register-file
macros, and both sum vectors are checkpointed per block in four single-port
SRAMs, so a redirect restores them and predictions resume within five cycles.
Retired branches that mispredicted or were low-confidence train the weights in
read slots that fetch leaves free. Control registers sit on an AHB-Lite port on
a separate fabric clock.

The block is one flat level, `bpu`, implemented in ASAP7 as a 5:1 strip between
instruction fetch (north) and decode (south), with 13 SRAM macros and about
48,000 standard cells at a history length of 32. The base and the ECO revision,
which adds the training starvation limit, are built from one source tree
and both are signed off (section 1).

![Routed layout](runs/layout_final.png)

Weight banks lie along the north edge, checkpoint macros along the south edge
and control at the west end, with flops in orange and spare cells in magenta
(rel18a).

## 1 Status

Release 1.3 changes the core reset: the core state is now reset through a
two-flop synchronizer of its own, asserted as well as released on a `clk`
edge, while the ports still stop at once when `rst_n` falls (specification,
section 5.2). In release 1.2 a counter read during a core reset could return
a word torn between its old and its reset value; the project's own
torn-capture run (`scripts/reset_tear.py`) fails on the RTL of 1.2 and
passes on this one. The base was laid out again on the new RTL (c5be244),
and both revisions were built on that layout and signed off.

The base was built twice from a clean checkout of e388742, by rel18a and
rel18b, which wrote the same DEF, netlist and views byte for byte. Its views
were committed from rel18a (aa07bbc), and in rel18a's tree the base then
ended in SIGNOFF PASS with its own checks passing (signoff-rel18a), and
`signoff run --release` passed, also again on the tree of 9250c9d
(release-rel18a, release-rel18a-final). Every hold path passes at
every corner, but the worst one at FF keeps only +1.0 ps, into a weight
macro's write address (section 5).

The ECO revision was built on rel18a's base in rel18a's tree at 38c6932
(eco-rel18c): a metal-only change on M1 to M5 and V1 to V4, with 22 spare
cells used, 31 nets rerouted and no cell added, removed, moved or resized.
Its ECO RTL keeps the next state of `fetch_ready` without the starvation
limit as a net of its own, which the ECO script finds in the base, so the
limit lands as one gate at the register's input. After its views were
committed (38c6932) it ended in SIGNOFF PASS with its own checks passing
(signoff-eco-rel18c), and `signoff run --release` passed
(release-eco-rel18c). `signoff/pending` lists no item.

A clean `make -j2 signoff SIGNOFF_RECORD=--record` of bed8170 (rel19a)
then rebuilt both revisions from the committed files. Their final DEFs,
netlists and views equal rel18a's and eco-rel18c's byte for byte, both
sign-offs ended in SIGNOFF PASS (29 and 30 checks passed), every own check
passed, and the recorded figures in `runs/signoff.csv` did not change. The
release is recorded in [Release 1.3](runs/release_1_3.rst).

Release 1.2 (commit 9d661b6), the one before, was signed off from one clean
build (rel16) with `signoff run --release` passing on both configurations;
it is recorded in [Release 1.2](runs/release_1_2.rst).

The earlier builds are recorded in
[Spare layout, first build](runs/spares_sp1.rst),
[Spare layout, second build](runs/spares_sp2.rst) and
[Spare layout, third build](runs/spares_sp3.rst). Run times, older
releases and the background of the weaknesses are in
[Run times and release history](runs/history.rst).

## 2 Targets and results

The table compares the targets with the results of build rel18a and its
sign-offs (signoff-rel18a, signoff-eco-rel18c), on the RTL of c5be244, where
they are given, and of release 1.1 elsewhere. `bpu` is one flat level, so
the sign-off's timing is already the flat timing of the block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1111 ps (900 MHz) | WNS +12.8 ps, extracted parasitics; +187.8 ps at TT, +245.0 ps at FF; ECO revision +12.7 / +164.0 / +230.0 ps | signoff-rel18a, signoff-eco-rel18c |
| Fabric clock | 4 ns (250 MHz) | met | signoff-rel18a |
| Hold at every corner | no violation | +24.1 ps at SS, +13.4 ps at TT, +1.0 ps at FF (`datapath.bank[7].weight_bank.row_stage2[3]` into the macro pin `waddr_in[3]`, listed); the endpoints whose worst path starts at an input keep at least +13.6 ps at FF (`scan_in[7]`) | signoff-rel18a |
| Clock-pin slew at TT | at most 60 ps | 41.2 ps (`datapath.checkpoint.quarter[0].data_q[182]`) | signoff-rel18a |
| Port-register clocks | within 5% of the period of the tree's mean | 47.9 ps at SS, 37.7 ps at TT, 32.6 ps at FF against 55.6 ps; 0 of 195 over | signoff-rel18a |
| Throughput | 1 fetch block per cycle | base 1.000, also with a training request always waiting; ECO revision 1.000 only with no training request waiting, since its workload window runs with `TRAIN_EN` at 0, and 0.941 (56,471 blocks in 60,000 cycles, `fetch_ready` low one cycle in 17) with a training request always waiting | bench test=workload; train_rate.py in the own checks of signoff-rel18a (base) and of signoff-eco-rel18c (ECO RTL) |
| Direction latency | at most 4 cycles after the fetch | 4, asserted on every block | bench, all runs |
| Resume after a redirect | at most 5 cycles | 5 at full rate, with a full queue or 64 blocks in flight; 6 after back-to-back redirects with the reserve spent (listed) | bench test=redirect, test=tagwrap, test=full_resume |
| Placed standard cells | about 48,000 functional | 52,529 after the tree, hold repair and routing (+9.4%); 696 spares (1.32%), fill, tap and decap counted apart | rel18a (check_floorplan.py) |
| Synthesized cells | at most 1.5 times the plan | 48,456 (`synth_cells` in `runs/signoff.csv`) | signoff-rel18a |
| SRAM macros | 13 | 13 (9 weight banks, 4 checkpoints) | route-rel11 (check_floorplan.py) |
| Outline | 29,140 to 29,150 um2, 5:1 from 52% starting utilization | die 377.46 x 77.22 um (29,147 um2), core 375.30 x 75.06 um (5.00:1), 51.9% | signoff-rel18a (goals), rel18a (check_floorplan.py) |
| SLVT share | at most 35% of cells | 19.0% | rel18a (check_vt_mix.py) |
| Pin sides | fetch north, redirect and retire south, AHB and test west | as planned | route-rel11 (check_floorplan.py) |
| Scan | 16 chains, 15 on clk and 1 on hclk | 16 chains, 4,747 flops with 36 spare flops, every chain shifts | rel18a (scan_shift.py) |
| Control outputs after reset | never unknown | no X or Z on the RTL or the final netlist | rel18a (four_state.py) |
| Counter reads during a core reset | the value from before the reset or the reset value (interface, section 7) | no read of 2,584 returned a torn capture in 32 resets dropped mid-cycle, 10 with a mailbox load at the second edge; the RTL of 1.2 returned it 30 times | rel18a (reset_tear.py) |
| Clock gating | gated registers clocked only when loaded | the checkpoint read-data gate pulses in exactly the 90 cycles due of 1,400 | rel18a (clock_gates.py on the RTL) |
| Static IR drop | 3% per rail, of which the block's share is 1% | 0.82% on VDD (5.71 mV), 0.68% on VSS (4.72 mV), with the top's assumed M8 grid | signoff-rel18a |
| Power | | 98.0 mW on the workload | signoff-rel18a |
| Routing layers | signals M1 to M7, nothing on M8/M9 | signals on M2 to M7, no signal net above M7; routing and DRC pass | signoff-rel18a |
| Coverage | 90% lines and branches | 100% of lines, 100% of branches | signoff-rel18a |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 90% (18 of 20) in control | signoff-rel18a |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and the release bars pass | signoff-rel18a, release-rel18a |
| ECO revision sign-off | SIGNOFF PASS, at most 300 cells added or moved, new flops on existing leaves and chains | SIGNOFF PASS, and the release bars pass; metal-only: 0 cells added, removed, moved or resized, 22 spares used, 31 nets rerouted, M1 to M5 and V1 to V4 changed; the 4 new flops on spare flops of a base `clk` leaf and of its chains | signoff-eco-rel18c, release-eco-rel18c |

## 3 Build and test

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.
A revision counts as signed off only when `signoff` ends in SIGNOFF PASS and
the project's own checks pass.

The test command, which CI runs, is:

    make ci

It runs the model and check tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan, scan and Vt checks, and `signoff run --early` on the placed database.
The function checks (on 7 cores) and the flow (on 8 threads) run side by side.

`make signoff` builds both revisions from a clean checkout to GDS and views,
and runs `signoff/bpu.toml`, then `signoff/bpu_eco.toml`, each followed by the
project's own checks. `make record` does the same with `--record`, so both
sign-offs write their rows of `runs/signoff.csv`. Its parts are described in
the integration notes, section 10 (Rebuilding). The stage targets are `synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `route-eco`, `final` and `views`,
then `eco-src`, `eco-synth`, `eco-revision` and `views-eco`. A stage is redone
only when the content of its inputs changes.

The measured wall times are listed below. `make -j2 signoff` runs the base's
sign-off beside the ECO revision's build once the base's final database is
written.

| Step | Wall time | Run |
|---|---|---|
| `.ci/run` on a clean checkout, against the 20 minutes that CI aims at | 12 min 36 s (756 s) with an empty HOME, alone; 13 min 54 s (834 s) beside a `--release` run of 8 threads | ci2 (a clean clone of 118f84f), ci1 (of 75cd46a) |
| `make -j2 signoff SIGNOFF_RECORD=--record` from a clean checkout: both revisions built, signed off and recorded | 2 h 10 min 2 s on 8 threads a flow step, its first 10 min beside `signoff run --release` | rel19a |
| Within it: the base to its final database, and the ECO revision (trial included) after it | 1 h 20 min 21 s and 14 min 32 s | rel19a |
| Within it: synthesis to the base's final database | 1 h 15 min 44 s, 47 min 1 s of it in the detailed route | rel18a |
| `make record-base` on rel18a's final database: views, sign-off and own checks | 21 min 53 s on 7 threads, beside the ECO revision | signoff-rel18a |
| `make eco-trial` in rel18a's tree after the ECO RTL changed: ECO synthesis and the trial after the tree | 4 min 47 s on 8 threads | eco-rel18c |
| `make views-eco check-eco-frozen`: the ECO revision on rel18a's final database and its views | 12 min 34 s on 8 threads | eco-rel18c |
| `make record-eco`: ECO views, sign-off and own checks | 25 min 57 s on 8 threads | signoff-eco-rel18c |
| `signoff run signoff/bpu_eco.toml --release` | 22 min 59 s on 8 threads, its last 10 min beside rel19a | release-eco-rel18c |
| `signoff run --release` on the base | 22 min 20 s on 7 threads | release-rel18a |
| `make -j2 signoff SIGNOFF_RECORD=--record` from a clean checkout: both revisions built, signed off and recorded | 1 h 57 min 49 s on 8 threads a flow step, beside another build | rel16 |
| Within it: synthesis to the base's final database | 1 h 15 min 33 s, 43 min 4 s of it in the detailed route | rel16 |
| Within it: the metal-only ECO revision after the base's final database | 20 min 4 s | rel16 |
| `signoff run --release` on both configurations, side by side | 21 min 11 s | release-rel16, release-eco-rel16 |
| Base to its final database (synthesis to placement taken from cl8) | 1 h 16 min, 46 min of it in the detailed route | rel11 |
| `make record-base`: views, sign-off and own checks | 24 min | signoff-rel11 |
| `make eco-revision` on the base's final database | 17 min | eco-rel11 |
| `make record-eco`: views, sign-off and own checks | 25 min | signoff-eco-rel11 |
| `make signoff` on rel11's stage results, no stage rebuilt | 44 min 44 s, SIGNOFF PASS for `bpu` and `bpu_eco` | signoff-all-rel11 |
| `make signoff` from a clean checkout: base from synthesis to its sign-off verdict | 1 h 54 min on 8 threads, detailed route 49 min 54 s | rel12a |
| `make views views-eco` from the global route: base to its views, and the ECO revision with its views | 1 h 23 min 37 s on 7 threads | rel12b |
| Base from the clock tree to its final database, with the trial mapping | 1 h 10 min on 7 threads | route-sp3 |
| `make eco-revision`, metal-only | 16 min 48 s | eco-sp3 |
| `make record-base` and `make record-eco`, side by side | 27 min 11 s and 25 min 29 s | signoff-sp3, signoff-eco-sp3 |

## 4 Release notes

### 1.3 (on the RTL of c5be244)

- The core state's reset passes a two-flop synchronizer of its own and is asserted, as well as released, on a `clk` edge; the port outputs still fall when `rst_n` falls. A counter or `STATUS` read during a core reset can no longer return a word torn between its old and its reset value (`scripts/reset_tear.py`, which fails on the RTL of 1.2).
- The base laid out again, with 696 spare cells: the `fetch_ready` region gains the functions of this RTL's ECO change list.
- The ECO RTL keeps the `fetch_ready` next state without the starvation limit as a kept net, so the metal-only ECO reuses the base's next state and adds the limit after it: 22 spares used, 31 nets rerouted, M1 to M5 and V1 to V4 changed (signoff-eco-rel18c).
- The ECO route keeps the ECO's nets on M6 and below, so V6 and M7 to M9 stay the base's; the ECO script's signatures hold 65,536 patterns; the base no longer waits for the ECO trial.
- `scripts/train_rate.py` measures the fetch rate with a training request always waiting: 1.000 in the base, 0.941 in the ECO revision.
- Interface sections 2, 4.1, 8.1 to 8.3 and 9.2, and specification sections 5.2, 7.4 and 10.2, say what the design does.

### 1.2 (tree of commit 6f109ca, on the RTL of 1.0)

- 678 spare cells in 31 regions, and the ECO revision as a metal-only change: 43 spares used, no cell added, removed, moved or resized, 116 nets rerouted, M1 to M6 and V1 to V5 changed (signoff-eco-rel16).
- The routed ECO stage reads each input's hold against the register that the sign-off takes for the port budgets: hold at FF +7.3 ps in both revisions and every input at least +7.4 ps, against +4.9 and +3.4 ps in release 1.1 (signoff-rel16, signoff-eco-rel16).
- The flow's steps run one at a time under `make -j`, so the fill step no longer reads a routed database left from an earlier build.
- One `make -j2 signoff` from a clean checkout builds and signs off both revisions (rel16).

### 1.1 (commit abfda5c, on the RTL of 1.0)

- A denser M5 grid brings the static drop within the 1% share (VDD 1.68% in signoff-rel1, 0.71% in signoff-rel11).
- Clock-tree changes lower the worst clock-pin slew at TT (59.0 ps in signoff-rel1, 42.5 ps in signoff-rel11).
- Hold repair keeps a margin at the inputs (+2.2 ps at FF in signoff-rel1, at least +11.8 ps in signoff-rel11).
- The ECO script gives the response queue's flops the RTL's names, and `make eco-frozen` writes the `[frozen]` list.
- `make signoff` signs off both revisions, and CI runs the function checks and the flow side by side.

### 1.0 (commit 1a43e6f)

- The base and the ECO revision, signed off with the release bars (release-rel1, release-eco-rel1), their views and the integration notes.
- The block's IR share and the hold on `scan_in[9]` at FF were left open (signoff-rel1).

## 5 Known weaknesses

Each weakness is given in one line below. The integration notes, section 11
(Known weaknesses and open items), give the figures and the effect on the top.

- Hold at FF keeps only +1.0 ps in the base, from `datapath.bank[7].weight_bank.row_stage2[3]` into the macro pin `waddr_in[3]`, and 13 endpoints stay under the routed ECO stage's 12 ps target; that stage only swaps cells and found none on these paths that it could slow (rel18a). Flat timing at the top may read hold inside the block 4 to 6 ps worse. Release 1.2 kept +7.3 ps (signoff-rel16).
- The torn-capture run models the tear only at the six counters; the single-bit registers that still sample the asynchronous port gate (the counters' event registers, and control state that the state reset clears two edges later) are taken to settle within a cycle, as a synchronizer's first stage does.
- A pulse on `rst_n` shorter than a `clk` cycle, which the integration notes (section 4) rule out, stops the ports for two cycles but may not reset the core state.
- The worst signal slew is 318.1 ps at FF on `_80409_/A`, 1.9 ps under the 320 ps limit; the routed ECO stage could not speed up its driver (signoff-rel18a). Release 1.2 read 308.7 ps (signoff-rel16).
- In release 1.1 the ECO revision renames 60 response-queue flops, which the sign-off counts as added and removed (signoff-eco-rel11); the base's synthesis now gives them the RTL's names.
- The ECO script reuses a base net only where the ECO netlist has a net of the same function. The ECO RTL therefore keeps the unlimited `fetch_ready` next state as a net of its own; rebuilt from the ECO netlist's own restructured cone, the change took 69 spares and missed setup at SS by 190.6 ps in the trial on this base (rel18a). A later change that cannot be written as gates after a kept net of the base's function would meet the same limit.
- The metal-only ECO rebuilds register inputs only, maps gates onto spares of the same function, inserts no repeaters and has no `hclk` spare flop (design review V2 to V5).
- The SRAM macros have typical-only timing views and no layout, so macro timing, power and IR drop are estimates.
- The sign-off's DRC samples 61 of the die's 304 windows (signoff-rel18a).
- Predictions resume in 6 cycles after back-to-back redirects with the reserve spent, and a redirect on the newest of 64 blocks in flight waits for a retire (interface, section 5.2).
- The two-branch update saturates once, unlike a per-branch predictor near a sum's limit (specification, section 2.4).
- The inputs with the least setup margin at SS are `fetch_resp_ready`, +38.8 ps in the base (signoff-rel18a), and `redirect_valid`, +34.5 ps in the ECO revision, whose starvation gate sits on its path into `fetch.fetch_ready_q` (signoff-eco-rel18c); integration notes, section 7.2.
- The router cannot reserve M6 tracks for the east-west trunks (design review R8), and the M5 grid raises its first pass to 20,412 markers (route-rel11).
- The two training clock gates are clocked about 135 ps ahead of their flops and meet setup only through sizing (route-frz).
- Three drawn mutants survive the bench: the checkpoint data gate's enable stuck at 1, `train.grant` stuck at 1 in the update of `train.head_up_q`, and the reset of `response.entry_q` lost (signoff-rel18a).
- Sign-off counts 44,607 logic cells (signoff-rel18a), while the plan's 48,000 is taken against the 48,130 cells at placement (place-cl1).
