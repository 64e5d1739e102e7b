==============================
Zambezi-BPU integration notes
==============================

1 Block
=======

Zambezi-BPU is the branch direction predictor of one core, hardened as the
flat level ``bpu`` in ASAP7. The processor holds one instance per core, 64 in
all, and every instance uses the same views. The block is a 5:1 strip of
377.46 x 77.22 um, placed between instruction fetch to the north and decode to
the south. That outline is derived from the synthesized netlist at
``HISTORY`` 32 and is fixed at RTL freeze, as given in the Zambezi-BPU
specification, section 12 (Sizing record). Its function and ports are given in
the Zambezi-BPU interface.

The block uses M1 to M7 for signals and its own power grid. M8 and M9 are left
entirely to the top, which routes its power grid on them over the block. The
top routes no signal over the block.

Two revisions ship with the same outline, pins and clock tree. The base
revision is described first. The ECO revision adds the training starvation
limit of the Zambezi-BPU interface, section 10 (ECO revision), and is built
from the base's routed database by a script (section 8).

The figures in these notes come from build rel18a of version 1.3: ``make
-j2 signoff`` in a clean checkout built the base to its routed layout
(route-rel18a), and after its views were committed the base was signed off
in ``func`` and ``shift`` at SS, TT and FF with extracted parasitics
(signoff-rel18a), and ``signoff run --release`` passed (release-rel18a). A
second clean build of the same commit, rel18b, wrote the same base layout
and views byte for byte. The ECO revision was built on that layout in
rel18a's tree (eco-rel18c), and after its views were committed it was
signed off in the same way (signoff-eco-rel18c), and ``signoff run
--release`` passed (release-eco-rel18c). A clean build of the final tree,
rel19a, wrote the same layouts and views of both revisions byte for byte
and signed both off. Every figure names the run that
made it, and every table whose title names a run is generated from that run's
layout, reports and sign-off output (section 10.3).

2 Pins
======

2.1 Signal pins
---------------

Every pin sits on the edge that faces the unit it connects to. Fetch, with
``clk`` and ``rst_n``, is on the north edge, redirect and retire are on the
south edge, and AHB-Lite, ``hclk``, ``hresetn`` and the test pins are on the
west edge. The pins by edge are listed below.

.. include:: handoff/pins_summary.rst

Positions are measured from the die's south-west corner to the centre of
the pin. The pins are 0.024 x 0.192 um on M5 along the north and south edges
and 0.192 x 0.024 um on M4 along the west edge, on the routing tracks of
their layer. The pin positions are fixed in the LEF view and frozen for the
ECO revision, so both revisions share them.

2.2 Pin order
-------------

The pins of the north edge are listed below from west to east.

.. include:: handoff/pins_north.rst

The pins of the south edge are listed below from west to east.

.. include:: handoff/pins_south.rst

The pins of the west edge are listed below from south to north.

.. include:: handoff/pins_west.rst

3 Clocks
========

3.1 Clock pins
--------------

The block takes two clocks, asynchronous to each other, and neither is divided
or generated inside the block. They are listed below.

=======  ======  ===================================  =============  ============
Clock    Pin     Source at the top                    func           shift
=======  ======  ===================================  =============  ============
core     clk     core clock, shared with fetch and    1,111 ps       10 ns
                 decode
fabric   hclk    fabric clock of the AHB-Lite bus     4 ns           10 ns
=======  ======  ===================================  =============  ============

In ``shift`` the top supplies both clocks from its scan clock at 10 ns.

3.2 Insertion delay
-------------------

The port budgets of section 7 are referenced to the mean clock arrival at
the block's registers, so the top must balance the clock it delivers to the
neighbors of each port group against that mean. The insertion delay from the
clock pin to the register clock pins is listed below for each corner. The
``shift`` mode uses the same tree and gives the same figures.

.. include:: handoff/clock_latency.rst

The macro clock pins are not counted. They hang on the register tree and are
clocked ahead of their registers by design, as given in the run record
Closure run of the frozen RTL (cl1), section 6 (Timing after routing). The
Liberty views hold the insertion delay as the clock network latency of the
block, with a source latency of 0.

3.3 Port registers
------------------

The registers that capture the inputs and launch the outputs lie close to
the mean arrival, so the budgets of section 7 hold for each port. The
furthest port register of each clock and its offset from the mean are listed
below against the sign-off limit, which is 5% of the period.

.. include:: handoff/port_skew.rst

4 Resets
========

The two resets are independent, and either can be applied alone, in any order.
What each one needs from the top is listed below.

=======  ============  ===========================================================
Reset    Pin           Requirement on the top
=======  ============  ===========================================================
core     ``rst_n``     active low, may be asserted at any time, held low for at least four ``clk`` cycles with ``clk`` running, released at any time
fabric   ``hresetn``   active low, asserted and released synchronously to ``hclk``, low for at least one rising edge of ``hclk``
=======  ============  ===========================================================

The core reset is synchronized inside the block. After its release the block
clears its weight banks in 128 ``clk`` cycles and then raises ``fetch_ready``.
Fetch must wait for ``fetch_ready`` and never count cycles. After power-up,
both resets must be asserted while both clocks run. The effect of each reset
alone is given in the Zambezi-BPU interface, section 8 (Resets).

5 Scan
======

5.1 Hookup
----------

The block has 16 scan chains, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. They are hooked up as follows.

=========  ======  =========================================
Chains     Clock   Hookup
=========  ======  =========================================
0 to 14    clk     core chains, balanced in length
15         hclk    fabric chain
=========  ======  =========================================

The top drives ``scan_en`` and ``test_mode`` as static levels in each mode.

=======  ===========  =============  ===================================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ===================================
func     0            0              ``clk`` 1,111 ps, ``hclk`` 4 ns
shift    1            1              both 10 ns from the scan clock
=======  ===========  =============  ===================================

In ``shift``, ``rst_n`` and ``hresetn`` must be held high. The top's scan
paths to ``scan_in`` and from ``scan_out`` get 30% of the period, which is
3 ns in ``shift`` and 333 ps in ``func``.

5.2 Chains
----------

The kit's scan flop has only an inverted output, and each chain links that
output to the scan input of the next flop. A chain therefore inverts once per
flop, and a chain of odd length delivers the inverse of its input. The chains
are listed below with their length and what ``scan_out`` shows in ``shift``.

.. include:: handoff/scan_chains.rst

Every chain stays within one clock domain. The two asynchronously cleared
flops of the core reset synchronizer stay out of the chains. The two flops
that synchronize the core state's reset are scan flops, and no chain ends on
the first of them. The order of the flops in each chain is
given in the flow's chain report of each revision (``scan_chains.txt``),
which is not yet among the hand-off views. The ECO revision's four new
flops are spare flops of the base, which already stand in its chains, so
its chains have the base's lengths and polarities. They are generated from
its own netlist and listed below.

.. include:: handoff/eco/scan_chains.rst

6 Power
=======

6.1 Supply pins
---------------

The block's supply pins are its M7 straps, VDD and VSS, which run the full
height of the core. Each net has one strap every 2.7 um, and the VSS straps
lie midway between the VDD straps. The straps are listed below.

.. include:: handoff/supply_pins.rst

The grid below M7 is given in the Zambezi-BPU specification, section 8
(Power grid).

6.2 Top-level grid assumed
--------------------------

The block's IR-drop analysis assumes the following M8 grid at the top:

* M8 straps run east-west, along the strip,
* one VDD and one VSS strap form a pair, with the VSS strap 10.8 um north of
  the VDD strap,
* the pairs repeat every 40 um,
* the block is placed so that a VDD strap lies 12 um north of its south edge.

Over the 77.22 um high block, VDD straps then lie at 12 and 52 um and VSS
straps at 22.8 and 62.8 um from the south edge. The feed points of the
analysis are the points where these M8 straps cross the block's M7 straps of
the same net. They are listed below by net and row.

.. include:: handoff/feed_points.rst

The top must connect its M8 straps to every M7 strap of the same net that they
cross. If the top's grid differs from this, the block's IR drop must be
analyzed again with the top's crossings as feed points.

6.3 IR-drop budget
------------------

The specification's limit of 3% static IR drop per rail covers the path from
the top's supply to the cells, and the drops of the two levels add. It is
shared out as follows.

===========  ===========  ====================  ============================================
Level        Share        At 0.7 V              Path
===========  ===========  ====================  ============================================
Top          2%           14.0 mV               bumps to the feed points on the block's M7
Block        1%           7.0 mV                feed points to the cell and macro supply pins
===========  ===========  ====================  ============================================

The block's analysis adds 1.2 mW to the Liberty power of each weight macro
and 2.5 mW to that of each checkpoint macro, so a weight macro draws
6.19 mW in it and a checkpoint macro 5.06 mW, and its drop is conservative
for the macros. It is run at the typical corner's 0.7 V with ideal supplies
at the feed points of section 6.2. Its result is listed below.

.. include:: handoff/ir_drop.rst

The block meets its share with the grid of the Zambezi-BPU specification,
section 8, which adds M5 pairs across the weight-bank span and in the
channels between the banks and one M6 pair along the north edge. The worst
points lie at the weight macros' own supply pins, 7 um north of the last
VDD feed row. Both sign-off configurations hold the 1% share as a goal on
the drop. Release 1.0 (commit 1a43e6f) had 1.68% on VDD and 1.42% on VSS
with the earlier grid, so with that release the top can spend only 1.32%
of the 3% on its own path.

6.4 Power
---------

The power of the routed block on the bench's sustained workload, at the
signed-off periods, is listed below.

.. include:: handoff/power.rst

The activity comes from a simulation without cell delays, so glitch power is
left out. The SRAM macro power comes from the platform's macro views, and
those figures are estimates.

7 Port budgets and boundary conditions
======================================

7.1 Budgets
-----------

The part of each clock period that the top may use outside the block is
listed below. The budget of every single port is in the Zambezi-BPU interface,
section 2 (Ports).

==================================  =========  ==============  ==================
Ports                               Clock      Input (ps)      Output (ps)
==================================  =========  ==============  ==================
fetch request and response          clk        500             500
redirect and retire                 clk        610             610 (ready)
AHB-Lite and ``hresetn``            hclk       1,600           1,600
scan, in ``func``                   clk, hclk  333             333
scan, in ``shift``                  clk, hclk  3,000           3,000
==================================  =========  ==============  ==================

In ``shift`` the other ports keep their ``func`` budgets. ``rst_n`` has no
budget. It counts from the clock edge, and its paths are bounded by one core
period. ``scan_en`` and ``test_mode`` are static, and ``ahb_hreadyout`` and
``ahb_hresp`` are tied, so none of these four has a timed path.

Every output comes from a register. Most inputs go straight to one, and the
few that pass through shallow logic first (``fetch_valid``,
``fetch_resp_ready``, ``redirect_valid`` and ``redirect_tag``) are listed in
the Zambezi-BPU specification, section 10.2 (Port budgets).

7.2 Slack at the ports
----------------------

The worst slack of each port group is listed below at SS and FF, for the
inputs from any port of the group and for the outputs into any port of it.
The figures come from one OpenSTA session for each mode and corner on the
sign-off's database, parasitics, libraries and constraints, which give the
same worst paths as the sign-off's own timing. For ``rst_n`` the setup
column is the bound of one core period.

.. include:: handoff/port_slack_func.rst

The fetch and redirect inputs have the least setup margin at SS, +38.8 ps on
``fetch_resp_ready`` and +75.2 ps on ``redirect_tag[5]`` (signoff-rel18a).
Release 1.2 kept +55.5 ps on ``fetch_resp_ready`` (signoff-rel16). The same
groups in ``shift`` are listed below.

.. include:: handoff/port_slack_shift.rst

In the ECO revision the starvation limit's gate sits at the input of
``fetch.fetch_ready_q``, on the paths from the redirect inputs, so
``redirect_valid`` keeps +34.5 ps at SS (signoff-eco-rel18c). Its groups
are listed below, in ``func`` and then in ``shift``.

.. include:: handoff/eco/port_slack_func.rst

.. include:: handoff/eco/port_slack_shift.rst

7.3 Boundary conditions
-----------------------

The top must meet the following boundary conditions, which the block's
constraints assume:

* each input is driven by a cell no weaker than ``BUFx4_ASAP7_75t_R``,
* each output sees at most 4 fF of load,
* the top's paths to and from the block take at least 0 ps beyond the mean
  clock arrival at the FF corner, which is the minimum input and output delay
  that the block's hold analysis assumes.

The worst input keeps +13.6 ps of hold slack at FF (``scan_in[7]`` into a
checkpoint data register's scan input, signoff-rel18a), more than the 6 ps that flat timing at the top can take from a block. The
worst path inside the block keeps only +1.0 ps at FF, from
``datapath.bank[7].weight_bank.row_stage2[3]`` into the weight macro's
``waddr_in[3]`` (section 11). Release 1.2 kept +7.4 ps at the inputs and
+7.3 ps inside (signoff-rel16). The flow's last stage reads each input against the
register that the sign-off takes for the port budgets at each corner: the
register that the tree step had found nearest the mean arrival came 18.2 ps
late at FF once routed, and the flow had read the same input 16.5 ps better
than the sign-off (sp3).

8 ECO revision
==============

8.1 Change
----------

The ECO revision adds the training starvation limit, which takes four flops
and 18 gates beside ``fetch_ready``. Its rule is given in the
Zambezi-BPU specification, section 3.7 (Read-slot arbitration). Nothing
changes at the ports apart from the forced ``fetch_ready`` drop of the
Zambezi-BPU interface, section 10 (ECO revision).

The change is made by changing metal and via layers alone, so that both
revisions share every base-layer mask. The base carries 696 spare cells in
31 regions for it (Zambezi-BPU specification, section 7.6): a cluster at
the ``fetch_ready`` flop sized from the change lists of release 1.1 and of
the present RTL, a set
beside each weight bank's read-address pins, and a 30 um spread over the
strip. Their count and regions are listed below.

.. include:: handoff/spares.rst

``make eco-revision`` synthesizes the changed RTL with the base's settings
and runs the ECO script on a copy of the base's final routed database. The
script builds the cone of each changed register by its function from
nets that the base already has, puts each new gate onto the nearest free
spare of its function, and each new register onto a free spare flop, which
keeps its name, its ``clk`` leaf and its place in its scan chain. The
cells of the old next state stay where they are with their inputs tied to
the nearest spare tie cell, and become spares. Hold is repaired only with
spare delay cells, and only the touched nets are routed again. No cell is
added, removed, moved or resized, and the script stops if one would be.
``make signoff-eco`` then proves the result equivalent to the changed RTL
and signs it off with the base's limits.

The ECO RTL keeps the next state of ``fetch.fetch_ready_q`` without the
starvation limit, its reset included, as a net of its own
(``fetch_ready_unlimited``, kept through synthesis). The base has a net of
that function, its own next state, so the script reuses it and the limit
acts on it through one gate at the register's input; the rest of the
register's cone stays the base's.

After the clock tree, ``make eco-trial`` maps the same change onto the
spares of the base, without its route, and the ECO revision is not built
unless the new cone meets setup at SS there. On the base of release 1.3
the trial read +5.7 ps into the changed and new registers (eco-rel18c).

8.2 Frozen items
----------------

The ECO revision's sign-off holds its layout to the base's final layout in
the following items:

* the ports, the pins and their order along each edge,
* the outline,
* the placement, which includes the 13 macros,
* the base layers: the same cells in the same places, fill and taps
  included,
* the clock tree, which the change leaves as it is, since the spare flops
  are sinks of the base's tree,
* the wiring of every metal and via layer that the ECO does not change,
  listed under ``layers``.

The layers that the ECO must never change are V6, M7 to M9 and V7 to V9,
so the block's own M7 straps and the top's M8 and M9 are the base's. The
masks that the ECO revision changes are the other metal and via layers
that its route touches, given in section 8.3. ``make eco-frozen`` writes
``layers`` and the exceptions from the ECO report and both final DEFs, and
``make check-eco-frozen`` stops the sign-off when they differ. A used spare
and a retired cell keep their names and places, so the frozen items need no
exception for them, and none is written.

At most 300 cells may be added or moved, which is a goal of that sign-off.

8.3 Change list
---------------

The change list below comes from eco-rel18c, signed off in
signoff-eco-rel18c. The script ran for 6 min 12 s on 8 threads, 4 min 3 s
of it in the windowed route of the 31 touched nets, which ended with no
violation and no unrouted net and changed none of the 52,632 nets that it
held. It created 22 cells, all mapped onto spares, and reused 7 base nets.
The new cone read +9.5 ps of setup at SS into the changed and new
registers on the placement estimate, no hold delay cell was needed, and the
longest touched net spans 48.1 um between its pins. The route changed M1 to
M5 and V1 to V4, so the ECO revision's masks differ from the base's on
those nine layers only. The counts are listed below against the 300-cell
goal.

.. include:: handoff/eco_summary.rst

The spares that the change uses and the cells that it retired are listed
below.

.. include:: handoff/eco_changes.rst

9 Hand-off views
================

The Makefile builds the hand-off views from a clean checkout, one set for the
base revision and one for the ECO revision. The committed views are those
of signoff-rel18a and signoff-eco-rel18c. They are listed below.

=========  ===========================================================================
View       Content
=========  ===========================================================================
GDS        the routed layout. The platform's SRAM macros ship no layout, so their cells are empty, as in the platform.
LEF        abstract with the outline, the signal pins on M4 and M5, the supply pins on M7 and obstructions on M1 to M7
Liberty    timing model of the block at the SS and FF corners in ``func``, each written with its corner alone loaded
Netlist    Verilog of the routed design, scan chains stitched, power pins omitted
DEF        the routed design
SPEF       parasitics extracted from the routed design, one file for each of SS, TT and FF
SDC        the block's constraints for ``func`` and ``shift``, without the driving cell of the ports
=========  ===========================================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. The SRAM macros have typical-only timing views, so every
figure in the Liberty view that rests on a macro path is an estimate.

10 Rebuilding
=============

``make signoff`` builds both revisions from a clean checkout and signs them
off. The base revision is built and signed off first, and the ECO revision is
then built on the base's final database and signed off with its own
configuration. A failing sign-off or own check of one revision does not stop
the others. A base build that ends without a final database leaves the ECO
revision unbuilt, because the ECO script starts from that database, and so
does an ECO trial after the tree that misses setup (section 8.1); the base
is routed either way. The run
ends with one line for each revision and exits non-zero when any part failed.
The columns of that line are listed below.

==========  ================================================================================
Column      Content
==========  ================================================================================
Revision    ``base`` or ``eco``
Own checks  ``pass``, ``FAIL``, or ``not run`` when the revision's build failed
Sign-off    the last line of ``signoff run`` (``SIGNOFF PASS``, ``OPEN``, ``FAIL`` or ``ERROR``),
            ``no verdict`` when its output has no such line, or ``not run`` when the build,
            the views or, for the ECO revision, the check of its frozen list failed
==========  ================================================================================

``make record`` runs ``make signoff`` with ``--record``, so both sign-offs
write their figures into the run table's sign-off rows
(``runs/signoff.csv``).

10.1 Base revision
------------------

``make signoff-base`` rebuilds the base revision to GDS, writes the views of
section 9 into ``build/views``, runs the full sign-off
(``signoff/bpu.toml``) in ``func`` and ``shift`` and then the project's own
checks on the final database (``make checks-final``). It reports a failure of
either after running both. ``make record-base`` does the same with ``--record``.

10.2 ECO revision
-----------------

``make eco-revision`` builds the base through its final stage if needed,
synthesizes the patched RTL with the base's settings and runs the ECO script
on a copy of the base's final database, then writes the final report, the GDS
and the timing reports of the revision. The script's change list is
``build/flow/reports/asap7/bpu/eco/eco_revision.txt``. ``make signoff-eco``
writes the revision's views into ``build/views-eco``, runs its sign-off
(``signoff/bpu_eco.toml``) and its own checks (``make checks-eco``), which
include the clock tree against the base's. ``make record-eco`` does the same
with ``--record``.

The ``[frozen]`` keys ``layers``, ``except`` and ``reason`` of
``signoff/bpu_eco.toml`` stand between two marker lines and are written by
``make eco-frozen`` (``python3 scripts/eco_frozen.py --write``) from the ECO
report and the final DEFs of both revisions. The layers that the ECO
changes follow the base's layout, so a rebuilt base can change them. Before
the sign-off, ``make check-eco-frozen`` compares the written keys with those
inputs, prints what differs and stops the sign-off when anything does, and
it fails when the ECO has changed one of the planned held layers. The
renewed configuration must be reviewed and committed before the sign-off is
run again.

10.3 Generated tables
---------------------

The tables of sections 2, 3, 5, 6, 7 and 8 are generated by
``scripts/handoff_tables.py`` from one run, and must not be edited by hand.
After ``make signoff`` of the next run they are written again with one
command:

.. code-block:: text

   python3 scripts/handoff_tables.py --run rel18a --layout-run route-rel18a \
       --signoff-run signoff-rel18a --eco-run eco-rel18c \
       --variant-dir build/flow/results/asap7/bpu/base \
       --reports build/flow/reports/asap7/bpu/base \
       --signoff build/signoff/bpu

   python3 scripts/handoff_tables.py --run rel18a --layout-run eco-rel18c \
       --signoff-run signoff-eco-rel18c --eco-run eco-rel18c \
       --variant-dir build/flow/results/asap7/bpu/eco \
       --reports build/flow/reports/asap7/bpu/eco \
       --signoff build/signoff/bpu_eco --only scan_chains,port_slack_func,port_slack_shift \
       --out doc/handoff/eco

The tables in this version were written from build rel18a, with the layout
variant ``base`` and the output of signoff-rel18a; the change list of
section 8.3 and the ECO revision's chain and port slack tables come from
eco-rel18c and signoff-eco-rel18c. The script checks that the layout
is the database that the sign-off read, and that the constraints have not
changed since. It runs one OpenSTA session for each mode at SS and FF for the
port slack (about a minute each on 4 threads). A missing or unreadable input
fails the table that needs it: the script exits with an error and leaves a
note in place of that table, never an empty one. The change list of
section 8.3 fails in this way until the ECO report exists. The ECO
revision's own tables, its scan chains among them, are written by the same
command from its variant and sign-off output into a folder of their own
(``--out``).

11 Known weaknesses and open items
==================================

The views of this version come from build rel18a (signoff-rel18a) and
its ECO revision (signoff-eco-rel18c). The items below are open for it. Each one is listed with its figure and
what it means for the top.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure
     - Effect and next step
   * - ECO cone reused only where synthesis kept it
     - on this base, the ECO netlist's own ``fetch_ready`` cone, as
       synthesis restructured it, matched few base nets: rebuilt from 69
       spares it missed setup at SS by 190.6 ps in the trial (Release 1.3,
       core state reset on a clock edge, section 7)
     - The script reuses a base net only where the ECO netlist has a net of
       the same function, so the ECO RTL keeps the unlimited next state as a
       net of its own (section 8.1). A later change that cannot be written
       as a gate after a kept net of the base's function would rebuild its
       cone from spares again.
   * - Hold at FF under the 6 ps aim
     - +1.0 ps from ``datapath.bank[7].weight_bank.row_stage2[3]`` into the
       weight macro's ``waddr_in[3]`` (signoff-rel18a); 13
       endpoints under the routed ECO stage's 12 ps target, all inside the
       block; the inputs keep at least +13.6 ps (``scan_in[7]``). Release
       1.2 kept +7.3 ps inside (signoff-rel16)
     - Flat timing at the top can read hold inside a block up to 6 ps worse
       than the block alone (section 7.3), so these paths may fail there.
       The routed ECO stage only swaps cells and found none on them that it
       could slow; a step that adds delay cells on the routed base is the
       next step.
   * - Slew of one net
     - 318.1 ps at FF on ``_80409_/A`` against the 320 ps limit
       (signoff-rel18a); release 1.2 read 308.7 ps on its worst net
       (signoff-rel16)
     - The margin is 1.9 ps. The routed ECO stage could not speed up the
       net's driver, and 38 signal pins stay over its 300 ps target
       (rel18a).
   * - ECO end points at registers only
     - 72 weight-macro pins (``raddr_in``, ``ren_in``) that a change of the
       per-bank grant decode would change (design review V2)
     - The ECO script rebuilds the data inputs of listed registers. A change
       whose new logic ends at macro pins or output ports needs those as end
       points first; the ECO sign-off's equivalence check would show the
       miss.
   * - Spares matched by function only
     - a function that no spare has stops the ECO script (design review V3);
       it stopped rel17a, whose change list needed AND3, OR5, NAND3, OAI22
       and OA22
     - The bank and spread sets hold 12 and 14 functions, and the
       ``fetch_ready`` set the functions of the present change list. A change
       whose synthesis uses another function must be resynthesized onto the
       spare functions, which the flow does not do.
   * - No repeaters from spares
     - a 275 um broadcast on one spare BUFx2 would reach about 380 ps of slew
       at SS (design review V4)
     - The ECO script inserts no repeaters. The spare buffers stand at most
       41 um apart along the banks for a later script to use.
   * - No spare flops on ``hclk``
     - 36 spare flops, all on ``clk`` leaves (design review V5)
     - A new register on the fabric clock or behind a clock gate stops the
       ECO script, and needs a change of the base layers.
   * - Typical-only SRAM timing views
     - 10% derate on the macros instead of 5%
     - Every timing figure on a macro path, in these notes and in the Liberty
       view, is an estimate.
   * - SRAM macros without layout
     - empty GDS cells for all 13 macros
     - The GDS holds the macros as empty cells, and the sign-off's DRC and LVS
       took them as black boxes by their LEF pins (signoff-rel18a).
   * - Power and IR drop of the macros
     - 76.0 mW of the 98.0 mW are macro power (signoff-rel18a)
     - The macro power rests on the platform's views and on the specification's
       macro figures, so the power and the IR drop are estimates.
   * - DRC coverage
     - 61 of the die's 304 windows (signoff-rel18a)
     - The sign-off samples the DRC windows. The router left no violation.
