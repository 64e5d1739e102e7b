=========================
First clock-tree trial
=========================

1 Run
=====

cts-trial took a placed database at ``HISTORY`` 32 through the stock clock-tree
step, with the macro clock pins hung on the nearest ungated leaf of the register
tree and the constraints read again after the tree, then timing repair.

2 Result
========

Setup repair brought 106 failing endpoints from -124 ps to -24 ps. The worst
were the training clock-gate enables, which see an early gated clock. Hold
repair stalled at 2,421 failing endpoints, worst -282 ps, at the weight banks'
write address pins.

3 Diagnosis
===========

Branches behind the clock gates reach their flops about 230 ps before the
ungated branches, so data launched from an ungated flop into a macro or a gated
flop races the late capture clock, and the hold-buffer cells that could fill
that gap are barred by the platform's rule on ``*xp*`` cells. Hanging each macro
clock on the leaf of the flop that drives it made hold worse (-713 ps) and put a
read clock on the gated training clock, which is wrong in function, so that
change was taken back.

4 Next
======

Balance the gated branches against the ungated ones, release the hold-buffer
cells for this stage only, and run the tree again. The routing and GDS stages
wait for this.
