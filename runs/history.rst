===============================
Run times and release history
===============================

1 Release run of 1.1 (rel11)
============================

Release 1.1 was built in a clone of commit 165ac97 on 8 threads, beside
another run of 8 threads. The run was not built from a clean checkout
alone. Its synthesis, floorplan and placement had the same stage hashes as
those of run cl8, a clean checkout of 45a17df, so their results were copied
from cl8's build folder, and only the clock tree and the later stages ran in
the clone. The run record Release 1.1, section 1, gives the details.

The base reached its final database in 1 h 16 min, with cl8's synthesis,
floorplan and placement counted in, and 46 min of it in the detailed route.
``make record-base`` (views, sign-off and own checks) then took 24 min,
beside ``make eco-revision`` (17 min) and ``make record-eco`` (25 min),
which started once the ECO revision's views were committed.

One ``make signoff`` then ran both revisions in a clone of commit abfda5c
that took over rel11's stage results (every stage hash the same, so no
stage was rebuilt). Views, both sign-offs and both sets of own checks took
44 min 44 s on 8 threads, and the run ended in SIGNOFF PASS for ``bpu`` and
``bpu_eco``, with the record checks passing against rel11's rows
(signoff-all-rel11). One ``make signoff`` has not yet built both revisions
from a clean checkout in a single command.

2 Run times of make signoff
===========================

The wall times of the runs that built and signed off both revisions are
listed below. Every run used 8 threads and shared the machine with other
runs for at least part of its time, so the times depend on that load.

=====  ===========================  =================  ==============  ========================  ==================
Run    Other load                   Base to its final  Detailed route  Base views, sign-off and  ECO revision build
                                    database                           own checks
=====  ===========================  =================  ==============  ========================  ==================
rel1   one run of 6 threads         3 h 36 min with    1 h 50 min      3 + 36 + 4 min            46 min
                                    its sign-off
cl4    one run of 7 threads         2 h 39 min         1 h 53 min      44 min on 7 cores         39 min
cl5    trials of 7 threads, partly  2 h 39 min         1 h 38 min      37 min                    5 + 32 min
rel11  one run of 8 threads         1 h 16 min         46 min          24 min                    17 min
=====  ===========================  =================  ==============  ========================  ==================

The base time of rel11 counts cl8's synthesis, floorplan and placement
(section 1). The parts of each run are given below.

In the release run rel1 the two revisions were built and signed off one
after the other. The base took 3 h 36 min from a clean checkout: 5 min of
synthesis, 3 min of floorplan, 16 min of placement, 8 min of clock tree,
17 min of global route, 1 h 50 min of detailed route (peak 20.3 GB), 4 min
of the route-eco stage (threshold swaps only, no routing), 11 min of the
final stage, 3 min of views, 36 min of sign-off on 8 cores and 4 min of own
checks. The ECO revision then took 1 h 32 min: 46 min for ``make
eco-revision`` (6 min of synthesis of the ECO RTL, 28 min of the ECO
script, 25 of them in its windowed route, and 12 min of its final stage)
and 46 min for ``make signoff-eco`` (views, 39 min of sign-off and 4 min of
own checks).

In run cl4 ``make signoff`` built the base to its final database in
2 h 39 min. Its parts then ran side by side, because the changed layout
needed its views and the ECO revision's ``[frozen]`` list renewed before
the sign-offs: the base's sign-off and own checks in 44 min on 7 cores, and
the ECO revision in 39 min (``make eco-revision``) and its sign-off on
8 threads.

In run cl5 the base reached its final database in 2 h 39 min from a clean
checkout. Its views, sign-off and own checks then took 37 min on 8 threads
beside the ECO revision (5 min of ECO synthesis and 32 min of the ECO
script and final stage, after a first try of the script stopped in its
setup repair, run record Closure run cl5, section 7).

3 CI times
==========

The wall times of ``.ci/run`` on a clean checkout are listed below, against
the 20 minutes that CI aims at.

============================  =====================  ==============================================
Run                           Wall time              Note
============================  =====================  ==============================================
ci-1.1a                       28 min                 15-core machine, about 4 threads of other work
CI of the landing of c3a43b2  24 min 51 s (1,491 s)
CI of the landing of 790e375  18 min 16 s (1,096 s)
CI of the landing of a935cea  11 min 15 s (675 s)
============================  =====================  ==============================================

In ci-1.1a the flow was the longer branch: 4 min of synthesis, 3 min of
floorplan, 18 min of placement and 2 min of early sign-off. The function
checks ended after about 14 min, 13 of them in the mutant run.

4 Release notes
===============

4.1 Release 1.1
---------------

Release 1.1 is commit abfda5c, on the RTL of 1.0 (d01bfd7). The changes
from 1.0 are listed below.

* Power grid: M5 pairs across the weight-bank span and in the channels
  between the banks, and one M6 pair along the north edge (specification,
  section 8). The block's static drop fell from 1.68% to 0.71% on VDD and
  from 1.42% to 0.65% on VSS, within its 1% share, and both sign-off
  configurations hold that share as a goal on the drop.
* Clock tree: leaf buffers that stood across a macro from their registers
  move to them, so that the leaf no longer runs round the macro on M2 and
  M3 (59.0 ps of clock-pin slew at TT in 1.0). Late port-register branches
  hang one level higher, which brings the fetch, redirect, retire and
  scan-port registers within 42 ps of the tree's mean at SS. A late
  scan-chain register behind a clock gate gets a buffer of its own beside
  the gated tree's root buffer (42.5 ps of worst clock-pin slew at TT, was
  57.7 ps in cl7).
* Hold repair after global routing keeps a margin at the input ports, so
  that every input has at least +11.8 ps of hold at FF (+2.2 ps on
  ``scan_in[9]`` in 1.0).
* ECO revision: the script gives the response queue's flops, which the
  base's synthesis names after widened memory words, the RTL's names, so
  the sign-off's ``rtl`` check pairs them correctly. The ``[frozen]`` list
  is written from the ECO report by ``make eco-frozen`` and checked before
  the sign-off.
* ``make signoff`` builds and signs off the base and then the ECO revision,
  and reports both verdicts. ``make record`` does so with ``--record``.
* CI runs the function checks and the flow through placement side by side.

4.2 Release 1.0
---------------

Release 1.0 is commit 1a43e6f. It contains the items listed below.

* Two revisions from one source tree: the base (``signoff/bpu.toml``) and
  the ECO revision with the training starvation limit of the specification,
  section 3.7 (``signoff/bpu_eco.toml``), built on the base's routed
  database by ``flow/eco_revision.tcl``.
* Both signed off in ``func`` and ``shift`` at SS, TT and FF, with the
  release bars (release-rel1, release-eco-rel1).
* Hand-off views of both revisions: abstract LEF, Liberty at SS and FF (each
  written with its corner alone loaded, from an SDC without a driving cell),
  gate netlist, SPEF, the SDC of each mode, DEF and GDS. The LEF and Liberty
  views are committed under ``views/base`` and ``views/eco`` and checked
  against each rebuild.
* Integration notes for the top: pins by edge and order, supply pins and the
  feed points that the IR analysis assumed, IR drop and power, clock
  insertion delays, port budgets and slack, scan chains of both revisions,
  the ECO's change list, how to rebuild, and the open items.

The block's 1% share of the IR drop (1.68% reached) and the hold at FF on
``scan_in[9]`` (+2.2 ps, under the 6 ps that flat timing at the top may
take) were left open in 1.0.

5 Response-queue names in the ECO revision
==========================================

The base's synthesis names the flops of the response queue
(``response.entry_q``, 7 entries of 10 bits) after widened memory words of
four entries, not after the RTL's entries. The base's ``rtl`` check passes
on them, but on the ECO revision the names paired the netlist's entry 4
with the RTL's entry 1 and the check failed on 20 registers
(signoff-eco-cl5). The ECO script renames the 60 flops after its route
(commit c17a715), and ``rtl`` passes on the ECO revision
(signoff-eco-rel11).

The sign-off therefore counts them as cells added and removed by the ECO
(105 cells added or moved, of which 60 are renamed, against the goal of
300), and ``scripts/check_eco_clock.py`` counts them as new flops on the
base's clock leaves. Naming them in the base's synthesis would need a new
base layout and has not been done. The history memories of the retire unit
are widened the same way, but their names do not collide with the RTL's,
and ``rtl`` passes on them.

6 IR share and the detailed route
=================================

The block's 1% share of the IR drop is met with the denser M5 grid (0.71% on
VDD, signoff-rel11), whose via stacks to the M2 rails take M3 tracks
between the macros. The router still ended clean, in 42 min 45 s against
1 h 49 min 46 s in route-rel1, which shared the machine with a heavier
load. The markers after the first three passes are compared below.

====  ===========  ===========  ==========
Pass  route-rel1   route-rel11  Increase
====  ===========  ===========  ==========
1     17,591       20,412       16%
2     2,254        3,267        45%
3     1,606        2,658        66%
====  ===========  ===========  ==========

Spreading the logic between the macros was tried twice, with a
detail-placement pad of one site and with a global placement density of
0.50. Neither removed more than 7% of the first pass's markers, and the
lower density cost 21 ps of setup at SS after routing, so neither is in the
flow (run record Spreading the logic between the macros).

7 Surviving mutants
===================

Three drawn mutants survive the bench (the bars pass, signoff-cl1), and
none of them changes what the interface defines at the ports in ``func``
or ``shift``.

* With the checkpoint read-data gate enabled in every cycle, that register
  reloads the macro's read data, which holds from one repair read to the
  next, so only power changes. The gate clocks that register alone (the
  checkpoint macros run on the core clock with their chip enable), and the
  bench cannot see it close, because a probe inside the design breaks the
  sign-off's bench rules and has no path in the gate netlists. The
  project's own check ``scripts/clock_gates.py`` shows on the RTL that the
  gate pulses in exactly the cycles due, and fails with the enable tied
  to 1.
* Without its reset a response entry differs only while
  ``fetch_resp_valid`` is low, when the payload is undefined.
* The training head shifting its step bits without a grant acts only in a
  core reset, after which the empty head is loaded before it is read, or
  when ``scan_en`` opens the head's clock gate in ``shift``, where every
  flop loads its scan input instead.
