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
which adds the training starvation limit, are built from one source tree.

![Routed layout](runs/layout_final.png)

Weight banks lie along the north edge, checkpoint macros along the south edge
and control at the west end, with flops in orange and spare cells in magenta
(rel16).

## 1 Status

Release 1.2 is signed off. The base carries 678 spare cells in 31 regions
(specification, section 7.6), and the ECO revision is a metal-only change
that maps the starvation limit onto 43 of them, leaves every cell of the
base in its place and changes M1 to M6 and V1 to V5 only, so both revisions
share every other mask. Its release run rel16 is one `make -j2 signoff
SIGNOFF_RECORD=--record` in a clean checkout, with no stage copied (1 h 57
min 49 s): both revisions ended in SIGNOFF PASS in `func` and `shift`, the
own checks passed, and the rebuilt views equal the committed ones
(signoff-rel16, signoff-eco-rel16). `signoff run --release` then passed on
both configurations (release-rel16, release-eco-rel16). Every hold path and
every input keeps at least +7.3 ps at FF in both revisions. The whole
release is recorded in [Release 1.2](runs/release_1_2.rst).

Release 1.1 (commit abfda5c), the one before, also ended in
SIGNOFF PASS for both revisions in `func` and `shift`, with the own checks passing (signoff-rel11,
signoff-eco-rel11), and `signoff run --release` passed on both configurations
(release-rel11, release-eco-rel11). The release run rel11 was not a clean
build: it ran in a clone of commit 165ac97, but its synthesis, floorplan and
placement were copied from run cl8, a clean checkout of 45a17df with the same
stage hashes. The RTL is frozen at commit d01bfd7 (specification, section 13),
and the ECO revision's change is `eco/rtl.patch` on it.

The earlier builds are recorded in
[Spare layout, first build](runs/spares_sp1.rst),
[Spare layout, second build](runs/spares_sp2.rst) and
[Spare layout, third build](runs/spares_sp3.rst). Run times, older
releases and the background of the weaknesses are in
[Run times and release history](runs/history.rst).

## 2 Targets and results

The table compares the targets with the results of the release run rel16
and its sign-offs (signoff-rel16, signoff-eco-rel16) where they are given,
and of release 1.1 elsewhere, all on the RTL of d01bfd7. `bpu` is one flat level, so the sign-off's timing
is already the flat timing of the block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1111 ps (900 MHz) | WNS +14.6 ps, extracted parasitics; +183.3 ps at TT, +241.4 ps at FF | signoff-rel16 |
| Fabric clock | 4 ns (250 MHz) | met | signoff-rel16 |
| Hold at every corner | no violation | +13.9 ps at SS, +13.3 ps at TT, +7.3 ps at FF (`retire.history_row_q[0][17]` into `train.tail_row_q[17]`); every input at least +7.4 ps at FF (`scan_in[9]`) | signoff-rel16 |
| Clock-pin slew at TT | at most 60 ps | 38.6 ps (`train.tail_row_q[206]`) | signoff-rel16 |
| Port-register clocks | within 5% of the period of the tree's mean | 44.2 ps at SS, 35.6 ps at TT, 33.4 ps at FF against 55.6 ps; 0 of 194 over | signoff-rel16 |
| Throughput | 1 fetch block per cycle | 1.000 | bench test=workload |
| Direction latency | at most 4 cycles after the fetch | 4, asserted on every block | bench, all runs |
| Resume after a redirect | at most 5 cycles | 5 at full rate, with a full queue or 64 blocks in flight; 6 after back-to-back redirects with the reserve spent (listed) | bench test=redirect, test=tagwrap, test=full_resume |
| Placed standard cells | about 48,000 functional | 48,231 at placement (+0.5%), 53,133 after the tree, hold repair and routing; 678 spares (1.28%), fill, tap and decap counted apart | sp2 placement, rel16 (check_floorplan.py) |
| Synthesized cells | at most 1.5 times the plan | 49,109 (`synth_cells` in `runs/signoff.csv`) | signoff-rel11 |
| SRAM macros | 13 | 13 (9 weight banks, 4 checkpoints) | route-rel11 (check_floorplan.py) |
| Outline | 29,140 to 29,150 um2, 5:1 from 52% starting utilization | die 377.46 x 77.22 um (29,147 um2), core 375.30 x 75.06 um (5.00:1), 52.0% | signoff-rel11 (goals), route-rel11 |
| SLVT share | at most 35% of cells | 17.2% | rel16 (check_vt_mix.py) |
| Pin sides | fetch north, redirect and retire south, AHB and test west | as planned | route-rel11 (check_floorplan.py) |
| Scan | 16 chains, 15 on clk and 1 on hclk | 16 chains, 4,743 flops with 36 spare flops, every chain shifts | rel16 (scan_shift.py) |
| Control outputs after reset | never unknown | no X or Z on the RTL or the final netlist | route-rel11 (four_state.py) |
| Clock gating | gated registers clocked only when loaded | the checkpoint read-data gate pulses in exactly the 93 cycles due of 1,401 | clock_gates.py on the RTL |
| Static IR drop | 3% per rail, of which the block's share is 1% | 0.76% on VDD (5.29 mV), 0.65% on VSS (4.54 mV), with the top's assumed M8 grid | signoff-rel16 |
| Power | | 98.2 mW on the workload | signoff-rel16 |
| Routing layers | signals M1 to M7, nothing on M8/M9 | signals on M2 to M7, no signal net above M7; routing and DRC pass | signoff-rel11 |
| Coverage | 90% lines and branches | 100% of lines, 100% of branches | signoff-rel11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 90% (18 of 20) in control | signoff-rel11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and the release bars pass | signoff-rel16, release-rel16 |
| ECO revision sign-off | SIGNOFF PASS, at most 300 cells added or moved, new flops on existing leaves and chains | SIGNOFF PASS as a metal-only change: 0 cells added, removed, moved or resized, 43 spares used, 116 nets rerouted, M1 to M6 and V1 to V5 changed; setup +14.5 ps at SS, hold +7.3 ps at FF | signoff-eco-rel16 |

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
| `.ci/run` on a clean checkout, against the 20 minutes that CI aims at | 12 min 11 s (731 s) | CI of the landing of a792f85 |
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

- Hold at FF keeps +7.3 ps in both revisions, 1.3 ps above the 6 ps aim, and the worst input +7.4 ps (signoff-rel16, signoff-eco-rel16).
- One BUFx10 net of 89 loads along bank 0 routes on M2 and M3 in short steps and reaches 308.7 ps of slew at FF, against the 320 ps limit (signoff-rel16). Splitting it at global route cost 1.5 ps of hold at FF (rel15), so it is left whole.
- In release 1.1 the ECO revision renames 60 response-queue flops, which the sign-off counts as added and removed (signoff-eco-rel11); the base's synthesis now gives them the RTL's names.
- The metal-only ECO rebuilds register inputs only, maps gates onto spares of the same function, inserts no repeaters and has no `hclk` spare flop (design review V2 to V5).
- The SRAM macros have typical-only timing views and no layout, so macro timing, power and IR drop are estimates.
- The sign-off's DRC samples 61 of the die's 304 windows (signoff-rel11).
- Predictions resume in 6 cycles after back-to-back redirects with the reserve spent, and a redirect on the newest of 64 blocks in flight waits for a retire (interface, section 5.2).
- The two-branch update saturates once, unlike a per-branch predictor near a sum's limit (specification, section 2.4).
- `redirect_tag` is the input with the least setup margin, +18.3 ps at SS (signoff-rel11) and +8.7 ps in the ECO revision (signoff-eco-rel11).
- The router cannot reserve M6 tracks for the east-west trunks (design review R8), and the M5 grid raises its first pass to 20,412 markers (route-rel11).
- The two training clock gates are clocked about 135 ps ahead of their flops and meet setup only through sizing (route-frz).
- Three drawn mutants survive the bench without changing anything at the ports (signoff-cl1).
- Sign-off counts 45,209 logic cells (signoff-cl1), while the plan's 48,000 is taken against the 48,130 cells at placement (place-cl1).
