=========================
Spare layout, third build
=========================

1 Run
=====

sp3 is the base with spare cells built again from its clock tree, in the
clone of sp1 and sp2, with the flow of commit c0ff387: each port-register
clock buffer stands at the middle of its registers, and the tree and
global-route repairs keep 20 ps of hold margin. Synthesis, floorplan and
placement kept sp2's stage hashes and were not rebuilt. The stages ran on 7
threads beside the ECO revision of sp2 and a probe of the tree step
(section 3), so the route's time is not comparable with route-rel11's.

2 Base
======

After the tree, the change mapped onto the spares at +52.8 ps at SS
(``make eco-trial``). The global route's repair ended at -1.4 ps on
``fetch.fetch_ready_q`` against its own 73 ps of setup uncertainty, which is
+38.6 ps against the clock's 33 ps.

The detailed route took 48 min 26 s and ended with no violation, after
20,504 / 3,310 / 2,747 / 94 / 7 / 6 / 3 / 3 / 0 markers by pass. The ECO
stage read::

   ECO before  slow setup WNS     9.9 ps     0 under 2   hold WNS    13.9 ps     0 under 12
   ECO before  fast setup WNS   181.3 ps     0 under 2   hold WNS     3.6 ps    44 under 12
   ECO before  worst clock-pin slew 64.0 ps (datapath.bank[6].weight_bank.ram.regfile/rclk), signal pins over 300 ps: 21
   ECO: 20 cells swapped, 30 hold and 0 setup endpoints left, 21 slew pins left
   ECO after   fast setup WNS   181.3 ps     0 under 2   hold WNS     7.3 ps    30 under 12

and the final report at TT::

   Timing: clock pins 4758, worst slew 42.7 ps, 0 over 55 ps

The table below compares the layouts at their final report.

============================  ===============  ===============  ===============
Figure                        route-rel11      route-sp2        route-sp3
============================  ===============  ===============  ===============
Setup WNS at SS               +11.4 ps         +2.5 ps          +9.9 ps
Hold WNS at FF                +4.9 ps          +5.4 ps          +7.3 ps
Clock-pin slew at TT          42.5 ps          122.5 ps         42.7 ps
Design area                   15,654 um2       15,776 um2       15,886 um2
============================  ===============  ===============  ===============

The route-rel11 figures are its sign-off's (signoff-rel11), the others the
flow's final report. ``skew_ports.py`` on sp3's extracted parasitics put
the fetch port registers at 375.9 to 415.7 ps against a tree mean of
376.4 ps at SS, at most +39.3 ps, against the 55.6 ps of the sign-off.

3 Probe of the port buffer's place
==================================

On the tree, before the route, the placement estimate put sp3's fetch port
registers up to +98 ps from the tree's mean (``skew_ports.py`` on
``4_cts.odb``), against +63.7 ps for sp2 and +51.8 ps for rel11. A probe
(ctsx) built the tree of sp3 again in a clone with each port buffer placed
halfway between the driver above it and the middle of its registers. The
estimate then put the fetch port registers at +61 ps, but 26 clock pins
read up to 86.4 ps of slew at TT (``make timing-cts``), so that placement
was not taken. After the route and extraction sp3 read +39.3 ps, as given
above, so the estimate after the tree overstates the lateness of registers
on a port buffer.

4 Not run
=========

The sign-offs of sp3 and of its ECO revision are recorded in the release
1.2 record.
