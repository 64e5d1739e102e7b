=================================================
Release 1.3, core state reset on a clock edge
=================================================

1 The fault
===========

The interface, section 7, row "AHB access to a core-side value during a
core reset", says that a counter or ``STATUS`` read then returns either its
value from before the reset or its reset value, and the integration notes,
section 4, let ``rst_n`` fall at any time. In release 1.2 the core reset was
cleared into ``reset_sync.stage1_q`` and ``stage2_q`` at once, and
``stage2_q`` was the synchronous reset of every core flop. When ``rst_n``
fell inside the capture window of the next ``clk`` edge (E1), each bit of a
counter could take its reset value or its next value at E1. The counters
were cleared at E2, but the counter mailbox, whose sending side ignores the
core reset, loads its data register at every send, and when E2 was a send
edge it loaded the mixed word. The fabric copy then returned that word to
every read until the next transfer. Zero-delay simulation cannot show this,
since there the reset always meets the edge cleanly.

2 The change
============

Commit c5be244 changes three RTL files; commits 297d77d and 4b5af4e follow
from it in the flow, and the ECO scripts changed as section 7 gives.

- ``bpu_reset_sync`` keeps the asynchronously cleared pair as the gate of
  the ports: ``fetch_ready``, ``fetch_resp_valid``, ``redirect_ready`` and
  ``retire_ready`` still fall as soon as ``rst_n`` falls (design review R4).
  A second two-flop synchronizer, ``state1_q`` and ``state2_q``, samples
  ``rst_n`` and is the synchronous reset of every other core flop, so that
  reset is asserted and released on clock edges. The port outputs rise
  when both synchronizers have released, at the second ``clk`` edge after
  ``rst_n`` rises, as before.
- ``bpu_counters``: the event registers also clear on the port gate, so no
  event after ``rst_n`` falls is counted in the cycles before the state
  reset.
- The scan stitch counts a flop fed by ``rst_n`` as a synchronizer's first
  stage, so no chain ends on ``state1_q`` (297d77d). The ``[[crossing]]``
  reset entry names ``stage1_q``, ``stage2_q`` and ``state1_q``: with
  ``state2_q`` named too, ``signoff run --only crossings`` on rel17a's
  floorplan database failed, since ``rst_n`` reaches ``state2_q`` only
  through ``state1_q``.
- The ECO netlist of the new RTL maps the starvation change onto other
  functions than before. rel17a (c5be244) stopped in the ECO trial with no
  spare of the function of AND3x1; a count of the change list against
  rel17a's free spares found five AND3, one each of OR5, NAND3, OAI22 and
  OA22 with no spare, and OR2 and AND4 with no margin. The ``fetch_ready``
  region gained those functions with half as many again, 18 cells
  (4b5af4e).

Other values from the core to the fabric, read for the same fault:
``count_req`` has no reset and toggles from the synchronized acknowledge;
``cfg_ack`` and ``core_ready_status`` are single flops, now reset on the
state reset and the port gate; ``count_data`` loads only from the counters,
which no longer sample a reset that changes within the cycle. The flops that
still sample the asynchronous port gate are single-bit: the event registers
and, through the port handshakes, control state that the state reset clears
two edges later and that nothing reads before that.

3 The test
==========

``scripts/reset_tear.py`` runs ``sim/reset_tear_tb.sv`` on an RTL folder.
It models the torn capture: whenever the reset input of the counters has
changed since just after the previous ``clk`` edge, the six counters hold a
marker word for the cycle after the edge. Each of 32 trials runs fetch
traffic, drops ``rst_n`` 40% into a cycle, a different number of cycles
after the traffic starts, and reads ``PRED_COUNT`` in every ``hclk`` cycle
until 40 ``hclk`` cycles after the release. A read that returns a marker
fails the run, and so do fewer than two trials with a mailbox load at the
second edge.

==================================  ======  =======================  ===============  ===============
RTL                                 Trials  Load at the second edge  Torn captures    Marker reads
==================================  ======  =======================  ===============  ===============
release 1.2 (9d661b6)               32      10                       32               30, fails
c5be244                             32      10                       0                0, passes
c5be244 with ``eco/rtl.patch``      32      10                       0                0, passes
==================================  ======  =======================  ===============  ===============

``tests/test_reset_tear.py`` applies ``tests/cases/reset_tear_unmended.patch``
(the change reversed) to a copy of ``rtl/`` and expects the failure. The
check runs in ``checks-final`` on ``rtl/`` and in ``checks-eco`` on the
patched copy.

The sign-off bench on the new RTL passed its 12 runs for the base and for
the ECO revision (``signoff run --only design,bench``), and coverage and
mutants passed on both (``--only coverage,mutants``). ``sim/clock_gate_tb.sv``
now models the state reset as ``rst_n`` sampled at two ``clk`` edges, and
judges no gate before that reset is first known; ``clock_gates.py`` passes
on the base and the ECO RTL.

4 Fetch rate with training waiting
==================================

The ECO revision's workload window runs with ``TRAIN_EN`` at 0, so its
1.000 fetch blocks per cycle does not show the starvation limit.
``scripts/train_rate.py`` runs ``sim/train_rate_tb.sv``: ``fetch_valid``
and ``fetch_resp_ready`` high, every delivered block retired in a later
cycle with both outcomes opposite to the prediction, ``TRAIN_EN`` at 1. It
counts the blocks accepted in 60,000 cycles after a warm-up, and fails
unless a training request waits in every one of them.

==============  ================  ====================  =================  =====================================
RTL             Blocks accepted   Per cycle             Training granted   Run
==============  ================  ====================  =================  =====================================
base            60,000            1.000                 0 cycles           own checks of signoff-rel18a
ECO revision    56,471            0.941 (16/17)         3,529 cycles       own checks of signoff-eco-rel18c
==============  ================  ====================  =================  =====================================

The README's targets table gives both figures beside the workload's 1.000.

5 Builds
========

=======================  ===================================================================================
Run                      What ran
=======================  ===================================================================================
rel17a                   ``make -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone of c5be244; stopped in the ECO trial
rel18a, rel18b           the same in clean clones of e388742, side by side, 8 threads a flow step each
route-rel18a             rel18a's base from synthesis to its final database
signoff-rel18a           ``make record-base`` in rel18a's tree after the base views were committed (aa07bbc)
release-rel18a           ``signoff run signoff/bpu.toml --release`` on rel18a's base
release-rel18a-final     the same in rel18a's tree at 9250c9d, with the present ``signoff/pending``
ci1                      ``.ci/run`` with an empty HOME in a clean clone of 75cd46a
ci2                      the same in a clean clone of 118f84f
eco-rel18a               ``make eco-revision`` in rel18a's tree, on rel18a's base, with the ECO scripts of 601a137
signoff-eco-rel18a       ``make record-eco`` in rel18a's tree after the ECO views were committed (15498c2)
eco-rel18c               ``make eco-trial``, then ``make views-eco check-eco-frozen``, in rel18a's tree at 38c6932
                         (ECO RTL with the kept net), on rel18a's base; then ``make eco-frozen``
signoff-eco-rel18c       ``make record-eco`` in rel18a's tree after the ECO views were committed (38c6932)
release-eco-rel18c       ``signoff run signoff/bpu_eco.toml --release`` on eco-rel18c
rel19a                   ``make -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone of bed8170, 8 threads a flow step
=======================  ===================================================================================

rel17a stopped 19 min 36 s in, in the ECO trial after the clock tree (section 2).
rel18a and rel18b ran side by side. Each reached its base's final database in
1 h 15 min 44 s (rel18a; 47 min 1 s of it in the detailed route, peak 20.9
GB), and each signed off the base with 28 of 29 checks passed, ``rebuilt``
failing only because the committed views were those of release 1.2. The two
builds wrote the same final DEF, netlist, LEF and Liberty views byte for
byte. rel18b took 1 h 49 min 1 s in all. Both stopped before the ECO
revision's sign-off at ``make check-eco-frozen``, since the ECO route had
changed V6 and M7 (section 7).

6 Base
======

signoff-rel18a ended::

   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed: ``check_floorplan.py``, ``check_vt_mix.py``,
``skew_ports.py``, ``scan_shift.py`` on 16 chains and 4,747 flops,
``four_state.py`` on the RTL and the final netlist, ``reset_tear.py``,
``train_rate.py`` and ``clock_gates.py``. release-rel18a ended::

   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, faults

and release-rel18a-final ended the same. ci1 passed in 834 s: pytest 163
passed, the function checks and ``--early`` on the placed database. ci2,
on the final tree, passed the same in 756 s.

==============================  ===========================  ===========================
Figure                          signoff-rel16 (1.2)          signoff-rel18a
==============================  ===========================  ===========================
Setup WNS, SS / TT / FF         +14.6 / +183.3 / +241.4 ps   +12.8 / +187.8 / +245.0 ps
Hold WNS, SS / TT / FF          +13.9 / +13.3 / +7.3 ps      +24.1 / +13.4 / +1.0 ps
Worst hold at FF                ``retire.history_row_q``     ``datapath.bank[7]``
                                ``[0][17]`` to               ``.weight_bank.row_stage2[3]``
                                ``train.tail_row_q[17]``     to the macro's ``waddr_in[3]``
Worst input hold at FF          +7.4 ps (``scan_in[9]``)     +13.6 ps (``scan_in[7]``)
Clock-pin slew at TT            38.6 ps                      41.2 ps
Port registers, SS / TT / FF    44.2 / 35.6 / 33.4 ps        47.9 / 37.7 / 32.6 ps
Static IR drop, VDD / VSS       0.755% / 0.648%              0.816% / 0.675%
Power on the workload           98.2 mW                      98.0 mW
Worst signal slew at FF         308.7 ps                     318.1 ps (``_80409_/A``)
Functional placed cells         53,133, with 678 spares      52,529, with 696 spares
==============================  ===========================  ===========================

The routed ECO stage of the base (``flow/eco_timing.tcl``) swapped 9 cells
and left 13 hold endpoints under its 12 ps target at FF, all inside the
block, and 38 signal pins over its 300 ps slew target. It only swaps
threshold flavours and found no cell on those paths that it could slow. The
sign-off's hold check passes at every corner, but the worst path keeps
+1.0 ps, under the 6 ps that flat timing at the top can take from a block
(integration notes, section 7.3). A step that adds delay cells on the
routed base is not part of this release.

7 ECO revision
==============

The ECO revision was built five times on rel18a's base:

======================  ====================  ===================================================================
ECO scripts             Signatures            Outcome
======================  ====================  ===================================================================
e388742 (rel18a)        4,096 patterns        54 spares, 143 nets touched; ``make check-eco-frozen``: V6 and M7
                                              changed, on two touched nets (``clear_done``, ``_44369_``) that
                                              global routing had given M7 guides
aeadefc                 4,096 patterns        guides of the routed nets above M6 lowered (8 guide layers);
                                              still 2 V6 and 3 M7 shapes more, one short M7 jog of
                                              ``clear_done``
66bd10c                 4,096 patterns        stopped: ``detailed_route -bottom_routing_layer`` is refused
                                              (DRT-0509)
601a137 (eco-rel18a)    4,096 patterns        windows routed under ``set_routing_layers -signal M2-M6``: 0
                                              violations, 4,170 neighbour nets released, 5 rerouted, 0 of
                                              49,565 held nets changed; M1 to M6 and V1 to V5 changed only,
                                              and ``make check-eco-frozen`` passed
9516a9d (trial only)    65,536 patterns       69 spares, 50 base nets reused; the trial after the tree stops at
                                              -190.6 ps of setup into ``fetch.fetch_ready_q`` at SS
38c6932 (eco-rel18c)    65,536 patterns       ECO RTL with ``fetch_ready_unlimited`` kept: 22 spares, 7 base nets
                                              reused, 0 cells retired, 31 nets touched; trial +5.7 ps, revision
                                              +9.5 ps into the changed and new registers at SS on the placement
                                              estimate; route 0 violations, 0 of 52,632 held nets changed; M1 to
                                              M5 and V1 to V4 changed
======================  ====================  ===================================================================

signoff-eco-rel18a, the sign-off of eco-rel18a, ended::

   SIGNOFF FAIL bpu_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl, slack; not applicable: antenna, levels, faults, record

- ``equiv`` and ``rtl``: the next state of ``fetch.fetch_ready_q`` differs
  from the ECO netlist and from the ECO RTL. The script's own comparison of
  the rebuilt cone with the ECO netlist had passed over its 4,096 patterns.
- ``gatesim``: test=full_resume fails on the final netlist from every start:
  "seven waiting, redirect after a retire: fetch_ready 1 in cycle 1 of the
  redirect, expected 0".
- ``slack``: setup at SS -13.5 ps, from ``tag_table.oldest_tag[0]`` to
  ``train.tail_row_q[118]``, 26 endpoints. On the placement estimate the
  block read +9.1 ps before the change and -5.1 ps after it.
- The frozen items passed: 0 cells added, removed, moved or resized.

With 65,536 patterns the base nets are told apart more finely (46,319
distinct functions over 53,515 nets, against 45,987), and the rebuilt cone's
worst path runs from ``redirect_tag[0]`` through the input's hold delay
cell (112 ps), a buffer and spares in two spread regions.

The script rebuilds a changed register's next state from the ECO netlist's
cone and reuses a base net only where a net of that cone has the same
function. Synthesis of the ECO RTL had restructured the whole
``fetch_ready`` cone, so few of its nets had a counterpart in the base.
The ECO RTL of 38c6932 writes the same function in two steps: the next
state without the limit, its reset included, kept as
``fetch_ready_unlimited`` (``(* keep *)``), and the register loading that
net ANDed with the inverted starvation drop. The ECO netlist then has
48,104 cells; the script finds ``fetch_ready_unlimited`` as the base's own next
state, retires nothing, and builds only the starvation count, the drop and
the gate after the kept net. The worst path into ``fetch.fetch_ready_q``
in the trial runs from ``redirect_valid`` through the base's cone to the
spare OA21x2 that applies the drop (+5.7 ps at SS after the tree).

The base's global route had waited for the trial, so with the trial
failing ``make signoff`` could not build the base. That order-only
prerequisite now belongs to the ECO revision (9250c9d): in rel18a's tree
at that commit ``make -n final`` finds nothing to do.

signoff-eco-rel18c ended::

   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, levels, faults, record

``equiv``, ``rtl`` and ``gatesim`` (24 of 24) pass, and every own check
passed: ``check_floorplan.py``, ``check_vt_mix.py``, ``check_eco_clock.py``
(4 spare flops used, each on its base leaf), ``skew_ports.py``,
``scan_shift.py`` on 16 chains and 4,747 flops, ``four_state.py``,
``reset_tear.py``, ``train_rate.py`` (0.941) and ``clock_gates.py``.
``make check-eco-frozen`` first stopped the sign-off, since V5 and M6 were
no longer changed; ``make eco-frozen`` added them to the held layers.
release-eco-rel18c ended::

   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, levels, faults

==============================  ===========================  ===========================
Figure                          signoff-rel18a (base)        signoff-eco-rel18c
==============================  ===========================  ===========================
Setup WNS, SS / TT / FF         +12.8 / +187.8 / +245.0 ps   +12.7 / +164.0 / +230.0 ps
Hold WNS, SS / TT / FF          +24.1 / +13.4 / +1.0 ps      +24.1 / +13.4 / +1.0 ps
Clock-pin slew at TT            41.2 ps                      41.2 ps
Port registers, SS / TT / FF    47.9 / 37.7 / 32.6 ps        47.9 / 37.7 / 32.6 ps
Static IR drop, VDD / VSS       0.816% / 0.675%              0.815% / 0.672%
Power on the workload           98.0 mW                      97.4 mW
Worst signal slew at FF         318.1 ps                     318.1 ps
Mutants, all / control          29 of 30 / 18 of 20          29 of 30 / 18 of 20
==============================  ===========================  ===========================

The ECO revision's worst setup at TT and FF is ``redirect_valid`` and
``redirect_tag[3]`` into ``fetch.fetch_ready_q``, through the new gate; at
SS the worst path is the base's.

8 Clean build
=============

rel19a ran ``make -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone of
bed8170, the tree with the ECO RTL of 38c6932, its views and an empty
``signoff/pending``. It took 2 h 10 min 2 s: the base reached its final
database after 1 h 20 min 21 s, and the ECO trial and revision followed in
14 min 32 s (118 s and 448 s of ECO script). Its summary ended::

   Revision  Own checks  Sign-off
   base      pass        SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   eco       pass        SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, levels, faults, record

The final DEF and netlist of both revisions, and both sets of views, equal
those of rel18a and eco-rel18c byte for byte, and the record left
``runs/signoff.csv`` unchanged.

9 Open
======

- Hold at FF keeps +1.0 ps inside the block, with 13 endpoints under 12 ps
  (section 6).
- The worst signal slew is 318.1 ps at FF, 1.9 ps under the limit.
- The torn-capture run models the tear at the counters only; the
  single-bit registers that still sample the asynchronous port gate are
  taken to settle within a cycle.
