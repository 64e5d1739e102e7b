===========
Release 1.1
===========

1 Runs
======

Two clean checkouts were built side by side on 8 threads each, each a
fresh clone in a new folder with ``build/`` linked to an empty cache
folder:

* cl8, a clean checkout of commit 45a17df, whose flow is that of cl7
  (commit cd8fc9f and later). Every base stage and the ECO revision came
  out with the stage hashes of cl7 (``final-979ee12087903f56``,
  ``revision-50d81d95d1feb7eb``), and the detailed route reported the same
  counts in every pass. It served as the reproduction of cl7, as the
  database for the probe of section 2, and as the first sign-off of an ECO
  revision whose response-queue flops the script had renamed.
* rel11, the release run: a clean checkout of commit 165ac97, which holds
  the clock-tree change of section 2. Its synthesis, floorplan and
  placement have the same stage hashes as those of cl8, so their results
  were copied from cl8's build folder before ``make final`` started; every
  later stage ran in the clone. The clone was updated to 55f29e7 (base
  views) and 6478f41 (ECO views) before the sign-offs; neither changed a
  stage hash.

=================  ==================================================================
Run                What ran
=================  ==================================================================
route-cl8          ``make final`` from synthesis to the final database (flow of cl7)
eco-cl8            ``make eco-revision`` on the final database of cl8
signoff-eco-cl8    ``make signoff-eco NUM_CORES=6`` on eco-cl8, without ``--record``
port-buf           a probe on the tree stage of cl8 (section 2)
route-rel11        ``make final``: the clock tree to the final database (rel11)
signoff-rel11      ``make record-base``: views, sign-off of ``signoff/bpu.toml``, own checks
eco-rel11          ``make eco-revision`` on the final database of rel11
signoff-eco-rel11  ``make record-eco``: ECO views, sign-off of ``signoff/bpu_eco.toml``, own checks
release-rel11      ``signoff run signoff/bpu.toml --release`` on 7 cores
release-eco-rel11  ``signoff run signoff/bpu_eco.toml --release`` on 7 cores
signoff-all-rel11  ``make signoff`` on a copy of rel11's build folder (both revisions)
=================  ==================================================================

``make record-base`` and ``make record-eco`` are the two halves of ``make
record`` (``make signoff`` with ``--record``). They ran side by side, once
``make eco-frozen`` had checked the ECO revision's ``[frozen]`` list
against the ECO report (it wrote the same 21 names) and the ECO views were
committed, so one ``make signoff`` did not build both revisions in this
release. Afterwards, one ``make signoff`` ran in a clone of commit abfda5c
whose ``build/`` was a copy of rel11's, so that every stage stamp matched
and no stage was rebuilt (signoff-all-rel11). It wrote both revisions'
views again, ran both sign-offs without ``--record`` and both sets of own
checks, in 44 min 44 s (2,684 s) on 8 threads, beside the two release
runs for its first 15 minutes, and ended::

   Revision  Own checks  Sign-off
   base      pass        SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults
   eco       pass        SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults

Its record checks passed 17 of 17 and 18 of 18 against the rows of
signoff-rel11 and signoff-eco-rel11, so the sign-offs repeat their
figures.

2 Clock-pin slew at the moved scan-chain registers (probe port-buf)
====================================================================

In cl7 the worst clock-pin slew at TT was 57.7 ps, on
``datapath.bank[2].weight_bank.weight[31]``, against the 55 ps that
release 1.1 aims at. cl8 reproduced it. Its tree step had moved that
register and ``weight[35]`` and ``weight[45]`` (heads and tails of scan
chains, so port registers in ``func``) from their leaf to the leaf's input
net, which is the root net of bank[2]'s gated tree. That net is driven by a
BUFx24 at x = 128.7 um and carries eight BUFx24 inputs from x = 102 to
146 um, and the three registers lie at its west end, 27 um from the
driver. On the placement estimate after the tree (TT) they read 44.4 ps,
the worst clock pins of the block; after routing, 57.7 ps.

The probe took the tree stage's database of cl8 and gave the three
registers a buffer of their own in four ways, each read on the placement
estimate at SS and TT:

==============================================  ==================  ==========  ====================
Buffer                                          Offset at SS (ps)   Slew at TT  Root buffer's input
==============================================  ==================  ==========  ====================
none (the flow of cl7: on the root net)         +20.1               44.4 ps     24.7 ps at SS
BUFx4f on the root net, at the registers        +43.2               8.5 ps      unchanged
BUFx4f on the gate's output, at the registers   +23.8               8.8 ps      66.8 ps at SS
BUFx4f on the gate's output, beside the gate    +12.5               20.4 ps     34.5 ps at SS
BUFx6f on the gate's output, beside the gate    +9.7                17.0 ps     35.8 ps at SS
BUFx12f on the gate's output, beside the gate   +12.2               14.4 ps     43.8 ps at SS
==============================================  ==================  ==========  ====================

The offset is the registers' clock arrival against the mean of the clk
registers, which the step holds under 35 ps. A buffer on the root net adds
one level and brings the registers back to where the leaf had them. A
buffer at the registers on the gate's output drags 27 um of wire onto that
net and slows the whole bank. A BUFx6f beside the root buffer, in parallel
with it on the gate's output, keeps the registers one level earlier than
their leaf and gives them a light net of their own. Commit 165ac97 puts
that into the tree step, for a moved register whose leaf's input net is
driven by a plain buffer. In rel11 the step reported::

   Clock: 4 branches of late port registers moved up a level, 2 level-2 buffers removed, 3 registers moved alone, 1 buffers added for them; port registers -41.7 to +49.4 ps from the mean before, -36.1 to +28.8 ps after (placement estimate, latest corner)

and after routing the worst clock-pin slew at TT is 42.5 ps, on
``datapath.slice[2].sum_slice.restore`` (signoff-rel11), with the three
registers no longer among the worst.

3 Run times
===========

Wall times from the stage stamps and logs of the two clones (UTC). cl8's
base ran with nothing else until 15:19; from then on rel11 shared the
machine with it (two runs of 8 threads, and the probes).

=============================  ==============  ===================================================
Stage                          Wall time       Note
=============================  ==============  ===================================================
RTL to netlist                 2 min 21 s      cl8, 14:56:20 to 14:58:41; the ECO synthesis ran beside it
Synthesis stage                13 s            cl8
Floorplan                      1 min 14 s      cl8
Placement                      6 min 20 s      cl8, to 15:06:28
Clock tree                     4 min 53 s      rel11, from 15:19:00
Global route                   5 min 57 s      rel11, 333 hold buffers
Detailed route                 45 min 49 s     rel11, 42 min 45 s in the router, 20.4 GB peak
Route-eco stage                1 min 42 s      rel11, extraction, then 1 threshold swap
Final stage                    4 min 53 s      rel11, fill, report, GDS, timing reports, to 16:22:14
Base to its final database     1 h 16 min      the stages above added up
Views                          1 min 40 s      ``make views``, one session a corner and mode
Base sign-off and own checks   23 min 31 s     ``make record-base``, 16:28:27 to 16:51:58
ECO script and final stage     17 min          ``make eco-revision``, 16:23 to 16:40:13; 726 s in the script
ECO sign-off and own checks    25 min 23 s     ``make record-eco``, 16:46:02 to 17:11:25
=============================  ==============  ===================================================

4 Detailed route
================

Markers after each pass of the router:

====  ===========  ===========  ===========
Pass  route-rel11  route-cl7    route-rel1
====  ===========  ===========  ===========
1     20,412       20,701       17,591
2     3,267        3,315        2,254
3     2,658        2,579        1,606
4     90           50           36
5     11           8            not read
6     11           8            not read
7     0            0            0
====  ===========  ===========  ===========

The router took 42 min 45 s, against 1 h 49 min 46 s in route-rel1, which
shared the machine with a run of 6 threads; rel11's router ran beside
cl8's detailed route for its first 31 minutes and beside cl8's final
stage and ECO revision after that. The
counts after the first pass are 16% over route-rel1's, and the later
passes remove them: the grid of release 1.1 adds via stacks between the
macros (run record Power grid for the block's IR share).

By region (``scripts/drc_regions.py`` on the placed DEF), after passes 2,
3 and 4: logic between the macros 2,488 / 2,093 / 73, macro edge without
pins 271 / 200 / 6, west control area 248 / 141 / 1, macro pin edge
246 / 219 / 9, over a macro 14 / 5 / 1. After pass 2, 1,729 markers lay
on M2, 1,248 on M3, 166 on M4 and 42 on M1; by type, 42% were end-of-line
keep-outs (Lef58EolKeepOut), 32% metal spacing, 9% end-of-line spacing and
8% shorts.

5 Base revision (signoff-rel11)
===============================

::

   PASS  clocks       16 of 16 items passed, 657 s
   PASS  routing      6 of 6 items passed, 892 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  rtl          6 of 6 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run with ``--record``, which
writes the rows. The own checks passed on the same database::

   check_floorplan: PASS
   check_vt_mix: PASS: SLVT on 17.5% of cells, within 35%
   skew_ports: PASS: 4 port groups measured at slow and fast
   scan_shift: PASS: 16 chains, 4707 flops
   four_state: PASS: every control output known in every cycle after reset
   clock_gates: PASS: the checkpoint read-data clock pulses exactly in the cycles due

6 ECO revision (eco-rel11, signoff-eco-rel11)
=============================================

The ECO script on the base's final database::

   ECO: changed registers: fetch.fetch_ready_q
   ECO: 43 cells created, 38 base nets reused
   ECO: 21 cells removed with the old next state
   ECO: next state of 5 registers equal to the ECO netlist's over 4096 patterns
   ECO before slow setup   -25.7 ps, hold     6.1 ps into the changed and new registers
   ECO after  slow setup     0.3 ps, hold    45.9 ps into the changed and new registers
   ECO route: 1 windows, 3910 neighbour nets released (11 rerouted), 0 of 48940 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 582.9 s
   ECO: response.entry_q: 70 registers, 4 RTL words in a word of the netlist, 60 renamed
   ECO: 45 cells added, 21 removed, 0 resized, 0 moved; 141 nets touched; 726 s

Its sign-off::

   PASS  frozen       7 of 7 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 742 s
   PASS  rtl          6 of 6 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, levels, faults, record

``rtl`` proved 4,852 of 4,852 registers' next states equal to the ECO RTL:
the rename of commit c17a715 closes the failure of signoff-eco-cl5. The
sign-off counts the 60 renamed flops as cells added (under the RTL's name)
and removed (under the widened word's name), so its
``eco_cells_added_or_moved`` is 105 (45 new cells and 60 renamed), under
the goal of 300. The own checks (``make checks-eco``) passed:
``check_floorplan``, ``check_vt_mix`` (17.5% SLVT), ``check_eco_clock``
(the tree is the base's, and every new flop is on a base leaf),
``skew_ports``, ``scan_shift`` (16 chains, 4,711 flops), ``four_state`` on
the ECO synthesis and final netlists, and ``clock_gates`` on the ECO RTL.

signoff-eco-cl8, on the ECO revision of cl8, passed every check but
``record``, which compared its 105 added or moved cells with the 45 that
``runs/signoff.csv`` then held from signoff-eco-cl5; its ``rtl`` check
passed too.

7 Figures
=========

==============================  ========================  ========================
Figure                          signoff-rel11             signoff-eco-rel11
==============================  ========================  ========================
Setup WNS, SS                   +11.4 ps                  +8.7 ps
Setup WNS, TT / FF              +162.0 / +238.7 ps        +155.2 / +233.7 ps
Hold WNS, SS                    +11.9 ps                  +12.0 ps
Hold WNS, TT / FF               +12.2 / +4.9 ps           +12.2 / +3.4 ps
Worst input-port hold, FF       +11.8 ps, ``scan_in[7]``  +12.1 ps, ``scan_in[7]``
Clock-pin slew, TT              42.5 ps                   42.5 ps
Port-register clocks, SS        41.9 ps (bar 55.6 ps)     41.9 ps
Port-register clocks, TT / FF   34.5 / 31.8 ps            34.5 / 32.0 ps
Static IR drop, VDD             0.707% (4.95 mV)          0.706% (4.94 mV)
Static IR drop, VSS             0.647% (4.53 mV)          0.646% (4.52 mV)
Power                           97.9 mW                   97.3 mW
Synthesized cells               49,109                    48,600
Placed cells                    51,708                    51,732
Registers                       4,709                     4,713
Mutants caught                  97%, 90% control          97%, 90% control
Cells added or moved            n/a                       105 of at most 300
==============================  ========================  ========================

The worst setup path at SS of the base runs from
``datapath.bank[0].weight_bank.weight[0]`` into the sum slices (the flow's
final report), and that of the ECO revision from ``redirect_tag[3]`` into
``fetch.fetch_ready_q``. The worst hold path at FF of the base runs from
``datapath.bank[1].weight_bank.row_stage2[4]`` into the scan input of
``train.head_row_q[15]``, and that of the ECO revision from the new
``fetch.starvation_count_q[3]`` into the scan input of
``counters.prediction_count_q[16]``: both are internal scan paths, with no
port on them. The input-port hold at FF comes from the hand-off tables'
OpenSTA sessions on the sign-off databases (``doc/handoff``, and for the ECO
revision the same script into a scratch folder). The clock insertion
delay at SS is 297.5 to 416.6 ps (mean 341.0 ps, 119.1 ps of spread) on the
4,443 clk registers.

8 Release bars
==============

``signoff run --release`` on both configurations, each with its own
``--out`` and on 7 cores, side by side with the ECO revision's sign-off
and with each other::

   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults    (release-rel11)

   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1473 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults    (release-eco-rel11)

release-rel11 took about 20 minutes (17:06 to 17:26 UTC) and
release-eco-rel11 about 24 minutes (17:17 to 17:41 UTC). Their record
checks compared every figure with the rows that signoff-rel11 and
signoff-eco-rel11 had written into ``runs/signoff.csv``.
