======================
Zambezi-BPU interface
======================

1 Overview
==========

Zambezi-BPU predicts the conditional branches of one fetch block per core
cycle. Instruction fetch sends each block's address and slot mask and receives
a direction, a low-confidence flag and a tag for the block. The back end names
a block by its tag when it redirects fetch after a misprediction and when it
retires the block with its outcomes. Control registers are reached over
AHB-Lite on the fabric clock.

The arithmetic that sets each response is given in the Zambezi-BPU
specification, section 2 (Algorithm). This document gives what is seen at the
ports and registers, cycle by cycle. In the cycle tables, cycle 0 is the cycle
of the handshake that starts the sequence, and a cycle ends at the rising edge
of its clock.

2 Ports
=======

The ports are listed below in their order in ``module bpu``. A budget is the
time used outside the block, referenced to the clock edge at the port
registers, and applies in ``func`` unless marked otherwise.

====================  ====  =====  ======  ===========  ================================================
Name                  Dir   Width  Clock   Budget       Description
====================  ====  =====  ======  ===========  ================================================
clk                   in    1                           core clock, 1,111 ps
rst_n                 in    1      async                core reset, active low, asserted asynchronously
hclk                  in    1                           fabric clock, 4 ns
hresetn               in    1      hclk    1.6 ns in    fabric reset, active low, synchronous to ``hclk``
fetch_valid           in    1      clk     500 ps in    fetch request valid
fetch_ready           out   1      clk     500 ps out   fetch request ready
fetch_addr            in    48     clk     500 ps in    fetch-block address, bits 3:0 unused
fetch_slot_mask       in    2      clk     500 ps in    bit t set when slot t holds a conditional branch
fetch_resp_valid      out   1      clk     500 ps out   response valid
fetch_resp_ready      in    1      clk     500 ps in    response ready
fetch_resp_taken      out   2      clk     500 ps out   bit t set when slot t is predicted taken
fetch_resp_low_conf   out   2      clk     500 ps out   bit t set when slot t is low-confidence
fetch_resp_tag        out   6      clk     500 ps out   tag of the block
redirect_valid        in    1      clk     610 ps in    redirect valid
redirect_ready        out   1      clk     610 ps out   redirect ready
redirect_tag          in    6      clk     610 ps in    tag of the block holding the mispredicted branch
redirect_slot_mask    in    2      clk     610 ps in    corrected mask, up to and including the mispredicted branch
redirect_taken        in    2      clk     610 ps in    corrected directions, bits outside ``redirect_slot_mask`` ignored
retire_valid          in    1      clk     610 ps in    retire valid
retire_ready          out   1      clk     610 ps out   retire ready
retire_tag            in    6      clk     610 ps in    tag of the retired block
retire_slot_mask      in    2      clk     610 ps in    bit t set when slot t held an executed conditional branch
retire_taken          in    2      clk     610 ps in    outcomes, bit t set when slot t was taken
ahb_hsel              in    1      hclk    1.6 ns in    slave select
ahb_haddr             in    12     hclk    1.6 ns in    byte address
ahb_htrans            in    2      hclk    1.6 ns in    transfer type
ahb_hwrite            in    1      hclk    1.6 ns in    write
ahb_hsize             in    3      hclk    1.6 ns in    transfer size
ahb_hwdata            in    32     hclk    1.6 ns in    write data
ahb_hready            in    1      hclk    1.6 ns in    bus ready
ahb_hrdata            out   32     hclk    1.6 ns out   read data
ahb_hreadyout         out   1      hclk    1.6 ns out   always 1, zero wait states
ahb_hresp             out   1      hclk    1.6 ns out   always 0 (OKAY)
scan_en               in    1              static       shift enable, 1 in ``shift``, 0 in ``func``
test_mode             in    1              static       1 in ``shift``, 0 in ``func``
scan_in               in    16     both    3 ns in      chains 0 to 14 on ``clk``, chain 15 on ``hclk``
scan_out              out   16     both    3 ns out     chains 0 to 14 on ``clk``, chain 15 on ``hclk``
====================  ====  =====  ======  ===========  ================================================

The scan budgets apply in ``shift``, at 30% of the 10 ns shift period.
``scan_en`` and ``test_mode`` are held constant in each mode. Every output is
driven from a flop. The three core ready outputs and ``fetch_resp_valid`` are
flops ANDed with the synchronized core reset.

3 Transfers
===========

3.1 Valid/ready rules
---------------------

A transfer takes place at a rising edge of the port's clock at which valid and
ready are both high. The rules below hold on every valid/ready port.

* A ready output never depends on valid in the same cycle.
* The block never needs a sender to keep valid high until ready. An input
  request may be changed or withdrawn while its ready is low.
* Input data is sampled only at a transfer.
* Once ``fetch_resp_valid`` is high, it stays high with the same response
  until the transfer, except after a redirect (section 5.3) and in a core
  reset.
* ``fetch_resp_taken``, ``fetch_resp_low_conf`` and ``fetch_resp_tag`` are not
  defined while ``fetch_resp_valid`` is low.
* While the core is in reset, ``fetch_ready``, ``fetch_resp_valid``,
  ``redirect_ready`` and ``retire_ready`` are low. They fall in the cycle in
  which ``rst_n`` falls, without waiting for a clock edge.

``redirect_ready`` and ``retire_ready`` are high whenever the core is out of
reset, including during the weight clear, so the back end is never held off.

3.2 Tags and blocks in flight
-----------------------------

The first block accepted after a core reset gets tag 0, and tags then count up
modulo 64. After an acted redirect on tag T, the next block accepted gets T+1.
A block is in flight from the cycle it is accepted until it is retired or
flushed. A response is delivered at its transfer on the response port.

4 Fetch
=======

4.1 Fetch latency
-----------------

A fetch handshake in cycle 0 is answered as follows when the response queue is
empty and ``fetch_resp_ready`` is high.

=====  =======================================================================
Cycle  Event
=====  =======================================================================
0      ``fetch_valid`` and ``fetch_ready`` high, block accepted with tag N
1      row read from the weight banks
2      weights registered
3      directions formed, vectors updated, response enters the queue
4      ``fetch_resp_valid`` high with tag N, response delivered
=====  =======================================================================

Responses are delivered in acceptance order. With older responses waiting, a
response is presented in the cycle after the transfer of the one before it. A
block with slot mask 00 still takes a tag
and gets a response with both taken and low-confidence bits 0. The taken and
low-confidence bits of a slot not on the predicted path are 0.

4.2 fetch_ready
---------------

``fetch_ready`` is high in cycle n+1 exactly when the weight clear after the
last core reset is done and two counts at the end of cycle n are within the
limits below. The limits depend on whether a redirect handshake, acted or
dropped, took place in cycle n.

==========================  =====================  ========================
Cycle n                     Blocks in flight       Blocks not delivered
==========================  =====================  ========================
no redirect handshake       at most 62             at most 5
redirect handshake          at most 63             at most 6
==========================  =====================  ========================

A block not delivered is one accepted and neither delivered nor flushed. Both
counts take in the events of cycle n. A block accepted in cycle n counts, a
response delivered in cycle n does not, a retire applied in cycle n has freed
its tag, and a redirect checked in cycle n has flushed its blocks and freed
their tags.

One tag and one place in the seven-entry response queue are thus kept for the
block accepted in the cycle after a redirect handshake. Without redirects at
most 63 blocks are in flight, and 64 only through the reserve. At one block
per cycle with ``fetch_resp_ready`` high, four blocks are not delivered, so
``fetch_ready`` stays high.

``fetch_ready`` is also high in cycle n+1, whatever the counts, when the
weight clear is done and a redirect handshake in cycle n is certain to free a
tag and every queue place. This is the case when all of the following hold,
judged on the state at the start of cycle n.

* The named tag is in flight and its response was delivered in a cycle before
  n (the test of section 5.3).
* No retire applied in cycle n names that tag.
* No redirect is acted on in cycle n.
* A younger block is in flight: either a block is accepted in cycle n, or the
  named tag is not the newest one in flight.

Such a redirect is acted on in cycle n+1 and flushes at least one block and
every undelivered one, so the block accepted in cycle n+1 always has a tag and
a queue place.

5 Redirect
==========

5.1 Acted and dropped redirects
-------------------------------

A redirect handshake in cycle 0 is registered and checked in cycle 1. It is
acted on when its tag is in flight and the block's response was delivered in a
cycle before cycle 0. Otherwise it is dropped. A dropped redirect adds 1 to
``REDIRECT_DROP_COUNT`` and has no other effect, except the pause of the
response port in the case of section 5.3. It makes no read, so training may
use the read slot of cycle 1.

An acted redirect on tag T adds 1 to ``REDIRECT_COUNT`` and flushes every
block younger than T that was accepted in cycle 0 or before. A flushed block
leaves flight, its tag is freed, and its response is never delivered if it was
not already. Every undelivered block is younger than T, so an acted redirect
empties the response queue. The vectors are then rebuilt from T's checkpoint
with the redirect's slot mask and directions, as given in the Zambezi-BPU
specification, section 2.4 (Vector update). T stays in flight, and what its
response reported is not changed.

5.2 Redirect resume
-------------------

After an acted redirect on tag T in cycle 0, with ``fetch_valid`` held high and
``fetch_resp_ready`` high from cycle 0 on, predictions resume as follows. This
holds also when the response queue was full or every tag was in flight,
because ``fetch_ready`` is high in cycle 1 through the rules of section 4.2.

=====  =======================================================================
Cycle  Event
=====  =======================================================================
0      redirect handshake on T, a fetch accepted in this cycle will be flushed
1      ``fetch_resp_valid`` low, redirect checked and acted, younger blocks flushed, fetch accepted with tag T+1
2      checkpoint and weights of T registered
3      vectors repaired
4      block T+1 forms its directions from the repaired vectors
5      ``fetch_resp_valid`` high with tag T+1
=====  =======================================================================

Two cases resume later. When another redirect is acted on in cycle 0
(redirects in back-to-back cycles), only the reserve of section 4.2 serves
cycle 1, and if an earlier handshake has already used it, ``fetch_ready`` is
low in cycle 1 and predictions resume in cycle 6. When T is the newest block
and all 64 tags are in flight, the redirect frees no tag, and fetch waits for
a retire.

5.3 Response pause
------------------

``fetch_resp_valid`` is low in cycle n+1, and no response is delivered, when a
redirect handshake in cycle n names a tag that, at the start of cycle n, is in
flight and was delivered in a cycle before n. This is the test of section 5.1
applied to the state before the events of cycle n. A redirect that fails it is
dropped and the port runs on.

A redirect that passes the test is still dropped when a retire taken in cycle
n-1, and so applied in cycle n, frees its tag first, or when an acted redirect
one cycle earlier has flushed it. A retire taken in cycle n is applied after
the check, as given in section 7. The port then pauses once all the same. After the pause the port
goes on with the head of the response queue. After a dropped redirect this is
the response presented before, unchanged, unless an acted redirect flushed it.
After an acted redirect that response is gone, because every undelivered block
was flushed.

6 Retire and training
=====================

6.1 Retire
----------

A retire handshake in cycle 0 is registered and applied in cycle 1. It is
applied when its tag is the oldest block in flight and the block's response
was delivered in a cycle before cycle 0. Otherwise it is ignored and counted
nowhere. Applying it frees the tag, pushes the block's executed branches into
the retire path history and makes a training request for each branch to be
trained, as given in the Zambezi-BPU specification, section 2.5 (Training).

6.2 Training queue
------------------

The training queue holds two requests. The requests of one retire enter in
slot order at the end of cycle 1, each into a free place. A request whose last
read slot is granted in cycle 1 frees its place in time for this. A request
that finds no place is dropped and adds 1 to ``TRAIN_DROP_COUNT``, so two can
be dropped in one cycle. The retire itself is never held off, and the history
is updated whether or not the request was kept.

6.3 Training write
------------------

A request reads in four read slots, one per granted cycle, and writes each
slot's byte two cycles after its read. With no fetch or repair competing for
the read port, a retire in cycle 0 that makes one request proceeds as follows.

=====  =======================================================================
Cycle  Event
=====  =======================================================================
0      retire handshake on the oldest block
1      retire applied, tag freed, request enters the queue
2      slot 0 read
3      slot 1 read
4      slot 2 read, slot 0 write
5      slot 3 read, slot 1 write, request complete (``TRAIN_COUNT``)
6      slot 2 write
7      slot 3 write
8      a read of any trained row returns all four new bytes
=====  =======================================================================

A request is granted a read slot only in a cycle in which no fetch block
reads its row and no repair reads. A fetch block reads in the cycle after its
acceptance, and a repair in the cycle after its redirect handshake. In the
base revision a steady stream of fetch blocks therefore holds training off
for as long as it lasts, and the queue then drops new requests.

7 Where requests meet
=====================

Requests that can meet on one address or resource have the outcomes listed
below. Where the order is free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fetch and redirect in one cycle
     - If the redirect is acted on, the fetch block is flushed. It gets no
       response, never updates the vectors and its tag is freed. If the
       redirect is dropped, the fetch block proceeds normally.
   * - Redirect to a flushed or retired tag, or to a tag never allocated
       since the last core reset
     - Dropped and counted. The response port does not pause, unless the
       block was still in flight and delivered at the start of the handshake
       cycle (section 5.3).
   * - Redirect to a block whose response is undelivered, or delivered in the
       handshake cycle of the redirect
     - Dropped and counted. The response port does not pause.
   * - Redirect to the oldest or youngest delivered block in flight
     - Acted on. For the oldest, every other block in flight is flushed. For
       the youngest, only the undelivered blocks are flushed.
   * - Response queue held full by ``fetch_resp_ready`` low, meeting a
       redirect
     - If the redirect is acted on, every queued response is flushed and
       never delivered, and the queue is empty from cycle 2. If it is
       dropped, the queued responses stay and the head stays presented,
       with a pause in cycle 1 only in the case of section 5.3.
       ``fetch_ready`` may be high in cycle 1 through the rules of
       section 4.2.
   * - Back-to-back redirects
     - Allowed. Each is checked against the state left by those before it,
       so a redirect naming a block flushed by the one before is dropped. An
       acted redirect on an older block rebuilds the vectors again, and the
       resume of section 5.2 counts from the last acted redirect. The response
       port pauses in the cycle after each handshake that passes the test of
       section 5.3.
   * - Retire and redirect in one cycle
     - Both take effect. The redirect is checked against the blocks in flight
       before that retire is applied, so a redirect and a retire of the same
       block both act: the block is retired and trained, every younger block
       is flushed, and the vectors are rebuilt from its checkpoint. A retire
       taken one cycle before the redirect is applied first, and a redirect
       naming the block it retired is dropped.
   * - Flush at a block boundary (a trap or an interrupt before the first
       instruction of the oldest block B in flight)
     - The back end waits for B's response, then sends a redirect on B with
       slot mask 00 and a retire of B with slot mask 00, in one cycle or the
       redirect first. The vectors return to their state before B, every
       younger block is flushed, and B is retired with no history push and no
       training. With no block in flight nothing is needed.
   * - Retire of a block that is not the oldest in flight or not yet
       delivered
     - Ignored, no count.
   * - 63 or 64 blocks in flight
     - With 63, ``fetch_ready`` is low except in the cycle after a redirect
       handshake, in which a 64th block can be accepted. With 64 it is low
       until a retire or an acted redirect frees a tag, except in the cycle
       after a redirect handshake that is certain to free one (section 4.2). No response carries
       the tag of another block in flight.
   * - Read slot wanted by repair, fetch and training in one cycle
     - The repair read wins, then the fetch block, then training. A fetch
       block never waits. The training slot moves to the next free cycle. A
       dropped redirect makes no read, so training may take the slot of its
       check cycle.
   * - Read and write of one weight row in one cycle
     - The read returns the old row. A read in any later cycle returns the
       new one.
   * - Training write and a fetch read of one row
     - A block accepted in the cycle before the write sees the old byte. A
       block accepted in the write cycle or later sees the new byte.
   * - Two training requests on one weight byte
     - Each read-modify-write sees the write of the one before, because the
       same byte is read again at the earliest four slots later.
   * - Training request finding the queue full
     - Dropped and counted. The retire is not held off, and the history is
       still updated.
   * - Two requests from one retire with one free place
     - The request of slot 0 enters, the request of slot 1 is dropped.
   * - Redirect or retire during the weight clear
     - Taken by the port. The redirect is dropped and counted, the retire is
       ignored, because no block is in flight.
   * - ``CTRL`` or ``THRESHOLD`` written during traffic
     - The core takes the new value within 16 ``hclk`` cycles of the write's
       data phase. Blocks in their direction stage in that window may use the
       old or the new value. The order is free.
   * - Counter read during traffic
     - The value is at most 16 ``hclk`` cycles old. The order of a count and
       a read is free within that window.
   * - AHB access to a core-side value during a core reset
     - Completes with zero wait states and OKAY. A counter or ``STATUS`` read
       returns either its value from before the reset or its reset value. A
       write to ``CTRL`` or ``THRESHOLD`` is kept and reaches the core before
       the weight clear that follows the core reset ends.
   * - AHB write followed at once by a read of the same register
     - The read returns the new value.

8 Resets
========

8.1 Core reset alone
--------------------

While ``rst_n`` is low, and until its synchronized release, no core port
takes a transfer and ``fetch_resp_valid`` is low, from the moment ``rst_n``
falls. ``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
running. The core state is reset through a synchronizer of its own, so its
registers take their reset values at the third rising edge of ``clk`` after
``rst_n`` falls (the fourth when ``rst_n`` falls inside the first edge's
capture window), and no register holds a mix of its old and its reset value.
Events after ``rst_n`` falls are not counted.
A core reset alone clears the following:

* the vectors, to zero,
* every block in flight, whose responses are never delivered,
* the tag counter, so the next block gets tag 0,
* the response queue, the tag table, the training queue and the counters,
* the retire path history, to (row 0, not taken) in every entry,
* the core copy of the control registers, to the register defaults.

The AHB-Lite registers keep their values, and the fabric port keeps working.
After the release the weight banks are cleared in 128 cycles and then
``fetch_ready`` rises, about 129 cycles after the synchronized release
(Zambezi-BPU specification, section 3.8). That figure is not guaranteed, and
fetch and the testbench wait for the ready outputs rather than counting cycles
from the release. ``STATUS.CORE_READY`` reads 1 within 16 ``hclk`` cycles
after ``fetch_ready`` rises.

8.2 First accesses after a core reset
-------------------------------------

``redirect_ready`` and ``retire_ready`` rise at the synchronized release, the
second rising edge of ``clk`` after ``rst_n`` rises (the third when ``rst_n``
rises inside the first edge's capture window), before ``fetch_ready``. A redirect taken before the first block is accepted is
dropped and counted, and a retire is ignored. The first fetch block accepted
gets tag 0 and uses the ``CTRL`` and ``THRESHOLD`` values written at least 16
``hclk`` cycles before its acceptance. It sees zero vectors and zero weights,
so each of its sums is 0. With ``PREDICT_EN`` at 1 it is answered as follows.

===================  ==================  ======================
``fetch_slot_mask``  ``taken``           ``low_conf``
===================  ==================  ======================
00                   00                  00
01                   01                  01
10                   10                  10
11                   01                  01
===================  ==================  ======================

8.3 Fabric reset alone
----------------------

While ``hresetn`` is low, no AHB-Lite transfer is taken, ``ahb_hreadyout``
stays 1 and ``ahb_hresp`` stays 0. ``hresetn`` must be low at one rising edge
of ``hclk`` at least. A fabric reset alone returns ``CTRL`` and ``THRESHOLD``
to their defaults. The core takes the defaults no later than 16 ``hclk``
cycles after the release, and it may take them earlier, during the reset.
Until then it predicts and trains with the values it had.

The core ports keep running through a fabric reset, and the counters keep
counting, since they live in the core domain. A transfer in the first
``hclk`` cycle after the release is taken. The fabric copies of the counters
and of ``STATUS`` are reset, so a counter or ``STATUS`` read returns 0 for a
few ``hclk`` cycles after the release, until the next transfer from the core
arrives. From 16 ``hclk`` cycles after the
release, every read follows section 9.2.

8.4 Both resets
---------------

The two resets are independent and need no order. With both asserted and
released in either order, the block starts as after a core reset, with the
register defaults.

9 Registers
===========

9.1 Register map
----------------

The registers are 32 bits wide, on ``hclk``. They are listed below.

======  ====================  ======  ======  ============================================================
Offset  Name                  Access  Reset   Fields
======  ====================  ======  ======  ============================================================
0x000   CTRL                  RW      0x3     bit 0 PREDICT_EN, bit 1 TRAIN_EN
0x004   THRESHOLD             RW      0x060   bits 11:0 low-confidence threshold, unsigned
0x008   STATUS                RO      0x0     bit 0 CORE_READY, core out of reset and weight clear done
0x010   PRED_COUNT            RO      0x0     bits 31:0 responses delivered
0x014   LOWCONF_COUNT         RO      0x0     bits 31:0 delivered responses with a low-confidence bit set
0x018   REDIRECT_COUNT        RO      0x0     bits 31:0 redirects acted on
0x01C   REDIRECT_DROP_COUNT   RO      0x0     bits 31:0 redirects dropped
0x020   TRAIN_COUNT           RO      0x0     bits 31:0 training requests completed, all four slots read
0x024   TRAIN_DROP_COUNT      RO      0x0     bits 31:0 training requests dropped, queue full
======  ====================  ======  ======  ============================================================

``PREDICT_EN`` at 0 makes every direction and flag 0. ``TRAIN_EN`` at 0 stops
new training requests, and a branch that would have been trained is then
counted nowhere. Requests already queued still complete. Counters wrap at 32 bits and are cleared only by a core
reset. Bits above a field read 0. Other offsets read 0 and ignore writes, and
writes to read-only registers are ignored.

9.2 AHB-Lite access
-------------------

A transfer is taken at a rising edge of ``hclk`` when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high, so NONSEQ and SEQ transfers are
taken and IDLE and BUSY are not. Its data phase is the next cycle, with zero
wait states and an OKAY response, also at unmapped offsets. The register is
selected by ``ahb_haddr[11:2]``. A write honours the byte lanes given by
``ahb_hsize`` (0 byte, 1 halfword, 2 word) and ``ahb_haddr[1:0]``. A size
above a word is taken as a word.

``CTRL`` and ``THRESHOLD`` reach the core within 16 ``hclk`` cycles of a
write. ``STATUS`` and the counters show the core's value at most 16 ``hclk``
cycles old. Both windows are counted from the rising edge of ``hclk`` that
ends the transfer's data phase. Both bounds hold while ``clk`` is at least as
fast as ``hclk``.

10 ECO revision
===============

The ECO revision adds a starvation limit to training. The base revision has
none, and everything above holds for it. In the ECO revision a waiting
training request is denied its read slot in at most 16 consecutive cycles.
When cycle n is the 15th denied cycle in a row, a block is accepted in cycle
n and no redirect handshake takes place in it, ``fetch_ready`` is low in
cycle n+1. The block accepted in cycle n reads in cycle n+1, the 16th denied
cycle, and training takes the read slot of cycle n+2, which the drop frees.
No drop is needed when no block is accepted in cycle n, since the next slot
is then free. Nothing else changes at the ports. The exact rule and its
outcomes by redirect case are given in the Zambezi-BPU specification,
section 3.7.

A forced drop never falls in the cycle after a redirect handshake, acted or
dropped, because a block accepted in that cycle is the first one on the
corrected path. A drop due in that cycle moves one cycle later, and further
while the handshakes go on back to back. When a redirect is acted on in the
cycle of a drop, the freed slot goes to the repair and the next slot to the
first fetch block after the redirect. ``fetch_ready`` then drops for one more
cycle, and training is served in the slot that this frees. In both cases
predictions resume within 5 cycles as in section 5.2.
