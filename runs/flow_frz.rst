=====================================
Frozen RTL from synthesis to GDS
=====================================

1 Runs
======

The RTL frozen at d01bfd7 (``HISTORY`` 32) was taken through the whole flow
of the Makefile in variant ``base`` on 8 cores, in three runs from the same
build. place-frz is ``make place``, cts-frz is ``make grt timing-cts`` and
route-frz is ``make final``, which ends with the GDS and the timing report on
the extracted parasitics. The clock-tree and routing scripts are those of the
routing trial (route-trial), which this run repeats on the frozen netlist.

2 Redirect input paths
======================

The redirect fast path of design review R19 added a window test on
``redirect_tag``, which arrives 610 ps into the cycle. Written as a subtract
and compare, it was mapped to a ripple chain, and the first placement of the
new RTL missed setup by 52.7 ps into ``fetch_ready`` and 45.1 ps into
``fetch_resp_valid``::

   Timing:     -52.7  redirect_tag[0] -> fetch.fetch_ready_q$_SDFF_PN0_/D
   Timing:     -45.1  redirect_tag[0] -> response.resp_valid_q$_SDFF_PN0_/D

The test now selects from thermometer codes of the oldest tag and the window
end, which are decoded from registers early in the cycle (``bpu_tag_bound``),
and the codes are kept as nets. ABC still folded part of the select into a
compare chain on the tag, and place-frz read -20.4 ps on both paths with ideal
clocks. The repair after the tree sized that chain up, and both paths meet
after routing (+3.3 ps into ``fetch_ready`` after the tree). A synthesis trial
that kept ``bpu_tag_bound`` as its own hierarchy gave +298 ps at the response
valid and +54 ps at ``fetch_ready`` before placement. That trial, and a
registered newest tag that would remove the remaining adder from the
``fetch_ready`` path, are not in the frozen RTL.

3 Results
=========

The figures of each stage are below. Setup is at SS and hold at FF, with
ideal clocks at placement, propagated clocks and global-route parasitics after
the tree, and extracted parasitics after routing.

=========================  ==============  ==============  ==============
Figure                     place-frz       cts-frz         route-frz
=========================  ==============  ==============  ==============
Standard cells             48,533          not read        51,361
SLVT share                 18.9%           not read        18.3%
Design area (um2)          15,169 (54%)    15,412 (55%)    15,617 (55%)
Setup WNS at SS (ps)       -20.4           -2.3            -5.2
Failing setup endpoints    not read        1               3
Hold WNS at FF (ps)        not read        -73.0           -64.9
Failing hold endpoints     not read        4               2
Global-route overflow      n/a             0               0
Detailed-route violations  n/a             n/a             0
=========================  ==============  ==============  ==============

The three setup misses after routing are retire-history rows of the training
queue (``tag_table.oldest_tag[0]`` to ``train.tail_row_q[73]``, -5.2 ps). The
hold misses are two redirect input registers (``redirect_tag[4]`` to
``repair.flush_tag[4]``), which the repair after the tree left at -82 ps
because the same input also drives the critical window test. Detailed routing
took 7 passes (18,412, 2,418, 1,849, 30, 3, 3, 0 violations) and 1 h 31 min,
with a peak of 19.7 GB. The stages took 6 min (synthesis), 4 min
(floorplan), 19 min (placement), 8 min (tree), 16 min (global route), 91 min
(detailed route) and 9 min (final), about 2.5 hours from a clean build.

4 Not checked here
==================

The macro timing views are typical-only, so every timing figure is an
estimate. The full sign-off of this layout is recorded in `Sign-off of the
frozen RTL <signoff_frz.html>`_.
