======================================
Release 1.2, spare layout and sign-off
======================================

1 Runs
======

Release 1.2 puts 678 spare cells into the base and builds the ECO revision
by changing metal alone. Its release run is rel16 (section 11), one ``make
-j2 signoff SIGNOFF_RECORD=--record`` in a clean checkout, with no stage
copied, that ended in SIGNOFF PASS for both revisions and rebuilt the
committed views exactly. rel16's route repeats that of sp3, the third build
of the spare layout (Spare layout, third build), which sections 2 and 3
describe. sp3 ran in a clone of commit c0ff387 updated to 30f5853 (base
views) and 818de4f (ECO views and ``[frozen]`` keys) before the
sign-offs; its synthesis, floorplan and placement were those of sp2, in the
same build folder. Sections 4 to 10 record the builds between sp3 and the
release run.

=================  ==========================================================================
Run                What ran
=================  ==========================================================================
route-sp3          ``make final``: the clock tree to the final database
eco-sp3            ``make eco-revision`` on the final database of sp3, then ``make eco-frozen``
signoff-sp3        ``make record-base NUM_CORES=6``: views, sign-off of ``signoff/bpu.toml``, own checks
signoff-eco-sp3    ``make record-eco``: ECO views, sign-off of ``signoff/bpu_eco.toml``, own checks
rel16              ``make -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone: both revisions built and signed off
signoff-rel16      the base's sign-off and own checks within rel16
signoff-eco-rel16  the ECO revision's sign-off and own checks within rel16
release-rel16      ``signoff run signoff/bpu.toml --release`` on rel16's build
release-eco-rel16  ``signoff run signoff/bpu_eco.toml --release`` on rel16's build
=================  ==========================================================================

``make final`` from the clock tree took 1 h 10 min on 7 threads, the
trial mapping of the change included. ``make eco-revision`` took 16 min
48 s, ``make record-base`` 27 min 11 s and ``make record-eco`` 25 min 29 s,
the two sign-offs side by side.

2 Base
======

signoff-sp3 ended::

   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed (``check_floorplan.py``, ``check_vt_mix.py``,
``skew_ports.py``, ``scan_shift.py`` on 16 chains and 4,743 flops,
``four_state.py`` and ``clock_gates.py``). Its figures are listed below
against release 1.1.

==============================  ===========================  ===========================
Figure                          signoff-rel11                signoff-sp3
==============================  ===========================  ===========================
Setup WNS, SS / TT / FF         +11.4 / +162.0 / +238.7 ps   +14.6 / +183.3 / +241.4 ps
Hold WNS, SS / TT / FF          +11.9 / +12.2 / +4.9 ps      +13.9 / +13.1 / +3.1 ps
Worst hold at FF                ``train.head_row_q[15]``     ``scan_in[9]`` to
                                scan input                   ``datapath.bank[2]``
                                                             ``.weight_bank.weight[40]``
Clock-pin slew at TT            42.5 ps                      38.6 ps
Port registers, SS / TT / FF    41.9 / 34.5 / 31.8 ps        44.2 / 35.6 / 33.4 ps
Static IR drop, VDD / VSS       0.707% / 0.647%              0.755% / 0.648%
Power on the workload           97.9 mW                      98.2 mW
Functional placed cells         51,708                       53,133, with 678 spares
==============================  ===========================  ===========================

The port-register bar is 55.6 ps, the clock-pin slew limit 60 ps and the
IR share 1%. The hold at FF is met, but the worst path, from ``scan_in[9]``
into a weight register's scan input, keeps +3.1 ps, under the 6 ps that
the integration notes, section 7.3, ask of every input and that this
release asks of every path. It is listed in ``signoff/pending``. The
functional placed cells rose by 1,425 over rel11, mostly hold buffers of
the 20 ps hold margin.

3 ECO revision
==============

The ECO revision of sp3 used 43 spares, retired 21 cells, touched 114 nets
and added, removed, moved or resized no cell. Its windowed route ran for
613 s with no violation and changed none of the 52,222 nets that it held.
``make eco-frozen`` found M1 to M6 and V1 to V5 changed and held the other
nine layers with no exception.

signoff-eco-sp3 ended::

   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, levels, faults, record

and every own check passed, ``check_eco_clock.py`` with the four spare flops
on their base leaf. The frozen items passed with no exception::

   clock_tree pass 0 changes
   placement pass 0 changes
   base_layers pass 0 changes
   layer/V6 pass 0 changes
   layer/M7 pass 0 changes

and the sign-off counted 0 cells added, removed, resized or moved and 116
nets rerouted. ``rtl`` and ``equiv`` proved the spare flops equal to the
RTL's starvation count without a name. Setup is +14.5 ps at SS, hold
+13.9 / +11.4 / +3.4 ps at SS / TT / FF, with the worst hold on the base's
path from ``scan_in[9]``, the IR drop 0.754% on VDD and the power 97.6 mW.
The masks that the ECO revision changes are M1 to M6 and V1 to V5, and it
shares every other layer, the base layers among them, with the base.

4 Port hold against sign-off's reference register
=================================================

The port budgets of the SDC are given against the register nearest the
mean clock arrival (``at_mean_arrival``). The flow resolves them once, in
the tree step, on the placement estimate, and writes that register into
every later stage's SDC. Sign-off resolves them again on the extracted
layout, one corner at a time. On the route of sp3 the tree step's
register, ``train.tail_up_q[6]``, came 20.2, 19.1 and 18.2 ps after the
mean at SS, TT and FF, while sign-off took ``train.head_up_q[11]`` at FF,
0.0006 ps from the mean there. The flow therefore read the hold from
``scan_in[9]`` at +19.6 ps and sign-off at +3.1 ps.

``flow/eco_timing.tcl`` now reads every input port's hold paths against
the register that sign-off takes at each corner, from the extracted
parasitics, and repairs them by threshold swaps like the other paths. On a
copy of sp3's routed database it read ``scan_in[9]`` at +1.3 ps and took it
to +5.6 ps by swapping ``input397`` from LVT to RVT.

5 Build rel12a
==============

rel12a is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
fdbcadd, with the port-hold margin of the global-route repair raised from
12 to 30 ps. The base ran from synthesis to its sign-off in 1 h 54 min on
8 threads (detailed route 49 min 54 s), and its trial mapping of the ECO
change met setup at SS by +52.8 ps, as sp3's did. The base's sign-off
ended::

   SIGNOFF FAIL bpu (not signed off): 27 passed; failed: electrical, rebuilt

* ``electrical``: 14 pins over the 320 ps slew limit at FF, the worst
  ``_46947_/B`` at 322.7 ps. All are loads of ``net8340``, a BUFx10 with 89
  loads along bank 0, whose wire runs 26 um on M2 and M3 in short steps
  (288 M2 and 137 M3 pieces). The placement estimate gave it 170 ps.
* ``rebuilt``: the committed views were sp3's, and 425 and 386 entries of
  the SS and FF Liberty differed from the rebuilt ones.

Its timing passed: setup +13.0 / +183.1 / +241.2 ps and hold
+15.0 / +14.0 / +8.6 ps at SS / TT / FF. The worst hold at FF was
``retire.history_row_q[0][17]`` into ``train.tail_row_q[17]``, an internal path,
and the flow's ECO stage read no input under 12 ps at any corner against
sign-off's register. Clock-pin slew at TT was 38.5 ps, the static drop
0.755% and the power 98.2 mW. The run was stopped during its ECO revision.

6 Build rel12b
==============

rel12b is the same clone updated to 14242a3: the port-hold margin back at
12 ps, and a slew step in the ECO stage that gives a driver its next faster
flavour where that lowers its net's slew by 5 ps or more. ``make views
views-eco`` rebuilt the global route onward in 1 h 23 min 37 s on 7
threads, the ECO revision included (661 s, 43 spares, 114 nets touched).

Its global route and detailed route repeated sp3's: the global-route
database has the same checksum, the detailed route left the same markers
pass by pass (20,504, 3,310, 2,747, 94 ...), and its ``5_2_route.odb``
has the checksum of sp3's. Its fill step, however, ran beside the detailed
route, not after it (section 8), and took the routed database that the
folder still held from rel12a. So rel12b's ECO stage, final database and
ECO revision are rel12a's route: its ECO stage read rel12a's figures,
``net8340`` at 322.7 ps where sp3 read 308.7 ps, hold at FF 4.8 ps before
its 11 swaps and 8.6 ps after, 33 pins over 300 ps of slew and no input
under 12 ps. The SLVT twin of ``net8340``'s driver gave 320.2 ps and was
not kept. The base was not signed off again.

The ECO revision of rel12b was signed off on its own (eco-rel12b)::

   SIGNOFF FAIL bpu_eco (not signed off): 29 passed; failed: electrical, rebuilt

with the base's ``net8340`` miss (322.7 ps at FF) and the committed views
of sp3 against the rebuilt ones. Every other check passed, ``frozen`` with
16 of 16 items and ``record`` with 18 of 18. Setup is +12.7 ps at SS and
hold +15.0 / +14.0 / +8.6 ps at SS / TT / FF, so both revisions keep more
than 6 ps of hold at FF in this layout; the static drop is 0.754% and the
power 97.6 mW.

7 Build rel13
=============

rel13 splits the nets of the most loads in the repair after global
routing (``BPU_GRT_MAX_FANOUT``, ``flow/grt_hold_pre.tcl``). It ran in a
clean clone of c18b6bc, from a copy of rel12's build folder whose
synthesis, floorplan, placement, tree and ECO synthesis kept their stage
hashes, so only the global route onward ran again. A first try at a limit
of 64 split 24 nets, most of them the banks' write-data broadcast, and the
global-route repair then stood 23.9 ps short of setup at SS after 1,587
iterations, against 1.4 ps without the limit; it was stopped. At 80 the
limit takes only ``net8340`` (89 loads) and its neighbour of 86 loads.

Its global-route repair found 3 fanout violations, the spare tie net of
203 loads among them, which is held, and inserted 36 buffers in 18 nets
for slew, capacitance and fanout together; the setup repair ended 1.5 ps
short at SS with the flop's extra uncertainty, as rel12's did (1.4 ps), and
196 hold buffers brought hold to +18.7 ps on the estimate. Its detailed
route took 40 min 34 s on 8 threads and left 20,210, 3,402, 2,713 and 82
markers after its first four passes and none at the end. The ECO
revision and both views were written (``make views views-eco``).

Its fill step too ran beside the detailed route (section 8) and took the
routed database that the folder held, which was rel12b's own detailed
route, the same as sp3's. So rel13's final database is sp3's route with
the current ECO stage, and the route with the fanout limit was never
carried past ``5_2_route.odb``. That is why its ECO stage repeated sp3's:
``net8340`` at 308.7 ps, under the 320 ps limit, hold at FF 3.6 ps before
its 22 swaps and 7.3 ps after, and ``scan_in[9]`` at 1.3 ps before and
5.6 ps after against sign-off's register. The ECO revision and both views
were written (``make views views-eco``).

8 Cause of the two sets of ECO-stage figures
============================================

The route stage calls the flow once for ``do-5_2_route do-5_3_fillcell
do-5_route``. Those targets name no prerequisite of each other, and a
top-level ``make -j2`` passed its job slots down, so the fill step started
with the detailed route and read whatever ``5_2_route.odb`` the folder
held. The logs show it: in rel13 the fill log and ``5_route.odb`` are
stamped 08:56, with the global route, and ``5_2_route.odb`` 09:36; in a
clean folder (rel14, a clean clone of 88266c3 under ``make -j2``) the fill
step stopped with ORD-0007, no routed database being there. sp3 and rel12a
ran without ``-j`` and are sound; rel12b and rel13 are not.

The extraction itself repeats: run again on rel13's routed database in a
session of its own, it wrote a SPEF equal to the ECO stage's apart from its
date line. The Makefile now runs the flow's steps one at a time (``-j1`` on
the flow's make) and deletes the route stage's old outputs before it runs
(f00b12d). rel14 was stopped.

9 Sign-off of rel13
===================

rel13's views were committed (88266c3; the abstracts and the ``[frozen]``
list were unchanged) and both revisions signed off in its clone with
``make signoff NUM_CORES=7`` (signoff-rel13, signoff-eco-rel13, no rows
recorded)::

   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults

with every own check passing for both. ``frozen`` passed 16 of 16 items and
``record`` 17 of 17 and 18 of 18. The worst hold at FF, read from the
sign-off's path tables in ``func`` and ``shift``:

==========================  ==========================  ==========================
Figure                      signoff-rel13               signoff-eco-rel13
==========================  ==========================  ==========================
Setup WNS, SS / TT / FF     +14.6 / +183.3 / +241.4 ps  +14.5 / +179.5 / +240.9 ps
Hold WNS, SS / TT / FF      +13.9 / +13.3 / +7.3 ps     +13.9 / +13.3 / +7.3 ps
Worst hold at FF            ``retire.history_row_q``    the same path
                            ``[0][17]`` into
                            ``train.tail_row_q[17]``
Worst input hold at FF      ``scan_in[9]``, +7.4 ps     ``scan_in[9]``, +7.7 ps
Power on the workload       98.2 mW                     97.6 mW
==========================  ==========================  ==========================

So sp3's route with the current ECO stage keeps every hold path and every
input above 6 ps at FF in both revisions. rel13 is not a release: its
folder was copied, and its route came from another build.

10 Build rel15
==============

rel15 is ``make -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone of
f00b12d, the flow with the fanout limit of 80 and the steps run one at a
time. Its synthesis, floorplan, placement, tree and global route repeated
rel13's (the same checksums up to ``5_1_grt.odb``), and this time its own
detailed route (42 min 12 s) went on to the ECO stage. There the split of
``net8340`` took every signal pin under 300 ps of slew, but hold at FF read
2.6 ps before the swaps and 5.8 ps after, and ``scan_in[9]`` 4.4 ps
against sign-off's register. Both sign-offs failed only ``rebuilt``, the
committed views being rel13's, and read:

==========================  ==========================  ==========================
Figure                      signoff-rel15               signoff-eco-rel15
==========================  ==========================  ==========================
Setup WNS, SS / TT / FF     +15.5 / +180.6 / +241.1 ps  +15.1 / +180.9 / +241.1 ps
Hold WNS, SS / TT / FF      +13.5 / +7.9 / +5.8 ps      +13.5 / +8.0 / +5.9 ps
Worst hold at FF            ``spares.bank3.cell1`` into the same path
                            ``train.head_row_q[140]``
                            scan input
Worst input hold at FF      ``scan_in[9]``, +6.4 ps     ``scan_in[9]``, +7.8 ps
==========================  ==========================  ==========================

So the limit moves the slew margin from 11 to over 20 ps but leaves a scan
path under the 6 ps hold aim, while the route without it keeps 7.3 ps. The
322.7 ps that the limit was meant for belongs to rel12a's route, made with
a port-hold margin of 30 ps; with the margin at 12 ps the same net reads
308.7 ps. The limit was withdrawn (6f109ca), and the release keeps the
route of sp3.

11 Release run rel16
====================

rel16 is ``make -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone of
f00b12d with the fanout limit withdrawn, the tree of 6f109ca. It ran side
by side with rel15, each flow on 8 threads. Its global route has the
checksum of sp3's, and its own detailed route took 43 min 4 s and left no
violation. Synthesis to the final database took 1 h 15 min 33 s, the ECO
revision 20 min 4 s after that, and the whole command 1 h 57 min 49 s::

   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, levels, faults, record

with every own check passing for both (the Makefile's summary: ``base
pass``, ``eco pass``). ``rebuilt`` passed: the rebuilt views equal those
committed from rel13 (88266c3), so rel16 repeats rel13's layout and
figures. Both sign-offs wrote their rows of ``runs/signoff.csv``.
Then ``signoff run --release`` ran on rel16's build for each configuration,
side by side in 21 min 11 s (release-rel16, release-eco-rel16)::

   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults

with ``record`` passing 17 of 17 and 18 of 18 items against the committed
rows, the goals passing (IR share 0.755% and 0.754% against 1%, no ECO
cell added or moved against 300) and nothing open in ``signoff/pending``.

==============================  ===========================  ===========================
Figure                          signoff-rel16                signoff-eco-rel16
==============================  ===========================  ===========================
Setup WNS, SS / TT / FF         +14.6 / +183.3 / +241.4 ps   +14.5 / +179.5 / +240.9 ps
Hold WNS, SS / TT / FF          +13.9 / +13.3 / +7.3 ps      +13.9 / +13.3 / +7.3 ps
Worst hold at FF                ``retire.history_row_q``     the same path
                                ``[0][17]`` into
                                ``train.tail_row_q[17]``
Worst input hold at FF          ``scan_in[9]``, +7.4 ps      ``scan_in[9]``, +7.7 ps
Worst signal slew at FF         308.7 ps (``_46947_/B``,     the same
                                limit 320 ps)
Clock-pin slew at TT            38.6 ps                      38.6 ps
Port registers, SS / TT / FF    44.2 / 35.6 / 33.4 ps        44.2 / 35.4 / 33.3 ps
Static IR drop, VDD / VSS       0.755% / 0.648%              0.754% / 0.647%
Power on the workload           98.2 mW                      97.6 mW
Placed cells                    53,811, of which 53,133      the same cells
                                functional and 678 spares
==============================  ===========================  ===========================

The worst hold is the same in ``func`` and ``shift``. Every hold path and
every input keeps more than 6 ps at FF in both revisions, which closes the
hold item of sp3. The ECO revision used 43 of the 678 spares and added,
removed, moved or resized no cell; the sign-off counted 116 nets rerouted.
``frozen`` passed 16 of 16 items with no exception: clock tree, placement,
base layers, and V0, V6 to V9, M7 to M9 and the pad layer unchanged. The
ECO changes M1 to M6 and V1 to V5 only.

12 Not done
===========

* The signal slew of ``net8340``, 89 loads along bank 0, keeps 11.3 ps to
  the 320 ps limit at FF (section 10 shows what splitting it costs).
* Only one release run was made. rel16's abstracts, timing models and
  DEFs equal rel13's byte for byte (the GDS differs in its header's date),
  but no second clean build of 6f109ca was made.
