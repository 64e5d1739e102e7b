===============
Routing trial
===============

1 Run
=====

route-trial took the placed database of cts-trial2 (``HISTORY`` 32, the RTL
before the redirect window moved into the tag table) through the clock tree,
global route, detailed route and the final stage, as variant ``ctsB`` on
6 cores. The clock-tree step is the one committed in 03bd5c1, and routing and
the final stage are those of e7f6534. The tree and the global route ran as
``make cts`` and ``make grt``. The RTL changed during the run, and its new
stage hashes would have rebuilt the netlist, so the detailed route ran the
flow targets that ``make route`` and ``make final`` call (``do-5_2_route``,
``do-finish``, ``do-gds`` and the timing report) directly.

2 Clock tree
============

2.1 Cause
---------

In cts-trial2 each macro clock pin hung at the end of the nearest ungated
register leaf, up to 24 um from its buffer, and arrived about 180 ps after the
flops that launch its data at FF (``bank[7]`` wclk at 406 ps against 228 ps).
The hold repair stopped at 219 macro write pins with up to -99 ps.

The arrivals of the tree before any repair show where a macro clock belongs.
The tree builder keeps the clock gates on the tree that it holds for macros,
and it inserts delay buffers (31 in all) so that the flops behind a gate and
the ungated flops arrive within about 30 ps of each other. The nets that feed
the clock gates are therefore the last ungated level ahead of the flops, 30 to
60 ps earlier at FF. The flops that launch the write data of a macro arrive at 207
to 235 ps at FF, and those that capture its read data at 200 to 238 ps.

2.2 Fix
-------

After the tree, ``flow/cts_post.tcl`` gives each of the 22 macro clock pins a
``BUFx4`` of its own, placed at the macro's pin edge and driven from the input
net of a clock gate within 45 um. Of those gates the one with the latest
arrival is taken, so that a bank's clock follows its own data gate rather than
an earlier training gate. A trial with the nearest gate instead clocked banks 1
and 2 from a training gate 25 ps earlier, and their read addresses missed
setup by 31 ps before repair. The timing report now reads clock wires as M5,
as the tree step does, and counts hold misses at both corners.

The arrivals at the clock pins after the repair are listed below, at SS
(late) and FF (early).

=============================  =====  ==============  ==============
Clock pins of ``clk``          Count  SS mean (ps)    FF mean (ps)
=============================  =====  ==============  ==============
Clock gates (ICGx2)            32     299             165
Flops behind a clock gate      3,808  411             222
Ungated flops                  635    435             253
Macro clock pins               22     394 (373-409)   212 (201-220)
=============================  =====  ==============  ==============

The lines below are from the tree step's log and from
``flow/timing_report.tcl`` on ``4_cts`` (``make timing-cts``)::

   [INFO RSZ-0046] Found 1657 endpoints with hold violations.
       final |       3 |     783 |            0 |    +1.2% |  10.001 |   0.000 | ...
   Timing: slow setup WNS      1.3 ps  TNS        0.0 ps       0 failing   hold WNS    15.9 ps       0 failing
   Timing: fast setup WNS    231.5 ps  TNS        0.0 ps       0 failing   hold WNS     9.6 ps       0 failing

2.3 Clock gates
---------------

The gates themselves still sit about 135 ps ahead of the ungated flops at SS,
and the enables of the two training gates (``train.head_gate`` and
``train.tail_gate``, 265 flops each behind two or three buffer levels) are
the worst setup paths before every repair (-179 ps after the tree, -54 ps at
global route). Delaying a gate's clock moves its flops by the same amount, and
hanging it on the register tree would put them about 110 ps after every other
flop, so neither was applied. The repair meets these enables by sizing.
Splitting each training gate into gates of one buffer level would shorten the
gap at its cause, and it is left open.

3 Global route and the M6 trunks
================================

The router takes a layer range of its own only for clock nets
(``set_routing_layers -clock``). Signal nets share M2 to M7, so the trunk
tracks over the macros could only be kept by capacity. The first global route
set M6 to full capacity over the 13 macros and to the platform's 25% margin
over the 40 rectangles beside them (``set_global_routing_region_adjustment``).
Where the M6 straps leave an edge no track, the reduction wrapped the
capacity around::

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65526
   M6         Horizontal     701323       5627883        -702.47%

That run was stopped and the adjustment taken back. The trunks now route with
every other net under the platform's uniform margin, and global routing gives
the 10% of nets with the worst slack priority in its congestion passes
(``-critical_nets_percentage 10``). A separate layer range for the trunks was
therefore not possible with this router.

Over a macro M6 is the only horizontal layer, so every net that crosses one
takes it there. The route guides show 27.0 mm of horizontal wiring on M6 over
the macros, 89% of all horizontal guides inside the macro outlines (the rest
is M2 and M4 at the pin edges), in 1,627 nets. That is about a quarter of the
M6 tracks over the macros, so the crossings have room. Of the 62 nets whose
guides span 100 um or more, 62% of the horizontal length is on M6, 21% on M4
and 17% on M2.

Global routing had no overflow on any layer, as listed below. It took 59 s
of the stage's 17 minutes, most of the rest being pin access (348 s) and the
repair.

=====  ========  =======  =========  ========
Layer  Resource  Demand   Usage (%)  Overflow
=====  ========  =======  =========  ========
M2     537,691   177,435  33.0       0
M3     690,855   189,447  27.4       0
M4     542,371   78,492   14.5       0
M5     606,357   45,163   7.5        0
M6     477,004   87,527   18.4       0
M7     476,152   4,768    1.0        0
=====  ========  =======  =========  ========

The repair at global route then met setup and hold with the routed
parasitics (setup from -53.9 ps at 154 endpoints to +1.7 ps, and 299 hold
endpoints mended with 15 hold cells). The stage's report after the last
incremental route reads -8.6 ps (TNS -9.9 ps) at the ``train.head_gate``
enable, and +10.0 ps of hold at FF.


4 Detailed route
================

Signals route on M2 to M7 and clocks on M4 to M7. The detailed router is
stopped after 30 iterations at most, and the stage does not restart the
global route. It converged in seven passes, as listed below, on 6 cores::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:06:37, elapsed time = 01:46:02, memory = 17089.37 (MB), peak = 19113.09 (MB)

=========  ==========  ============
Pass       Violations  Elapsed
=========  ==========  ============
0          17,551      34 min 39 s
1          2,233       41 min 08 s
2          1,610       19 min 55 s
3          49          8 min 35 s
4 and 5    1           32 s
6          0           1 min 09 s
=========  ==========  ============

Most of the first pass's violations were end-of-line keep-outs and spacing on
M2 at the cell pins. The stage took 1 h 54 min (with 6 minutes of pin access)
and 19.6 GB at its peak. After the first pass 341 mm of wire lay on M2 to M7,
50 mm of it on M6 and 2.6 mm on M7, with nothing above.

5 Final stage
=============

The final stage wrote ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
``6_final.gds`` in 4 min 50 s (2.5 GB). The GDS merge leaves both macro
masters empty (``GDS_ALLOW_EMPTY``), and ``flow/timing_report.tcl`` then read
the SPEF once for each corner, since the stock final report reads it once for
both::

   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeram7_64x256' ignored. Matches GDS_ALLOW_EMPTY.
   Timing: slow setup WNS      7.1 ps  TNS        0.0 ps       0 failing   hold WNS     4.3 ps       0 failing
   Timing: fast setup WNS    235.4 ps  TNS        0.0 ps       0 failing   hold WNS    -4.4 ps       7 failing

The metrics report of the final stage was skipped on the command line
(``SKIP_REPORT_METRICS=1``) to save time. The block's grid ends at M7, so M8
and M9 carry no straps and need no resistance for the final report, and the
M6 to M7 vias of the grid already have a cut pitch of 80 nm (48 nm apart,
against the 45 nm rule) in ``flow/pdn.tcl``.

6 Figures
=========

The figures of route-trial are compared below with cts-trial2, which ran the
same placed database through the previous clock-tree step. Figures after the
tree are read with the M5 clock wire model, and those of cts-trial2 from
``flow/timing_report.tcl`` with the platform's model are in parentheses.

=================================  ====================  ======================
Figure                             cts-trial2            route-trial
=================================  ====================  ======================
Setup WNS at SS after the tree     +0.4 ps (-91.6)       +1.3 ps
Failing setup endpoints at SS      0 (203)               0
Hold WNS at FF after the tree      -99.1 ps (-148.9)     +9.6 ps
Failing hold endpoints at FF       219                   0
Hold WNS at SS after the tree      +13.9 ps (-22.6)      +15.9 ps
Hold cells in the design           3,701                 1,812
Macro clock pins at SS, mean       488 ps                394 ps
Tree stage, wall time and memory   11 min 23 s, 1.5 GB   10 min 45 s, 1.5 GB
Global route overflow              not run               0
Setup WNS at global route          not run               -8.6 ps (TNS -9.9)
Hold WNS at FF at global route     not run               +10.0 ps
Global route stage, time, memory   not run               17 min 10 s, 2.3 GB
Design area at global route        not run               15,561 um2 (55%)
Detailed route violations          not run               0 after 7 passes
Detailed route, time, memory       not run               1 h 54 min, 19.6 GB
Setup WNS at SS, extracted         not run               +7.1 ps, none failing
Hold WNS at FF, extracted          not run               -4.4 ps, 7 failing
Hold WNS at SS, extracted          not run               +4.3 ps
Final stage, time, memory          not run               4 min 50 s, 2.5 GB
=================================  ====================  ======================

7 Not checked
=============

The seven hold misses at FF after extraction were not traced, and no hold
repair runs after the detailed route. The macro timing views are
typical-only, so every timing figure is an estimate. Sign-off timing, DRC,
LVS, the clock slew limits and the IR drop were not run, and the router's
clean result is not a DRC count from the rule deck. The placed database is
that of the RTL before the redirect window moved into the tag table, so a
build of the current RTL will give other figures.

8 Open items
============

The seven hold misses at FF (-4.4 ps) are left for an ECO round. The enables
of the two training clock gates are met by repair only (section 2.3). The
detailed route takes nearly two hours on 6 cores at this size, most of it in
the first two passes.
