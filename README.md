# Zambezi-BPU

Zambezi-BPU is the conditional-branch direction predictor of one core: an
ahead-pipelined, path-based perceptron predictor that takes one fetch block per
core cycle and returns a direction and a low-confidence flag for each of the
block's two branch slots. Weights are 8-bit signed, in nine 1R1W register-file
macros; both sum vectors are checkpointed per block in four single-port SRAMs,
so a redirect restores them and resumes predictions within five cycles. Retired
branches that mispredicted or were low-confidence train the weights in read
slots that fetch leaves free. Control registers and counters sit on an AHB-Lite
port on a separate fabric clock.

The block is one flat level, `bpu`, implemented in ASAP7 as a 5:1 strip between
instruction fetch (north) and decode (south), with 13 SRAM macros and about
48,000 standard cells at a history length of 32.

![Routed layout](runs/layout_final.png)

The routed strip above shows the nine weight banks along the north edge in
path-distance order and the four checkpoint macros along the south edge, with
the control and fabric logic at the west end. Flops are drawn in orange. The
picture is drawn by `scripts/layout_picture.py` (`make picture-final`) from
the DEF of run route-rel11.

## Status

Release 1.1 (commit abfda5c) is the block's signed-off release. In the
release run rel11, from a clean checkout of commit 165ac97 on 8 threads,
`make record-base` and `make record-eco` (the two halves of `make record`,
run side by side) ended in SIGNOFF PASS for `bpu` and `bpu_eco` in `func`
and `shift`, with the own checks passing on both final databases, and
`signoff run --release` passed on both configurations (release-rel11,
release-eco-rel11). Commit abfda5c adds to 165ac97 only what that run
wrote: the views, the run table's sign-off rows, the hand-off tables and
the layout picture. The run record is `runs/release_1_1.rst`. Release 1.0
(commit 1a43e6f) stays buildable from its commit (`runs/release_1_0.rst`).

Release 1.1 meets the block's 1% share of the IR drop (0.707% on VDD,
0.647% on VSS), every input port keeps at least +11.8 ps of hold at FF
(`scan_in[7]`), and the worst clock-pin slew at TT is 42.5 ps, against the
55 ps that it aims at (signoff-rel11). The ECO revision on this base adds
45 cells and removes 21, with 141 nets rerouted in one window while every
other routed net is held, and it gives the response queue's 60 widened
flops the RTL's names, so that `rtl` passes (eco-rel11,
signoff-eco-rel11).

The RTL is frozen at commit d01bfd7, as declared in the specification,
section 13 (RTL freeze); a later change under `rtl/` needs a reason from a
report, a review finding or a failing test. The ECO revision's change
(training starvation limit) is `eco/rtl.patch` on that RTL. `bpu` is one
flat level, so the sign-off's timing is already the flat timing of the
block.

The table compares the targets with the results of rel11, all on the RTL
of d01bfd7. place-cl1 is the closure run at flow commit 9366d13, whose
netlist and placement targets rel11 shares.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1111 ps (900 MHz) | WNS +11.4 ps, extracted parasitics; +162.0 ps at TT, +238.7 ps at FF | signoff-rel11 |
| Fabric clock | 4 ns (250 MHz) | met | signoff-rel11 |
| Hold at every corner | no violation | +11.9 ps at SS, +12.2 ps at TT, +4.9 ps at FF; every input at least +11.8 ps at FF (`scan_in[7]`) | signoff-rel11 |
| Clock-pin slew at TT | at most 60 ps | 42.5 ps (`datapath.slice[2].sum_slice.restore`) | signoff-rel11 |
| Port-register clocks | within 5% of the period of the tree's mean | 41.9 ps at SS, 34.5 ps at TT, 31.8 ps at FF against 55.6 ps; 0 of 194 over | signoff-rel11 |
| Throughput | 1 fetch block per cycle | 1.000 | bench test=workload |
| Direction latency | at most 4 cycles after the fetch | 4, asserted on every block | bench, all runs |
| Resume after a redirect | at most 5 cycles | 5 at full rate, with a full queue or 64 blocks in flight; 6 after back-to-back redirects with the reserve spent (listed) | bench test=redirect, test=tagwrap, test=full_resume |
| Placed standard cells | about 48,000 | 48,130 at placement (+0.3%), 51,708 after the tree, hold repair and routing; fill, tap and decap excluded | place-cl1, route-rel11 (check_floorplan.py) |
| Synthesized cells | at most 1.5 times the plan | 49,109 (`synth_cells` in `runs/signoff.csv`) | signoff-rel11 |
| SRAM macros | 13 | 13 (9 weight banks, 4 checkpoints) | route-rel11 (check_floorplan.py) |
| Outline | 29,140 to 29,150 um2, 5:1 from 52% starting utilization | die 377.46 x 77.22 um (29,147 um2), core 375.30 x 75.06 um (5.00:1), 52.0% | signoff-rel11 (goals), route-rel11 |
| SLVT share | at most 35% of cells | 17.5% | route-rel11 (check_vt_mix.py) |
| Pin sides | fetch north, redirect and retire south, AHB and test west | as planned | route-rel11 (check_floorplan.py) |
| Scan | 16 chains, 15 on clk and 1 on hclk | 16 chains, 4,707 flops, every chain shifts | route-rel11 (scan_shift.py) |
| Control outputs after reset | never unknown | no X or Z on the RTL or the final netlist | route-rel11 (four_state.py) |
| Clock gating | gated registers clocked only when loaded | the checkpoint read-data gate pulses in exactly the 93 cycles due of 1,401 | clock_gates.py on the RTL |
| Static IR drop | 3% per rail, of which the block's share is 1% | 0.71% on VDD (4.95 mV), 0.65% on VSS (4.53 mV), with the top's assumed M8 grid | signoff-rel11 |
| Power | | 97.9 mW on the workload | signoff-rel11 |
| Routing layers | signals M1 to M7, nothing on M8/M9 | signals on M2 to M7, no signal net above M7; routing and DRC pass | signoff-rel11 |
| Coverage | 90% lines and branches | 100% of lines, 100% of branches | signoff-rel11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 90% (18 of 20) in control | signoff-rel11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and the release bars pass | signoff-rel11, release-rel11 |
| ECO revision sign-off | SIGNOFF PASS, at most 300 cells added or moved | SIGNOFF PASS, and the release bars pass; 45 cells added, 21 removed, none moved or resized, and 60 flops renamed, which the sign-off counts as added (105 of 300); setup +8.7 ps at SS, hold +3.4 ps at FF, every input at least +12.1 ps at FF | signoff-eco-rel11, release-eco-rel11 |

## Release notes

### 1.1

Release 1.1 is commit abfda5c, on the RTL of 1.0 (d01bfd7); what changed
from 1.0:

- Power grid: M5 pairs across the weight-bank span and in the channels
  between the banks, and one M6 pair along the north edge (specification,
  section 8). The block's static drop fell from 1.68% to
  0.71% on VDD and from 1.42% to 0.65% on VSS, within its 1% share, and
  both sign-off configurations hold that share as a goal on the drop.
- Clock tree: leaf buffers that stood across a macro from their registers
  move to them, so that the leaf no longer runs round the macro on M2 and
  M3 (59.0 ps of clock-pin slew at TT in 1.0); late port-register
  branches hang one level higher, which brings the fetch, redirect, retire
  and scan-port registers within 42 ps of the tree's mean at SS; and a
  late scan-chain register behind a clock gate gets a buffer of its own
  beside the gated tree's root buffer (42.5 ps of worst clock-pin slew at
  TT, was 57.7 ps in cl7).
- Hold repair after global routing keeps a margin at the input ports, so
  that every input has at least +11.8 ps of hold at FF (+2.2 ps on
  `scan_in[9]` in 1.0).
- ECO revision: the script gives the response queue's flops, which the
  base's synthesis names after widened memory words, the RTL's names, so
  the sign-off's `rtl` check pairs them correctly; the `[frozen]` list is
  written from the ECO report by `make eco-frozen` and checked before the
  sign-off.
- `make signoff` builds and signs off the base and then the ECO revision,
  and reports both verdicts; `make record` does so with `--record`.
- CI runs the function checks and the flow through placement side by side.

### 1.0

- Two revisions from one source tree: the base (`signoff/bpu.toml`) and the
  ECO revision with the training starvation limit of the specification,
  section 3.7 (`signoff/bpu_eco.toml`), built on the base's routed database
  by `flow/eco_revision.tcl`.
- Both signed off in `func` and `shift` at SS, TT and FF, with the release
  bars (release-rel1, release-eco-rel1).
- Hand-off views of both revisions: abstract LEF, Liberty at SS and FF (each
  written with its corner alone loaded, from an SDC without a driving cell),
  gate netlist, SPEF, the SDC of each mode, DEF and GDS. The LEF and Liberty
  views are committed under `views/base` and `views/eco` and checked against
  each rebuild.
- Integration notes for the top (`doc/integration.rst`): pins by edge and
  order, supply pins and the feed points that the IR analysis assumed, IR
  drop and power, clock insertion delays, port budgets and slack, scan
  chains of both revisions, the ECO's change list, how to rebuild, and the
  open items.
- Open in 1.0: the block's 1% share of the IR drop (1.68% reached, section
  Known weaknesses), hold at FF on `scan_in[9]` under the 6 ps that flat
  timing at the top may take (+2.2 ps), and the other items below.

## Known weaknesses

- Predictions resume within 5 cycles of an acted redirect with a full queue or
  every tag in flight, through one reserved queue entry and tag and through a
  redirect test on registered state that raises `fetch_ready` early. Two cases
  still take longer: redirects in back-to-back cycles after the reserve was
  spent (6 cycles), and a redirect on the newest block with all 64 tags in
  flight, which frees no tag and waits for a retire.
- The two-branch update is saturated once, so it differs from a per-branch
  predictor when a partial sum lies within 128 of its limit.
- The base's synthesis names the flops of the response queue
  (`response.entry_q`, 7 entries of 10 bits) after widened memory words of
  four entries, not after the RTL's entries. The base's `rtl` check passes
  on them, but on the ECO revision the names paired the netlist's entry 4
  with the RTL's entry 1 and the check failed on 20 registers
  (signoff-eco-cl5). The ECO script renames the 60 flops after its route
  (commit c17a715), and `rtl` passes on the ECO revision
  (signoff-eco-rel11). The sign-off therefore counts them as cells added
  and removed by the ECO (105 cells added or moved, of which 60 are
  renamed, against the goal of 300), and `scripts/check_eco_clock.py`
  counts them as new flops on the base's clock leaves. Naming them in the
  base's synthesis would need a new base layout and has not been done. The
  history memories of the retire unit are widened the same way, but their
  names do not collide with the RTL's, and `rtl` passes on them.
- The redirect window test on `redirect_tag` is the input path with the
  least margin. With `bpu_tag_bound` kept as its own hierarchy it has
  +18.3 ps at SS and +238.7 ps at FF after routing (`redirect_tag[3]`
  into `fetch.fetch_ready_q`, hand-off tables of signoff-rel11), since the
  tree step clocks `fetch_ready_q` earlier. In the ECO revision the new
  logic into that register leaves +8.7 ps at SS after its setup repair
  (signoff-eco-rel11).
- The block's 1% share of the IR drop is met with the denser M5 grid (0.71%
  on VDD, signoff-rel11), whose via stacks to the M2 rails take M3 tracks
  between the macros: the first three passes of the detailed route left
  16%, 45% and 66% more markers than in route-rel1 (20,412, 3,267 and
  2,658 in route-rel11), and the router still ended clean, in 42 min 45 s
  against 1 h 49 min 46 s in route-rel1, which shared the machine with a
  heavier load. Spreading the logic between the macros
  was tried twice, with a detail-placement pad of one site and with a global
  placement density of 0.50. Neither removed more than 7% of the first
  pass's markers, and the lower density cost 21 ps of setup at SS after
  routing, so neither is in the flow (`runs/spread_study.rst`).
- The router cannot reserve M6 tracks for the east-west trunks (design review
  R8); they get priority in global routing instead.
- The two training clock gates are clocked about 135 ps ahead of their flops,
  and their enables meet setup only through sizing in the repair (route-frz).
- Three drawn mutants survive the bench (the bars pass, signoff-cl1), and
  none of them changes what the interface defines at the ports in `func` or
  `shift`. With the checkpoint read-data gate enabled in every cycle, that
  register reloads the macro's read data, which holds from one repair read to
  the next, so only power changes. The gate clocks that register alone (the
  checkpoint macros run on the core clock with their chip enable), and the
  bench cannot see it close, because a probe inside the design breaks the
  sign-off's bench rules and has no path in the gate netlists. The project's
  own check `scripts/clock_gates.py` shows on the RTL that the gate pulses in
  exactly the cycles due, and fails with the enable tied to 1. Without its
  reset a response entry differs only while `fetch_resp_valid` is low, when
  the payload is undefined. The training head shifting its step bits without
  a grant acts only in a core reset, after which the empty head is loaded
  before it is read, or when `scan_en` opens the head's clock gate in
  `shift`, where every flop loads its scan input instead.
- Sign-off records 49,109 synthesized cells (`synth_cells`) and counts 45,209
  logic cells, while the project's own count of placed standard cells is
  48,130 at placement (cl1) and 51,708 after the tree, repair and routing (fill,
  tap and decap excluded, rel11). The planned 48,000 is taken against the count
  at placement.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench with its reference model |
| `model/` | Python reference model and its tests |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | Tcl flow library and OpenROAD-flow-scripts settings |
| `scripts/`, `tests/` | the project's own checks and their failure tests |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

The test command, which CI runs, is:

    make ci

It runs the model and check tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan, scan and Vt checks, and `signoff run --early` on the placed database.
The function checks (on 7 cores) and the flow (on 8 threads) run side by side.
On a clean checkout `.ci/run` took 28 min (run ci-1.1a, on the 15-core machine
beside about 4 threads of other work), 24 min 51 s (1,491 s) in the CI of
the landing of commit c3a43b2, and 18 min 16 s (1,096 s) in the CI of the
landing of commit 790e375 and 11 min 15 s (675 s) in the CI of the landing
of commit a935cea, against the 20 minutes that CI aims at.
The flow is the longer branch: 4 min of synthesis, 3 min of floorplan, 18 min
of placement and 2 min of early sign-off. The function checks ended after
about 14 min, 13 of them in the mutant run.

Other targets: `make synth`, `make floorplan`, `make place`, `make
timing-place`, `make picture`, `make cts`, `make timing-cts`, `make grt`,
`make route`, `make route-eco`, `make final`, `make views`, `make
checks-final`, `make signoff-base`, `make record` and `make record-base`; for
the ECO revision `make eco-src`, `make eco-synth`, `make eco-revision`, `make
checks-eco`, `make views-eco`, `make eco-frozen`, `make check-eco-frozen`,
`make signoff-eco` and `make record-eco`. A stage is redone only when the
content of its inputs changes. `build/` holds every result and may be a link
to a cache folder.

`make signoff` builds and signs off both revisions from a clean checkout. The
base is rebuilt to GDS with its views, and `signoff run signoff/bpu.toml` runs
every check in both modes, followed by the project's own checks on the final
database (`make checks-final`: targets, Vt mix, port-register clocks, scan
shift through every chain, the four-state reset run on the RTL and the final
netlist, and the checkpoint clock gate). The ECO revision is then built on the
base's final database with its views, its `[frozen]` exceptions are compared
with the ECO report (`make check-eco-frozen`), and `signoff run
signoff/bpu_eco.toml` and `make checks-eco` run on it. A failing sign-off or
check does not stop the other parts. Only a base build that ends without a
final database leaves the ECO revision unbuilt. The run ends with one line for
each revision, which gives the result of its own checks and the last line of
its sign-off, and it exits non-zero when any part failed. `make signoff-base`
and `make signoff-eco` do the same for one revision.

In the release run rel1 (8 threads, beside one other run of 6 threads) the two
revisions were built and signed off one after the other. The base took
3 h 36 min from a clean checkout: 5 min of synthesis, 3 min of floorplan,
16 min of placement, 8 min of clock tree, 17 min of global route, 1 h 50 min
of detailed route (peak 20.3 GB), 4 min of the route-eco stage (threshold
swaps only, no routing), 11 min of the final stage, 3 min of views, 36 min of
sign-off on 8 cores and 4 min of own checks. The ECO revision then took
1 h 32 min: 46 min for `make eco-revision` (6 min of synthesis of the ECO RTL,
28 min of the ECO script, 25 of them in its windowed route, and 12 min of its
final stage) and 46 min for `make signoff-eco` (views, 39 min of sign-off and
4 min of own checks). In run cl4 (8 threads, beside one other run of 7
threads) `make signoff` built the base to its final database in 2 h 39 min,
1 h 53 min of it in the detailed route. Its parts then ran side by side,
because the changed layout needed its views and the ECO revision's
`[frozen]` list renewed before the sign-offs: the base's sign-off and own
checks in 44 min on 7 cores, and the ECO revision in 39 min (`make
eco-revision`) and its sign-off on 8 threads. In run cl5 the base reached
its final database in 2 h 39 min from a clean checkout, 1 h 38 min of it in
the detailed route; its views, sign-off and own checks then took 37 min on
8 threads beside the ECO revision (5 min of ECO synthesis and 32 min of the
ECO script and final stage, after a first try of the script stopped in its
setup repair, `runs/closure_cl5.rst`, section 7). In the release run rel11
(8 threads, beside another run of 8 threads) the base reached its final
database in 1 h 16 min, 46 min of it in the detailed route; `make
record-base` (views, sign-off and own checks) then took 24 min, beside
`make eco-revision` (17 min) and `make record-eco` (25 min), which started
once the ECO revision's views were committed (`runs/release_1_1.rst`).
One `make signoff` then ran both revisions in a clone of commit abfda5c
that took over rel11's stage results (every stage hash the same, so no
stage was rebuilt): views, both sign-offs and both sets of own checks took
44 min 44 s on 8 threads, and it ended in SIGNOFF PASS for `bpu` and
`bpu_eco`, with the record checks passing against rel11's rows
(signoff-all-rel11). One `make signoff` has not yet built both revisions
from a clean checkout in a single command.

The `[frozen]` exceptions of `signoff/bpu_eco.toml` name the cells that the
ECO removed or moved, and these names come from the base's layout. When a
rebuilt base gives other names, the ECO revision's sign-off is not run, and
the names that differ from the ECO report are listed. `make eco-frozen` writes
them again between the two marker comments of the `except` list, and the
renewed file is then reviewed and committed. `make record` runs `make signoff`
with `--record`, so both sign-offs write their rows of `runs/signoff.csv`.
