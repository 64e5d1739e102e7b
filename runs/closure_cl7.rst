================
Closure run cl7
================

1 Run
=====

cl7 is the flow of commit cd8fc9f built from a clean checkout: a fresh clone
in a new folder, with ``build/`` linked to an empty cache folder, on 8
threads, on an otherwise idle machine (the ECO synthesis ran beside the base
synthesis). It is the first routed run of the clock-tree step of commit
a35ad29 (late port registers at the scan-chain ends and behind clock
gates). Its placement, clock tree and global route have the stage hashes of
the trial run cl6, which stopped when the machine went down in its
detailed route. The tree step reported::

   Clock: 4 branches of late port registers moved up a level, 2 level-2 buffers removed, 3 registers moved alone; port registers -41.7 to +49.4 ps from the mean before, -36.0 to +28.8 ps after (placement estimate, latest corner)

and the repair after global routing inserted 313 hold buffers, as in grt-t5.

=================  ================================================================
Run                What ran
=================  ================================================================
route-cl7          the base flow from synthesis to the final database
signoff-cl7        ``make record-base``: sign-off of ``signoff/bpu.toml`` and own checks
eco-cl7            ``make eco-revision`` on the base's final database
=================  ================================================================

Before the sign-off the views of the base were written with ``make views``
and copied to ``views/base`` (the Liberty views changed, the LEF did not).

2 Run times
===========

From the stage logs of the clone (UTC):

=============================  ==============  ===================================================
Stage                          Wall time       Note
=============================  ==============  ===================================================
RTL to netlist                 2 min 46 s      07:24:04 to 07:26:50
Synthesis stage                17 s
Floorplan                      1 min 53 s
Placement                      8 min 23 s
Clock tree                     5 min 23 s
Global route                   6 min 31 s
Detailed route                 46 min 37 s     43 min 38 s in the router, 20.9 GB peak
Route-eco stage                1 min 32 s      extraction, then 3 threshold swaps
Final stage                    4 min 5 s       fill, report, GDS, timing reports
Base to its final database     1 h 17 min      07:24:04 to 08:41:31 UTC
=============================  ==============  ===================================================

The router's 43 min 38 s compare with 1 h 36 min 48 s in route-cl5 and
1 h 49 min 46 s in route-rel1, which shared the machine with other runs;
the passes' counts are close to those of route-cl5, so the time is read as
the machine's load, not as a gain of the flow.

3 Detailed route
================

====  ===========  ===========  ===========
Pass  route-cl7    route-cl5    route-rel1
====  ===========  ===========  ===========
1     20,701       20,084       17,591
2     3,315        3,381        2,254
3     2,579        2,657        1,606
4     50           57           36
5     8            16           not read
6     8            10           not read
7     0            0            0
====  ===========  ===========  ===========

By region (``scripts/drc_regions.py`` on the placed DEF), after passes 2, 3
and 4: logic between the macros 2,485 / 2,046 / 28, macro pin edge
295 / 202 / 7, macro edge without pins 264 / 178 / 8, west control area
258 / 147 / 7, over a macro 13 / 6 / 0. After pass 2, 1,685 markers lay on
M2 and 1,318 on M3.

4 Sign-off (signoff-cl7)
========================

Every check passed but one, and that one only because the pending row of
the port-register clocks no longer has anything to cover::

   FAIL  clocks       16 of 17 items passed, 282 s
         fail pending/port_skew/func/*/clk: nothing fails under the pending row bpu:clocks:port_skew/func/*/clk: remove the row
   SIGNOFF FAIL bpu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The row was removed after this run; the sign-off was not run again.

======================================  ==========================================================
Figure                                  signoff-cl7
======================================  ==========================================================
Setup WNS, SS / TT / FF                 +13.0 / +159.8 / +240.2 ps
Hold WNS, SS / TT / FF                  +14.3 / +13.4 / +5.7 ps
Port-register clocks, SS / TT / FF      42.3 / 35.0 / 31.4 ps from the mean (bar 55.6 ps), 0 of 194 over
Worst clock-pin slew, TT                57.7 ps on ``datapath.bank[2].weight_bank.weight[31]`` (bar 60 ps)
Static IR drop, VDD / VSS               0.707% (4.95 mV) / 0.647% (4.53 mV)
Power                                   97.9 mW
Placed cells                            51,776
======================================  ==========================================================

The worst setup path at SS runs from
``datapath.bank[0].weight_bank.weight[0]`` into
``datapath.slice[1].sum_slice.element[3].slot[0].used.value_q[1]``, and
the worst hold path at FF from ``fetch.f1_addr_q[7]`` into the scan input
of ``fetch.f2_row_q[1]`` (the flow's final report, which read the same
figures). The own checks (``make checks-final``) passed.

The clock-pin slew of 57.7 ps at TT is on the scan-chain head that the
tree step moved alone onto the gated root net of bank[2]'s weight
registers; it is under the 60 ps bar but over the 55 ps that release 1.1
aims at, and the hold at FF of each input port was not read in this run.

5 ECO revision (eco-cl7) and not run
====================================

``make eco-revision`` ended with its final stage. ``make eco-frozen``,
the ECO views and the ECO sign-off were not run, so the response-queue
rename of commit c17a715 has not been judged by a sign-off, and
``signoff run --release`` was not run on either configuration.
