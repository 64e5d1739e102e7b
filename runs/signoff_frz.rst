==============================
Sign-off of the frozen RTL
==============================

1 Runs
======

signoff-frz is ``signoff run signoff/bpu.toml -j 12 --record`` on the routed
database, GDS and synthesized netlist of route-frz (frozen RTL d01bfd7), with
every check in modes ``func`` and ``shift`` and timing at SS, TT and FF. It
took 26 minutes. signoff-frz2 is the same command after the open-item list
and one [[allow]] entry were brought up to date with what signoff-frz found,
and it wrote ``runs/signoff.csv``. The layout is the same in both.

2 First run
===========

signoff-frz ended in SIGNOFF FAIL. Sixteen checks failed only because the
open-item list still held rows from before routing, under which nothing
failed any more (gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics and record).
Those rows were removed. ``structure`` failed because the [[allow]] entry
named the unread ``ahb_hwdata`` bits as a range, which matches no bit, and
because ``fetch_addr[3:0]``, which the interface leaves unused, was not
listed. The entry now names each bit, and ``--only structure`` then passed
7 of 7. Four checks failed on the design itself::

   fail setup/func/SS: -0.005245 ns (at least 0), tag_table.oldest_tag[0]$_SDFFE_PN0P_/QN to
        train.tail_row_q[73]$_DFFE_PP_/D; 3 of 11546 endpoints miss
   fail hold/func/FF: -0.060428 ns (at least 0), redirect_tag[4] to repair.flush_tag[4]$_DFF_P_/D;
        2 of 11543 endpoints miss
   fail slew/func/TT: 65.901 ps (at most 60), datapath.bank[6].weight_bank.up_stage2$_DFF_P_/CLK;
        19 of 4709 pins over
   fail slew/func/SS: 4 pins over; worst _66472_/A 0.362 ns (at most 0.32)

3 Second run
============

signoff-frz2 took 31 minutes, with an ECO trial running beside it, and ended
as follows::

   SIGNOFF OPEN bpu (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of signoff-frz. The three open checks fail on the
same items as before, each under its row in ``signoff/pending``.

4 Results
=========

The figures of signoff-frz are below, and ``runs/signoff.csv`` holds those of
signoff-frz2.

=============================  ==========================================
Check or figure                Result
=============================  ==========================================
lock, design, sdc, constrained pass
exceptions, goals, size        pass (44,787 cells counted by sign-off)
bench, coverage                16 of 16, 100% of lines and branches
mutants                        97% (29 of 30), 90% (18 of 20) in control
gatesim                        every run on the synthesized and final netlists
equiv, rtl                     pass, compared with ``scan_en`` at 0
crossings                      pass, 4 listed crossings
placement, macros, grid        pass
routing, antenna               pass, 344,180 um of signal wire
drc, lvs                       pass (deck on 61 of 304 windows; traced LVS)
power                          97.4 mW
ir                             2.59% (18.1 mV), limit 3%
corners, parasitics            pass
slack                          setup -5.2 ps at SS, hold -60.4 ps at FF
clocks                         clock-pin slew 65.9 ps at TT on 19 pins
electrical                     signal slew 0.362 ns at SS on 4 pins
=============================  ==========================================

The setup misses are retire-history rows of the training queue. The hold
misses are two registers of ``redirect_tag``, whose input also feeds the
redirect window test: the repair after the tree did not separate the register
branch from the critical one. Both, the 19 clock pins and the 4 slow signal
pins are left for an ECO on the routed database.

5 Not checked
==============

The macros have typical timing views only and no layout, so their timing,
power and DRC are estimates. The DRC deck ran on a sample of windows, and
ASAP7 has no LVS deck, so LVS traced metal and vias to the cell pins. The
static IR drop assumes the top's M8 grid of the integration notes.
