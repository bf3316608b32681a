=====================================================
trial11-cnu2: the flow 1.1 changes in one trial run
=====================================================

Release 1.0 (run ``release-cnu2``) reached +4.63 ps of setup only through a
second full detailed route after its ECO. Two faults in the flow's own view of
timing lay behind that (``runs/estimate-vs-extraction.rst``): the flow
constraints timed the macro pins without the clock's setup uncertainty, and
the layer RC had too little capacitance on long nets of the upper layers. This
run puts every fix that the study and the paths justified into one flow, to be
judged at global route and on the extraction of its detailed route.

``make signoff`` ran from a fresh clone at commit 43fad8f with an empty
``build/``, from 22:00 on 2026-12-26, eight threads. It was meant as the
release run of flow 1.1. It was stopped after the ECO's repair step, since its
second detailed route could not end within the session (see the end).

Changes against release 1.0
===========================

========================================= ===================================================
change                                    reason
========================================= ===================================================
``set_clock_uncertainty -setup 30`` at    the pin's hold value had replaced the clock's setup
the 20 macro clock pins                   uncertainty there until the ECO
C of M4, M6, M7 raised to 0.1913,         the long-net fit of the first study, the only layer
0.1853, 0.1788 fF/um (R unchanged)        trial that narrowed the tail
global route buffers wires over 150 um    long nets carry the coupling tail
(``GRT_MAX_WIRE_LENGTH``)
setup margin 30 to 40 ps                  to leave the extraction above the ECO's trigger
hold margin at global route 10 to 16 ps   clean-cnu2 lost 13.5 ps of hold into extraction
repair_design again after the timing      four slew misses were already in the estimate when
repair at global route                    the global-route stage of clean-cnu2 ended
ECO edits only below 5 ps setup, 2 ps     a block inside them keeps its first route
hold or above 288 ps slew
========================================= ===================================================

``set_layer_rc`` sets the value that it is not given to zero: a first draft
of ``flow/layer_rc.tcl`` with ``-capacitance`` alone read back 0 ohm on the
three layers (``est::layer_resistance``), so the file gives both.

Stages
======

=============================== ================== ==================
figure                          release-cnu2       trial11-cnu2
=============================== ================== ==================
synthesis                       5 min              5 min
global placement                9 min              9.4 min
tree step                       7.4 min            8.0 min
hold buffers after the tree     1,150              3,578
global route, runtime           70 min             168 min
global route, slew buffers      2,416 (1,105 nets) 2,360 (1,178 nets,
                                                   444 long wires)
global route, setup repair      205 endpoints      309 endpoints
global route, hold buffers      800                3,825
global route, overflow          0                  0
global route, setup / hold      +30.1 / +10.0 ps   +1.43 / +4.44 ps
=============================== ================== ==================

The global-route stage took 168 minutes: pin access 5, the route 6,
``repair_design`` 43, the timing repair 106 (setup 309 endpoints, then hold
3,994 endpoints to 16 ps with 3,825 buffers), and the second slew repair 5.
The hold margin is most of it.

The timing repair ended at +40.07 ps setup and +16.0 ps hold. Legalization
and the incremental route took hold to +8.74 ps (``FLW-0911``). Then the
second ``repair_design`` found 36 slew violations and 47 long wires, put in 88
buffers, and took setup to +1.43 ps and hold to +4.44 ps::

    [INFO FLW-0911] before the second slew repair: setup 40.07 ps, hold 8.74 ps
    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0037] Found 47 long wires.
    [INFO RSZ-0038] Inserted 88 buffers in 67 nets.
    [INFO FLW-0912] after the second slew repair: setup 1.43 ps, hold 4.44 ps

The worst path after it (``match_live[11]`` to ``rank_filled[4]`` in
``gen_cnu[0].u_cnu.u_vn_front``) runs through ``wire40017``, a buffer of that
step (every hold buffer of the stage is numbered below 39,964), whose long net
to ``place28003`` costs 146.5 ps. ``repair_design`` does not look at timing.
A setup repair on this stage's database (``repair_timing -setup
-setup_margin 40``, then legalization and the incremental route, 230 s, 3.0
GB) repaired 18 endpoints with 5 buffers and 13 resized cells and brought
setup back to +40.07 ps, hold unchanged at +4.44 ps. ``flow/grt_post.tcl``
now runs that setup repair after the slew repair.

The ``max wire length`` of 150 um sits at the resizer's own optimum for this
wire RC (``RSZ-0065``: "max wire length less than 151u increases wire
delays"), and made the first ``repair_design`` buffer 444 long wires.

Detailed route and the ECO
==========================

The detailed route took 111 minutes (release 1.0: 75) at 43.7 GB peak and
ended with no violation; its first three passes left 35,693, 4,088 and 2,406.
The block carries 7,403 hold buffers (3,578 from the tree step and 3,825 from
global route, against 1,950 in ``release-cnu2`` before its ECO).

The ECO's extraction of it (``6_eco.rpt``, ``6_eco.log``)::

    worst slack max 10.6
    worst slack min 1.9
    [INFO FLW-0913] setup 10.64 ps (trigger 5), hold 1.92 ps (trigger 2), 2 pins above 288.0 ps, 0 capacitance violations
    [INFO FLW-0990] the block is within the ECO's triggers of failing sign-off: repair to the ECO's margins

=============================== ================== ==================
figure                          release-cnu2       trial11-cnu2
=============================== ================== ==================
setup, global route             +30.1 ps           +1.43 ps
setup, extraction               -18.2 ps           +10.64 ps
hold, extraction                -3.5 ps            +1.92 ps
pins above 272 ps / 288 ps      56 / n/a           9 / 2
ECO: setup endpoints repaired   23                 2 (2 cells to LVT)
ECO: slew                       24 nets buffered,  6 buffers; 1 pin left
                                9 drivers up, 3    at 283.1 ps (OAI22x1,
                                splits             no stronger cell)
ECO: hold buffers               31                 1
ECO: nets opened                180                19
=============================== ================== ==================

Setup gained 9.2 ps from the estimate to the extraction where release 1.0
lost 48 ps, so the capacitance and long-wire changes did what they were for
(``estimate-vs-extraction-2.rst`` has the tables). The ECO still acted, on
two triggers: hold at +1.92 ps, 0.08 ps under its 2 ps, at a scan input of
the list store that read +16.06 ps in the estimate, and two pins at 291.3
and 293.5 ps on a 71 um net of an ``OAI22x1``, which read 219 and 220 ps in
the estimate. The 19 nets it opened were exactly the nets without wires in
the route session, so the routed block has no open net of its own.

Why the run was stopped
=======================

The ECO's second full route started at 03:23, 5 h 23 min into the run. With
it, the final steps, the views, sign-off and the project checks would have
ended after this session, so the run was stopped at 03:25 and used as the
trial that it had become. Its figures set flow 1.1 for the release run:

- The setup repair after the second slew repair (``flow/grt_post.tcl``)
  keeps the 40 ps margin that the trial lost there.
- Hold goes to 16 ps after the tree, where it is fast, to 18 ps at global
  route (the extraction's worst hold loss was 14.4 ps), and again after the
  second slew repair (``flow/grt_post.tcl``), since legalization and the
  incremental route took 7.3 ps of it in the trial.
- Slew is repaired to 35% below the limit (the worst pins grew by up to 33%
  from the estimate).
- The global-route stage must come down from 168 minutes for one
  ``make signoff`` with the ``--release`` run after it to end within a
  session. Moving the bulk of the hold repair to the tree step is the main
  cut; the stage was not run with it.

Pictures
========

The global route's usage by layer capacity (``flow/congestion_image.tcl`` on
``5_1_grt.odb``), no overflow anywhere; the band between the bank rows is the
busiest part, as in release 1.0:

.. image:: trial11-cnu2-congestion.png

The detailed route before the ECO (``flow/route_image.tcl`` on
``5_route.odb``):

.. image:: trial11-cnu2-route.png
