==========================
Spare layout, second build
==========================

1 Run
=====

sp2 is the base with spare cells built again from its placement, in the
clone of sp1, with the flow of commit 0651eb4: no scan chain starts or ends
on a spare flop, and the routed timing ECO takes its setup endpoints by
name. Synthesis and the floorplan kept their stage hashes and were not
rebuilt. The base ran to its final database, and the ECO revision was built
on it (eco-sp2). Neither was signed off in full, because the base failed
the clock-pin slew limit at TT. Its metal-only ECO revision was checked
with a partial sign-off.

2 Base
======

The placement held 48,231 functional cells (+0.5% against 48,000) and the
same 678 spares in the same 31 regions, 1.41% of the functional cells, at
53.9% utilization. The ``fetch_ready`` cluster's centre stood 5.10 um from
that flop, the core chains held 298 to 299 flops, and no chain starts or
ends on a spare flop. After the clock tree, the
change mapped onto the spares at +53.1 ps at SS (``make eco-trial``).

The detailed route took 39 min 14 s and ended with no violation, after
20,489 / 3,476 / 2,761 / 65 / 2 / 2 / 0 markers by pass. The ECO stage
then read::

   ECO before  slow setup WNS     2.5 ps     0 under 2   hold WNS    13.9 ps     0 under 12
   ECO before  fast setup WNS   187.1 ps     0 under 2   hold WNS     2.4 ps    65 under 12
   ECO before  worst clock-pin slew 134.1 ps (reset_sync.stage2_q$_DFF_PN0_/CLK), signal pins over 300 ps: 145
   ECO: 32 cells swapped, 42 hold and 0 setup endpoints left, 145 slew pins left
   ECO after   fast setup WNS   187.1 ps     0 under 2   hold WNS     5.4 ps    42 under 12

and the final report at TT::

   Timing: clock pins 4758, worst slew 122.5 ps, 26 over 55 ps

The 26 registers were port registers that the tree step had moved onto two
buffers of their own, 14 on ``clkbuf_port_0`` and 12 on ``clkbuf_port_1``.
That step placed each buffer beside the driver of the leaf's input net, up
to 90 um from its registers, which in release 1.1 stood within 27 um. With
the spares in the placement, the tree moved 26 registers alone where rel11
moved 3, and the port registers read -38.8 to +70.7 ps from the mean after
the step (rel11: -36.1 to +28.8 ps). The worst hold at FF was on the write
inputs of checkpoint 0 (``wd_in[189]``, +5.4 ps), where no cell on the path
could be slowed.

The fix (c0ff387) places each port buffer at the middle of its registers,
so that its long wire is its input, and raises the hold margin of the tree
and global-route repairs from 15 to 20 ps. On the tree of the next build the
port registers then read -39.3 to +53.3 ps from the mean.

3 ECO revision
==============

``make eco-revision`` on the final database of sp2 took 9 min 45 s of
script time, 8 min 31 s of it in the windowed route::

   ECO: 43 spares used
   ECO: next state of 5 registers equal to the ECO netlist's over 4096 patterns
   ECO before slow setup    55.4 ps, hold    56.0 ps into the changed and new registers
   ECO: longest touched net net442, 110.0 um between its pins
   ECO route: 2 windows, 2064 neighbour nets released (3 rerouted), 0 of 51242 frozen nets changed
   ECO route: 0 violations, 0 unrouted nets, 511.4 s
   ECO: 0 cells added, 0 removed, 0 resized, 0 moved; 114 nets touched; 585 s

Its change list holds 43 spares used (39 gates and the 4 spare flops of
the ``fetch_ready`` cluster), 21 cells of the old next state retired in
place, and 114 nets. ``make eco-frozen`` found M1 to M6 and V1 to V5
changed and wrote the other nine layers (V0, V6, M7, V7, M8, V8, M9, V9
and Pad) into ``[frozen]``, with no exception. Its final report read +2.7 ps
of setup at SS and +5.6 ps of hold at FF over the block.

A partial sign-off of this revision against the base of sp2 (``signoff run
signoff/bpu_eco.toml --only frozen,equiv,rtl,structure,crossings``) passed
every item::

   PASS  structure    7 of 7 items passed, 30 s
   PASS  crossings    6 of 6 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  frozen       16 of 16 items passed, 87 s
   PASS  rtl          6 of 6 items passed, 99 s

so the frozen items, ``base_layers`` and the generated ``layers`` among
them, accept the used spares and the retired cells under their own names,
and ``rtl`` and ``equiv`` pair the spare flops with the RTL's starvation
count without a name. ``check_eco_clock.py`` passed with the four spare
flops on their base leaf and none of the 465 leaves changed, and
``check_floorplan.py`` passed on the revision's DEF.

4 Not run
=========

Neither revision was signed off in full, and no view of sp2 was committed.
