==========================
Zambezi-BPU specification
==========================

1 Design overview
=================

Zambezi-BPU is the conditional-branch direction predictor of one core. It is
an ahead-pipelined, path-based perceptron predictor. It accepts one fetch
block per core cycle and returns a direction and a low-confidence flag for each
of the block's two branch slots. Weights are 8-bit signed, and a direction is
the sign of a sum that is built ahead along the predicted path, as in the
path-based predictor of "Power Analysis of a Path-Based Perceptron Branch
Predictor", section 3 (Predictor Configurations). A redirect restores the sums
from a checkpoint, and retired branches train the weights.

The block is one flat level named ``bpu`` in ASAP7. The core clock runs at
900 MHz and the control registers sit on a 250 MHz fabric clock. The block is a
5:1 strip between instruction fetch (north) and decode (south). The planned
size is about 48,000 placed standard cells and 13 SRAM macros, and the history
length of 32 was chosen to meet it (section 12). A
direction is due at most 4 cycles after its fetch address, and predictions
resume at most 5 cycles after a redirect. Figures that have not yet come from
a run are marked as estimates.

The main parameters are listed below.

=========================  ==============  =========================================
Parameter                  Value           Note
=========================  ==============  =========================================
``HISTORY``                32              path length, 31 to 39 accepted
``BANKS``                  9               ``(HISTORY + 4) / 4``, weight macros
Retire path history        32 entries      one per distance
Weight rows                128             7-bit row hash
Weight width               8 bits          two's complement, -128 to +127
Partial sums               2 x 32          one vector per slot, distances 1 to 32
Partial sum width          12 bits         saturating, -2048 to +2047
Direction sum width        14 bits         exact, never saturated
Tags                       64              blocks in flight
Response queue             7 entries       one held for the cycle after a redirect
Training queue             2 requests
Checkpoint macros          4               768 bits per tag
=========================  ==============  =========================================

2 Algorithm
===========

2.1 Weights and row hash
------------------------

The weight table has 128 rows. A row is selected by a 7-bit hash of the 48-bit
fetch-block address ``a``::

    row = a[10:4] ^ a[17:11] ^ a[24:18] ^ a[31:25] ^ a[38:32] ^ a[45:39] ^ {5'b0, a[47:46]}

A row holds ``W[t][d]`` for target slot ``t`` (0 or 1) and path distance ``d``
(0 to ``HISTORY``). ``W[t][0]`` is the bias of the branch in slot ``t`` of the
block. For ``d`` of 1 or more, ``W[t][d]`` is what each conditional branch of
the block adds to a later branch ``d`` positions further along the path, when
that later branch sits in slot ``t``.

2.2 Sum vectors
---------------

Each slot has its own vector ``V_t[k]``, ``k`` = 1 to ``HISTORY``, of 12-bit
partial sums. ``V_t[k]`` is the partial sum of the conditional branch ``k``
positions ahead on the path, should that branch sit in slot ``t``. The path
advances only by conditional branches on the predicted path. Both vectors are
zero after a core reset.

2.3 Directions and low confidence
---------------------------------

The slot mask ``M`` of a block has bit ``t`` set when slot ``t`` holds a
conditional branch. With ``W`` the block's row, the two direction sums are
formed exactly at 14 bits.

=========================  ============================================
Condition                  Sum
=========================  ============================================
always                     ``y0 = V_0[1] + W[0][0]``
``M[0]`` = 1               ``y1 = V_1[2] + W[1][0] - W[1][1]``
``M[0]`` = 0               ``y1 = V_1[1] + W[1][0]``
=========================  ============================================

Slot 1 matters only when slot 0 is predicted not taken, so its sum assumes a
not-taken slot 0 one position earlier on the path. Both sums are formed in
parallel and ``d1`` never waits for ``d0``. The directions and flags follow
from the sums and the threshold register.

=========================  ==========================================================
Output                     Rule
=========================  ==========================================================
``d0``                     ``M[0]`` and ``y0 >= 0``
``lc0``                    ``M[0]`` and ``|y0| <= THRESHOLD``
on path 1                  ``M[1]`` and not (``M[0]`` and ``d0``)
``d1``                     on path 1 and ``y1 >= 0``
``lc1``                    on path 1 and ``|y1| <= THRESHOLD``
=========================  ==========================================================

A slot 1 behind a taken slot 0 is therefore reported as not taken and not
low-confidence. When ``CTRL.PREDICT_EN`` is 0, all four outputs are 0 and the
update below uses these zero directions.

2.4 Vector update
-----------------

After its directions are formed, a block updates both vectors with its own row,
signed by its directions, and advances them by ``c``. ``c`` is the number of
conditional branches in the block up to and including the first one predicted
taken, and ``s`` is +1 for taken and -1 for not taken. The cases are listed
below.

==============  ========  =====  =============================================
``M``           ``d0``    ``c``  Branches
==============  ========  =====  =============================================
00              0         0      none, vectors unchanged
01              any       1      X = slot 0, ``sX`` from ``d0``
10              0         1      X = slot 1, ``sX`` from ``d1``
11              1         1      X = slot 0, slot 1 is off the path
11              0         2      A = slot 0 (not taken), B = slot 1, ``sB`` from ``d1``
==============  ========  =====  =============================================

In the update, ``V_t[k]`` beyond ``HISTORY`` and ``W[t][HISTORY+1]`` are zero.
For ``k`` = 1 to ``HISTORY`` and both ``t``, the vectors are updated as
follows.

=====  =====================================================
``c``  Update
=====  =====================================================
0      ``V_t[k]`` unchanged
1      ``V_t[k] = sat(V_t[k+1] + sX * W[t][k])``
2      ``V_t[k] = sat(V_t[k+2] - W[t][k+1] + sB * W[t][k])``
=====  =====================================================

Each result is formed exactly and saturated once to [-2048, 2047]. A repair
applies the same rule to the checkpointed vectors, with the redirect's
corrected slot mask and directions in place of the predicted ones.

For ``c`` = 2 this is not the same as a per-branch predictor, which takes A
and B one at a time and saturates after each. The two differ only when a
partial sum lies within 128 of its limit, so that the sum after A alone
(``V_t[k+2] - W[t][k+1]``) leaves the 12-bit range. The results then end up at
most 128 apart.

2.5 Training
------------

Training follows the path-based rule. The retire path history holds the last
``HISTORY`` retired conditional branches as (row, outcome) pairs, newest first.
After a core reset every entry is (row 0, not taken).

The executed branches of a retired block are the set bits of its retire slot
mask, except that slot 1 is ignored when slot 0 is set and taken. They are
processed in slot order. A branch Y in slot ``t`` with outcome ``o`` in row
``r`` is trained when ``CTRL.TRAIN_EN`` is 1 and the block's response reported
it mispredicted (``o`` differs from the reported direction) or low-confidence.
A redirect never changes what was reported. A training request carries ``t``,
``o``, ``r`` and a copy of the history as it stood before Y. Y is then pushed
into the history, whether it was trained or not.

A request moves every weight on Y's path by one step, for ``j`` = 1 to
``HISTORY``.

=========================  ==========================  ===============================
Weight                     Row                         Step
=========================  ==========================  ===============================
``W[t][0]``                ``r``                       +1 when ``o`` is taken, else -1
``W[t][j]``                row of history entry ``j``  +1 when that entry's outcome equals ``o``, else -1
=========================  ==========================  ===============================

Weights saturate at -128 and +127.

2.6 Saturation
--------------

Three widths are used. Partial sums saturate at 12 bits after each exact
update. The direction sums ``y0`` and ``y1`` are exact at 14 bits and are never
saturated, because ``|y|`` is at most 2,303. Weights saturate at 8 bits after
each training step.

3 Pipeline
==========

3.1 Fetch stages
----------------

Cycle 0 is the cycle of the fetch handshake. The fetch pipeline has five
stages.

=======  =====  ====================================================================
Stage    Cycle  Work
=======  =====  ====================================================================
F0       0      fetch port registered at the end of the cycle, tag allocated
F1       1      row hash, row sent to the read-address select beside every bank, macro read
F2       2      macro data registered beside each slice, weight pair terms formed
F3       3      bias adds and signs, sign broadcast, candidate select, vectors and response registered, old vectors written to the checkpoint, tag-table entry written
F4       4 on   response held at the head of the response queue until accepted
=======  =====  ====================================================================

The response of a block accepted in cycle 0 is visible in cycle 4 when the
queue is empty, within the 4-cycle limit. Blocks update
the vectors in acceptance order. The tag-table entry holds the block's row, its
reported directions and its low-confidence flags.

3.2 F3 loop
-----------

F3 is the one-cycle loop of the design. The path from the vector registers
through the bias add, the sign, the broadcast of the sign to every element and
the candidate select back to the vector registers must close in one core
cycle. To keep the sign as late as possible, every element forms four
candidates in parallel with the bias add, using the pair terms registered in
F2.

===================  ==========================================
Selected when        Candidate
===================  ==========================================
c = 1, s = +1        ``V[k+1] + W[k]``
c = 1, s = -1        ``V[k+1] - W[k]``
c = 2, sB = +1       ``V[k+2] + (W[k] - W[k+1])``
c = 2, sB = -1       ``V[k+2] - (W[k] + W[k+1])``
c = 0 or no block    ``V[k]``
===================  ==========================================

Each candidate is saturated before the select. The late directions ``d0`` and
``d1``, with the slot mask, pick one candidate or hold. In a repair, a restore
mux puts the checkpointed vector in front of the candidate adders and the
redirect's directions drive the select.

3.3 Tags and fetch_ready
------------------------

The first block after a core reset gets tag 0 and tags then count up modulo
64. After an acted redirect on tag T, the next block accepted gets T+1. A tag
is in flight from acceptance until its block retires or is flushed, so at most
64 blocks are in flight and a tag is never reused early.

``fetch_ready`` is a flop, ANDed with the synchronized core reset. It rises
only when a free tag and a place in the seven-entry response queue are both
certain for the next cycle. One tag and one queue entry are held in reserve
for the cycle after a redirect handshake, because a block accepted in that
cycle is the first one on the corrected path. Without redirects at most 63
blocks are in flight and at most six are undelivered, and the 64th tag and the
seventh entry are used only through the reserve. At full rate with
``fetch_resp_ready`` high, four blocks are undelivered and ``fetch_ready``
stays high. A redirect handshake that is certain to be acted on and to flush
a younger block also raises ``fetch_ready`` for the next cycle, whatever the
counts, because it frees a tag and every queue place in that cycle. The exact rule is given in the Zambezi-BPU interface, section 4.2
(fetch_ready).

The counts are kept in registers, and the limits are compared on them for
every combination of the cycle's late events (accept, delivery, redirect
handshake, retire, flush), which then only select the result. The redirect
test for the next cycle compares ``redirect_tag`` only with registered values
(the oldest tag, the newest tag and the delivered count).

3.4 Repair
----------

A redirect handshake in cycle 0 is registered and checked in cycle 1
against the tag table. It is acted on only when its block is in flight and
already delivered, as given in the Zambezi-BPU interface, section 5.1 (Acted
and dropped redirects), and any other redirect is dropped and counted. The
repair of an acted redirect on tag T runs as follows.

=====  ==================================================================
Cycle  Repair
=====  ==================================================================
0      redirect handshake
1      check, younger blocks flushed, checkpoint read at T, weight read at T's row
2      checkpoint entry and weight row registered, as in F2
3      vectors = update of checkpoint[T] with T's row and the corrected mask and directions
4      the first block accepted after the redirect (cycle 1) is in F3
5      that block's response is visible
=====  ==================================================================

A fetch block accepted in cycle 0 is younger than T and is flushed with the
others. Predictions resume 5 cycles after the redirect, within the 5-cycle
limit, also when the response queue was full or every tag was in flight,
because the block of cycle 1 is accepted through the rules of section 3.3.
The two cases that resume later are given in the Zambezi-BPU interface,
section 5.2 (Redirect resume). The checkpoint entry of T and its reported
directions are not changed by the repair.

The check reads the blocks in flight before the retire applied in the same
cycle. A redirect and a retire of one block, both taken in cycle 0, therefore
both take effect in cycle 1. The block's row in the tag table and its
checkpoint entry are read in that cycle and stay intact until its tag is
issued again, 64 blocks later at the earliest.

The response port pauses for one cycle after a redirect handshake only when
the redirect may be acted on. ``fetch_resp_valid`` is a flop, so this is
decided in the handshake cycle from the state at its start: the named tag must
be in flight and already delivered. The test subtracts the oldest tag from
``redirect_tag`` (6 bits, modulo 64) and compares the result with the count of
delivered blocks in flight. A redirect that fails it is certain to be dropped
and leaves the port running. One that passes it and is dropped all the same,
because a retire applied in the handshake cycle freed its tag or an acted
redirect one cycle earlier flushed it, pauses the port once.

3.5 Retire and training requests
--------------------------------

Retire is in order. A retire handshake in cycle 0 is registered and applied
in cycle 1 if it names the oldest block in flight (Zambezi-BPU interface,
section 6.1). Applying a retire frees the tag, updates the retire path history
and makes the training requests of section 2.5, which enter the training queue
at the end of cycle 1. The queue holds two requests. A request that finds it
full is dropped and counted, so retire never stalls for training.

3.6 Training slots
------------------

The oldest request reads in four read slots ``q`` = 0 to 3, in order, one per
granted cycle. The next request starts in the cycle after the previous one's
slot 3. In slot ``q``, every bank ``m`` reads the row of distance
``d = 4m + q``. Distance 0 uses the request's own row and distance ``d`` of 1
or more uses history entry ``d``. Two cycles after the read, the bank writes
byte ``2q + t`` of that row with ``sat(old + step)`` under the byte mask.
A request covers distances 0 to 32. Distances beyond ``HISTORY`` are not
written, so bank 8 writes only in slot 0 (distance 32).

Because a byte is read again at the earliest four granted slots later, every
read-modify-write sees the result of the one before it.

3.7 Read-slot arbitration
-------------------------

Each bank has one read port, shared by fetch, repair and training. Every bank
decodes the grant beside its own macro, in this order of priority:

1. the repair read,
2. the fetch block in F1,
3. the training slot.

Only an acted redirect reads. A dropped redirect leaves the read slot of its
check cycle free, and training may take it. In the base revision training is
therefore granted only in cycles with no fetch block in F1 and no repair read,
and fetch never stalls.

In the ECO revision a waiting request is denied in at most 16 consecutive
cycles unless a redirect intervenes. A cycle counts as denied when a request
is waiting at its start and the read slot goes to a repair or to a fetch
block. The denied cycles in a row are counted in a 4-bit register that
saturates at 15 and clears in every cycle that is not denied. ``fetch_ready``
is low in cycle n+1 when all of the following hold in cycle n:

* the cycle is denied, and it is the 15th denied cycle in a row or a later
  one,
* a fetch block is accepted,
* no redirect handshake, acted or dropped, takes place.

The block accepted in cycle n reads in cycle n+1, the 16th denied cycle, and
no block is accepted in cycle n+1, so training takes the read slot of cycle
n+2 unless a repair takes it. Each drop therefore lasts one cycle. A drop
never falls in the cycle after a redirect handshake, because a block accepted
in that cycle is the first one on the corrected path, and it moves to the next
cycle that meets the rule. The priority above is unchanged, so a forced slot
yields to a repair and to the block accepted in the cycle of that repair, and
``fetch_ready`` then drops once more. The drop term is formed from registered
state and is one more precompared term in the select that the fetch handshake
drives (section 10.2). With no request waiting, the count stays at zero and
fetch runs at one block a cycle.

The table below gives the outcome when cycle n is the 15th denied cycle in a
row, with ``fetch_valid`` held high and ``fetch_ready`` high but for these
drops.

===================================  ======================  ==================
Redirect handshakes                  ``fetch_ready`` low in  Training reads in
===================================  ======================  ==================
none                                 n+1                     n+2
in cycle n                           n+2                     n+3
in cycles n and n+1                  n+3                     n+4
in cycle n+1, acted                  n+1 and n+3             n+4
in cycle n+1, dropped                n+1                     n+2
===================================  ======================  ==================

An acted redirect in the cycle of the second drop (n+3) moves the next drop
and the training read two cycles later again. Predictions resume within 5
cycles of every acted redirect, as in the base revision.

3.8 Weight clear
----------------

After every core reset release, every row of every weight bank is written to
zero through its write port, all banks in parallel, in 128 cycles.
``fetch_ready`` rises only after the last clear write. In this design it rises
129 cycles after the synchronized release (128 clear cycles and its own flop).
That figure is not part of the interface, and a user waits for
``fetch_ready``. The checkpoint macros are never read before they are written,
so they are not cleared.

4 Memories
==========

The macros are the platform's own. Each one sits behind a wrapper
(``bpu_weight_ram``, ``bpu_ckpt_ram``) and has a project-written simulation
model. The macro set is listed below.

============  ======  ======================  ===============  ==========================================
Role          Count   Macro                   Size (um)        Port use
============  ======  ======================  ===============  ==========================================
Weight bank   9       fakeregfile_128x64      8.36 x 33.60     reads for fetch, repair and training, writes for training and the clear
Checkpoint    4       fakeram7_64x256         33.25 x 46.80    one write per block in F3, one read per repair
============  ======  ======================  ===============  ==========================================

4.1 Weight banks
----------------

Both clocks of a weight macro are the core clock. Bank ``m`` holds distances
``4m`` to ``4m+3`` of both target slots. Its 64-bit word is laid out as
follows.

==============  ==================  ========================
Byte            Bits                Content
==============  ==================  ========================
``b = 2q + t``  ``8b+7`` to ``8b``  ``W[t][4m+q]``
==============  ==================  ========================

Bytes with a distance beyond ``HISTORY`` are written zero by the clear and are
never trained. At ``HISTORY`` 32 this leaves bank 8 with distance 32 only, in
bytes 0 and 1, and its other six bytes are unused. A training write sets
exactly the eight mask bits of its byte. A read in the cycle of a write to the
same row returns the old row, and a read in a later cycle returns the new one.

4.2 Checkpoint
--------------

The checkpoint holds both vectors of every tag, written in F3 before the
block's update, so it holds 2 x ``HISTORY`` x 12 bits (768 bits at 32) per
tag. The macro is single-ported, with one entry per tag. Each macro holds
``D = ceil(HISTORY / 4)`` distances in order, so that it sits beside its own
slices. Macro ``i`` holds distances ``iD + 1`` to ``min((i+1)D, HISTORY)``.
At ``HISTORY`` 32, ``D`` is 8 and the macros hold the following.

=====  ==============  =================================
Macro  Distances       Bits used
=====  ==============  =================================
0      1 to 8          192
1      9 to 16         192
2      17 to 24        192
3      25 to 32        192
=====  ==============  =================================

Distance ``k = iD + 1 + j`` of macro ``i`` (``j`` from 0) has a 24-bit field
with ``V_0[k]`` in bits ``24j+11`` to ``24j`` and ``V_1[k]`` in bits
``24j+23`` to ``24j+12``, so slot 0 is in the low 12 bits. The upper bits are
written zero, so 64 of the 256 bits of every macro are unused. At ``HISTORY``
39, ``D`` would be 10, with 240 bits used.

4.3 Macro timing
----------------

The macro timing views are typical-only, so they carry a 10% derate, and any
figure that rests on them is an estimate. Read data appears after the clock
edge that captured the address and holds until the next read.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods and uncertainties
are listed below.

=======  ======  ==================  ==================  ==================
Clock    Pin     Period (func)       Period (shift)      Setup / hold (ps)
=======  ======  ==================  ==================  ==================
core     clk     1,111 ps            10 ns               33 / 8
fabric   hclk    4 ns                10 ns               120 / 8
=======  ======  ==================  ==================  ==================

Setup is checked at SS, 0.63 V, 100 C with OCV, and hold at both SS and FF.
There is no generated or divided clock.

5.2 Resets
----------

The core reset ``rst_n`` is active low and asserted asynchronously. It lands
on two two-flop synchronizers in ``bpu_reset_sync``. The first is cleared by
``rst_n`` at once and released on the second ``clk`` edge; the ready outputs
of the core ports, and ``fetch_resp_valid``, are their flops ANDed with it, so
they fall in the cycle in which ``rst_n`` falls. The second samples ``rst_n``
on ``clk`` edges and is the synchronous reset of every other core flop, which
can therefore be a scan flop (the kit's scan flops have no reset pin). That
reset is asserted, as well as released, on a clock edge, so no flop samples a
reset that changes inside its capture window and is left holding a mix of its
old and its reset value. The port outputs rise when both synchronizers have
released. The event registers of the counters also clear on the first, so no
event after ``rst_n`` falls is counted.

The fabric reset ``hresetn`` is released synchronously to ``hclk``, as
AHB-Lite requires, and is used directly as the synchronous reset of every
fabric flop. An access in the first cycle after its release is taken.

Every clock gate is enabled while its domain is in reset, so gated registers
reset too. While a domain is in reset, its ports accept nothing.

A core reset alone clears the predictor state: vectors, tags, the response
queue, the tag table, the retire path history, the training queue and the
counters. The control registers on the fabric side keep their values. The
core copy of them returns to the register defaults and is reloaded through the
crossing after the release, before the weight clear that follows the release
ends.

A fabric reset alone returns the control registers to their defaults. The
core takes the defaults through the same crossing, no later than 16 ``hclk``
cycles after the release. The predictor state and the counters, which live in
the core domain, are not touched. The fabric copies of the counters and of
``STATUS`` are reset to 0 and refill from the core a few cycles after the
release, as given in the Zambezi-BPU interface, section 8.3 (Fabric reset
alone).

5.3 Clock-domain crossings
--------------------------

Values cross between the domains through a toggle mailbox. The sender loads a
data register and toggles its request when the request equals the synchronized
acknowledge. The receiver loads its copy when the synchronized request differs
from its acknowledge, and then sets the acknowledge to the request. Every
synchronizer is a ``bpu_sync`` instance. The control registers cross toward the
core, and the counters cross toward the fabric, both continuously. The
core-ready status crosses on its own synchronizer. A value is at most 16
``hclk`` cycles old on the other side while ``clk`` is at least as fast as
``hclk``.

The sending side of each mailbox keeps running through the reset of its own
domain. Its request flop, the synchronizer of its acknowledge and its data
register have no reset, so a reset of the sending domain never changes the
data while the receiving side may be loading it, and the receiving copy is
never torn. The receiving side resets. The core copy of the control registers
returns to the register defaults and the fabric copy of the counters to 0.
After its reset a receiver lets the mailbox settle for a few cycles and then
takes the next transfer.

5.4 Modes
---------

The block has two modes, listed below.

=======  =========  ===========  ===================  ==========================================
Mode     scan_en    test_mode    Clocks               Purpose
=======  =========  ===========  ===================  ==========================================
func     0          0            1,111 ps and 4 ns    normal operation
shift    1          1            both 10 ns           scan shift, clock gates forced on
=======  =========  ===========  ===================  ==========================================

In ``shift``, ``scan_en`` enables every clock gate and ``test_mode`` bypasses
the core reset synchronizer.

6 Units
=======

The RTL has one module per file. Each SRAM, clock gate and synchronizer sits
behind its own wrapper. The units are listed below.

=======================  ===================================================================
Unit                     Content
=======================  ===================================================================
bpu                      top, one flat level
bpu_fetch                F0 and F1, row hash, tag allocation, ``fetch_ready``
bpu_weight_bank          one per weight macro: wrapper, read-address select, F2 registers, write data and mask
bpu_sum_slice            the elements of both vectors beside one bank
bpu_direction            bias adds, signs, low confidence, select broadcast drivers
bpu_response             response queue and its valid/ready
bpu_checkpoint           the four checkpoint macros and their control
bpu_tag_table            per-tag row, slot mask, directions and flags
bpu_repair               redirect check and repair sequencing
bpu_retire               retire path history and training requests
bpu_train                training queue and read-modify-write sequencing
bpu_csr                  AHB-Lite slave on ``hclk``
bpu_counters             core-side counters, control copy and crossings
bpu_weight_ram           weight macro wrapper
bpu_ckpt_ram             checkpoint macro wrapper
bpu_clock_gate           kit ICG wrapper
bpu_sync                 two-flop synchronizer
bpu_reset_sync           core reset synchronizer
=======================  ===================================================================

7 Floorplan
===========

7.1 Outline and areas
---------------------

The outline is a 5:1 strip derived from the synthesized cell area at 52%
starting utilization (section 11.2). At ``HISTORY`` 32 the die is 377.46 x
77.22 um, which is also the outline of the frozen RTL (section 13). Fetch is to the north and
decode to the south. The strip is divided along its length as follows, with x
measured from the west die edge in the run place-h32.

=====================  ================  =============================================
Area                   x (um)            Content
=====================  ================  =============================================
West control area      0 to 70.2         fabric domain, test control, fetch, tag table, response, repair, retire, training
Bay 0                  70.2 to 154.0     banks 0 to 2, checkpoint 0, direction logic
Bay 1                  154.0 to 223.4    banks 3 and 4, checkpoint 1
Bay 2                  223.4 to 292.7    banks 5 and 6, checkpoint 2
Bay 3                  292.7 to 377.5    banks 7 and 8, checkpoint 3
=====================  ================  =============================================

East of the control area the sum array runs in distance order, with bank 0
(the biases) and the direction logic at its west end. There is one bay per
checkpoint macro, and each bay holds the banks whose distances that macro
checkpoints.

7.2 Macro rows and orientation
------------------------------

In each bay the weight macros stand in a row at the north edge and the
checkpoint macro at the south edge, east of them. The two heights (33.6 and
46.8 um) exceed the strip height together, so the two rows are offset in x.
The space below each weight macro (41.4 um) and above each checkpoint macro
(28.2 um) holds slice logic.

Every macro has its signal pins on M4 along its west edge in R0. Every macro is
placed R0, so its pin edge faces west into its own channel, toward the slice
logic that the placer pulls in beside it. MY is the only other orientation the
floorplan allows, and it is not used.

7.3 Channels
------------

Each macro pin edge has a channel for the read-address select, the F2 data
registers and the hold buffers on the select branches. The plan allowed about
7.8 um (section 11.3). In place-h32 the gap in front of each pin edge is 6.1 um
at a weight macro and 7.1 um at a checkpoint macro, the 1.08 um macro halos
included.

7.4 Pins
--------

Pins are placed by edge.

===============  ========================================  ======================================
Edge             Pins                                      Position
===============  ========================================  ======================================
North            fetch request and response                over the west control area, on M5
North            ``clk``, ``rst_n``                        centre of the north edge, on M5
South            redirect, retire                          over the west control area, on M5
West             AHB-Lite, test, ``hclk``, ``hresetn``     full height, in port order, on M4
East             none
===============  ========================================  ======================================

7.5 Long nets and M6 trunks
---------------------------

Three nets run along the strip: the sign and select broadcast (about 300 um,
in the F3 loop), the row broadcast (F1) and the training bus. Over a macro,
M1 to M4 are blocked and M5 and M7 are vertical, so M6 is the only horizontal
layer left. These trunks run on M6 with their repeaters in the channels
between macros, and M7 carries the north-south drops and the supply straps.
The router cannot reserve tracks for them, because it takes a layer range
only for clock nets and an M6 adjustment over the macros broke its capacity
model. They are given priority in global routing instead, and in route-trial
89% of the horizontal wiring over the macros lay on M6, with the nets longer
than 100 um putting 62% of their horizontal length there.

7.6 Spare cells
---------------

Both revisions ship, and the starvation limit of section 3.7 is decided after
the base layers are taped out. The base therefore carries spare cells, so
that the ECO revision changes metal and via layers alone and shares every
base-layer mask with the base revision.

The change of release 1.1 rebuilt the next state of the ``fetch_ready`` flop
and added the four starvation-count flops. Its change list held 45 cells (39
logic gates of 19 functions, 4 scan flops and 2 HB1 delay cells for hold),
all legalized within 36 um of that flop. The plan names two other places for
late changes: the read-address select decode beside every weight bank
(section 3.7), and the control area, where training, repair, the response
queue, the counters and the registers sit. The spares are placed in three
kinds of region, as listed below.

====================  =======  =========  ==========================================================
Region                Count    Cells      Mix
====================  =======  =========  ==========================================================
``fetch_ready``       1        96         the 1.1 change list, each master half as many again
                                          (rounded up): 6 SDFHx1, 6 NAND2x1, 8 OA211x2, 6 OR3x1,
                                          9 INVx1, 5 AO21x1, 5 OR4x1, 3 AOI211x1, 3 AOI21x1,
                                          6 HB1xp67, 2 each of OA33x2, OAI21x1, MAJx2, OR2x2,
                                          AND4x1, AO32x1, NOR2x1, BUFx2 and 4 OA21x2; and the
                                          functions that the change list of the present RTL adds
                                          or needs more of, half as many again: 8 AND3x1,
                                          2 each of OR5x1, NAND3x1, OAI22x1 and OA22x2, 1 more
                                          OR2x2 and 1 more AND4x1
``bank0``-``bank8``   9        20 each    1 SDFHx1, 2 NAND2x1, 2 NOR2x1, 2 INVx1, 1 AO21x1,
                                          2 OAI21x1, 2 OA21x2, 1 OR3x1, 1 AND2x2, 1 XNOR2x1,
                                          2 BUFx2, 2 HB1xp67
spread                21       20 each    1 SDFHx1, 2 NAND2x1, 2 NOR2x1, 2 INVx1, 1 AOI21x1,
                                          1 OAI21x1, 1 AO22x1, 1 AO221x1, 1 AND2x2, 1 XNOR2x1,
                                          1 OR3x1, 1 OA21x2, 2 BUFx2, 2 HB1xp67
====================  =======  =========  ==========================================================

Each region also holds one TIELOx1, which is counted in its cells. The
``fetch_ready`` cluster keeps the 1.1 list's threshold flavours, so that the
gates that were swapped to SLVT for setup in 1.1 have SLVT spares. A bank set
holds the functions of the read-address select decode beside its bank
(OAI21, OA21, NOR2 and OR3), and the bank and spread sets add the commonest
functions of the base netlist (AND2, XNOR2 and AO221). In all there are 696
spare cells in 31 regions, 36 of them scan flops. In the layout rel18a that
is 1.32% of the 52,529 functional placed cells, against a limit of 2%.

The regions are placed by query after the skip-IO global placement, before
the final global placement and legalization. The ``fetch_ready`` cluster is
centred on that flop. A bank's set stands west of its pin-edge channel at the
height of its ``raddr_in`` pins. The spread lies on a grid of 30 um along the
strip in three lines, and a grid point that falls on a macro or its halo is
left out. Every spare takes the nearest free site to its anchor with two
free sites on each side, and its placement is firm, so later placement,
the clock tree and the repairs keep it where it is. Gate inputs are tied to
the region's tie cell, gate outputs are left open, and the gates are
``dont_touch``. A spare flop has ``D`` tied low, ``CLK`` on ``clk`` and
``SE`` on ``scan_en``, and it is stitched into the core chains with the
other flops, so that the tree builder takes it as a sink and the base's hold
repair covers its scan path. The flops are not ``dont_touch``, since the
tree builder stops on such a sink.

A metal-only change can neither resize nor move a cell, and in 1.1 the new
cone started 25.7 ps short of setup at SS and met it only through resizing.
The flow's repairs therefore give the ``fetch_ready`` flop a setup
uncertainty of 73 ps, the clock's 33 ps and a margin of 40 ps, in a path
group of its own. Sign-off reads the SDC alone and judges that flop against
33 ps.

The ECO maps each new gate onto the nearest free spare of the same function,
whatever its drive and flavour, and each new register onto a free spare
flop, which keeps its name, clock leaf and place in its chain. The cells of
the old next state stay where they are, with their inputs tied to the
nearest spare tie cell, and become spares themselves. Hold is repaired only
with spare delay cells and buffers.

8 Power grid
============

The grid uses M1 to M7. M8 and M9 are left to the top, which brings its power
on them. The layers are listed below.

=====  ==========  ===========  ==================  ===========================================
Layer  Direction   Width (um)   Pitch (um)          Role
=====  ==========  ===========  ==================  ===========================================
M1     follow      0.018        0.54                cell rails
M2     follow      0.018        0.54                cell rails
M5     vertical    0.12         5.4 per net         straps
M5     vertical    0.12         1.8 per net         straps across the weight-bank span
M5     vertical    0.12         0.9 per net         straps in the channels between weight banks
M6     horizontal  0.288        5.4 per net         straps, and one pair along the north edge
M7     vertical    0.544        2.7 per net         straps, the block's supply pins
=====  ==========  ===========  ==================  ===========================================

Every M5 strap connects to the M2 rails of every row through a stack of V2
to V4 arrays, and the drop falls with the number of these rail connections.
Each stack takes three to four M3 tracks along the full height of the core,
so the denser M5 pitch is used only where the drop needs it: across the
weight banks, whose north rows lie farthest from the top's feed rows, and in
the channels between them, where the macro clock buffers and the upper
levels of the clock tree stand in the top rows. The control area to the
west and the empty east end keep the 5.4 um pitch. The 5.4 um M6 pitch
leaves the top 3.8 um of rows without a pair, so one more pair runs along
the north edge.

M7 straps run the full height of the block, over the macros, with the VSS
strap 1.35 um east of each VDD strap. The M7 pitch is set by the drop along
the straps, since the feed points of the top lie up to 24 um from the block's
edges. The kit allows M7 straps up to 0.544 um wide, and signals use about 1%
of the layer, so the grid adds straps rather than width. The macros connect
through their M4 supply pins to the M5 and M6 straps above them. There is no core ring, since
the supply enters from above.

Static IR drop is budgeted at 1% of the supply (7.0 mV at the typical
corner's 0.7 V, at which the analysis runs) per rail inside the block, from
the feed points to the cell rails. The remaining 2% of the 3% limit belongs to
the top. The analysis takes 1.2 mW per weight macro and 2.5 mW per
checkpoint macro, and adds them to each macro's own Liberty power, so a
weight macro draws 6.19 mW in the analysis and a checkpoint macro 5.06 mW.
The drop that it reports is therefore conservative for the macros' supply
current. It feeds each net only at the points where
the top's M8 straps would cross the block's M7 straps of that net, not along
every M7 strap. The assumed M8 pitch and the resulting feed points are given
in the integration notes.

9 Test
======

The design is fully scanned, and every chain stays within one clock domain.
The chains are listed below.

==========  ======  =================================================
Chains      Clock   Content
==========  ======  =================================================
0 to 14     clk     core flops, balanced in length
15          hclk    fabric flops
==========  ======  =================================================

The two flops of the core reset synchronizer have an asynchronous reset and
stay out of the chains. Every clock gate is the kit ICG behind
``bpu_clock_gate``, with ``scan_en`` on its test enable. At most 35% of the
cells are SLVT.

10 Timing budgets
=================

10.1 Internal paths
-------------------

The two tightest paths are the F3 loop and the repair read. The estimate below
uses RVT scan flops at SS, 0.63 V, 100 C. LVT and SLVT cells are kept for these
paths, within the 35% SLVT limit.

===========================  ===================  ====================
Item                         F3 loop (ps)         Repair read (ps)
===========================  ===================  ====================
Clock to Q                   97                   97
Logic                        345                  330
Long wire with repeaters     305                  250
Select and mux               105                  50
Hold delay at the macro pin                       130
Setup                        40                   50
Uncertainty                  33                   33
5% derate and skew           85                   80
Total                        1,010                1,020
===========================  ===================  ====================

In the F3 loop the logic is the bias add, the sign, the mask and ``d0``
gating and the redirect direction mux. The wire is the sign broadcast over
about 340 um with its local tree, and the mux is the candidate select with the
restore mux. In the repair read the logic is the 64-entry tag-table lookup,
the wire is the row broadcast to the nine banks and the mux is the
read-address select.

The two paths leave about 100 ps and 90 ps of the 1,111 ps period, so the
macro clock pins hang on the register clock tree, not on an earlier branch,
and the hold delay goes on the local select branches.

10.2 Port budgets
-----------------

A port budget is the part of the period used outside the block, referenced to
the mean clock arrival at the port registers in ``func``. Every output comes
from a flop, and the ready outputs and ``fetch_resp_valid`` pass through the
AND gates of the reset synchronizers' port gate. The budgets are listed below.

===========================  ==========  ===============  ====================
Ports                        Clock       Outside (ps)     Inside (ps)
===========================  ==========  ===============  ====================
fetch, in and out            clk         500              611
redirect and retire, in      clk         610              501
their ready outputs          clk         610              501
AHB-Lite, in and out         hclk        1,600            2,400
===========================  ==========  ===============  ====================

Most inputs go straight to a register. Four inputs pass through shallow logic
inside their budget before they reach a flop, because the handshake of the
same cycle decides the next value of ``fetch_ready`` and of
``fetch_resp_valid``. These paths are listed below.

======================  ===========================================  ==================================================
Input                   Logic                                        Flops reached
======================  ===========================================  ==================================================
``fetch_valid``         AND with ``fetch_ready``, select of the      ``fetch_ready``, F0 valid, tag and block counts
                        precompared limits
``fetch_resp_ready``    AND with ``fetch_resp_valid``, select of     ``fetch_resp_valid``, ``fetch_ready``, response
                        the precompared limits and queue shift       queue and block counts
``redirect_valid``      handshake, select of the reserve limits      ``fetch_ready``, ``fetch_resp_valid``
                        and of the pause
``redirect_tag``        6-bit subtract and compare against the       ``fetch_resp_valid``
                        in-flight window
======================  ===========================================  ==================================================

The redirect inputs leave only 501 ps inside the block, so the pause test on
``redirect_tag`` must stay a single subtract and compare.

11 Sizes and margins
====================

11.1 Cell estimate and history length
-------------------------------------

The logic is estimated at 51,000 to 60,000 cells at ``HISTORY`` 35, and each
step of ``HISTORY`` moves it by about 1,400 cells. The estimate across the
accepted range is given below.

===========  ======  ========  ==========================
``HISTORY``  Banks   Macros    Cells (estimate)
===========  ======  ========  ==========================
31           8       12        45,400 to 54,400
35           9       13        51,000 to 60,000
39           10      14        56,600 to 65,600
===========  ======  ========  ==========================

The first synthesis runs at ``HISTORY`` 35. ``HISTORY`` is then set to the
value from 31 to 39 whose count, moved by 1,400 cells a step, comes nearest to
the 48,000-cell target of section 1. At the estimate above this rule gives 31
to 33, with 12 or 13 macros. The outline is then derived again from the count
at 52% utilization.

The placement runs of section 12 found fewer cells at 35 than estimated and a
smaller step, and the rule applied to their placed counts gave 32, with 13
macros.

11.2 Outline
------------

The core area is taken at 52% utilization of cells and macros together. The
plan derived it from the cell estimate. The flow derives it from the
synthesized standard cells, and at ``HISTORY`` 32 (run place-h32) it gives
the outline in the last column.

==========================  ======================================  ===============================
Quantity                    Plan (estimate)                         ``HISTORY`` 32, synthesized
==========================  ======================================  ===============================
Cells                       48,000 x 0.13 um2 = 6,240 um2           48,993, 5,900.6 um2
Weight macros               9 x 280.9 um2 = 2,528 um2               2,528 um2
Checkpoint macros           4 x 1,556.1 um2 = 6,224 um2             6,224 um2
Cells and macros            14,992 um2                              14,653 um2
Core at 52%                 28,832 um2                              28,170 um2
Core at 5:1                 379.7 x 75.9 um                         375.30 x 75.06 um
Die                                                                 377.46 x 77.22 um
==========================  ======================================  ===============================

The core height is rounded to a pair of cell rows and the width to the
placement site, which leaves the utilization at 52.0%. The die adds a 1.08 um
margin on every side. The synthesized cells average 0.120 um2, against the
0.13 um2 of the plan.

11.3 Strip fit
--------------

The macros take 208.2 um of the 310 um east of the control area (9 x 8.36 um
and 4 x 33.25 um). The 101.8 um left gives each of the 13 pin edges a channel
of about 7.8 um. With one channel per pin edge, the bays are about 89.5 um
(three banks) and 73.4 um (two banks) wide, 309.6 um in all. The weight and
checkpoint rows need 80.4 um of height together against a core height of
75.9 um (75.06 um as placed), which is why they are offset in x. The bays
and channels as placed are given in section 7.

Over a weight macro about 450 M6 tracks remain after the straps. The trunks
need about 110 of them (estimate): the sign and select broadcast, the row
broadcast and the training bus (nine rows, byte select, step and write
enables).

11.4 Pins per edge
------------------

The pin count of each edge is derived from the port list.

=======  ==================================================  ======  ===========  =============
Edge     Groups                                              Pins    Length (um)  um per pin
=======  ==================================================  ======  ===========  =============
North    fetch request 52, fetch response 12, clocks 2       66      70 + centre  1.1
South    redirect 12, retire 12                              24      70           2.9
West     AHB-Lite 86, test 34, clock and reset 2             122     75.1         0.62
East     none                                                0
=======  ==================================================  ======  ===========  =============

The densest edge, west, uses one pin in about 13 M4 tracks.

12 Sizing record
================

``HISTORY`` was set from three runs through placement, at 35, 33 and 32, on
the same RTL apart from the parameter. Every figure in this section comes
from the placement stage, with ideal clocks and parasitics estimated from the
placement. The macro timing views are typical-only, so the timing figures are
estimates. The synthesis count is the yosys cell count of the mapped netlist,
the 13 macros included. The placed count excludes fill, tap and decap cells,
and is taken after placement repair, its buffers included, and before the
clock tree. The design area includes the macros, with its share of the core in
parentheses. The three runs gave the following figures.

.. list-table::
   :header-rows: 1
   :widths: 12 9 12 11 8 12 14 22

   * - Run
     - ``HISTORY``
     - Cells at synthesis
     - Placed standard cells
     - SLVT
     - Setup WNS at SS (ps)
     - Design area (um2)
     - Die (um)
   * - place-h35
     - 35
     - 51,801
     - 50,851
     - 19.6%
     - +38.4
     - 15,462 (53%)
     - 382.86 x 78.30
   * - place-h33
     - 33
     - 49,912
     - 48,913
     - 23.0%
     - not timed
     - 15,242 (53%)
     - 380.16 x 77.76
   * - place-h32
     - 32
     - 49,006
     - 48,118
     - 19.3%
     - +50.7
     - 15,115 (54%)
     - 377.46 x 77.22

``HISTORY`` 32 comes nearest the planned 48,000 placed standard cells, 118
over it, and lies within the accepted 31 to 39. Each step of ``HISTORY`` moved
the placed count by about 970 cells from 35 to 33 and by 795 from 33 to 32,
against the 1,400 of the plan, so 33 is 913 over and 31 would be about 700
to 850 under (estimate). At 32 the block keeps 9 weight banks and 13 macros,
and the SLVT share stays under the 35% limit in every run.

In place-h32 the setup TNS at SS is 0. Hold is not repaired before the clock
tree, and the FF corner shows a hold WNS of -10.0 ps there. place-h33 was not
timed.

Each outline follows from a 52% starting utilization, standard cells and
macros over the core, at 5:1 (section 11.2). The core of place-h32 is 375.30
x 75.06 um. The outline of the frozen RTL is given in section 13.

13 RTL freeze
=============

The RTL was frozen at commit d01bfd7, with ``HISTORY`` 32. From that commit
on, a change under ``rtl/`` needs a reason from a report, a review finding or
a failing test, and its commit message gives it. The one change since is
commit c5be244, the core state's reset on a clock edge (section 5.2), which
gives the same outline. The function checks,
coverage included, run at every landing.

The frozen netlist gives the outline below, at 5:1 and 52% starting
utilization of standard cells and macros over the core. The flow derives it
from the synthesized area, and for the frozen RTL it gives exactly these
values (run place-frz, the frozen RTL through placement).

=====================  ==========================
Figure                 Value
=====================  ==========================
Die                    377.46 x 77.22 um
Die area               29,147 um2
Core                   375.30 x 75.06 um (5.00:1)
Core area              28,170 um2
Starting utilization   52.0%
=====================  ==========================

