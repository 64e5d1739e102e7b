==================
Sizing of HISTORY
==================

1 Runs
======

The specification planned ``HISTORY`` 35 from an estimate of 51,000 to 60,000
cells and about 1,400 cells a step, with 48,000 placed standard cells as the
target. The full design was taken through synthesis, floorplan, power
grid and placement (``make place``) three times, at ``HISTORY`` 35, 33 and 32,
with nothing else changed. The placed databases of place-h35 and place-h32
were then timed at SS and FF with ideal clocks (``make timing-place``).
place-h33 was placed but not timed. Every outline came from the synthesized
cell area at 52% starting utilization and 5:1.

2 Results
=========

place-h35 placed 50,851 standard cells, under the estimate but 2,851 over the
target. The lines below are from the flow's own logs of place-h35 and
place-h32.

::

   place-h35
   check_vt_mix: 3_place.def: 50851 standard cells (fill, tap and decap excluded)
   check_vt_mix:   SLVT     9946   19.6%
   Timing: slow setup WNS     38.4 ps  TNS        0.0 ps       0 failing endpoints   hold WNS    12.4 ps
   Timing: fast setup WNS    301.8 ps  TNS        0.0 ps       0 failing endpoints   hold WNS   -12.2 ps

   place-h32
   Outline: 48993 cells 5900.6 um2, 13 macros 8752.5 um2
   Outline: core 375.300 x 75.060 um (5.00:1), 28170.0 um2, utilization 52.0%
   [INFO GPL-0101]    Iter: 1017, overflow: 0.194, keep resizer changes at: 1, HPWL: 266319953
   Total cells:                   48118
   Design area 15115 um^2 54% utilization.
   check_vt_mix:   SLVT     9265   19.3%
   Timing: slow setup WNS     50.7 ps  TNS        0.0 ps       0 failing endpoints   hold WNS    11.8 ps
   Timing: fast setup WNS    301.2 ps  TNS        0.0 ps       0 failing endpoints   hold WNS   -10.0 ps
   Timing:      50.7  datapath.bank[0].weight_bank.weight[14]$_DFF_P_/QN -> datapath.slice[7].sum_slice.element[3].slot[1].used.value_q[0]$_DFF_P_/D

A step of ``HISTORY`` moved the placed count by about 970 cells from 35 to
33 and by 795 from 33 to 32, well under the 1,400 of the plan. The worst
setup path of place-h32 lies in F3, from the slot 1 bias register of bank 0
through the bias add, the sign and its broadcast to a partial sum in slice 7.

3 Decision
==========

``HISTORY`` is 32. It places 48,118 standard cells, 118 over the target,
where 33 is 913 over and 31 would be about 700 to 850 under (estimate). The
block keeps 9 weight banks and 13 macros, and the checkpoint shrinks to 768
bits per tag. The parameter was set in ``rtl/bpu.sv``, and the specification
and the reference model follow it. The figures before and after are listed
below.

=============================  ==================  ==================
Quantity                       place-h35           place-h32
=============================  ==================  ==================
``HISTORY``                    35                  32
Weight banks and macros        9 and 13            9 and 13
Checkpoint bits per tag        840                 768
Cells at synthesis             51,801              49,006
Placed standard cells          50,851              48,118
SLVT share                     19.6%               19.3%
Setup WNS at SS                +38.4 ps            +50.7 ps
Hold WNS at FF, before CTS     -12.2 ps            -10.0 ps
Design area, macros included   15,462 um2 (53%)    15,115 um2 (54%)
Die                            382.86 x 78.30 um   377.46 x 77.22 um
=============================  ==================  ==================

4 Not checked
=============

Every figure is from placement. No clock tree was built and nothing was
routed, so the timing rests on ideal clocks and parasitics estimated from the
placement. Hold was not repaired, and the FF hold figures above are before any
repair. The macro timing views are typical-only, so every timing figure is an
estimate. The runs used the RTL before the seven-entry response queue and the
fetch-ready reserve were added, and the cell count of that change has not been
placed. The outline is not frozen until RTL freeze.
