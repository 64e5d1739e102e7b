================
Closure run cl4
================

1 Run
=====

cl4 is the flow of commit 37b4a96 built from a clean checkout: a fresh clone
in a new folder, with ``build/`` linked to an empty cache folder, on 8
threads. It is the first run from synthesis with all three changes of the
release 1.1 work: the core grid g18 (run record Power grid for the block's
IR share, section 2.5), the clock leaf buffers moved across a macro to their
registers and the 12 ps port margin of the repair after global routing (run
record Clock-pin slew and port hold after routing). The spreading trial
route-s2 ran beside it on 7 threads (run record Spreading the logic between
the macros, section 6).

``make signoff`` built the base to its final stage. It was then stopped, and
its parts ran side by side: the base's views, sign-off and own checks on 7
cores, and the ECO revision on 8 threads. The views of both revisions were
copied to ``views/`` and the ECO revision's ``[frozen]`` list was written by
``make eco-frozen`` before the sign-offs, because the layout had changed.
Both sign-offs ran with ``--record``. A first base sign-off with
``--record --release`` was refused by the command before any check ran::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

=================  ================================================================
Run                What ran
=================  ================================================================
route-cl4          the base flow from synthesis to the detailed route
eco-cl4s           the route-eco stage of the base (threshold swaps)
signoff-cl4        ``make record-base``: sign-off of ``signoff/bpu.toml`` and own checks
eco-cl4            ``make eco-revision`` on the base's final database
signoff-eco-cl4    ``make record-eco``: sign-off of ``signoff/bpu_eco.toml`` and own checks
=================  ================================================================

2 Run times
===========

Wall times from the stage stamps and logs of the clone.

=============================  ==============  ===================================================
Stage                          Wall time       Note
=============================  ==============  ===================================================
RTL to netlist                 3 min 54 s
Floorplan                      2 min 15 s
Placement                      11 min 17 s
Clock tree                     7 min 18 s
Global route                   10 min 49 s
Detailed route                 1 h 53 min      1 h 47 min 47 s in the router, 20.5 GB peak
Route-eco stage                2 min 45 s      extraction, then 1 threshold swap
Final stage                    7 min 57 s      fill, report, GDS, timing reports
Base to its final database     2 h 39 min      13:45:58 to 16:25:36 UTC
Base views, sign-off, checks   44 min          signoff-cl4 on 7 cores, beside eco-cl4
ECO synthesis                  5 min 19 s
ECO script and final           33 min 30 s     1,509 s in the script, 1,270 s of it in the route
=============================  ==============  ===================================================

route-rel1 took 3 h 36 min for the same base work with its sign-off, 1 h 50
min of it in the detailed route.

3 Power grid
============

The grid is g18: the cl1 grid with two more M5 pairs in every 5.4 um from
one pitch west of the first weight bank to one pitch east of the last, two
or three pairs in each 6.1 um channel between banks, and one more M6 pair
along the north edge. The sign-off's ``ir`` check gave the figures below,
with the feed points of the integration notes, section 6.2.

====  ================  ============================================  ===============
Rail  signoff-cl4       Worst point                                   signoff-rel1
====  ================  ============================================  ===============
VDD   0.708% (4.95 mV)  ``datapath.bank[3].weight_bank.ram.regfile``  1.68% (11.8 mV)
VSS   0.647% (4.53 mV)  ``datapath.bank[4].weight_bank.ram.regfile``  1.42% (9.95 mV)
====  ================  ============================================  ===============

Both rails meet the block's 1% share, and the goal on ``ir_drop_pct``
passed. The drop is lower than the 0.79% that the copy method gave for
g18 on route-rel1, whose cells were placed for the cl1 grid. The worst
points moved from the clock root buffers on the north edge to the weight
macros' own pins, at y = 59 um, 7 um north of the last VDD feed row.

4 Detailed route
================

The router's counts after each pass and the time of the passes are given
below.

====  ====================  ====================
Pass  route-cl4             route-rel1
====  ====================  ====================
1     20,126 (29 min 44 s)  17,591 (30 min 0 s)
2     3,286 (33 min 23 s)   2,254 (34 min 34 s)
3     2,787 (23 min 37 s)   1,606 (23 min 54 s)
4     78 (14 min 6 s)       36
5     7                     not read
6     7                     not read
7     0 (5 min 7 s)         0
====  ====================  ====================

The router took 1 h 47 min 47 s against 1 h 49 min 46 s in route-rel1, on
the same 8 threads, and ended with no violation. Its first three passes
left more markers than those of route-rel1, and the fourth pass removed
them. After the second pass the markers were, by layer and type::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     34      0     16      0     16      0      1      0
   EOL                  0    228     43      0     19      0      0      0      0      0      0
   Metal Spacing       31     64    937      0     24      0     10      0      2      0      1
   Recheck              3    166    112      0     18      0      6      0      1      0      0
   Short                0    109    141      0     23      0      0      0      0      0      0
   eolKeepOut           0   1096    108      0     77      0      0      0      0      0      0

and by region (``scripts/drc_regions.py`` on the placed DEF):

==============================  ===============  ===============
Region                          After pass 2     After pass 3
==============================  ===============  ===============
logic between the macros        2,451            2,124
macro edge, no pins             270              234
macro pin edge                  267              222
west control area               283              200
over a macro                    15               7
==============================  ===============  ===============

M3 spacing carries 937 markers against 311 in route-rel1, as in cl2, where
they lay on the M3 pads of the added via stacks. M2 is close to route-rel1
(1,663 against 1,576). The two spreading trials (run record Spreading the
logic between the macros) removed 1% and 7% of the first pass's markers,
and neither was taken.

5 Timing
========

The route-eco stage read the extracted parasitics and swapped one hold
buffer to RVT::

   ECO before  slow setup WNS    19.6 ps     0 under 2   hold WNS     8.9 ps     0 under 8
   ECO before  fast setup WNS   246.4 ps     0 under 2   hold WNS     7.6 ps     1 under 8
   ECO before  typ  setup WNS   169.6 ps     0 under 2   hold WNS    10.2 ps     0 under 8
   ECO: place6356 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R (hold on datapath.bank[7].weight_bank.ram.regfile/waddr_in[4], 7.6 -> 10.9 ps)

The sign-off's worst slack in ``func`` at each corner:

======  =========================  =========================  ==================  ==================
Corner  Setup signoff-cl4          Hold signoff-cl4           Setup signoff-rel1  Hold signoff-rel1
======  =========================  =========================  ==================  ==================
SS      +19.6 ps                   +8.9 ps                    +0.6 ps             +15.1 ps
TT      +177.5 ps                  +10.2 ps                   +174.7 ps           +9.4 ps
FF      +254.0 ps                  +8.2 ps                    +254.2 ps           +2.2 ps
======  =========================  =========================  ==================  ==================

The worst setup path at SS runs from ``datapath.bank[0].weight_bank.weight[8]``
into ``datapath.slice[5].sum_slice.element[3].slot[0].used.value_q[3]``, and
the worst hold path at FF from ``counters.redirect_count_q[11]`` into
``counters.redirect_count_q[12]``. ``shift`` gives the same hold figures.

The worst hold slack at FF of each input group in ``func``
(``scripts/handoff_tables.py`` on the sign-off's database):

=====================  ================  ====================
Inputs                 Hold at FF        Worst port
=====================  ================  ====================
scan                   +8.6 ps           ``scan_in[6]``
fetch                  +21.6 ps          ``fetch_resp_ready``
AHB-Lite, ``hresetn``  +22.8 ps          ``ahb_haddr[1]``
redirect               +24.2 ps          ``redirect_tag[2]``
retire                 +27.0 ps          ``retire_taken[0]``
=====================  ================  ====================

Every input keeps more than the 6 ps that the integration notes give the
top (``scan_in[9]`` had +2.2 ps in signoff-rel1), and the margin came from
the repair after global routing, with no swap on a scan input.

6 Clock tree
============

The tree's figures from the hand-off tables of each sign-off (registers only,
macro clock pins left out):

=======================================  ===================================  =======================================
Figure                                   signoff-cl4                          signoff-rel1
=======================================  ===================================  =======================================
Insertion delay, clk, SS                 299.0 to 411.3 ps                    306.8 to 453.8 ps
Mean insertion delay, clk, SS / TT / FF  345.9 / 266.0 / 220.8 ps             346.9 / 266.1 / 220.3 ps
Register spread, clk, SS / FF            112.3 / 98.8 ps                      147.0 / 124.1 ps
Worst clock-pin slew, TT                 40.7 ps                              59.0 ps
Pin of the worst slew                    datapath.slice[2].sum_slice.restore  datapath.bank[5].weight_bank.weight[33]
Port-register offset, clk, SS / FF       61.4 / 63.9 ps                       46.2 / 50.1 ps
=======================================  ===================================  =======================================

The clock-pin slew meets the 55 ps that leaves an ECO room under the 60 ps
limit. The port-register offset fails the sign-off's 55.6 ps (5% of the
period) at every corner::

   fail port_skew/func/SS/clk: 0.061442 ns (at most 0.05555), response.entry_q[1][8]$_SDFFCE_PN0P_/CLK at 0.4073, mean 0.3459; 2 of 194 port registers over
   fail port_skew/func/FF/clk: 0.06392 ns (at most 0.05555), response.entry_q[1][8]$_SDFFCE_PN0P_/CLK at 0.2847, mean 0.2208; 2 of 194 port registers over

The two registers over the bar are ``response.entry_q[1][7]`` and
``response.entry_q[1][8]``, and the fetch address registers
``fetch.f1_addr_q[*]`` lie a few picoseconds under it. Read with the SS
Liberty views on the final database, the register tree's root chain ends at
``clkbuf_1_1_0_clk_regs`` (185, 49 um), whose two level-2 buffers
``clkbuf_2_2_0_clk_regs`` and ``clkbuf_2_3_0_clk_regs`` stand at (198, 71
um) and drive the leaves of the west control area, 100 to 170 um away. The
branch of ``clkbuf_2_3_0`` also carries a long-wire buffer (``wire8399`` at
116, 61 um) ahead of seven leaves with the fetch registers. The leaves
behind these two buffers read 62 to 75 ps after the tree's mean, and the
response registers hang on ``clkbuf_leaf_18_clk_regs``, the latest of them.
The fix belongs in the tree build: the west control area needs a branch
buffer of its own near its leaves, driven from an earlier level, so that its
port registers come within the bar with room.

6.1 Tree change tried after the tree (cts-t2)
---------------------------------------------

One such change was tried on the placement of cl4, from the clock tree
stage, as a step of the post-tree hook ahead of the port budgets and the
timing repair. The step measures the port registers of the fetch,
redirect and retire groups on the estimate, moves every leaf whose port
registers lie more than 30 ps after the mean onto one new BUFx24 at the
leaves' centre, moves a leaf that lies more than 30 ps before it to the
nearest buffer on its own input net, and chooses the new buffer's source
net, up to three levels above the leaves, by a score on the port
registers' excess over 30 ps, with penalties for moving other registers and
for clock-pin slew over 45 ps. On a copy of the post-tree database of cl4
it gave the figures below, from the estimate with the SS and FF views:

======  ====================================  ====================================
Corner  Before (worst port, over 35 / 45 ps)  After (worst port, over 35 / 45 ps)
======  ====================================  ====================================
SS      +47.7 ps, 69 / 44                     +17.5 ps, 0 / 0
FF      +51.1 ps, 98 / 46                     +23.3 ps, 0 / 0
======  ====================================  ====================================

In the flow it chose ``clknet_1_0_0_clk_regs`` through a launch buffer beside
its driver, 15 leaves moved, and 400 registers changed arrival by more than
10 ps (up to 50 ps earlier at FF). The setup repair after the tree met its
target (+10.3 ps at SS), but the hold repair started from -137.9 ps and
-51,113 ps over 2,924 endpoints, against -91.8 ps and -27,943 ps over 2,336 in
cl4, mostly on scan inputs whose launching registers moved earlier, and
after 2,010 iterations it still read -94.3 ps on
``datapath.bank[3].weight_bank.row_stage2[1]``. The run was stopped there.
Moving whole leaves of the west area shifts too many registers against their
scan and data neighbours. The next form should move only the port
registers, onto leaves of their own near them and fed from an earlier
level, and leave the rest of the west tree as it is.

6.2 Port registers on leaves of their own (cts-t3)
--------------------------------------------------

That form was tried next, in the same way. The step moved only the port
registers more than 30 ps after the mean, grouped by position into leaves of
at most 30 um and 16 registers, each behind a BUFx12f, and fed the leaves
from one BUFx24 whose source it chose by the same score::

   Clock: port registers +47.7 ps worst from the clk mean of 381.8 ps, clock-pin slew 42.5 ps
   Clock: 100 late port registers on 7 leaves of their own from clknet_1_1_0_clk_regs,  port registers -43.0 ps worst from the mean of 381.4 ps, clock-pin slew 42.5 ps

The source that scored best overshot: the moved registers came up to 43 ps
before the mean on the estimate, inside the bar but 90 ps earlier than
before for some of them. The setup repair after the tree met its target
again (+10.3 ps at SS), and the hold repair started from -171.5 ps and
-63,787 ps over 3,048 endpoints, on the scan input of
``datapath.bank[3].weight_bank.row_stage2[1]`` as in cts-t2, and still read
-128.0 ps after 1,760 iterations, when it was stopped. Every move of the
fetch registers' clock so far has cost the hold of the scan and data paths
that they launch. A change that keeps them within the bar must move them
by no more than the excess (about 10 ps on the routed database), for
example by one leaf level on a shorter branch, and its hold cost must be
judged with the scan chain as stitched.

6.3 Faster branch and leaf buffers (probe)
------------------------------------------

A swap that moves the late leaves by about the excess was read on the
routed database of cl4 in OpenSTA with its SPEF, without writing it: the two
level-2 buffers of the west area and the ten leaf buffers behind them from
BUFx24 LVT to SLVT, which keeps every wire. With the Liberty views alone (no
derate, so the offsets read 3 to 4 ps above the sign-off's):

======  ============================================  ============================================
Corner  Before                                        After the 12 swaps
======  ============================================  ============================================
SS      +64.8 ps, ``response.entry_q[1][8]``          +43.4 ps, ``tag_table.latest_q[1]``
FF      +68.4 ps, ``response.entry_q[1][8]``          +59.9 ps, ``response.entry_q[1][8]``
======  ============================================  ============================================

At FF the swap gains 8.5 ps, which would leave the worst register at about
55 ps on the sign-off's reading, with no room, because the long wire of
``clkbuf_2_2_0_clk_regs`` to ``clkbuf_leaf_18_clk_regs`` sets most of its
delay there. It was not made in the flow.

6.4 Shorter long-wire buffering (probe)
---------------------------------------

The tree builder buffers long clock wires itself (``wire8396`` to
``wire8399``), at its own longest wire. A shorter one was read on a copy of
the post-tree database of cl4 with ``repair_clock_nets -max_wire_length``,
on the placement estimate at FF, without writing the database:

=============  ================  =====================  =====================================
Longest wire   Buffers added     Latest port register   Register offsets from the mean
=============  ================  =====================  =====================================
(as built)     0                 +51.1 ps               -36.3 to +51.1 ps
90 um          9                 +54.4 ps               -35.9 to +54.4 ps
60 um          25                +56.1 ps               -40.7 to +56.1 ps
40 um          93                +34.8 ps               -90.4 to +66.7 ps
=============  ================  =====================  =====================================

The command warns that a wire under 122 um gains delay from another buffer
(RSZ-0065). At 60 and 90 um the port registers come later; at 40 um the
mean moves by 42 ps and the registers spread over 157 ps. Not taken.

6.5 Clock branches on M6 and M7 (grt-m6)
----------------------------------------

The routed branch net ``clknet_2_2_0_clk_regs`` of cl4 is 387 um long and
lies mostly on M4 (192.5 um) and M5 (126.9 um), at 20.3 and 19.3 ohm/um in
the platform's layer table; M6 and M7 have 11.9 and 12.5. The global route
of cl4's tree was run again with ``set_routing_layers -clock M6-M7`` at the
start of the stage (the floorplan keeps the clock range from M4, which the
global router applies to branch nets only). Its first global route needed
more than 75 extra congestion iterations, against 5 in cl4, and switched off
the non-default rule of ``clknet_0_datapath.bank[6].weight_bank.data_clk``
to relieve it (GRT-0273). It had not converged after 21 minutes and was
stopped. Not taken.

6.6 Late branches one level higher (cts-t4a, cts-t4)
----------------------------------------------------

The late port registers of cl4 hang on three repeaters (``wire8396``,
``wire8397``, ``wire8399``) and one leaf (``clkbuf_leaf_18_clk_regs``), each
driven by a level-2 buffer 40 to 140 um away. Read on the routed database
of cl4 at FF (Liberty views, SPEF), the latest port register behind each
was:

======================================  ===================  ==========================
Branch                                  Latest port reg.     Level-2 driver
======================================  ===================  ==========================
``clkbuf_leaf_18_clk_regs`` (86, 43)    +68.4 ps             ``clkbuf_2_2_0`` (198, 71)
``wire8399`` (116, 61), 7 leaves        +58.9 ps             ``clkbuf_2_3_0`` (198, 70)
``wire8396`` (69, 41), 11 leaves        +48.5 ps             ``clkbuf_2_1_0`` (112, 11)
``wire8397`` (70, 24), 6 leaves         +36.2 ps             ``clkbuf_2_0_0`` (114, 14)
======================================  ===================  ==========================

A step after the tree's leaf moves now takes each tree buffer below a
level-2 buffer that has a port register more than 35 ps after the register
mean on the placement estimate (latest corner) one level up, and removes a
level-2 buffer that is left with dummy loads only. Its first form
(cts-t4a) hung each such buffer on its level-2 buffer's input net. It
brought the latest port register from +49.4 to +34.4 ps at the latest
corner, but at FF only from +51.1 to +44.5 ps, and ``clkbuf_leaf_18`` came
47.2 ps early at SS, since ``wire8399`` and the leaf then hung on
``clknet_1_1_0_clk_regs`` (185, 48 um), far from both. It was stopped in its
global route. Where each branch should hang was then read on the post-tree
database of cl4 (placement estimate, Liberty views of the corner, latest
and earliest port register):

====================================================  ===============  ===============
Repeaters to / leaf 18 to                             FF late / early  SS late / early
====================================================  ===============  ===============
(as built)                                            +51.1 / -27.0    +47.7 / -43.4
level-2 input nets / level-2 input net (cts-t4a)      +45.3 / -23.6    +33.6 / -46.0
``clknet_1_0_0`` / ``clknet_1_1_0``                   +27.3 / -38.9    +13.9 / -63.5
``clknet_1_0_0`` / behind ``wire8396`` (cts-t4)       +28.8 / -23.7    +16.5 / -36.4
``clknet_1_0_0`` / behind ``wire8399``                +27.3 / -21.2    +14.1 / -32.1
====================================================  ===============  ===============

The flow's form (cts-t4, commit 5e4bcc1) moves a late repeater to the
nearest level-1 net of its tree and a late leaf beside the nearest repeater
so moved, level with the leaves around it. On the placement of cl4 it
moved ``wire8396``, ``wire8397`` and ``wire8399`` to ``clknet_1_0_0_clk_regs``
and ``clkbuf_leaf_18_clk_regs`` behind ``wire8396``, and removed
``clkbuf_2_1_0`` and ``clkbuf_2_3_0``::

   Clock: 4 branches of late port registers moved up a level, 2 level-2 buffers removed; port registers -41.7 to +49.4 ps from the mean before, -36.0 to +17.0 ps after (placement estimate, latest corner)

The repairs after the tree met their targets: setup from 57 violating
endpoints to +10.6 ps, and hold from -77.5 ps over 2,281 endpoints (cl4:
-91.8 ps over 2,336) to +15.0 ps with 1,330 hold buffers (cl4: 657), for
1.5% more cell area (cl4: 1.7%). Its global route had no overflow (M2 32.67%, M3
28.83%, M4 14.81%, M5 9.67%, M6 19.05%, M7 2.15%; 430,889 um against
431,309 um in cl4), the setup repair there met +10.2 ps, and the hold repair
took 422 endpoints from -24.6 ps to +13.4 ps with 2 buffers. The port
registers read as follows on the global-route estimate (a global route of
the stage's database run again in a timing session, with the Liberty views
of the corner), which on cl4 read the latest register 17 ps later at FF
than its routed database did (+85.3 against +68.4 ps):

======  ==============================  ==============================
Corner  cl4, late / early               cts-t4, late / early
======  ==============================  ==============================
SS      +59.3 / -51.5 ps                +16.8 / -49.3 ps
FF      +85.3 / -34.3 ps                +31.4 / -33.0 ps
======  ==============================  ==============================

The latest port register is now ``tag_table.latest_q[1]`` and the earliest
``response.entry_q[1][7]`` on leaf 18. The global route took 15 min 10 s
with its repairs (cl4: 10 min 49 s). cts-t4 is the flow of the closure run
cl5 (run record Closure run cl5).

7 ECO revision (eco-cl4)
========================

The ECO script on the base's final database::

   ECO: 14 held nets lie over placed cells
   ECO: 140 nets touched, 72 wires removed
   ECO route: 1 windows, 3956 neighbour nets released (10 rerouted), 0 of 48981 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 1269.9 s
   ECO: 45 cells added, 23 removed, 0 resized, 0 moved; 140 nets touched; 1509 s

The base's new layout gave the removed hold buffers other names, so the
committed ``[frozen]`` list was stale. ``make eco-frozen`` wrote it again
from the ECO report::

   eco_frozen: wrote 23 names into signoff/bpu_eco.toml from build/flow/reports/asap7/bpu/eco/eco_revision.txt

and the list lost ``hold11675``, ``hold11678``, ``hold8686`` and
``hold8961`` and gained ``hold11021`` and ``hold11298``.

The ECO revision's sign-off gave, in ``func``:

======  =========================  =========================
Corner  Setup signoff-eco-cl4      Hold signoff-eco-cl4
======  =========================  =========================
SS      +19.7 ps                   +8.9 ps
TT      +171.6 ps                  +10.2 ps
FF      +248.9 ps                  +4.4 ps
======  =========================  =========================

Its worst hold path at FF runs from ``tag_table.group[2].entry[7].low_conf_q[0]``
into the scan input of the new flop ``fetch.starvation_count_q[3]``, a path
inside the block. The drop is 0.706% on VDD and 0.646% on VSS, the
clock-pin slew 40.7 ps at TT, the power 97.4 mW, and ``frozen`` passed 7 of
7 items with the renewed list. The ECO revision keeps the base's tree, and
its sign-off fails on the same two port registers (63.9 ps at FF).

8 Verdicts
==========

The own checks passed on the base (``check_floorplan``, ``check_vt_mix`` at
17.5% SLVT, ``skew_ports``, ``scan_shift`` through 16 chains of 4,707 flops,
``four_state`` and ``clock_gates``). The base's sign-off::

   FAIL  clocks       13 of 16 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 2224 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL bpu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

and the ECO revision's, after its own checks passed (``check_eco_clock``
among them)::

   FAIL  clocks       13 of 16 items passed, 1793 s
   PASS  frozen       7 of 7 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 1609 s
   SIGNOFF FAIL bpu_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

The port-register offset is listed in ``signoff/pending`` for both
configurations. Every other check passed, and routing, DRC and LVS passed
on the routed database.

9 Not run
=========

``signoff run --release`` was not run, since the sign-off failed. The tree
changes of sections 6.1 and 6.2 reached the hold repair after the tree only,
and were not global-routed or routed. The swaps of section 6.3 were read in
one timing session and not signed off. The figures of route-rel1 marked as not
read come from records that gave no such figure.
