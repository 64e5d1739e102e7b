==============================
Placement of the current RTL
==============================

1 Run
=====

place-ci is ``make ci`` on a clean clone of commit 61766df, the first commit
with the seven-entry response queue, the fetch_ready reserve after a redirect
handshake and the conditional response pause, at ``HISTORY`` 32. It ran the
function checks, synthesis, floorplan and placement with their checks, and
``signoff run --early`` on the placed database, in 40 minutes on 8 cores.
``make timing-place`` then read the worst paths at both corners.

2 Result
========

The run passed every check it made. The figures are compared below with
place-h32, which ran the same ``HISTORY`` on the RTL before the reserve.

=================================  ==============  ==============
Figure                             place-h32       place-ci
=================================  ==============  ==============
Standard cells at synthesis        49,006          48,798
Placed standard cells              48,118          48,113
SLVT share at placement            19.3%           17.6%
Setup WNS at SS (ps)               +50.7           +1.8
Hold WNS at FF (ps)                -10.0           -10.3
Design area with macros (um2)      15,115 (54%)    15,104 (54%)
=================================  ==============  ==============

The worst path is now the new one::

    Timing:       1.8  redirect_tag[0] -> response.resp_valid_q$_SDFF_PN0_/D
    Timing:      39.8  datapath.slice[0]...value_q[0] -> datapath.slice[8]...value_q[9]

The redirect tag arrives 610 ps into the cycle, passes about 75 ps of port
buffering, and then a 6-bit subtract and compare against the delivered count,
which synthesis builds as a ripple of five majority gates and an XNOR (about
300 ps). The F3 loop follows at +39.8 ps: 100 ps clock to output, 322 ps for
the sign of the slot-0 sum, 162 ps of direction gating, 151 ps of broadcast
buffers over 240 um, and 274 ps of candidate select.

3 Not checked
=============

Clocks are ideal and parasitics are estimated from the placement. Hold is not
repaired before the tree. The macro timing views are typical-only, so every
figure is an estimate.

4 Next
======

The tag check can move to the registered redirect in cycle 1, or use
per-tag state so that the check is a select rather than a compare. The F3
sign can be formed as a parallel-prefix compare, and the select decoded at its
source with a driver for each slice.
