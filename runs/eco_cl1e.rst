===========================================
ECO revision on the routed base (eco-cl1e)
===========================================

1 Run
=====

``make eco-revision`` at flow commit 8ec6420 applied ``eco/rtl.patch`` to a
copy of the frozen RTL, synthesized it with the base's settings and ran
``flow/eco_revision.tcl`` on a copy of the final database of run cl1e, the
base that signoff-cl1e signed off. The script copies the next-state cone of
each changed or new register from the ECO netlist by its function, places
the new cells at the middle of the pins that they connect, hangs the new
flops on an existing ``clk`` leaf, stitches them into four core chains and
routes the touched nets in windows, with every other routed net held. It
took 1,447 s on 8 cores, 1,247 s of them in the route.

2 Change
========

The script found one changed register and four new ones::

   ECO: changed registers: fetch.fetch_ready_q
   ECO: new registers: {fetch.starvation_count_q[0]} ... {fetch.starvation_count_q[3]}
   ECO: 43 cells created, 38 base nets reused
   ECO: 25 cells removed with the old next state
   ECO: next state of 5 registers equal to the ECO netlist's over 4096 patterns
   ECO: clock leaf clknet_leaf_36_clk_regs (clkbuf_leaf_36_clk_regs, 12 sinks) under port clk, 11.2 um from the new flops
   ECO: 47 cells added, 25 removed, 0 resized, 0 moved; 130 nets touched; 1447 s

The 47 added cells are the 43 of the cone copy and four hold delay cells on
the scan inputs of two new flops, whose chain neighbours lie 36 um away.
Two new flops joined chains 3 and 4 beside fetch flops with no added wire,
and the other two joined chains 2 and 0 through 35.6 and 36.6 um of wire.

3 Route
=======

The touched nets formed one window of 15,255 gcells (18% of the die)::

   ECO route: 105 nets to route, 0 wires removed, 0 more without wires
   ECO route: window 0 gcells 20 0 132 134 (15255 gcells), 105 nets
   ECO route: window 0 routed in 1064.0 s, 0 violations
   ECO route: 1 windows, 3717 neighbour nets released (8 rerouted), 0 of 49597 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 1247.2 s

The first attempt of the same run stopped in DRT-0255 on ``scan_in[7]``, a
released neighbour whose port and input buffer lie west of the window. Only
neighbours that lie wholly inside the window are released since then.

4 Timing in the flow
====================

The script's own report, with parasitics estimated from the routing guides,
reads as follows. "Into the registers" covers the changed and new flops.

======  ================  ===============  ==================  =================
Corner  Setup, registers  Hold, registers  Setup, whole block  Hold, whole block
======  ================  ===============  ==================  =================
SS      +12.4 ps          +59.7 ps         +9.1 ps             +26.3 ps
FF      +247.4 ps         +11.3 ps         +242.7 ps           +10.4 ps
TT      +165.7 ps         +42.3 ps         +165.7 ps           +19.5 ps
======  ================  ===============  ==================  =================

5 Sign-off (signoff-eco-cl1e)
=============================

``make signoff-eco`` wrote the views of the revision and ran its sign-off
in ``func`` and ``shift`` at SS, TT and FF, in 42 minutes on 8 cores::

   PASS  frozen       7 of 7 items passed, 322 s
   FAIL  lvs          6 of 7 items passed, 448 s
           fail shorts: 1 shorts: scan_in[7] to the inside of fetch.starvation_count_q[2]$_SDFFE_PN0P_
   FAIL  routing      5 of 6 items passed, 2371 s
           fail rules/Short/M2: 1 in .../routing/violations.txt: inst:fetch.starvation_count_q[2]$_SDFFE_PN0P_ and scan_in[7] at 36.666 64.881 um
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bpu_eco: run once with --record, and commit it
   SIGNOFF FAIL bpu_eco (not signed off): 28 passed; failed: routing, lvs, record; not applicable: antenna, levels, faults

The script legalized the new flop ``fetch.starvation_count_q[2]`` over an
M2 wire of ``scan_in[7]``, a net that it held. The router held that wire as
fixed and did not report the overlap, so the routed database carries one
short. Every net whose wires cross a new or moved cell must join the touched
nets before the route. That fix is not yet made, and the rows of
``signoff/pending`` list the two checks. ``record`` fails because the
revision has no recorded figures yet.

Every other check passed, among them ``frozen`` (ports, pins and their
order, outline, clock tree and placement against the base, with the four new
flops and the 25 removed cells excepted), ``equiv`` against the patched RTL,
``rtl``, ``bench`` (16 of 16), ``mutants`` (97%, 90% in control), ``drc``
and ``goals`` (47 cells added or moved, against at most 300). The figures
against the base are listed below.

=======================  ================  ==================
Figure                   signoff-cl1e      signoff-eco-cl1e
=======================  ================  ==================
Setup WNS, SS            +0.6 ps           +0.4 ps
Setup WNS, TT / FF       +174.7 / +254.2   +167.7 / +248.2 ps
Hold WNS, SS / TT / FF   +15.1 / +9.4 /    +13.2 / +9.5 /
                         +2.2 ps           +2.3 ps
Clock-pin slew, TT       59.0 ps           59.0 ps
Static IR drop           1.68%             1.68%
Power                    98.0 mW           97.4 mW
Placed cells             52,164            52,186
Registers                4,709             4,713
=======================  ================  ==================

The project's own checks passed on the revision: targets and floorplan, Vt
mix (SLVT 17.5%), the clock tree against the base's
(``check_eco_clock.py``: every new flop on a base leaf, no clock cell added,
moved or resized), port-register clocks, scan shift through all 16 chains
(4,711 flops) and the four-state reset run on the synthesized and final
netlists.

6 Rerun with held wires under new cells rerouted (eco-cl1f)
============================================================

``make eco-revision`` at flow commit 01b3e23 ran the script again on the
same base, on 6 threads. Before the route, the script now looks for held
nets whose wires come within one pitch of a shape of a placed, moved or
resized cell on the same layer (M1 pins, and the M2 obstructions of the scan
flops), and routes them with the touched nets. Nine held nets were found,
``scan_in[7]`` over ``fetch.starvation_count_q[2]`` among them::

   ECO: held net scan_in[7] lies over fetch.starvation_count_q\[2\]$_SDFFE_PN0P_, so it is rerouted
   ECO: 9 held nets lie over placed cells
   ECO: 139 nets touched, 67 wires removed
   ECO route: window 0 gcells 0 0 151 134 (20520 gcells), 114 nets
   ECO route: 1 windows, 4050 neighbour nets released (7 rerouted), 0 of 49255 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 1617.3 s
   ECO: 47 cells added, 25 removed, 0 resized, 0 moved; 139 nets touched; 1842 s

The window now reaches the west edge, where the port of ``scan_in[7]``
lies, and took 27 minutes on 6 threads. The change list is the same as in
eco-cl1e.

``make signoff-eco`` then failed only the ``lvs`` and ``routing`` rows of
``signoff/pending``, on which nothing failed any more, and ``record``. With
those rows removed, ``signoff run signoff/bpu_eco.toml --record``
(signoff-eco-cl1f, 55 minutes on 6 cores) ended in SIGNOFF PASS in ``func``
and ``shift`` at SS, TT and FF, 30 checks passed and 4 not applicable, and
wrote the revision's rows of ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed
   PASS  lvs          8 of 8 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, levels, faults, record

=======================  ==================
Figure                   signoff-eco-cl1f
=======================  ==================
Setup WNS, SS            +0.4 ps
Setup WNS, TT / FF       +167.8 / +247.8 ps
Hold WNS, SS / TT / FF   +13.3 / +9.8 / +2.3 ps
Clock-pin slew, TT       59.0 ps
Static IR drop           1.68% (11.8 mV)
Power                    97.4 mW
Placed cells             52,186
Registers                4,713
=======================  ==================

The project's own checks (``make checks-eco``) passed on the same database:
floorplan and targets, Vt mix, the clock tree against the base's (no clock
cell added, moved, resized or rewired; the four new flops on the base leaf
``clknet_leaf_36_clk_regs``, 12 sinks before and 16 after), port-register
clocks, scan shift through all 16 chains (4,711 flops), the four-state reset
run and the checkpoint clock gate.
