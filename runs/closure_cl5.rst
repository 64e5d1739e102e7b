================
Closure run cl5
================

1 Run
=====

cl5 is the flow of commit 5e4bcc1 built from a clean checkout: a fresh clone
in a new folder, with ``build/`` linked to an empty cache folder, on 8
threads. It adds one change to the flow of cl4 (run record Closure run cl4):
after the tree, the branches that carry port registers more than 35 ps after
the register mean hang one level higher (``flow/cts_post.tcl``, section Late
port-register branches hang one level higher; run record Closure run cl4,
section 6.6, trial cts-t4). Its synthesis, floorplan and placement gave the
same databases as cl4 (the stage logs' digests match), and its clock tree
stage moved the same four branches as cts-t4::

   Clock: wire8397 moved from clknet_2_0_0_clk_regs to clknet_1_0_0_clk_regs
   Clock: wire8399 moved from clknet_2_3_0_clk_regs to clknet_1_0_0_clk_regs
   Clock: wire8396 moved from clknet_2_1_0_clk_regs to clknet_1_0_0_clk_regs
   Clock: clkbuf_leaf_18_clk_regs moved from clknet_2_2_0_clk_regs to net8378
   Clock: clkbuf_2_1_0_clk_regs removed, with its dummy loads
   Clock: clkbuf_2_3_0_clk_regs removed, with its dummy loads
   Clock: 4 branches of late port registers moved up a level, 2 level-2 buffers removed; port registers -41.7 to +49.4 ps from the mean before, -36.0 to +17.0 ps after (placement estimate, latest corner)

cts-t4 had removed the two level-2 buffers in the other order, since the
step then took them in the order of their database handles. Commit 1ff74b8
removes them in the order of their names, which is the order of cl5, and
the clock tree stage of 1ff74b8, run again on the placement of cl4 on 8
threads, wrote a database with the same digest as that of cl5
(``9a1eb6306d25c2e6e9a5``). The stage stamps of cl5 from the clock tree on
were therefore carried over to the stage hashes of 1ff74b8, and the later
steps ran in the same clone at that commit.

=================  ================================================================
Run                What ran
=================  ================================================================
route-cl5          the base flow from synthesis to the final database
signoff-cl5        ``make record-base``: sign-off of ``signoff/bpu.toml`` and own checks
eco-cl5            ``make eco-revision`` on the base's final database
=================  ================================================================

Before the sign-off the views of the base were written with ``make views``
and copied to ``views/base`` (the Liberty views changed, the LEF did not).

2 Run times
===========

Wall times from the stage stamps of the clone. The clock tree, global route
and first pass of the detailed route shared the machine with the trials
cts-t4 and route-t4 (7 threads) and a rerun of the clock tree stage (section
1).

=============================  ==============  ===================================================
Stage                          Wall time       Note
=============================  ==============  ===================================================
RTL to netlist                 5 min 10 s
Synthesis stage                33 s
Floorplan                      3 min 34 s
Placement                      15 min 17 s
Clock tree                     11 min 5 s      7 min 18 s in cl4
Global route                   16 min 5 s      10 min 49 s in cl4
Detailed route                 1 h 38 min      1 h 36 min 48 s in the router, 20.8 GB peak
Route-eco stage                2 min 15 s      extraction, then 3 threshold swaps
Final stage                    6 min 40 s      fill, report, GDS, timing reports
Base to its final database     2 h 39 min      20:06:21 to 22:45:19 UTC
=============================  ==============  ===================================================

3 Power grid
============

The grid is g18, as in cl4. The sign-off's ``ir`` check gave 0.71% (4.95 mV)
on VDD at ``datapath.bank[3].weight_bank.ram.regfile`` and 0.65% (4.53 mV)
on VSS at ``datapath.bank[4].weight_bank.ram.regfile`` (signoff-cl5), the
figures of cl4, and the goal on the block's 1% share passed.

4 Detailed route
================

Markers after each pass of the router, against route-cl4 and route-rel1 (8
threads each):

====  ===========  ===========  ===========
Pass  route-cl5    route-cl4    route-rel1
====  ===========  ===========  ===========
1     20,084       20,126       17,591
2     3,381        3,286        2,254
3     2,657        2,787        1,606
4     57           78           36
5     16           7            not read
6     10           7            not read
7     0            0            0
====  ===========  ===========  ===========

The router took 1 h 36 min 48 s, against 1 h 47 min 47 s in route-cl4 and
1 h 49 min 46 s in route-rel1. After the second pass the markers were, by
layer and type::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0     27      0     20      0     15      0      0
   EOL                  0    267      0     32      0     19      0      1      0      0      0
   Metal Spacing       32     57      0    921      0     20      0      7      0      3      2
   Recheck              3    115      0     75      0     10      0      0      0      0      0
   Short                0    129      1    153      1     19      0      0      0      0      0
   eolKeepOut           0   1257      0    122      0     70      0      3      0      0      0

and by region (``scripts/drc_regions.py`` on the placed DEF):

==============================  ===============  ===============  ===============
Region                          After pass 2     After pass 3     After pass 4
==============================  ===============  ===============  ===============
logic between the macros        2,658            2,053            45
macro pin edge                  271              197              8
macro edge, no pins             254              213              4
west control area               187              189              0
over a macro                    11               5                0
==============================  ===============  ===============  ===============

The placement is that of cl4, so the markers follow those of route-cl4 within
a few percent; the grid's M3 spacing markers (921) remain.

5 Timing
========

The route-eco stage read the extracted parasitics and swapped three cells to
a slower threshold for hold::

   ECO before  slow setup WNS    12.4 ps     0 under 2   hold WNS     8.4 ps     0 under 8
   ECO before  fast setup WNS   241.1 ps     0 under 2   hold WNS     5.8 ps     3 under 8
   ECO before  typ  setup WNS   163.7 ps     0 under 2   hold WNS     8.8 ps     0 under 8
   ECO: 3 cells swapped, 0 hold and 0 setup endpoints left, 0 slew pins left

The sign-off's worst slack in ``func`` at each corner:

======  =========================  =========================  ==================  ==================
Corner  Setup signoff-cl5          Hold signoff-cl5           Setup signoff-cl4   Hold signoff-cl4
======  =========================  =========================  ==================  ==================
SS      +12.4 ps                   +11.5 ps                   +19.6 ps            +8.9 ps
TT      +160.5 ps                  +11.3 ps                   +177.5 ps           +10.2 ps
FF      +238.1 ps                  +8.4 ps                    +254.0 ps           +8.2 ps
======  =========================  =========================  ==================  ==================

The worst setup path at SS runs from
``datapath.slice[0].sum_slice.element[1].slot[1].used.value_q[7]`` into
``datapath.slice[5].sum_slice.element[3].slot[0].used.value_q``, and the
worst hold path at FF from ``train.tail_row_q[28]`` into
``train.head_row_q[28]`` (the flow's final report, which read the same
figures). The redirect input ``redirect_tag[3]`` into
``fetch.fetch_ready_q`` has +19.4 ps at SS, 7 ps above the block's worst,
since the tree step clocks ``fetch_ready_q`` about 20 ps earlier than in cl4.
``shift`` gives the same hold figures.

The worst hold slack at FF of the inputs is +13.8 ps on ``scan_in[7]``
(hand-off tables of signoff-cl5; cl4: +8.6 ps on ``scan_in[6]``), and the
least setup slack of an input at SS +16.7 ps on ``redirect_tag[3]``.

6 Clock tree
============

The tree's figures from the hand-off tables of each sign-off (registers only,
macro clock pins left out):

=======================================  ===================================  =======================================
Figure                                   signoff-cl5                          signoff-cl4
=======================================  ===================================  =======================================
Insertion delay, clk, SS                 295.8 to 419.0 ps                    299.0 to 411.3 ps
Mean insertion delay, clk, SS / TT / FF  341.4 / 262.1 / 217.3 ps             345.9 / 266.0 / 220.8 ps
Register spread, clk, SS / FF            123.3 / 95.4 ps                      112.3 / 98.8 ps
Worst clock-pin slew, TT                 41.4 ps                              40.7 ps
Port-register offset, clk, SS / TT / FF  56.4 / 40.3 / 30.9 ps                61.4 / 62.3 / 63.9 ps
=======================================  ===================================  =======================================

The sign-off's ``clocks`` check failed on one item::

   fail port_skew/func/SS/clk: 0.056402 ns (at most 0.05555), datapath.bank[2].weight_bank.weight[31]$_DFF_P_/CLK at 0.3978, mean 0.3414; 3 of 194 port registers over

The 194 port registers are the 164 of the fetch, redirect and retire groups
and the 30 heads and tails of the 15 scan chains on the core clock, whose
ports have budgets in ``func``. ``datapath.bank[2].weight_bank.weight[31]``
is the head of chain 8 (``scan_in[8]``). It hangs on the leaf
``clkbuf_3_2_0`` of the gated tree behind ``datapath.bank[2].weight_bank.data_gate``,
which the tree step does not reach: that step follows a register's clock
up to a level-2 buffer of the register tree and stops at a clock gate, and
it measured only the fetch, redirect and retire groups. Read with the
Liberty views and the SPEF of route-cl5 (no derate), the port registers lie
as follows against the register mean:

======  ================================================  ================================================
Corner  fetch, redirect, retire: latest / earliest         all 194: latest
======  ================================================  ================================================
SS      +16.6 ps / -49.2 ps                               +59.1 ps, ``bank[2].weight[31]``
FF      +30.6 ps / -33.8 ps                               +34.6 ps, ``counters.redirect_count_q[17]``
======  ================================================  ================================================

The register mean moved from 345.9 ps (signoff-cl4) to 341.4 ps at SS, and
the weight-bank registers at the scan ports, which lay under the bar in cl4,
now lie over it by up to 0.85 ps. On the placement estimate after the tree
of cl5, ``weight[31]`` read +50.4 ps at SS, so a step that also measured the
scan ports would have seen it there.

7 ECO revision (eco-cl5)
========================

The first run of the ECO script on the base's final database stopped in its
setup repair. The new next state of ``fetch.fetch_ready_q``, whose clock the
tree step now brings about 20 ps earlier, read -26.7 ps at SS on the
placement estimate after the edits (+9.3 ps before them), and the resizer's
first move stopped the script::

   ECO before slow setup   -26.7 ps, hold     5.9 ps into the changed and new registers;   -26.7 and     5.9 ps over the block
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net11097

In cl4 the repair had nothing to do, so it had never moved a cell there.
Buffering, cloning and pin swaps connect pins to nets, and one of them
reached a net that the script holds. Commit 2eaf37a restricts that repair to
threshold and size changes, which keep every connection. The second run
resized one new cell and took the path to +0.4 ps on the estimate, against
its 2 ps target::

   ECO after  slow setup     0.4 ps, hold    45.9 ps into the changed and new registers;     0.4 and    15.5 ps over the block
   ECO route: 1 windows, 3906 neighbour nets released (12 rerouted), 0 of 49052 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 1289.7 s
   ECO: 45 cells added, 21 removed, 0 resized, 0 moved; 138 nets touched; 1518 s

The final report of the ECO revision read +5.7 ps of setup at SS and
+6.1 ps of hold at FF on the extracted parasitics. ``make eco-frozen`` wrote
the ``[frozen]`` list again from the ECO report (21 removed cells;
``hold11021`` and ``hold11298`` of the cl4 base are no longer among them),
and ``make check-eco-frozen`` passed on it.

The ECO revision's sign-off (``make record-eco``, signoff-eco-cl5) gave, in
``func``, setup +3.0 / +151.0 / +231.9 ps and hold +11.4 / +11.3 / +6.1 ps at
SS / TT / FF, 0.706% of IR drop on VDD, 41.4 ps of clock-pin slew at TT and
97.3 mW, and ``frozen`` passed 7 of 7 items. It failed on the base's port
registers (56.4 ps at SS) and on ``rtl``::

   FAIL  rtl          5 of 6 items passed, 1952 s
         fail registers: 20 of 4852 registers' next states differ from the RTL: response.entry_q[1][0], response.entry_q[1][1], response.entry_q[1][2], response.entry_q[1][3], response.entry_q[1][4] and 15 more
   SIGNOFF FAIL bpu_eco (not signed off): 28 passed; failed: rtl, clocks; not applicable: antenna, levels, faults, record

Its list of points names ``response.entry_q[0][0]`` to ``[0][9]`` as
unmatched registers, ``response.entry_q[1][0]`` to ``[1][9]`` as differing,
and ``response.entry_q[0][10]`` to ``[0][19]`` as only in the final netlist.
The base's ``rtl`` check passed on the same netlist names, ``equiv`` passed
on the ECO revision, and none of the 21 cells that the ECO script removed
drives a cell outside them (read from the base's final netlist). The ECO
revision of cl4 passed ``rtl``. The cause was not found in this run, and
the item is listed in ``signoff/pending``.

8 Verdicts
==========

The own checks passed on both databases (``check_floorplan`` with 51,813
placed cells, ``check_vt_mix`` at 17.4% SLVT, ``skew_ports``,
``scan_shift`` through 16 chains of 4,707 flops (4,711 in the ECO
revision), ``four_state``, ``clock_gates`` and, on the ECO revision,
``check_eco_clock``). The base's sign-off::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.056402 ns (at most 0.05555), datapath.bank[2].weight_bank.weight[31]$_DFF_P_/CLK at 0.3978, mean 0.3414; 3 of 194 port registers over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bpu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The base's sign-off ran twice with ``--record``: the first run's rows of
``runs/signoff.csv`` were lost when the clone's file was reset before the
ECO revision's files were taken over, so it ran again beside the ECO
revision's sign-off and gave the same verdict and figures; the rows in the
repository come from that second run and from signoff-eco-cl5.

9 Next step and not run
=======================

``signoff run --release`` was not run, since both sign-offs failed. The
step for late port registers was then extended to the scan-chain ends and
to registers behind a clock gate (commit a35ad29; run cts-t5 on the
placement of cl4, which is that of cl5): it moved the three late registers
of ``clkbuf_3_2_0`` of bank[2]'s gated tree to its root net::

   Clock: 4 branches of late port registers moved up a level, 2 level-2 buffers removed, 3 registers moved alone; port registers -41.7 to +49.4 ps from the mean before, -36.0 to +28.8 ps after (placement estimate, latest corner)

Its global route (grt-t5) had no overflow, and on the global-route estimate
(a global route of the stage's database in a timing session, Liberty views
of the corner) the 194 port registers read:

======  ==============================  ==============================
Corner  cl5, late / early               cts-t5, late / early
======  ==============================  ==============================
SS      +64.3 / -49.3 ps                +33.4 / -45.6 ps
FF      +38.9 / -33.0 ps                +36.5 / -33.5 ps
======  ==============================  ==============================

On cl5 this estimate read the latest register 5 ps later at SS than the
routed database did. The hold repair after its global route inserted 313
buffers (grt-t4: 2). cts-t5 was not routed. A clean-checkout run of commit
a35ad29 was started at the end of this run's session; it was stopped when
the machine went down during its detailed route, and it is not part of
this record.

10 Cause of the ``rtl`` failure (probe rtl-ren)
===============================================

The base's synthesis keeps the RTL array ``response.entry_q`` (7 entries of
10 bits) as a memory, widens it to words of four entries and maps it to
flops named after the words: the final netlist holds
``response.entry_q[0][0..39]`` for entries 0 to 3 and
``response.entry_q[1][0..29]`` for entries 4 to 6, where bit ``b`` of word
``w`` is bit ``b mod 10`` of entry ``4w + b/10``. The sign-off's ``rtl``
check pairs the netlist's registers with the RTL's by name, so it compared
the netlist's entry 4 (``[1][0..9]``) with the RTL's entry 1. The base's
``rtl`` check passed on the same names; why the pairs meet there and not
in the ECO revision was not examined. A rerun
of the ECO sign-off's ``rtl`` check on the unchanged eco-cl5 database failed
again on the same 20 registers (168 s).

The probe (not committed) changed the 60 names in a copy of the eco-cl5
database to ``response.entry_q[entry][bit]`` and ran the sign-off's checks on
it: ``rtl`` passed every register (91 s) and ``equiv`` passed (125 s). The
``frozen`` check then counted 60 cells removed at placement and 120
changes at the clock tree, one for each old and each new name, so the
renamed registers need an exception of their own.

Commit c17a715 makes the rename a section of the ECO script, after its
route and before the database is written (``BPU_ECO_RTL_NAMES``, with the
array's name and its RTL word width), lists each old and new name in a
``renamed`` section of the ECO report, writes the scan chains with the new
names, and covers ``response.entry_q*`` in the ``[frozen]`` exceptions of
``signoff/bpu_eco.toml``, with its reason. The retire unit's history
memories are widened the same way, but their widened names do not collide
with the RTL's and ``rtl`` passed on them, so they keep their names.

