=====================================================================
fit11-cnu2: flow 1.1 cut to fit a session, on release11-cnu2's layout
=====================================================================

Run ``release11-cnu2`` (attempt 2 of release 1.1) showed that flow 1.1 took
about 6.3 hours to the end of the project checks on this host, and about
another hour for the ``--release`` run, more than a session can give one run
before it must land. Its own figures pointed at three steps: global route's
hold repair (about 53 minutes over 2,504 endpoints), the detailed route (100
minutes at 7.3 of 8 cores), and the ECO's second full detailed route (about
80 minutes), which one endpoint's hold, 0.99 ps under the ECO's trigger, had
set off. This run tries the cuts for all three on that run's placement, and
then the part of ``make signoff`` after the ECO, so that the next release run
repeats a flow whose length and outcome are known.

Inputs and changes
==================

A scratch clone of main at commit 9021f93 with the changes that then landed
as commits dd0f15d (tree hold, route threads) and c6ac653 (the ECO's route
session, ``make signoff``), on this machine (15 cores, 48 GB). The run started
from ``release11-cnu2``'s placement (``3_place.odb``, SHA-1 prefix
``c06fab3b``; global placement there wrote ``9312ee7e``, as in the trial of
flow 1.1 and in every CI run), so everything before the tree is that run's,
and ran the flow's own steps from there: ``do-cts`` with the three corners,
``do-5_1_grt``, the detailed route and fill steps, then ``make eco``'s
steps and the new back half of ``make signoff``. Eight threads, as pinned,
except the detailed route.

- **Hold after the tree at 18 ps** (16 before). On this placement a trial
  after attempt 2 had left 606 hold endpoints at global route instead of
  2,504 (``runs/release11-cnu2.rst``, "After the stop").
- **Detailed route on 14 threads** (``ROUTE_CORES``, set by
  ``flow/drt_pre.tcl`` ahead of the route). The route kept 7.3 of 8 cores
  busy in attempt 2, and its memory follows the clips done rather than the
  workers in flight (``runs/eco-route-trials.rst``).
- **Threshold-voltage swaps in place ahead of the ECO's repair**
  (``flow/eco_vt.tcl``). ASAP7's R, L and SL cells of one function and size
  share footprint and pins, so a swap moves no cell and no wire. A block
  within the ECO's triggers is first brought back inside them by swaps on
  its worst paths, each kept only if it mends the path and keeps the other
  checks inside their triggers; only what the swaps leave goes to the
  repair and its second route.
- **The ECO's route session without a route.** When the ECO leaves no net
  without wires, the block is the routed database that the ECO read, with
  the ECO's swaps, and not the ECO's own database (see "The router's
  patches" below).
- **Sign-off beside the views and the project checks.** Sign-off reads
  neither, so ``make signoff`` now runs them side by side after the ECO
  (``make signoff-views-checks``), sign-off at 12 jobs.

Stages
======

================================ ==================== ====================
figure                           release11-cnu2       fit11-cnu2
================================ ==================== ====================
tree step                        11.6 min             12.7 min
tree step: hold endpoints        6,303 (16 ps)        8,978 (18 ps)
tree step: hold buffers          4,941                7,515
tree step: timing repair         365 s                448 s
global route, runtime            142 min              86.5 min
global route: pin access         392 s                385 s
global route: the route          353 s                415 s
global route: ``repair_design``  3,504 s; 3,040       3,015 s; 3,111
                                 buffers in 1,450     buffers in 1,497
                                 nets                 nets
global route: timing repair      3,691 s; setup 267   844 s; setup 312
                                 endpoints, hold      endpoints, hold 393
                                 2,504 (2,412         (375 buffers)
                                 buffers)
global route: wire length        1,614,118 um         1,620,660 um
global route: overflow           0                    0
global route: setup / hold       +40.00 / +18.00 ps   +40.12 / +18.00 ps
detailed route                   100 min, 8 threads   44.5 min, 14 threads
detailed route: violations       0                    0
detailed route: peak memory      43.9 GB              46.0 GB (44.9 GB in
                                                      the router's report)
ECO: extraction, setup           +18.01 ps            +24.72 ps
ECO: extraction, hold            +1.01 ps             +5.72 ps
ECO: pins above 288 ps           0                    0
ECO: work                        1 hold buffer, 2     none: 0 swaps, 0 nets
                                 resized, 6 nets      opened, no route
                                 opened, full route
================================ ==================== ====================

The detailed route's step log reads 66 minutes: the route was held
(SIGSTOP) for 21.8 minutes at its start, while a sign-off run of the
rehearsal below used the machine, and its log shows that pause as the time
of one ``read_liberty``; the route itself took 44.5 minutes (pin access 2.6,
the four passes 13.1, 16.9, 7.6 and 2.6). Its memory rose to 43.4 GB by the
end of the first pass and 44.9 GB in the second (the router's own report),
as at eight threads (42.9 GB); the process peaked at 46.0 million kB
resident, 93% of the machine's memory, so nothing may run beside it. A
second detailed route of this run's global route, alone at the same 14
threads after this run, took 44.3 minutes (46.4 million kB) and wrote the
same database (SHA-1 prefix ``e9d71087``), so the pinned route repeats.

Global route's hold repair took 393 endpoints to 18 ps with 375 buffers, and
the whole timing repair (setup and hold) 14 minutes against 62; the stage
still spends 50 minutes in ``repair_design`` (next section). The second slew
repair cost nothing this time (FLW-0911 and FLW-0912 both read setup
+30.94 ps and hold +17.93 ps), and the repairs after it ended at +40.12 and
+18.00 ps.

The extraction of the detailed route read setup +24.72 ps and hold
+5.72 ps, with no pin above 288 ps and no capacitance violation, so the ECO
met all its triggers and swapped nothing::

    [INFO FLW-0913] setup 24.72 ps (trigger 5), hold 5.72 ps (trigger 2), 0 pins above 288.0 ps, 0 capacitance violations
    [INFO FLW-0990] the block meets the ECO's triggers: no slew, setup or hold repair
    [INFO FLW-0939] 0 nets without wires, 0 cells swapped in place
    [INFO FLW-0956] 0 nets without wires
    [INFO FLW-0979] no route: the routed database .../base/5_route.odb with 0 cells swapped in place

So the flow's aim for release 1.1, a first detailed route on which the ECO
finds nothing to do and no second route, is met on this layout; the ECO's
session took 228 s.

The rest of make signoff
========================

From the ECO on, the steps were those of ``make signoff`` after its
``make eco``: the route session (7.5 s, no route), final report and GDS
(482 s; the flow's report read setup +24.7 ps and hold +5.7 ps), the
post-route SLVT swaps (115 s; no pin above 288 ps, nothing swapped), and
``make signoff-views-checks`` (1,830 s): the views and their load check
ended after 8 minutes and the project checks after 6, both passed, and the
whole sign-off run at 12 jobs gave::

    PASS  lvs          7 of 7 items passed, 397 s
    PASS  slack        54 of 54 items passed, 672 s
    PASS  electrical   19 of 19 items passed, 668 s
    PASS  drc          3 of 3 items passed, 1195 s
    PASS  clocks       24 of 24 items passed, 1250 s
    PASS  rtl          7 of 7 items passed, 1452 s
    PASS  routing      5 of 5 items passed, 1813 s
    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with these figures against release 1.0's (``runs/signoff.csv``, which this
trial does not change):

=================  ==============  ==============
figure             release 1.0     fit11-cnu2
=================  ==============  ==============
setup slack        +4.63 ps        +24.72 ps
hold slack         +2.46 ps        +5.72 ps
cell area          18,301.3 um2    19,007.2 um2
power              178.8 mW        179.1 mW
signal wire        1,366,390 um    1,356,380 um
=================  ==============  ==============

``rtl`` passed with the note that 233 of 61,385 compare points were left
undecided by ABC's conflict limit and rest on 20,000 random cycles, as in
the rehearsal. This is a trial on an earlier run's placement, not a
release; the figures of release 1.1 will be those of its own run.

With ``release11-cnu2``'s synthesis, floorplan and placement (27 minutes),
the steps add up to about 3.6 hours for ``make signoff`` from an empty
``build/``: tree 12.7, global route 86.5, detailed route 44.5, ECO and
route session 3.9, final report and GDS 8.0, swaps 1.9, sign-off with the
views and checks 30.5. The host ran faster in the afternoon than in the
morning (the ECO's session took 228 s against 7 minutes in
``release11-cnu2``), so a release run should allow for more.

Pictures
========

Global route's usage by layer capacity (``make congestion-image`` on
``5_1_grt.odb``), no overflow; the band between the bank rows is the
busiest part, as before:

.. image:: fit11-cnu2-congestion.png

The final block (``make route-image`` on the ECO variant's ``6_final.odb``,
which is the first route with its fill):

.. image:: fit11-cnu2-route.png

Why global route's slew repair takes 50 minutes
===============================================

``make grt-slew-probe`` (``scripts/grt_slew_probe.tcl`` and
``scripts/grt_slew_probe.py``, committed with this study) read
``release11-cnu2``'s tree database at the slow corner with placement
parasitics, routed it globally with the flow's settings, and read it again
with global-route parasitics, against ``repair_design``'s level (320 ps less
35%, 208 ps). It ran at two threads beside this run::

    pins over the level: placement parasitics 106, global-route parasitics 8859
      global-route parasitics, pins over 240 ps: 3219
      global-route parasitics, pins over 288 ps: 1452
      global-route parasitics, pins over 320 ps: 863
    nets behind those pins: 1381
    global-route length / half-perimeter, 10% / median / 90%:
      nets over the level:            1.34 / 1.87 / 2.58
      every net of more than 20 um:   1.00 / 1.08 / 1.88
    half-perimeter of the nets over the level (um), 10% / median / 90%: 32.0 / 58.6 / 112.6
    driver cells: SDFHx1_ASAP7_75t_L 482, BUFx2_ASAP7_75t_L 210, BUFx3_ASAP7_75t_L 188, ...

Worst setup read +40.44 ps with placement parasitics and -189.24 ps with
global-route ones. The 1,381 nets are those of global route's 1,379 slew
violations: nets of 30 to 110 um that global route makes nearly twice their
half-perimeter long, most of them on M2 and M3, driven by the scan flops'
read-data registers beside the SRAMs and by placement's buffers. The tree
step's repair, on placement parasitics, sees 25 of them (the earlier trial),
so it can't take this work; ``repair_design`` at global route pays about
two seconds a net for the incremental global route of each one. The length
comes from detours around the busy band between the bank rows, where the
congestion map below is darkest. Cutting it is a placement or routing change
and is left to a later flow release; this flow keeps the step. The guide
length counts each guide's long side less a gcell, so it is an estimate.

The reducer's self-test (``make grt-slew-probe-selftest``) spoils the
output in two ways and was seen to fail on both, with the expected messages.

The router's patches
====================

The rehearsal below first ran with a route session that kept the ECO's own
database when no net was open. Sign-off then failed ``drc`` and ``lvs``:
40,132 ``V1.M2.EN.2`` markers (V1 enclosure by M2), 2,553 ``M3.S.6`` and
442 ``M2.S.6`` corner spacings and 36 ``V1.S.3``, and 18 wires of the
database missing from the GDS, all on M2, each a short patch that the
router adds. Sign-off's routing help says why: ``extract_parasitics`` drops
the router's patches, and the ECO extracts the block before it writes its
database. A second full route (every earlier ECO) draws them again; a block
that keeps its first route must keep the first route's database. The route
session now builds that block from ``5_route.odb`` and the ECO's list of
swaps (``6_eco_swaps.txt``), when the ECO's count of nets without wires
(``6_eco_open_nets.txt``) is 0.

Rehearsal on release11-cnu2's block
===================================

Before this run reached its ECO, ``make eco`` and the back half of ``make
signoff`` ran on a copy of ``release11-cnu2``'s build (its routed database,
extraction +18.01 / +1.01 ps) with the committed ECO swaps:

- The ECO swapped one scan flop, ``gen_cnu[0].u_cnu.u_posterior.best_word[109]``,
  from ``SDFHx1_ASAP7_75t_L`` to ``_R``; the endpoint that had set off the
  second route went from +1.01 to +10.22 ps, worst hold to +5.60 ps, setup
  stayed +18.01 ps, and the ECO repaired nothing (commit ccd19b9).
- With the swaps inside global route's incremental mode, the end of that
  mode took the wires of the flop's five nets, and the route session began
  a full route; the swaps now run outside it (commit 9021f93), and the
  session then found 0 nets without wires.
- The final report read setup +18.0 ps and hold +5.6 ps; the post-route
  SLVT swaps found no pin above 288 ps.
- ``make signoff-views-checks``: the views and their load check took
  15 minutes and passed, and the project checks 13 minutes and passed, both
  beside the sign-off run. Of that run's checks, ``slack`` (54 of 54),
  ``electrical`` (19 of 19), ``clocks`` (24 of 24), ``parasitics``,
  ``corners``, ``ir``, ``power``, ``rtl``, ``equiv``, ``gatesim``,
  ``mutants``, ``placement``, ``grid``, ``crossings``, ``macros`` and the
  constraint checks passed (``rtl`` with the note that 233 of 61,385
  compare points were left undecided by ABC's conflict limit and rest on
  20,000 random cycles); ``drc`` and ``lvs`` failed on the patches above;
  ``routing`` and ``goals`` had not ended when the run was stopped after 49
  minutes to free the machine for this run's detailed route.
