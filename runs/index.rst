=================
Zambezi-BPU runs
=================

1 Run table
===========

Every run of the flow on the full design is listed below with the last stage
it reached and its figures at that stage. Setup is at SS and hold at FF, both
with ideal clocks and parasitics estimated from the placement, before any
hold repair. Overflow is the final overflow of global placement. Area is the
design area with the macros, and its share of the core.

===========  =========  ===========  ==============  =========  =============  ========  =========  ============
Run          Stage      ``HISTORY``  Setup WNS (ps)  TNS (ps)   Hold WNS (ps)  Overflow  DRC count  Area (um2)
===========  =========  ===========  ==============  =========  =============  ========  =========  ============
place-h35    placement  35           +38.4           0          -12.2          0.19      n/a        15,462 (53%)
place-h33    placement  33           not timed       not timed  not timed      0.19      n/a        15,242 (53%)
place-h32    placement  32           +50.7           0          -10.0          0.19      n/a        15,115 (54%)
place-ci     placement  32           +1.8            0          -10.3          0.19      n/a        15,104 (54%)
cts-trial    CTS        32           -24             not read   -282           n/a       n/a        not read
cts-trial2   CTS        32           +0.4            0          -99.1          n/a       n/a        15,728 (56%)
route-trial  final      32           +7.1            0          -4.4           0         0          15,561 (55%)
place-frz    placement  32           -20.4           not read   not read       0.19      n/a        15,169 (54%)
cts-frz      grt        32           -2.3            -2.3       -73.0          0         n/a        15,617 (55%)
route-frz    final      32           -5.2            -7.0       -64.9          0         0          15,617 (55%)
place-cl1    placement  32           -1.7            -1.7       -10.5          0.10      n/a        15,112 (54%)
place-cl1f   placement  32           -22.1           -40.1      -10.0          0.10      n/a        15,163 (54%)
cts-cl1      CTS        32           +9.5            0          -8.7           n/a       n/a        15,382 (55%)
route-cl1    final      32           +0.6            0          +1.1           0         0          15,705 (56%)
eco-cl1s     final      32           +0.6            0          +4.8           0         0          15,705 (56%)
eco-cl1e     final      32           +9.1            0          +10.4          0         0          15,705 (56%)
eco-cl1f     final      32           +9.1            0          +10.4          0         0          15,705 (56%)
route-rel1   final      32           +0.6            0          +1.1           0         0          15,705 (56%)
eco-rel1s    final      32           +0.6            0          +4.8           0         0          15,705 (56%)
eco-rel1     final      32           +9.1            0          +10.4          0         0          15,705 (56%)
route-cl2    route      32           +10.3           0          +15.0          0         2,882      15,669 (56%)
grt-t1       grt        32           +11.7           0          +15.0          0         n/a        15,759 (56%)
grt-s1       grt        32           +12.0           0          +12.9          0         n/a        15,708 (56%)
route1-s1    route      32           +12.0           0          +12.9          0         17,421     15,708 (56%)
route-cl3    route      32           +10.7           0          +12.1          0         15,432     not read
route-cl4    final      32           +19.6           0          +8.2           0         0          15,668 (56%)
eco-cl4      final      32           +19.7           0          +4.4           0         0          not read
grt-s2       grt        32           +10.5           0          +15.0          0         n/a        15,723 (56%)
route-s2     route      32           +15.6           0          +5.6           0         0          15,723 (56%)
cts-t2       CTS        32           +10.3           0          -94.3          n/a       n/a        not read
cts-t3       CTS        32           +10.3           0          -128.0         n/a       n/a        not read
grt-m6       grt        32           not read        not read   not read       n/a       n/a        not read
cts-t4a      CTS        32           +11.0           0          +15.0          n/a       n/a        not read
grt-t4       grt        32           +10.2           0          +13.4          0         n/a        15,662 (56%)
route-t4     route      32           +10.2           0          +13.4          0         20,086     15,662 (56%)
route-cl5    final      32           +12.4           0          +8.4           0         0          15,662 (56%)
eco-cl5      final      32           +5.7            0          +6.1           0         0          15,665 (56%)
grt-t5       grt        32           +10.6           0          +15.0          0         n/a        not read
route-cl7    final      32           +13.0           0          +5.7           0         0          not read
route-cl8    final      32           +13.0           0          +5.7           0         0          15,659 (56%)
route-rel11  final      32           +11.4           0          +4.9           0         0          15,654 (56%)
eco-rel11    final      32           +8.7            0          +3.4           0         0          15,657 (56%)
place-sp1    placement  32           not timed       not timed  not timed      not read  n/a        not read
cts-sp1      CTS        32           +10.2           0          not read       n/a       n/a        not read
route-sp1    route      32           -4.4            not read   +6.7           0         0          15,789 (56%)
route-sp2    final      32           +2.5            0          +5.4           0         0          15,776 (56%)
eco-sp2      final      32           +2.7            0          +5.6           0         0          15,776 (56%)
route-sp3    final      32           +9.9            0          +7.3           0         0          15,886 (56%)
rel12a       final      32           +9.9            0          +8.6           0         0          not read
rel12b       final      32           +9.9            0          +8.6           0         0          15,893 (56%)
rel13        final      32           +9.9            0          +7.3           0         0          15,886 (56%)
rel15        final      32           +9.2            0          +5.8           0         0          15,889 (56%)
rel16        final      32           +9.9            0          +7.3           0         0          15,886 (56%)
rel17a       CTS        32           not read        not read   not read       n/a       n/a        not read
rel18a       final      32           +12.8           0          +1.0           0         0          15,828 (56%)
rel18b       final      32           +12.8           0          +1.0           0         0          15,828 (56%)
eco-rel18c   final      32           +12.7           0          -0.5           0         0          15,828 (56%)
rel19a       final      32           +12.8           0          +1.0           0         0          15,828 (56%)
===========  =========  ===========  ==============  =========  =============  ========  =========  ============

The cts-trial row is after the tree with propagated clocks and its own
timing repair; it did not finish. The route-trial row is read from the
extracted parasitics of the final stage, with the overflow of global routing,
the violations left by the detailed route and the area at global route. There is no DRC count before routing. The macro timing views are
typical-only, so every timing figure is an estimate.

2 Records
=========

A run is named after the last stage it ran to and the setting it tried, so
place-h32 is a run through placement at ``HISTORY`` 32. Each run that decided
something has a record of its own. The three runs above set ``HISTORY`` and
are recorded together in `Sizing of HISTORY <sizing.html>`_.
place-ci is the placement of the current RTL, with the response-queue reserve,
and is recorded in `Placement of the current RTL <place_ci.html>`_. cts-trial
is the first clock-tree run, recorded in `First clock-tree trial
<cts_trial.html>`_.
cts-trial2 frees the hold cells for the repair after the tree and is recorded
in `Second clock-tree trial <cts_trial2.html>`_.
route-trial gives each macro clock its own buffer and takes the design through
global and detailed routing, and is recorded in `Routing trial
<route_trial.html>`_.
place-frz, cts-frz and route-frz take the frozen RTL from synthesis to GDS
with the scripts of route-trial, and are recorded together in `Frozen RTL
from synthesis to GDS <flow_frz.html>`_. The cts-frz row is read after global
routing with propagated clocks. The full sign-off of that layout is recorded
in `Sign-off of the frozen RTL <signoff_frz.html>`_.

place-cl1, cts-cl1 and route-cl1 are the closure run cl1 of the frozen RTL
with the outline fixed, the stronger M7 grid, the leaf repair of the clock
tree and the margins set from the flow-against-sign-off table; place-cl1f
is the same placement of the flat netlist, against which the kept
``bpu_tag_bound`` hierarchy was chosen. The cts-cl1 row is read after the
tree with propagated clocks, and the route-cl1 row from the extracted
parasitics of the final database. eco-cl1s is the route-eco stage on
route-cl1, three threshold swaps with no wire changed, read from the stage's
report after the swaps. They are recorded, with the stopped first route-eco
stage, the full sign-off signoff-cl1 and the passing sign-off signoff-cl1e of
eco-cl1s, in `Closure run of the frozen RTL <closure_cl1.html>`_.

eco-cl1e is the ECO revision made by ``flow/eco_revision.tcl`` on the final
database of eco-cl1s, read from the script's report with parasitics
estimated from the routing guides, and recorded with its sign-off
signoff-eco-cl1e in `ECO revision on the routed base <eco_cl1e.html>`_.

eco-cl1f is the same ECO revision with the script's fix for held wires
under new cells, recorded with its passing sign-off signoff-eco-cl1f in the
same record, section 6.

route-rel1, eco-rel1s and eco-rel1 are the release run of version 1.0:
``make signoff`` and ``make signoff-eco`` from a clean checkout, which
reproduced route-cl1, eco-cl1s and eco-cl1f. They are recorded with their
sign-offs signoff-rel1 and signoff-eco-rel1, the release runs release-rel1
and release-eco-rel1 and the run times in `Release 1.0 <release_1_0.html>`_.

route-cl2, grt-t1, grt-s1 and route1-s1 are trials for release 1.1, read
after the timing repair of global routing, with the violations that the
detailed route left when it stopped. route-cl2 ran grid e1 from the
floorplan and was stopped in its fourth pass. It is recorded with the grid
study that found the cause of its violations, and with the chosen grid, in
`Power grid for the block's IR share <grid_study.html>`_. grt-t1 took the
placement of route-cl1 through the changed clock tree and the port margin
of the repair after global routing, and is recorded with the study that
led to both in `Clock-pin slew and port hold after routing
<clock_hold_study.html>`_. grt-s1 padded the cells between the macros,
and route1-s1 ran the first pass of the detailed route on it; both are
recorded in `Spreading the logic between the macros <spread_study.html>`_.
route-cl3 ran the trial flow of grid g18, the clock leaves moved across
the macros and the port margin of the repair after global routing, from
synthesis on 8 threads. Its global route had no overflow (M2 32.59%, M3
28.95%, M4 15.12%, M5 9.66%, M6 18.84%, M7 2.00%), and its detailed route
left 20,126 violations after the first pass (29 min 30 s, against 17,591
in route-rel1), with 1,930 M3 spacing markers among them. The run ended
with its session 40% into the second pass, at 15,432 violations; its build
folder was not kept, so it has no routed database and no record of its
own, and it counts as no attempt at the IR share.

route-cl4 and eco-cl4 are the closure run cl4 of the release 1.1 flow from
a clean checkout, read from the sign-offs signoff-cl4 and signoff-eco-cl4,
and recorded in `Closure run cl4 <closure_cl4.html>`_. grt-s2 and route-s2
lowered the global placement density to 0.50 beside it; route-s2 is read
from its route-eco stage, after the stage's swaps, and both are recorded in
`Spreading the logic between the macros <spread_study.html>`_, section 6.
cts-t2 took the placement of cl4 through the clock tree with a branch of
its own for the late west leaves, and was stopped in its hold repair; it is
recorded in `Closure run cl4 <closure_cl4.html>`_, section 6.1. cts-t3
moved only the late port registers onto leaves of their own, was stopped in
the same repair, and is recorded in section 6.2 of that record.

grt-m6 ran the global route of cl4's tree again with the clock branch nets
on M6 and M7, and was stopped when it had not converged after 21 minutes.
cts-t4a and cts-t4 took the placement of cl4 through the clock tree with the
late port-register branches one level up, in two forms; cts-t4a was stopped
in its global route, and cts-t4 continued as grt-t4 and route-t4 (on 7
threads), which was stopped after the first pass of its detailed route to
leave the machine to cl5. The grt-t4 and route-t4 rows are read from the
repair at the end of global routing. All are recorded in `Closure run cl4
<closure_cl4.html>`_, sections 6.4 to 6.6. route-cl5 and eco-cl5 are the
closure run cl5 from a clean checkout, read from the sign-off signoff-cl5
and from the ECO revision's final report, and recorded in `Closure run cl5
<closure_cl5.html>`_. grt-t5 took the placement of cl4 through the clock
tree and global route with the step extended to the scan-chain ends, read
from the repair at the end of global routing, and is recorded in section 9
of that record. route-cl7 is the closure run cl7 from a clean checkout of
cd8fc9f, read from its sign-off signoff-cl7, and is recorded in `Closure
run cl7 <closure_cl7.html>`_. route-cl8 is cl7 again from a clean checkout of 45a17df, read from its
flow's final report; every stage came out with cl7's hashes. route-rel11
and eco-rel11 are the release run of version 1.1, read from the sign-offs
signoff-rel11 and signoff-eco-rel11. Both are recorded, with the probe on
the tree of cl8 that led to the release's tree step, in `Release 1.1
<release_1_1.html>`_.

eco-trial takes a copy of route-frz through the timing ECO of
``flow/eco_timing.tcl``. Its detailed route was stopped before the end, and it
is recorded in `Timing ECO trial <eco_trial.html>`_.

The sp rows are the layouts with spare cells. place-sp1 is sp1's placement
(48,219 functional cells and 678 spares), and cts-sp1 its repair after the
tree, on the flop's own 73 ps of setup uncertainty for ``fetch_ready``.
route-sp1 is read from its ECO stage, which stopped on a stale path end.
route-sp2, eco-sp2 and route-sp3 are the flow's final reports. They are
recorded in `Spare layout, first build <spares_sp1.html>`_, `Spare layout,
second build <spares_sp2.html>`_ and `Spare layout, third build
<spares_sp3.html>`_.

rel12a, rel12b, rel13, rel15 and rel16 are builds of the release 1.2
flow, read from the routed ECO stage after its swaps, and recorded in
`Release 1.2 <release_1_2.html>`_, sections 5 to 11. rel12b and rel13 took
their routed database from an earlier build in their folder (section 8 of
that record): rel12b's figures are rel12a's route, and rel13's are sp3's.
rel15 and rel16 are clean checkouts; rel16 is the release run of version
1.2.

rel17a, rel18a and rel18b are builds of release 1.3 from clean checkouts,
recorded in `Release 1.3 <release_1_3.html>`_. rel17a stopped in the ECO
trial after the tree, with no spare for a function of the new change list.
rel18a and rel18b, of the same commit, wrote the same final DEF, netlist
and views; their rows are read from the routed ECO stage after its swaps.
eco-rel18c is the ECO revision built on rel18a's base with the ECO RTL of
38c6932; its row is the flow's final report, which reads hold with the
corners loaded together (the sign-off, one corner at a time, reads +1.0 ps
at FF in signoff-eco-rel18c, as in the base). rel19a is a clean checkout
of bed8170, whose base and ECO revision equal rel18a's and eco-rel18c's
byte for byte; its row is read like rel18a's.

The run times of ``make signoff`` and of CI, the release notes of each
version and the background of the open items are collected in `Run times
and release history <history.html>`_.
