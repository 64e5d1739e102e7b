=============================
ECO trial on the routed block
=============================

1 Run
=====

eco-trial ran ``flow/eco_timing.tcl`` once on a copy of the routed database
of route-frz (``6_final.odb``, ``.sdc`` and ``.spef``), with its SPEF read at
both corners. The copy was placed in the results folder of a variant of its
own, and the script ran through ORFS's ``run`` target on 6 threads::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/eco \
        FLOW_VARIANT=eco NUM_CORES=6 DONT_USE_CELLS='<as in the Makefile>' \
        run RUN_SCRIPT=$PWD/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco

The script reads ``BPU_ECO_SOURCE`` (the stage to start from, ``6_final`` by
default) and the pins that sign-off named (``BPU_ECO_HOLD_PINS``,
``BPU_ECO_CLOCK_PINS``, ``BPU_ECO_SETUP_PINS``, ``BPU_ECO_SLEW_PINS``). It
writes ``6_1_fill.odb`` and ``6_1_fill.sdc``, so that ORFS's final stage can
follow, and ``6_eco.spef`` from its own extraction.

2 Changes
=========

The fixes below were made before routing, in this order.

========================  ==================================================
Miss                      Change
========================  ==================================================
Setup at SS, 3 endpoints  ``repair_timing -setup``: 3 cells swapped to a
                          faster flavour
Hold, flush_tag[3]        ``repair_timing -hold`` with the HB cells released:
                          1 hold buffer (RSZ-0064 for the rest)
Hold, flush_tag[4]        ``eco_hold_0`` and ``eco_hold_1``
                          (HB4xp67_ASAP7_75t_R) by ``insert_buffer
                          -load_pins`` on the register's D pin only
Clock-pin slew            ``clknet_leaf_28_clk_regs`` (6 sinks) is driven by
                          a BUFx24, the largest buffer, so it was split: a
                          copy of the driver on the same input takes the 3
                          eastern sinks
Signal slew at SS         ``_49114_`` INVx1 to INVx2, the only driver of the
                          4 pins over the limit
========================  ==================================================

In an earlier attempt each HB1xp67 added only 11 to 16 ps of hold at FF, so
the script uses HB4xp67, which added about 45 ps each.
``repair_design`` stops on the incremental global route (RSZ-0074, no tree
for a net), which is why the slew fix upsizes the drivers that
``report_check_types -max_slew`` lists. Legalization moved 62 free cells by
1.2 um at most with every other cell locked, and 139 of the 268 nets at their
pins lost their wires for rerouting.

3 Results
=========

The figures below are in ps. Before the change they are read from the
extracted SPEF. After the change they are read before rerouting, with the
SPEF on unchanged nets and no wire on new or split nets, so they are
estimates only.

=======================================  ============  ================
Figure                                   Before        After edits
=======================================  ============  ================
Setup WNS at SS (failing endpoints)      -5.2 (3)      +8.5 (0)
train.tail_row_q[73] setup at SS         -5.2          +52.3
train.head_row_q[165] setup at SS        -0.8          +17.1
Hold WNS at FF (failing endpoints)       -67.9 (3)     -26.6 (5)
Hold WNS at SS (failing endpoints)       -52.2 (1)     -21.4 (2)
repair.flush_tag[4] hold at FF           -67.9         +17.7
repair.flush_tag[3] hold at FF           -37.0         +45.5
up_stage2 clock-pin slew at SS           70.4          67.5
_66472_/A slew at SS                     362.0         193.3
=======================================  ============  ================

The redirect registers and the setup endpoints are mended, but hold got worse
elsewhere (5 failing endpoints at FF against 3). Those endpoints were not
identified in this run. The likely cause is the split clock net, whose six
registers now get an earlier clock, and the split did little for the slew of
its own pins (70.4 to 67.5 ps at SS, where sign-off read 65.9 ps at TT
against 60 ps).

4 Run time and routing
======================

Loading the database and both SPEF readings took about 2 minutes, and the
edits with their reports about 2 more. The detailed route does not keep to the
changed nets: it read all 498,644 guides, took 7 minutes for pin access on
6 threads and then began a first pass over the whole block at 11.7 GB.
The pass had reached 60% with 620 violations after 19 minutes (396 at 30 to
50%), at a rate that would have ended it after about 32 minutes, before any
repair pass. The run was stopped there, 31 minutes after its start, because
the time for the trial ran out. No routed database, fill, extraction or
router violation count exists, so every figure after the change is the
unrouted estimate of section 3.

5 Not checked
=============

The detailed route did not finish, so nothing after it ran: no extracted
timing at either corner, no final router count, no sign-off run and no GDS.
The hold misses that the edits added are not traced, and neither is the
clock-pin slew at TT, which this session does not load.
