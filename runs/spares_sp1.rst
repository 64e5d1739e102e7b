=========================
Spare layout, first build
=========================

1 Run
=====

sp1 was the first build of the base with spare cells: ``make final`` in a
fresh clone with an empty build folder, on 8 threads, with the flow of
commits 68dbdfb to 986ae68 (e06371e for the trial of section 3). Its
placement stopped three times before it ran through, and its ECO stage
stopped once after the route. Its database was not signed off. The fixes
went into the flow of sp2.

==============  ============================================================  =======
Attempt         Stop                                                          Fix
==============  ============================================================  =======
place, first    ``ODB-0373`` in ``flow/spares.tcl``: a tie net was made       9379190
                ``dont_touch`` before its loads were connected
place, second   ``can't read "::env(MACRO_ROWS_HALO_X)"``: the placement      4debb24
                stage does not see that floorplan setting
place, third    ``FLOW CHECK FAILED (supplies): 888 supply pins               8c96d78
                unconnected``, the 444 ``dont_touch`` spare gates and ties
                passed over by ``global_connect``
route-sp1       the route ended clean, then the ECO stage stopped with an     0651eb4
                assertion in ``get_property`` on a stale path end, and the
                worst clock-pin slew was 162.2 ps at SS on a spare flop
==============  ============================================================  =======

2 Placement
===========

The spare stage placed 678 cells in 31 regions, with the widened bank and
spread sets of 986ae68. ``check_floorplan.py`` passed every item on
the placed DEF, among them::

   placed cells: 48,219 of 48,219 functional cells placed, +0.5% against the planned 48,000
   spare share: 678 spare cells, 1.41% of 48,219 functional cells (at most 2%)
   fetch_ready spares: region centre (57.92, 39.42) 5.75 um (Manhattan) from fetch.fetch_ready_q$_SDFF_PN0_ at (55.54, 36.04), at most 25
   chain balance: core chains hold 298 to 299 flops

The placed utilization was 53.9% and SLVT took 18.1% of the cells.

3 Change mapped after the clock tree
====================================

``make eco-trial`` mapped the starvation change onto the spares of the
tree stage's database (``4_cts.odb``) without its route. The repair after
the tree had taken the block to +10.2 ps at SS against the 10 ps margin,
with the ``fetch_ready`` flop read against its own 73 ps of setup
uncertainty. The trial read that flop against the clock's 33 ps, as the
sign-off does::

   ECO base   slow setup    51.8 ps, hold    88.1 ps into the changed and new registers
   ECO: 43 spares used
   ECO after  slow setup    52.5 ps, hold    54.8 ps into the changed and new registers
   ECO: longest touched net net442, 82.9 um between its pins
   ECO: 0 cells added, 0 removed, 0 resized, 0 moved; 112 nets touched; 59 s

The worst new path ran from ``redirect_tag[1]`` through six base cells
and three SLVT spares of the cluster (AO32x1, OA211x2, OA21x2) into
``fetch.fetch_ready_q``. Before the choice of a spare took its threshold
flavour into account, the same change on a copy of the 1.1 layout after the
tree read -49.6 ps against -12.8 ps before the change, and -11.8 ps after.

4 Route and the stop in the ECO stage
=====================================

The detailed route took 39 min 47 s and ended with no violation. Its
marker counts by pass were 20,202 / 3,133 / 2,662 / 107 / 4 / 0, against
20,412 / 3,267 / 2,658 / 90 / 11 / 11 / 0 in route-rel11.

The ECO stage then read the routed database::

   ECO before  slow setup WNS    -4.4 ps     5 under 2   hold WNS    22.1 ps     0 under 12
   ECO before  fast setup WNS   207.7 ps     0 under 2   hold WNS     6.7 ps    13 under 12
   ECO before  worst clock-pin slew 162.2 ps (spares.spread_11_2.cell1/CLK)

Two faults showed there. The first threshold swap for setup rebuilt the
timing graph, and the loop over the setup endpoints then read a path end
that it had found before the swap, which stopped the stage with an
assertion in ``sta::Properties::getProperty``. The endpoints are now taken
by name first (0651eb4).

The spare flop of ``spread_11_2`` stood at the strip's east end, where the
placement left no logic, and it was the last flop of chain 14, so it drove
``scan_out[14]`` and was a port register. The tree step that balances port
registers had hung it on a buffer of its own beside the driver of its
leaf's input net, 168 um away, which gave it the 162.2 ps at SS. Two more
port registers stood 73 and 87 um from their port buffers (68.0 ps at SS
for ``datapath.bank[7].weight_bank.up_stage2``). No chain now starts or
ends on a spare flop (0651eb4), so that no spare is a port register.

5 Not run
=========

The final stage, the ECO revision on the routed base and the sign-offs did
not run on sp1.
