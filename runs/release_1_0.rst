===========
Release 1.0
===========

1 Run
=====

Release 1.0 was built from a clean checkout: a fresh clone of commit 70d150b
in a new folder, with ``build/`` linked to an empty cache folder. ``make
signoff`` built the base revision on 8 threads (``NUM_CORES`` is pinned in
the Makefile) from the RTL to GDS, ran its sign-off (signoff-rel1) and the
project's own checks. While it ran, the ECO script's fix for held wires
under new cells was committed (01b3e23, e2fdd94), and the clone was updated
to e2fdd94 before its ECO stages began. That update changed only the ECO
script, the ECO views, the pending list, the ECO revision's rows of
``runs/signoff.csv`` and a run record, so every base stage kept its content
hash. ``make eco-revision`` and ``make signoff-eco`` then built and signed
off the ECO revision on the routed base (eco-rel1, signoff-eco-rel1), and
``signoff run --release`` ran on both configurations (release-rel1,
release-eco-rel1).

The runs are named as follows.

=================  ================================================================
Run                What ran
=================  ================================================================
route-rel1         the base flow from synthesis to the detailed route
eco-rel1s          the route-eco stage of the base (threshold swaps)
signoff-rel1       ``signoff run signoff/bpu.toml`` in ``make signoff``
release-rel1       ``signoff run signoff/bpu.toml --release``
eco-rel1           ``make eco-revision`` on the base's final database
signoff-eco-rel1   ``signoff run signoff/bpu_eco.toml`` in ``make signoff-eco``
release-eco-rel1   ``signoff run signoff/bpu_eco.toml --release``
=================  ================================================================

2 Run times
===========

Wall times, read from the stage stamps and the logs of the clone. The base
ran on 8 threads; the first 2.5 hours ran beside other runs of 6 threads
(the ECO script's fix and its sign-off on the cl1 base), and the sign-off
beside the ECO revision's script on 8 threads.

=============================  ==============  =============  ===================================================
Stage                          Target          Wall time      Note
=============================  ==============  =============  ===================================================
RTL to netlist                 netlist         4 min 25 s
Synthesis checks               synth           30 s
Floorplan                      floorplan       2 min 39 s
Placement                      place           15 min 36 s
Clock tree                     cts             7 min 51 s
Global route                   grt             16 min 51 s
Detailed route                 route           1 h 50 min     1 h 49 min 46 s in the router, 20.3 GB peak
Route-eco stage                eco             4 min 6 s      extraction, then 3 threshold swaps in 129 s
Final stage                    final           10 min 43 s    fill, report, GDS, timing reports
Views                          views           2 min 42 s     one session for each corner and mode
Sign-off                       signoff         36 min 16 s    signoff-rel1, 8 cores
Own checks                     signoff         3 min 33 s     ``make checks-final``
All of ``make signoff``        signoff         3 h 35 min     from 00:00:42 to 03:36:11 UTC
ECO synthesis                  eco-synth       5 min 49 s
ECO script and final           eco-revision    39 min 47 s    1,702 s in the script, 1,475 s of it in the route
ECO views                      views-eco       3 min 9 s
ECO sign-off                   signoff-eco     39 min         signoff-eco-rel1, 8 cores, beside release-rel1
ECO own checks                 signoff-eco     3 min 29 s     ``make checks-eco``
All of ``make signoff-eco``    signoff-eco     45 min 38 s    views again, sign-off and own checks
Base release bars                              36 min 48 s    release-rel1, ``--release``, 7 cores
ECO release bars                               44 min 58 s    release-eco-rel1, ``--release``, 7 cores
=============================  ==============  =============  ===================================================

3 Reproduction
==============

The release run reproduced the closure run cl1 and its ECO stages:

* the detailed route reported the same violation counts in every pass
  (12,285 at the end of the first pass, 17,591 at 10% of the second, and so
  on), and ended with none;
* the route-eco stage made the same three swaps (``input393``, ``input397``
  and ``input394``, BUFx2 LVT to RVT) with the same slack before and after;
* every sign-off figure of signoff-rel1 equals that of signoff-cl1e, and the
  record check passed 17 of 17 against ``runs/signoff.csv``;
* the hand-off tables written from signoff-rel1 differ from those of
  signoff-cl1e only in the run names, and the ECO change list only in the
  count of rerouted nets (139, with the nine held nets over new cells);
* the ECO script on 8 threads gave the same views as on 6 threads in
  eco-cl1f: ``views/eco`` did not change.

4 Base revision (signoff-rel1)
==============================

::

   PASS  slack        42 of 42 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  routing      6 of 6 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 2087 s
   PASS  mutants      2 of 2 items passed, 2143 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed on the same database::

   check_floorplan: PASS
   check_vt_mix: PASS: SLVT on 17.5% of cells, within 35%
   skew_ports: PASS: 4 port groups measured at slow and fast
   scan_shift: PASS: 16 chains, 4707 flops
   four_state: PASS: every control output known in every cycle after reset
   clock_gates: PASS: the checkpoint read-data clock pulses exactly in the cycles due

5 ECO revision (eco-rel1, signoff-eco-rel1)
============================================

The ECO script on the base's final database::

   ECO: changed registers: fetch.fetch_ready_q
   ECO: 43 cells created, 38 base nets reused
   ECO: 25 cells removed with the old next state
   ECO: next state of 5 registers equal to the ECO netlist's over 4096 patterns
   ECO: 9 held nets lie over placed cells
   ECO: 139 nets touched, 67 wires removed
   ECO route: window 0 gcells 0 0 151 134 (20520 gcells), 114 nets
   ECO route: 1 windows, 4050 neighbour nets released (7 rerouted), 0 of 49255 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 1475.2 s
   ECO: 47 cells added, 25 removed, 0 resized, 0 moved; 139 nets touched; 1702 s

Its sign-off::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  routing      6 of 6 items passed, 1636 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults

The own checks passed on the same database::

   check_floorplan: PASS
   check_vt_mix: PASS: SLVT on 17.5% of cells, within 35%
   check_eco_clock: PASS: the tree is the base's, and every new flop is on a base leaf
   skew_ports: PASS: 4 port groups measured at slow and fast
   scan_shift: PASS: 16 chains, 4711 flops
   four_state: PASS: every control output known in every cycle after reset
   clock_gates: PASS: the checkpoint read-data clock pulses exactly in the cycles due

The release bars::

   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults    (release-rel1)
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults    (release-eco-rel1)

6 Figures
=========

=======================  ==================  ==================
Figure                   signoff-rel1        signoff-eco-rel1
=======================  ==================  ==================
Setup WNS, SS            +0.6 ps             +0.4 ps
Setup WNS, TT / FF       +174.7 / +254.2 ps  +167.8 / +247.8 ps
Hold WNS, SS             +15.1 ps            +13.3 ps
Hold WNS, TT / FF        +9.4 / +2.2 ps      +9.8 / +2.3 ps
Clock-pin slew, TT       59.0 ps             59.0 ps
Static IR drop           1.68% (11.8 mV)     1.68% (11.8 mV)
Power                    98.0 mW             97.4 mW
Synthesized cells        49,109              48,600
Placed cells             52,164              52,186
Registers                4,709               4,713
Mutants caught           97%, 90% control    97%, 90% control
Cells added / removed    n/a                 47 / 25
=======================  ==================  ==================

The worst hold path at FF in both revisions runs from ``scan_in[9]`` into
``datapath.bank[2].weight_bank.weight[45]``. It is under the 6 ps that flat
timing at the top may take from a block, and is listed in the README and in
the integration notes, section 11.
