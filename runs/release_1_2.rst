======================================
Release 1.2, spare layout and sign-off
======================================

1 Runs
======

Release 1.2 puts 678 spare cells into the base and builds the ECO revision
by changing metal alone. Its layout is sp3, the third build of the spare
layout (Spare layout, third build), in a clone of commit c0ff387 updated to
30f5853 (base views) and 818de4f (ECO views and ``[frozen]`` keys) before
the sign-offs. Neither update changed a stage hash. sp3 is not a clean
build: its synthesis, floorplan and placement are those of sp2, in the same
build folder. The release run, one ``make signoff`` from a clean checkout
with no stage copied, is still to be made.

=================  ==========================================================================
Run                What ran
=================  ==========================================================================
route-sp3          ``make final``: the clock tree to the final database
eco-sp3            ``make eco-revision`` on the final database of sp3, then ``make eco-frozen``
signoff-sp3        ``make record-base NUM_CORES=6``: views, sign-off of ``signoff/bpu.toml``, own checks
signoff-eco-sp3    ``make record-eco``: ECO views, sign-off of ``signoff/bpu_eco.toml``, own checks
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
database has the same checksum, and the detailed route left the same
markers pass by pass (20,504, 3,310, 2,747, 94 ...). Its extracted
parasitics differ from sp3's all the same: ``net8340`` reads 322.7 ps
where sp3 read 308.7 ps, and hold at FF before the ECO 4.8 ps where sp3
read 3.6 ps. The cause is not found; the extraction script and the
routed stages are unchanged. The routed ECO stage read the same worst
figures as in rel12a, whose global-route repair had started from other
hold misses: hold at FF 4.8 ps before and 8.6 ps after its 11 swaps, 33
pins over 300 ps of slew, and no input under 12 ps. The SLVT twin of ``net8340``'s driver gave 320.2 ps and was not kept. The base
was not signed off again, since its ECO stage read rel12a's figures.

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

The routed ECO stage read ``net8340`` at 308.7 ps, under the 320 ps limit,
hold at FF 3.6 ps before its 22 swaps and 7.3 ps after, and ``scan_in[9]``
at 1.3 ps before and 5.6 ps after against sign-off's register. Every one
of these figures repeats sp3's ECO stage to the digit, although rel13's
route differs from sp3's, while rel12a and rel12b repeat each other's. So
the difference lies in what the ECO stage reads rather than in the route,
and its cause is still not found. rel13 was not signed off: its build
ended too late to sign it off and record it here.

8 Not done
==========

* The release run: one ``make signoff`` from a clean checkout of the
  commit that holds the views, rows and keys, with no stage copied, and
  ``signoff run --release`` on both configurations after it.
* The cause of the two sets of ECO-stage figures (sections 6 and 7).
* The sign-off of rel13, whose flow reading leaves ``scan_in[9]`` at 5.6 ps
  against sign-off's register, under 6 ps.
