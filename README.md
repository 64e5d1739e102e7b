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

![Placed layout](runs/layout_place.png)

The placed strip above shows the nine weight banks along the north edge in
path-distance order and the four checkpoint macros along the south edge, with
the control and fabric logic at the west end.

## Status

The design is **not signed off**. It is placed at full size; the clock tree,
routing, GDS and the full sign-off run are the next work. Every open item stands
in `signoff/pending`. The layout figures below come from run place-ci, `make ci` on a clean clone of
commit 61766df; later commits leave the RTL, constraints and flow as they were
and change the bench, the documents and the records. The function figures come
from the same checks on the latest bench.

The table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1111 ps (900 MHz) | WNS +1.8 ps, TNS 0, ideal clocks, placement parasitics | place-ci |
| Fabric clock | 4 ns (250 MHz) | met at placement (no failing endpoint) | place-ci |
| Hold at FF | no violation | -10.3 ps at the macro inputs, not repaired before the clock tree | place-ci |
| Throughput | 1 fetch block per cycle | 1.000 | bench test=workload |
| Direction latency | at most 4 cycles after the fetch | 4, asserted on every block | bench, all runs |
| Resume after a redirect | at most 5 cycles | 5 at full rate, with a full queue or 64 blocks in flight; 6 after back-to-back redirects with the reserve spent (listed) | bench test=redirect, test=tagwrap, test=full_resume |
| Placed standard cells | about 48,000 | 48,113 at `HISTORY` 32 (fill, tap, decap excluded) | place-ci |
| SRAM macros | 13 | 13 (9 weight banks, 4 checkpoints) | place-ci |
| Outline | 5:1 from 52% starting utilization | core 375.30 x 75.06 um (5.00:1), die 377.46 x 77.22 um, 51.9% starting utilization | place-ci |
| SLVT share | at most 35% of cells | 17.6% | place-ci |
| Static IR drop | 3% per rail | not measured (no routed design) | |
| Routing layers | signals M1 to M7, nothing on M8/M9 | flow settings M2 to M7 | check_floorplan.py |
| Coverage | 90% lines and branches | 100% of lines, 100% of branches | make ci, function checks |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 85% (17 of 20) in control | make ci, function checks |
| Sign-off | SIGNOFF PASS | not run in full | |

## Known weaknesses

- Predictions resume within 5 cycles of an acted redirect with a full queue or
  every tag in flight, through one reserved queue entry and tag and through a
  redirect test on registered state that raises `fetch_ready` early. Two cases
  still take longer: redirects in back-to-back cycles after the reserve was
  spent (6 cycles), and a redirect on the newest block with all 64 tags in
  flight, which frees no tag and waits for a retire.
- The two-branch update is saturated once, so it differs from a per-branch
  predictor when a partial sum lies within 128 of its limit.
- The redirect-tag path into the response-valid flop (610 ps input delay) has
  the least margin of the input paths.
- Four drawn mutants survive the bench (the bars pass): the checkpoint
  clock-gate enable stuck at 1 (power only), the reset of the response payload
  (undefined while `fetch_resp_valid` is low), the reset of the F1 valid flop
  (seen only with a one-cycle reset, shorter than the interface allows), and
  the training head's step bits shifting without a grant, which shows only when
  `scan_en` opens the head's clock gate.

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
Yosys with read_slang, OpenROAD, Verilator 5, KLayout and Python 3 with pytest.

## Use

The test command, which CI runs, is:

    make ci

It runs the model and check tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan, scan and Vt checks, and `signoff run --early` on the placed database.
It takes about 40 minutes on 8 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make
timing-place`, `make picture`, `make cts`, `make route`, `make final`,
`make views` and `make signoff`. A stage is redone only when the content of its
inputs changes. `build/` holds every result and may be a link to a cache folder.
