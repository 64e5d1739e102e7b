==========================
Second clock-tree trial
==========================

1 Run
=====

cts-trial2 is ``make cts VARIANT=ctsA`` from the current commit at
``HISTORY`` 32, which rebuilt synthesis and placement for the variant with the
same stage hashes as the main build. The tree step keeps the clock wires on
M5, holds the 22 macro clock pins back from the tree and hangs each on the
nearest ungated leaf of its own clock afterwards (rclk and wclk of each weight
bank, clk of each checkpoint quarter). The change from cts-trial is that the
hold-buffer cells (``HB1xp67`` to ``HB4xp67``), which the platform's rule on
``*xp*`` bars, are released for the repair after the tree and barred again
once it has run. The main build's placed database, of the same hash, was also
taken through the tree in separate sessions, without the repair, to compare
tree options.

2 Cause
=======

The clock gates are not balanced as registers. With the macro pins taken off,
the tree builder puts the 32 clock gates of ``clk`` on the tree that it keeps
for macros, which is shallow, and then balances each gated subtree against
the registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 32 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 635 sinks.

The arrivals at the slow corner, measured at the clock pins after the tree
and before any repair, are listed below.

=============================  =====  ==========  ===========  ==========
Clock pins of ``clk``          Count  Min (ps)    Mean (ps)    Max (ps)
=============================  =====  ==========  ===========  ==========
Clock gates (ICGx2)            32     167         297          336
Flops behind a clock gate      3,808  372         410          464
Ungated flops                  635    394         440          541
Weight bank rclk and wclk      18     424         493          562
Checkpoint clk                 4      417         464          505
=============================  =====  ==========  ===========  ==========

The flops behind the gates are within 30 ps of the ungated ones on average,
so the 230 ps gap of cts-trial is not seen here. The gates' own clock pins,
however, are about 140 ps ahead of the ungated flops on average, and the
training gate enables lose that much of their cycle (-159 ps at
``train.head_gate.u_icg/ENA`` before repair). The macro clock pins hang at the
end of a leaf, up to 24 um from its buffer, and arrive after the flops that
write them. With the 50 ps hold of the fakeram views, the write data and
address pins then miss hold by up to 150 ps at FF, which is where the
repair of cts-trial stalled.

3 Result
========

Setup repair met at SS, and hold repair, now with the hold cells, ended with
219 failing endpoints at FF, every one a macro input. These lines are from the
tree step's log and from ``flow/timing_report.tcl`` on ``4_cts``::

   [INFO CTS-0011]  Clock net "clk" for macros has 32 sinks.
   [INFO RSZ-0094] Found 73 endpoints with setup violations.
       final |       2 |     140 |       13 |      0 |     1 |    +0.0% |    0.414 |   -41623.0 |        0.0 |      0 | ...
   [INFO RSZ-0046] Found 2306 endpoints with hold violations.
       final |       9 |       4 |            0 |    +2.5% | -99.177 | -9044.330 | datapath.bank[7].weight_bank.ram.regfile/wdata_in[56]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Timing: slow setup WNS    -91.6 ps  TNS    -3234.5 ps     203 failing endpoints   hold WNS   -22.6 ps
   Timing: fast setup WNS    248.1 ps  TNS        0.0 ps       0 failing endpoints   hold WNS  -148.9 ps
   Timing:     -91.6  tag_table.oldest_tag[2]$_SDFFE_PN0P_/QN -> train.head_gate.u_icg/ENA

The figures after the repair are compared below with cts-trial. The column
for cts-trial2 is read with the tree step's clock wire model (M5), and the
figures of ``flow/timing_report.tcl``, which reads clock wires with the
platform's model, are in parentheses.

=================================  ==============  =========================
Figure                             cts-trial       cts-trial2
=================================  ==============  =========================
Setup WNS at SS (ps)               -24             +0.4 (-91.6)
Setup TNS at SS (ps)               not read        0 (-3,234.5)
Setup WNS at FF (ps)               not read        +231.2 (+248.1)
Hold WNS at SS (ps)                not read        +13.9 (-22.6)
Hold WNS at FF (ps)                -282            -99.1 (-148.9)
Hold TNS at FF (ps)                not read        -9,007
Failing hold endpoints at FF       2,421           219, all macro inputs
Hold cells (HBxp67) placed         0               3,701
Design area (um2)                  not read        15,728 (56%)
Flop insertion delay, SS (ps)      not read        372 to 541
Flop insertion delay, FF (ps)      not read        197 to 342
Setup skew of clk, SS (ps)         not read        325 (gate pin to flop)
Hold skew of clk, FF (ps)          not read        206 (flop to bank 7 wclk)
=================================  ==============  =========================

The remaining misses are at the write pins of the weight banks and the
checkpoint quarters, where the macro clock arrives about 180 ps after the
flop that launches the data (``bank[7]`` wclk at 406 ps against 228 ps at FF),
and the repair stopped there with RSZ-0064. Read with the
platform's clock wire model, the three gate enables and the ``scan_en``
inputs fail setup again, so the margin that the repair left there is thin.

4 Other settings tried
======================

Both were run on the placed database in separate sessions, without timing
repair, and neither is kept.

- ``clock_tree_synthesis -balance_levels`` gave exactly the same arrivals at
  every clock pin as the stock options.
- Hanging each macro clock pin one level up, on the input net of its leaf
  buffer, loaded that branch so much that the ungated flops' mean arrival rose
  from 440 to 614 ps, and hold fell to -733 ps at FF.

A delay on the clock input of each gate (``insert_buffer``) was not tried. It
would give the gate enables their setup back, but it delays the gated flops by
the same amount, and these are already balanced against the ungated ones.

5 Not checked
=============

Parasitics are estimated from the placement, and the macro timing views are
typical-only, so every figure is an estimate. ``flow/timing_report.tcl`` loads
the platform's clock wire model (51 ohm/um) rather than M5, so its figures are
somewhat worse than those of the tree step. Routing, sign-off timing and the
clock slew limits were not run.

6 Next
======

Hang each macro clock pin on the ungated leaf whose flops arrive earliest near
it, or give the macros a tap of their own on the register tree ahead of the
leaves, and put the clock gates on the register tree rather than the macro
tree so that their enables see the same clock as the flops.
