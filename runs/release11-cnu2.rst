===================================================
release11-cnu2: the release run of flow 1.1
===================================================

``make signoff`` ran once, as one invocation, from a fresh clone of main at
commit 794714c with an empty ``build/``, on this machine (15 cores, 48 GB),
from 04:37 on 2026-12-27, at the flow's eight threads. It was attempt 2 of
release 1.1 and was stopped at 10:21, in the ECO's second detailed route,
since it could not end within the session (see the end). Nothing under
``rtl/``, ``constraints/`` or ``flow/`` changed on main while it ran.
Against run ``trial11-cnu2`` (commit 43fad8f, attempt 1 of flow 1.1) its
flow has four changes, all from that run's figures (``runs/trial11-cnu2.rst``):
hold is repaired to 16 ps after the tree, to 18 ps at global route and again
after the second slew repair, slew to 35% below the limit, and setup again
after the second slew repair. ``signoff/pending`` was empty.

Global placement wrote the database of the trial and of CI (SHA-1 prefix
``9312ee7e``).

Stages
======

=============================== ================== ==================
figure                          trial11-cnu2       release11-cnu2
=============================== ================== ==================
synthesis                       5 min              6.4 min
floorplan                       2 min              2.1 min
global placement                9.4 min            14.2 min
tree step                       8.0 min            11.6 min
tree step: hold endpoints       n/a                6,303 (16 ps)
tree step: hold buffers         3,578              4,941 (RSZ-0032)
global route, runtime           168 min            142 min
global route, slew buffers      2,360 (1,178 nets) 3,040 (1,450 nets)
global route, setup repair      309 endpoints      267 endpoints
global route, hold              3,994 endpoints,   2,504 endpoints,
                                3,825 buffers      2,412 buffers
global route, overflow          0                  0
global route, setup / hold      +1.43 / +4.44 ps   +40.00 / +18.00 ps
=============================== ================== ==================

The host ran slower than in the trial: global placement wrote the same
database in 849 s against 562 s, so the stage times compare only roughly.

The global-route stage took 142 minutes: pin access 6.5, the route 5.9,
``repair_design`` 58 (1,379 slew violations, 3,040 buffers in 1,450 nets),
the timing repair 62 (setup 267 endpoints to +40.2 ps with 88 buffers and
301 resized cells, then hold 2,504 endpoints to 18 ps with 2,412 buffers),
and ``flow/grt_post.tcl`` 6.2::

    [INFO FLW-0911] before the second slew repair: setup 39.85 ps, hold 17.43 ps
    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0037] Found 14 long wires.
    [INFO RSZ-0038] Inserted 46 buffers in 32 nets.
    [INFO FLW-0912] after the second slew repair: setup 16.05 ps, hold 13.59 ps
    [INFO FLW-0916] after the second setup repair: setup 40.00 ps, hold 13.59 ps
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO FLW-0918] after the second hold repair: setup 40.00 ps, hold 18.00 ps

The second slew repair cost setup 23.8 ps and hold 3.8 ps again, as in the
trial, and the two repairs after it took both back to their margins with one
buffer, 7 resized cells and 14 hold buffers. Moving hold to the tree step
cut the stage's hold repair from about 100 minutes to about 53 (from a
sampler of the log's last line, once a minute); the first
``repair_design`` took 15 minutes longer than in the trial, with 680 more
buffers for the tighter slew margin.

Detailed route and the ECO
==========================

The detailed route took 100 minutes (trial 111) at 43.9 GB peak and ended
with no violation; its passes left 34,749, 4,260, 2,799, 47 and 0.

The ECO's extraction of it (``6_eco.rpt``, ``6_eco.log``)::

    worst slack max 18.0
    worst slack min 1.0
    [INFO FLW-0913] setup 18.01 ps (trigger 5), hold 1.01 ps (trigger 2), 0 pins above 288.0 ps, 0 capacitance violations
    [INFO FLW-0990] the block is within the ECO's triggers of failing sign-off: repair to the ECO's margins

=============================== ================== ================== ==================
figure                          release-cnu2       trial11-cnu2       release11-cnu2
=============================== ================== ================== ==================
setup, global route             +30.1 ps           +1.43 ps           +40.00 ps
setup, extraction               -18.2 ps           +10.64 ps          +18.01 ps
hold, global route              +10.0 ps           +4.44 ps           +18.00 ps
hold, extraction                -3.5 ps            +1.92 ps           +1.01 ps
pins above 288 ps               n/a                2                  0
ECO: setup endpoints repaired   23                 2                  1 (2 cells
                                                                      resized, +27.3 ps)
ECO: slew                       24 nets, 3 splits  6 buffers          none
ECO: hold buffers               31                 1                  1
ECO: nets opened                180                19                 6
=============================== ================== ================== ==================

Setup lost 22 ps from global route to extraction (+40.00 to +18.01 ps)
and stayed 13 ps above the ECO's trigger; no pin came within 90% of the
slew limit. Hold did not: one endpoint,
``gen_cnu[0].u_cnu.u_posterior.write_word[109]$_SDFF_PN0_/D``, read
+1.01 ps against the trigger of 2 ps, after at least 18 ps in the estimate
(every endpoint was at or above 18 ps when global route ended). The ECO put
one hold buffer there (worst hold then +5.6 ps at another endpoint), resized
the two cells of the one setup endpoint under its 25 ps margin, opened six
nets, and started its second full detailed route (130,281 signal wires
taken out) at 09:27, 4 h 50 min into the run. So the aim, an ECO that finds
nothing, was missed again, this time by 0.99 ps of hold at one endpoint;
setup and slew met it.

Why the run was stopped
=======================

At 10:21, 5 h 44 min into the run, the ECO's second route had finished its
first pass (34,938 violations, as in the first route) and was at 40% of the
second. From the first route's pace it would have ended near 11:05; the
final report, the views, the whole sign-off run (55 minutes in release 1.0,
on a faster host) and the project checks would have followed, past the
session's end, and the ``--release`` run after them. The run was therefore
stopped and is recorded as a failed attempt: release 1.1 was not made.

Its misses and their causes:

- The ECO acted, and with it came a second full route of about 80
  minutes: hold at one endpoint read +1.01 ps against the 2 ps trigger
  after at least 18 ps in the estimate. The hold study on this run gives
  the distribution of that loss.
- The flow is longer than a session with its ``--release`` run. Without
  the ECO's second route it would have taken about 6.3 hours to the end of
  the project checks on this host, and the ``--release`` run about another
  hour. Global route is the longest step (142 minutes), then the detailed
  route (100 minutes); in global route each buffer that ``repair_design``
  or the hold repair inserts is routed again at once (the stage spent 58
  minutes on 3,040 slew and long-wire buffers and about 53 on 2,412 hold
  buffers), while after the tree the same repairs take seconds a thousand
  buffers on placement parasitics.

Pictures
========

The global route's usage by layer capacity (``flow/congestion_image.tcl`` on
``5_1_grt.odb``), no overflow anywhere; the band between the bank rows is the
busiest part, as in the earlier runs:

.. image:: release11-cnu2-congestion.png

The detailed route before the ECO (``flow/route_image.tcl`` on
``5_route.odb``):

.. image:: release11-cnu2-route.png

The run made no final database, so it has no IR map, unit picture or
worst paths on sign-off's parasitics.

After the stop: two cuts tried on the global-route stage
========================================================

The tree step and global route were run again on this run's placement
(``3_place.odb``) in a scratch clone of commit 794714c with two changes
that aim at global route's length: ``repair_design`` with global route's
wire length and margins (150 um, 35% slew, 20% capacitance) on placement
parasitics after the tree, ahead of the tree step's timing repair, and hold
repaired to 18 ps after the tree instead of 16. Eight threads, from 10:22,
beside the studies above and a CI run.

=================================== ================== ==================
figure                              release11-cnu2     trial of the cuts
=================================== ================== ==================
slew repair after the tree          none               16 slew, 9 long
                                                       wires, 38 buffers
                                                       (50 s)
hold endpoints after the tree       6,303 (16 ps)      8,980 (18 ps)
hold buffers after the tree         4,941              7,517
tree step's timing repair           365 s              468 s
global route wire length            1,614,118 um       1,626,640 um
global route overflow               0                  0
``repair_design`` at global route   3,504 s, 3,040     3,445 s, 3,111
                                    buffers; 1,379     buffers; 1,411
                                    slew, 422 long     slew, 445 long
                                    wires              wires
setup endpoints at global route     267                351 (to +40.7 ps)
hold endpoints at global route      2,504 (18 ps)      606 (18 ps)
=================================== ================== ==================

The slew repair after the tree does not shorten the stage. On placement
parasitics it sees 25 nets where global route's parasitics then see about
1,850, so global route's ``repair_design`` did the same work in the same
time. Hold at 18 ps after the tree does: global route then found 606 hold
endpoints under 18 ps instead of 2,504, which at the release run's pace
(about 1.3 s a buffer) is about 13 minutes of hold repair instead of 53,
for 2,576 more hold buffers after the tree (103 s more there) and 84 more
setup endpoints at global route. The trial was stopped at 11:57 as the hold
repair began, so neither that repair's time, nor the stage's end, nor the
detailed route of a block with about 2,600 more buffers was measured.

Later: this run's routed block with the ECO's swaps
===================================================

After the session, the ECO's threshold-voltage swaps in place
(``flow/eco_vt.tcl``) ran on this run's routed database: one scan flop from
L to R took the endpoint at +1.01 ps to +10.22 ps (worst hold +5.60 ps,
setup +18.01 ps), and the ECO repaired nothing and opened no net. The back
half of ``make signoff`` on that block is recorded in ``runs/fit11-cnu2.rst``
("Rehearsal on release11-cnu2's block"): it found that the ECO's own
database had lost the router's patches, which the route session now avoids.
