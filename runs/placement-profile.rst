==================================================
Global placement: where its time goes (CI's length)
==================================================

Global placement (``3_3_place_gp``) is the longest step of CI's flow job,
and CI must build the placement that the flow builds. This study ran the
step again on the floorplan of run ``release11-cnu2`` (``2_floorplan.odb``
with that run's SHA-1 prefix ``3cd19815``) in a scratch clone of main at
commit 794714c, at the flow's eight threads, on 2026-12-27, beside that
run's global-route stage (which used between one and three cores). Times
on this host varied by more than half over a session (README, Building and
testing), so they are compared within one morning only.

Where the time goes
===================

The step was run once more with the flow's settings and each line of its
output stamped with the time (``make global-place`` piped through a
time-stamping loop). It took 723 s and wrote the same database as the
release run, CI and run ``trial11-cnu2`` (SHA-1 prefix ``9312ee7e``).

=============================================================== =========
phase (seconds from the start of the step)                      time
=============================================================== =========
load, initial placement, Nesterov to overflow 0.63 (0-118)      118 s
first timing-driven pass: virtual ``repair_design`` (9,457      172 s
buffers on 1,192 nets), then the rebuffer table (118-290)
Nesterov to the end, with the 14 rounds of the routability      262 s
loop (290-552)
second timing-driven pass (552-697)                             145 s
end of Nesterov, scan stitch hook, write (697-723)              26 s
=============================================================== =========

The two timing-driven passes take 317 s (44%) and the rest of Nesterov
with the routability loop 262 s (36%).

Routability loop off
====================

The same step with ``GPL_ROUTABILITY_DRIVEN=0`` on the make command line
(everything else as the flow) took 557 s, 166 s (23%) less than the
flow's settings beside the same load, and ended at Nesterov iteration 444
against 1,541. Both placements were then legalized (``make place``) and
globally routed without the clock (``make grt``, ``flow/global_route.tcl``):

=================================== ================== ==================
figure                              flow (routability  routability loop
                                    loop on)           off
=================================== ================== ==================
global placement                    723 s              557 s
Nesterov iterations                 1,541              444
global route (no clock), overflow   0                  0
global route wire length            1,569,091 um       1,560,377 um
M2 / M3 use                         42.49% / 43.99%    42.50% / 44.18%
setup after placement (WNS / TNS)   -58.4 / -58.4 ps   -67.6 / -94.8 ps
hold after placement (WNS)          -26.0 ps           -26.0 ps
=================================== ================== ==================

The setup row of the flow column is the release run's own
``3_timing.log``; the other column's came from the same script in the
scratch clone.

What it gives
=============

On this block the routability loop does not reach its target (the weighted
congestion stays near 1.10 and each round reverts to the snapshot), and
with it off the pre-tree global route still has no overflow and 0.6% less
wire; the setup after placement is 9.2 ps worse. Turning it off would cut
about 2.5 to 3 minutes from CI and from every build, but it changes every
layout after global placement, so it is a flow change for a later release,
to be judged at global route and on a detailed route like any other. The
timing-driven passes are the larger share; they were not tried off, since
the worst path of this block is a placement-sensitive path in one unit
(``runs/estimate-vs-extraction.rst``).

Not done: the tree, global route with repair and detailed route of the
placement without the routability loop; a rerun of either setting on an
idle host.
