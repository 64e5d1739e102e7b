===========================
Zambezi-BPU design review
===========================

1 Review
========

The plan of Zambezi-BPU was read against the requirements before design
work began. Concrete cases were worked through it step by step, first in
normal operation, then at limits, on errors and across mode changes, and
last against the budgets. A fault was reported only with a case that shows
it. Every finding was fixed in the plan
before the RTL was written, and the fixes are part of the Zambezi-BPU
specification and interface. A later change to the architecture is reviewed
in the same way and added here.

2 Findings
==========

The findings are listed below with the test or run that covers each one.
Bench runs are named by their test, and the reference model's own tests are
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A block has branches in both slots and slot 0 is predicted taken. The
       vectors advanced by two, so slot 1, which never executes, joined the
       path. Every later prediction then read its weights one distance off,
       while training used the true distances.
     - ``c`` counts the branches up to and including the first one predicted
       taken. A slot 1 behind a taken slot 0 is reported not taken and not
       low-confidence. The slot 1 sum assumes a not-taken slot 0, which also
       removes the chain from ``d0`` to ``d1``. A repair follows the same
       rule.
     - ``model/test_model.py``, against a per-branch path predictor. The two
       agree except when a partial sum lies within 128 of its limit, where a
       two-branch step saturates once and the per-branch predictor twice.
       That case has its own test in ``model/test_model.py``.
       ``test=redirect``, mask 11 with slot 0 predicted taken, then corrected
       to not taken.
   * - R2
     - serious
     - Retire is held off by a long cache miss while fetch runs.
       ``fetch_ready`` counted only response places, so the 65th block reused
       tag 0 and overwrote the checkpoint and tag-table entry of the oldest
       block still in flight.
     - ``fetch_ready`` also needs a free tag. A tag is in flight from
       acceptance until retire or flush, so at most 64 blocks are in flight.
     - ``test=tagwrap``, retire held off beyond 64 blocks. ``fetch_ready``
       must fall at 64 and no response may carry the tag of a block in
       flight.
   * - R3
     - serious
     - A redirect to tag 10 flushes tags 11 to 14. In the next cycle a
       redirect names tag 13, which was delivered and not retired, so it was
       accepted. The repair restored the checkpoint of a flushed path and took
       the read slot of a new block.
     - A redirect is acted on only when its block is in flight and was
       delivered before the redirect's handshake cycle. Any other redirect is
       dropped and counted.
     - ``test=redirect``, redirects to a flushed tag, a retired tag, an
       undelivered tag and the oldest and youngest delivered tags, and
       back-to-back redirects.
   * - R4
     - serious
     - ``rst_n`` falls 300 ps into a cycle. The ready flops reset
       synchronously and stayed high until the next edge, so a fetch was
       accepted while the core was in reset. Separately, clock-gated vector
       registers kept stale sums through a reset while their gate enable was
       low.
     - The core ready outputs are their flops ANDed with the synchronized
       reset, so they fall with ``rst_n``. Every clock gate is enabled while
       its domain is in reset.
     - ``test=core_reset``, ``rst_n`` asserted mid-cycle in mid-traffic, no
       transfer until release, and the first prediction from zero sums. The
       four-state reset simulation, no control output unknown after reset.
   * - R5
     - serious
     - ``hresetn`` passed through a two-flop synchronizer. AHB-Lite releases
       the reset synchronously and the master may start a transfer in the
       next cycle. That write was taken by registers still in reset and was
       lost, with an OKAY response.
     - ``hresetn`` is the synchronous reset of every fabric flop directly,
       and only ``rst_n`` has a synchronizer.
     - ``test=fabric_reset``, a write in the first cycle after the release,
       then read back.
   * - R6
     - serious
     - In the ECO revision, training has been denied long enough that
       ``fetch_ready`` drops, and a redirect arrives in the same cycle. If the
       repair takes the freed slot, training waits another 16 cycles. If
       training takes it, predictions resume after 6 cycles, over the limit
       of 5.
     - A forced training slot yields to a repair and to the first fetch block
       after it, and ``fetch_ready`` then drops once more for training.
     - ``test=starvation`` on the ECO revision, a forced slot meeting a
       redirect. Predictions resume within 5 cycles and training is served.
   * - R7
     - minor
     - A fetch is accepted in the same cycle as a redirect. Its read slot and
       its direction stage collide with the repair, so it must be flushed
       although its handshake completed. The plan left this unstated.
     - Stated. Such a fetch block is flushed and gets no response.
     - ``test=redirect``, fetch and redirect in one cycle, with the redirect
       acted on and dropped.
   * - R8
     - minor
     - The plan routed the east-west trunks on M6 and M7, but M7 is
       vertical. Over a macro only M6 is horizontal, with about 450 tracks
       left over a weight bank after the straps.
     - The trunks run on M6, with their repeaters in the channels between
       macros. M7 carries the north-south drops and the supply straps. The
       router cannot reserve tracks, so the long nets get priority in global
       routing instead (Zambezi-BPU specification, section 7.5).
     - The first placement run, global-route congestion map and layer usage
       over the macros. route-trial, layer usage: 89% of the horizontal
       wiring over the macros on M6.
   * - R9
     - minor
     - The F3 loop estimate mixed SLVT clock-to-Q with RVT setup and left out
       the redirect direction mux, the restore mux and the vertical drop. In
       RVT the loop is about 1,010 ps of 1,111 ps.
     - The budget is restated in RVT with those terms. The loop cells may use
       LVT and SLVT within the 35% SLVT limit.
     - The placement run, worst paths through the F3 loop at SS. The route
       run, the same paths with extracted parasitics.
   * - R10
     - minor
     - The repair read (tag-table lookup, row broadcast to nine banks, hold
       delay at the read address) had no budget and is about 1,020 ps in RVT.
       A macro clock tree 90 ps earlier than the flops breaks it.
     - The path is added to the budget. The macro clock pins hang on the
       register clock tree, and the hold delay goes on the local select
       branches.
     - The placement and clock-tree runs, the repair read path and the macro
       clock latency against the flops. The route run, the same path with
       extracted parasitics.

3 Budgets rechecked
===================

The review also recomputed the outline (about 28,830 um2, 379.7 x 75.9 um at
52% utilization and 5:1), the strip fit (208 um of macro width with a channel
at every pin edge in 310 um), the pins per edge, the macro read and write
paths, the port budgets and the cell count (51,000 to 60,000 cells at
``HISTORY`` 35, about 1,400 cells a step). It found them within budget, with
no fault to report. The static IR drop depends on the block's M7 strap pitch
and the top's M8 pitch, which are stated in the specification and the
integration notes.

These figures are the plan's. The placement runs later measured a smaller
count and step, set ``HISTORY`` to 32 within the accepted range and gave an
outline of 377.46 x 77.22 um, as recorded in the Zambezi-BPU specification,
section 12 (Sizing record). The macro count and the bay arrangement are
unchanged by it.

4 Later decisions
=================

The specification was read a second time against the requirements alone,
before the decisions below were built. The
findings are listed below with their fixes and the tests that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - serious
     - An acted redirect meets a full response queue or 64 blocks in flight.
       ``fetch_ready`` stayed low in the cycle after the handshake, so
       predictions resumed in cycle 6, over the limit of 5.
     - One queue entry and one tag are reserved for the cycle after a
       redirect handshake, and the response queue has seven entries. The
       reserve covers one handshake, and R19 closes most of the rest.
     - ``test=tagwrap`` and ``test=backpressure``. ``model/test_model.py``,
       resume with the queue full and with 63 blocks in flight.
   * - R12
     - serious
     - A redirect that was then dropped paused the response port while a
       response was due, so that block's direction came in cycle 5. Two
       dropped redirects in a full-rate stream lowered ``fetch_ready`` once.
     - The port pauses only for a redirect whose tag is in flight and
       delivered at the start of its handshake cycle.
     - ``test=redirect``. ``model/test_model.py``, no pause and no lost rate
       for redirects that drop.
   * - R13
     - serious
     - In the ECO revision, a forced ``fetch_ready`` drop falls in the cycle
       after a redirect handshake. The first block on the corrected path
       waits a cycle, and predictions resume in cycle 6.
     - A forced drop that would fall in the cycle after a redirect handshake
       moves one cycle later.
     - ``test=starvation`` on the ECO revision (``+revision=eco``), with
       redirects, acted and dropped, before and in each forced drop.
   * - R14
     - minor
     - A core reset during a counter transfer could change the data while the
       fabric side was loading it, and tear the fabric copy of a counter.
     - Already in the design. The sending side of each mailbox keeps running
       through the reset of its own domain.
     - ``test=core_reset``. The clock-domain crossing check at sign-off.
   * - R15
     - minor
     - The documents were wrong or silent on four points: ``STATUS`` and
       counter reads after a fabric reset, the retire term of the
       ``fetch_ready`` rule, the logic on the input paths, and the register
       values used by the first block after a core reset.
     - Corrected in the interface and the specification.
     - ``test=fabric_reset``, counter reads after the release.
       ``model/test_model.py``, ``fetch_ready`` after a retire at 63 blocks
       in flight. The port budgets at sign-off.

5 Second review of the plan
===========================

The plan was read once more against the requirements, case by case, with
nothing run. Four cases held for the plan. Each was then given a directed test
and run on the design, and the result decides the fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - serious
     - At full rate, a redirect on T in cycle 0 meets a younger block whose
       response reaches the port in cycle 1, before the check. Responses
       carry no request tag, so if fetch had dropped that block, every later
       response would be matched one block off.
     - Already in the design. ``fetch_resp_valid`` is low in the cycle
       after a handshake that may act (R12), which is the one exception to
       holding a presented response, and the check in that cycle flushes
       every undelivered response. The port shows nothing until tag T+1.
     - ``test=flush_response``. ``model/test_model.py``, flushed response
       never delivered.
   * - R17
     - serious
     - A mispredicted branch that is also the oldest instruction gives a
       redirect and a retire of the same block in one cycle. With the retire
       applied first, the redirect was dropped, the wrong-path blocks were
       never flushed, and their tags were lost for good.
     - The check reads the blocks in flight before the same cycle's retire,
       so both take effect. The block's row and checkpoint are still intact
       when the repair reads them.
     - ``test=redirect_retire``. ``model/test_model.py``, redirect and
       retire of one block in one cycle, repeated past 64 tags.
   * - R18
     - serious
     - A trap or an interrupt before the first instruction of the oldest
       block left no redirect that could flush it, since its predecessor had
       retired. Each such event lost a tag.
     - The integration rule is given in the Zambezi-BPU interface, section 7:
       a redirect and a retire of that block with slot mask 00, once its
       response is delivered. Both take effect by R17.
     - ``test=boundary_trap``. ``model/test_model.py``, trap at a block
       boundary, repeated past 64 tags.
   * - R19
     - serious
     - With every tag in flight and the reserve of R11 already used by an
       earlier handshake, an acted redirect left ``fetch_ready`` low in cycle
       1, so predictions resumed in cycle 6.
     - A redirect handshake that the registered window shows will be acted on
       and will flush a younger block raises ``fetch_ready`` for the next
       cycle. The test compares ``redirect_tag`` only with registered tags and
       counts. What remains is a back-to-back redirect after a spent reserve,
       and a redirect on the newest block with all 64 tags in flight.
     - ``test=full_resume``. ``model/test_model.py``, resume in 5 cycles
       with 64 blocks in flight. The redirect input paths at sign-off.

6 Review of the spare cells and the metal-only ECO
==================================================

Release 1.2 adds spare cells to the base layout and builds the ECO revision
by changing metal alone (Zambezi-BPU specification, section 7.6). The plan
was read against the requirements before the layout was built, and once more
by a reviewer who had no part in it, with the specification's section 7.6,
the flow scripts that place the spares and map the change, and the layouts of
release 1.1 and of the first spare layout (sp1). The findings are listed
below with the test or run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Spare scan flops inserted after placement, unclocked and on no chain.
       The placement check's ``check_setup`` reports unclocked register pins,
       the chain check fails on flops off every chain, and stitching them
       only in the ECO makes scan hold paths that no metal-only change can
       pad.
     - Spare flops are clocked from ``clk``, taken as sinks by the tree
       builder, and stitched into the core chains in the base. The ECO
       connects only their ``D``.
     - Placement checks of CI (``check_setup``, chains). sp1 placement: 15
       core chains of 298 to 299 flops, 36 spare flops on them.
   * - S2
     - serious
     - Spares beside each bank and at ``fetch_ready`` land on the partial
       ECO-space blockages, which the legalizer treats as full, so a later
       legalization pushes them out.
     - The spare regions replace the blockages, and the spares are placed
       firm before the final global placement and legalization.
     - ``check_floorplan.py`` spare items, seen to fail in
       ``tests/test_check_floorplan.py``. sp1: 678 spares, each inside its
       region.
   * - S3
     - serious
     - The 1.1 change's new cone started at -25.7 ps at SS and met setup only
       through resizing. On fixed spare sites it lands near -17 ps.
     - The ``fetch_ready`` cluster is sized from the 1.1 change list at that
       flop, the flow keeps 40 ps more setup margin on the flop, and the
       change is mapped onto the spares after the clock tree (``make
       eco-trial``); the ECO revision is built only when that trial meets
       setup.
     - ``make eco-trial`` on sp1, which stops the ECO revision on a miss.
       signoff-eco-sp1 setup at SS.
   * - S4
     - serious
     - The hand-kept ``[frozen]`` exception for the new flops matches no cell
       when the ECO uses spares under their own names, and a name that
       matches nothing fails.
     - The exceptions are generated from the ECO report. A used spare and a
       retired cell keep their names and places, and a probe on a copy of
       the 1.1 base showed that the frozen items need no exception for them,
       so none is written.
     - ``tests/test_eco_frozen.py``. ``make check-eco-frozen`` ahead of the
       ECO sign-off.
   * - S5
     - serious
     - One clean ``make signoff`` on a new layout fails ``rebuilt`` and
       ``record`` against the committed 1.1 views and rows, and development
       and a clean release run do not fit one working session.
     - Release in two steps: the layout is built, both revisions are signed
       off with ``--record``, and the views, rows and ``[frozen]`` keys are
       committed; one clean ``make signoff`` and the release bars follow
       from that commit.
     - The release record of 1.2.
   * - V1
     - serious
     - The spare gates are ``dont_touch``, and ``global_connect`` passes over
       such cells, so 888 supply pins of the 444 spare gates and ties stayed
       open and the placement check stopped (first sp1 attempt).
     - The spares take their supplies by ``global_connect`` before their
       gates become ``dont_touch``.
     - Placement check ``supplies`` of CI. sp1 placement.
   * - V2
     - serious
     - A change to the grant decode beside every bank changes the banks'
       ``raddr_in`` and ``ren_in`` pins, 72 pins in all, but the ECO script
       rebuilds only the ``D`` inputs of listed registers. The pins would stay
       on the old logic until the ECO sign-off's equivalence check.
     - Not fixed in 1.2. The change of this release is at registers only.
       Macro input pins as ECO end points are listed in the integration
       notes, section 11.
     - Sign-off ``equiv`` of the ECO revision, which compares macro inputs.
   * - V3
     - serious
     - Gates are mapped onto spares of the same function. A bank set had 6
       functions and no spare anywhere had AND2, XNOR2 or AO221, which carry
       a quarter of the base netlist's gates, nor did any bank set have the
       OA21 and OR3 of the read-address select decode.
     - The bank and spread sets are widened to 19 cells of 12 and 14
       functions, with the select decode's OAI21, OA21, NOR2 and OR3 and the
       commonest AND2, XNOR2 and AO221. A change whose synthesis uses a
       function that no spare has still stops the ECO script. Remapping the
       cone onto the spare functions is listed in the integration notes,
       section 11.
     - sp1: 678 spares. The ECO script stops with the missing function.
   * - V4
     - serious
     - A new net broadcast from the control area to all nine banks (about
       275 um, 53 fF) driven by one spare BUFx2 gives about 380 ps of slew at
       SS, and the ECO script inserts no repeaters.
     - Not fixed in 1.2, whose longest new net is given by the ECO run.
       Repeaters from the spare buffers, which stand at most 41 um apart
       along the banks, are listed in the integration notes, section 11.
     - Sign-off ``timing`` (slew) of the ECO revision.
   * - V5
     - serious
     - A new register on ``hclk`` or behind a clock gate would be put on a
       free-running ``clk`` spare flop without an error, since the clock
       check read the spare's own clock.
     - The ECO script compares the clock of each new register in the ECO
       netlist with the spare flop's and stops on a difference. There are no
       ``hclk`` spare flops in 1.2, which is listed in the integration notes,
       section 11.
     - ``make eco-trial`` and ``make eco-revision`` of sp1.
   * - V6
     - minor
     - Spares were chosen without regard to threshold flavour. In a trial on
       a copy of the 1.1 layout after the clock tree, the new cone missed
       setup at SS by 49.6 ps against 12.8 ps before the change.
     - A spare slower than the cell it stands for costs 10 um a flavour in
       the choice. The same trial then read -11.8 ps.
     - ``make eco-trial`` of sp1.
   * - V7
     - minor
     - A spare used as a constant-one inverter still looked free to a later
       ECO, because only its inputs were read.
     - A gate is free only with its outputs open.
     - ``make eco-revision`` of sp1 (spares used).
   * - V8
     - minor
     - The ``layers`` key of ``[frozen]`` is written from the ECO's own
       result, so it could never fail.
     - ``make eco-frozen`` and ``make check-eco-frozen`` fail when the ECO
       changes one of the planned held layers (V6, M7 to M9, V7 to V9).
     - ``tests/test_eco_frozen.py``, held-layer cases.
   * - V9
     - minor
     - The ECO script's own metal-only check passed over fill and tap cells.
     - Fill and tap cells join the check.
     - ``make eco-revision`` of sp1.
   * - V10
     - minor
     - A comment promised the hold of the next flop in each chain, but its
       list was never filled.
     - The ECO changes no scan path, and the claim is gone.
     - Sign-off hold of signoff-eco-sp1.
   * - V11
     - minor
     - The specification's section 7.6 and the committed ECO sign-off
       configuration disagreed with the implementation (mixes, counts and
       the 1.1 exception list).
     - Section 7.6 gives the sp1 mixes, and ``make eco-frozen`` writes the
       keys from the ECO report and both final DEFs.
     - ``make check-eco-frozen``.
