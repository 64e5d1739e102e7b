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

4 Not done
==========

* The release run: one ``make signoff`` from a clean checkout of the
  commit that holds these views, rows and keys, with no stage copied, and
  ``signoff run --release`` on both configurations after it.
* Hold at FF of at least 6 ps on every path: +3.1 ps in the base and
  +3.4 ps in the ECO revision, both on ``scan_in[9]`` (listed in
  ``signoff/pending``).
