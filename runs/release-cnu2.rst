===================================================
release-cnu2: the release run, one make signoff
===================================================

``make signoff`` ran once, as one invocation, from a fresh clone of main at
commit ace08a7 with an empty ``build/``, on this machine (15 cores, 48 GB),
from 08:43 on 2026-12-26, with nothing memory-heavy beside its detailed
routes. Against run ``clean-cnu2`` (commit 258ecfd) its flow has three
changes, all in the ECO: a net still over the slew margin behind the
strongest buffer of its family is split with a buffer halfway to its loads
(commit 6145247), an output port over the margin gets a buffer beside its pin
(commit 8d37137), and the setup margin is 25 ps instead of 15 ps. The
derivation of the margins stands beside them in ``flow/backend.mk``. The
signal-slew row of ``signoff/pending`` was taken out before the run, so
the list was empty.

Through the detailed route the run rebuilt ``clean-cnu2``'s block exactly.
The databases of global placement, the tree step and the detailed route have
the SHA-1 prefixes of ``clean-cnu2``'s (``3_3_place_gp``, ``4_1_cts``
``939bafdbf998``, ``5_2_route`` ``dc6fbd6b4faf``), and the global route's log
is the same apart from its run times. ``runs/placement-repeatability.rst``
has the reruns of global placement.

Stages
======

=============================== ================= =================
figure                          clean-cnu2        release-cnu2
=============================== ================= =================
synthesis                       5 min             5 min
global placement                8 min             9 min
tree step                       6.6 min           7.4 min
clock sinks at TT after the     worst 42.0 ps     the same
tree (placement parasitics)
global route, runtime           65 min            70 min
global route, overflow          0                 0
global route, WNS / hold        +30.1 / +10.0 ps  the same
detailed route                  75 min, 0         75 min, 0
                                violations        violations (42.5 GB
                                                  peak)
=============================== ================= =================

The ECO
=======

The extraction of the routed block read what ``clean-cnu2``'s did
(``6_eco.rpt``)::

    worst slack max -18.2
    worst slack min -3.5
    tns max -18.2

The new steps (``6_eco.log``)::

    [INFO FLW-0988] output buffer on scan_out[0] at 350.8 ps, driven by wire29795 (BUFx16f_ASAP7_75t_R) 154.2 um away, 1 other loads
    [INFO FLW-0988] output buffer on scan_out[14] at 291.6 ps, driven by wire29716 (BUFx16f_ASAP7_75t_R) 154.6 um away, 1 other loads
    [INFO FLW-0969] eco_split_1 at (118.7, 53.4) um on net33534, driven by wire33551, for place22527/A (354.3 ps)
    [INFO FLW-0969] eco_split_2 at (144.2, 55.3) um on net34138, driven by wire34155, for _130257_/B2 (334.1 ps), _129444_/B2 (333.5 ps), wire34154/A (319.1 ps)
    [INFO FLW-0969] eco_split_3 at (119.3, 60.4) um on net34366, driven by wire34383, for _144333_/B1 (272.6 ps)

All 250 port registers were kept. 56 pins above the 272 ps slew margin
were named, ``repair_design`` buffered 24 nets, and 9 drivers went up one
or two sizes. Five pins were left above the margin and under the limit, on
three nets: two OAI22x1 outputs with no stronger cell (284.1 and 279.9 ps)
and ``_130447_/A`` behind a BUFx10 (280.4 ps). The setup repair took the
23 endpoints under 25 ps to +25.4 ps (22 cells resized, 14 of them to a
lower threshold voltage, and 8 pin swaps), and the hold repair put 31
buffers in front of the endpoints under 4 ps. 180 nets were opened for the
route.

The route session opened 195 nets without wires, took the 123,079 signal
wires out and routed every net again from the guides (62.6 min, 41.7 GB
peak, 0 violations), as in ``clean-cnu2``.

After the ECO
=============

The flow's final report on the ECO's routed block (``6_timing.rpt``)::

    worst slack max 4.6
    tns max 0.0
    worst slack min 3.4

``make eco-swap`` found no pin above 288 ps and swapped nothing::

    before: setup 4.6 ps, hold 3.4 ps, 0 pins above 288 ps
    after 0 swaps: setup 4.6 ps, hold 3.4 ps

The split and the output buffers did what they were for: no pin is above
90% of the slew limit in the flow's view, the ports included, where
``clean-cnu2`` had three over the limit. The second route cost the worst
path 20.8 ps this time (+25.4 ps at the end of the repair to +4.6 ps), the
third loss measured and the largest (13.3 and 14.6 ps before), and more
than the 18.7 ps that the 25 ps margin allowed for while keeping +6.3 ps.
Hold ended 0.6 ps under the repair's 4 ps margin (+4.04 ps at its end).

Worst paths
===========

``make worst-paths FINAL_VARIANT=eco``, one OpenROAD session a mode and
corner on the ECO's final database with the flow's extraction
(``6_final.spef``; sign-off's own parasitics were not read here). The worst
setup path is the one that ``runs/estimate-vs-extraction.rst`` follows on
``clean-cnu2``, through three long buffered nets in the variable-node front
end of the first check-node unit. The worst hold path is a scan input.

=====  =====  ======  =============================================================  ===========================================================  ====================  =====================  =====  =====  ==========
Check  Mode   Corner  Startpoint                                                     Endpoint                                                     Start unit            End unit               Logic  Cells  Slack (ps)
=====  =====  ======  =============================================================  ===========================================================  ====================  =====================  =====  =====  ==========
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_live[10]$_DFF_P_/QN``       ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[6]$_DFF_P_/D``   ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   11     18     4.6
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_live[10]$_DFF_P_/QN``       ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[29]$_DFF_P_/D``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   11     18     9.7
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_y_ahead[20]$_DFF_P_/QN``    ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[52]$_DFF_P_/D``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   11     19     15.0
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_live[10]$_DFF_P_/QN``       ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[18]$_DFF_P_/D``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   10     16     16.8
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_y_ahead[68]$_DFF_P_/QN``    ``gen_cnu[0].u_cnu.u_vn_front.select_cost[23]$_DFF_P_/D``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   13     20     18.5
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_live[10]$_DFF_P_/QN``       ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[6]$_DFF_P_/D``   ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   11     18     4.6
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_live[10]$_DFF_P_/QN``       ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[29]$_DFF_P_/D``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   11     18     9.7
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_y_ahead[20]$_DFF_P_/QN``    ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[52]$_DFF_P_/D``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   11     19     15.0
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_live[10]$_DFF_P_/QN``       ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[18]$_DFF_P_/D``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   10     16     16.8
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_y_ahead[68]$_DFF_P_/QN``    ``gen_cnu[0].u_cnu.u_vn_front.select_cost[23]$_DFF_P_/D``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   13     20     18.5
hold   func   FF      ``scan_in[0]``                                                 ``u_detector_writer.list_q[118]$_DFF_P_/SI``                 ``(port)``            ``u_detector_writer``  0      2      2.5
hold   func   FF      ``gen_cnu[1].u_cnu.u_posterior.u_list[90]$_DFFE_PP_/QN``       ``u_message_bank_6.rdata[113]$_DFF_P_/SI``                   ``gen_cnu[1].u_cnu``  ``u_message_bank_6``   0      4      4.3
hold   func   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][475]$_DFFE_PP_/QN``  ``gen_cnu[0].u_cnu.u_backward.b_cost[8][4]$_DFFE_PP_/SI``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      1      4.8
hold   func   FF      ``gen_cnu[1].u_cnu.u_list_store.b_slot[2][77]$_DFFE_PP_/QN``   ``gen_cnu[1].u_cnu.u_posterior.c_list[106]$_DFFE_PP_/SI``    ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   0      2      4.9
hold   func   FF      ``gen_cnu[1].u_cnu.merge_valid$_SDFF_PP0_/QN``                 ``gen_cnu[1].u_cnu.u_posterior.u_list[55]$_DFFE_PP_/D``      ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   2      4      4.9
hold   mbist  FF      ``scan_in[0]``                                                 ``u_detector_writer.list_q[118]$_DFF_P_/SI``                 ``(port)``            ``u_detector_writer``  0      2      2.5
hold   mbist  FF      ``gen_cnu[1].u_cnu.u_posterior.u_list[90]$_DFFE_PP_/QN``       ``u_message_bank_6.rdata[113]$_DFF_P_/SI``                   ``gen_cnu[1].u_cnu``  ``u_message_bank_6``   0      4      4.3
hold   mbist  FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][475]$_DFFE_PP_/QN``  ``gen_cnu[0].u_cnu.u_backward.b_cost[8][4]$_DFFE_PP_/SI``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      1      4.8
hold   mbist  FF      ``gen_cnu[1].u_cnu.u_list_store.b_slot[2][77]$_DFFE_PP_/QN``   ``gen_cnu[1].u_cnu.u_posterior.c_list[106]$_DFFE_PP_/SI``    ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   0      2      4.9
hold   mbist  FF      ``gen_cnu[1].u_cnu.merge_valid$_SDFF_PP0_/QN``                 ``gen_cnu[1].u_cnu.u_posterior.u_list[55]$_DFFE_PP_/D``      ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   2      4      4.9
hold   scan   FF      ``scan_in[0]``                                                 ``u_detector_writer.list_q[118]$_DFF_P_/SI``                 ``(port)``            ``u_detector_writer``  0      2      2.5
hold   scan   FF      ``gen_cnu[1].u_cnu.u_posterior.u_list[90]$_DFFE_PP_/QN``       ``u_message_bank_6.rdata[113]$_DFF_P_/SI``                   ``gen_cnu[1].u_cnu``  ``u_message_bank_6``   0      4      4.3
hold   scan   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][475]$_DFFE_PP_/QN``  ``gen_cnu[0].u_cnu.u_backward.b_cost[8][4]$_DFFE_PP_/SI``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      1      4.8
hold   scan   FF      ``gen_cnu[1].u_cnu.u_list_store.b_slot[2][77]$_DFFE_PP_/QN``   ``gen_cnu[1].u_cnu.u_posterior.c_list[106]$_DFFE_PP_/SI``    ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   0      2      4.9
hold   scan   FF      ``gen_cnu[1].u_cnu.merge_valid$_SDFF_PP0_/QN``                 ``gen_cnu[1].u_cnu.u_posterior.u_list[55]$_DFFE_PP_/D``      ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   2      4      4.9
=====  =====  ======  =============================================================  ===========================================================  ====================  =====================  =====  =====  ==========

Pictures
========

The routed block (``flow/route_image.tcl`` on ``eco/6_final.odb``):

.. image:: release-cnu2-route.png

The global route's congestion map (``make congestion-image``), with no
overflow:

.. image:: release-cnu2-congestion.png

The static IR drop of the whole sign-off run, from its voltage files by
``scripts/ir_map.py`` at 0.7 V, is an estimate on the specification's macro
powers. The worst is at the output slots, 2.28% on VDD and 2.25% on VSS
against 3% per rail:

.. image:: release-cnu2-ir.png

Whole sign-off run
==================

``make signoff`` then built the views, passed ``make views-check`` in every
stage, and ran ``signoff run signoff/nbldpc.toml -D variant=eco -j 14
--record`` alone, from 13:16 for 55 minutes::

    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=18301 wire_length_um=1.3664e+06 power_mw=178.79 period_ns=1 setup_slack_ns=0.00463 hold_slack_ns=0.002461 ...

``slack`` passed 54 of 54 items (setup +4.63 ps, hold +2.46 ps, every mode
and corner), ``electrical`` 19 of 19 and ``clocks`` 24 of 24. ``rtl``
passed 7 of 7 with 233 of 61,385 compare points resting on 20,000 random
cycles rather than a proof, and the scan outputs not compared (the tool's
notes). ``record`` wrote the figures into ``runs/signoff.csv``. Sign-off's
setup figure equals the flow's within 0.1 ps, as in ``clean-cnu2``; its
hold figure (+2.46 ps) is 0.9 ps under the flow's.

=============================== ================= =================
figure                          clean-cnu2        release-cnu2
=============================== ================= =================
verdict                         FAIL              PASS
setup, every mode, SS           +0.64 ps          +4.63 ps
hold, every mode, FF            +4.07 ps          +2.46 ps
slew, SS                        2 pins, 329.6 ps  none over
clock slew, TT                  met               met
IR drop, VDD                    not read          2.28%
cell area                       18,300 um2        18,301 um2
wire length                     1.3669e6 um       1.3664e6 um
=============================== ================= =================

``make checks`` then ran on the ECO's final database and passed every
check (``build/checks/summary.txt``)::

    floorplan: 9 passed, 0 failed
    scan chains: PASS  16 chains of 1200 to 1200 flops (spread 0.00%), 19200 of 19200 scan flops, 12 plain flops
    scan shift: PASS  16 chains, 2400 edges, 19216 scan_out bits compared (build 256 s, simulation 0 s)
    xcheck: PASS  one-bit outputs known in all 1000 cycles after a 40 ns reset (23 s)
    slvt share: PASS  12139 of 122497 cells are SLVT, 9.9% (at most 28%); LVT 35221, RVT 75137
    read_latency: PASS  7 cycles on 32 reads (build 28 s, simulation 0 s)
    bist_cycles: PASS  7684 cycles (limit 20000), 18 of 18 macros pass
    bist_fault: PASS  M1 M6 C2 O1 flagged, others pass
    bist_map selftest: PASS  tests/cases/bist_map_wrong.csv was rejected, and the bench runs passed
    macro_depth selftest: PASS  every case gave its verdict
    macro_depth: PASS  0 of 18 macros fail the limit of 1 gate level on functional paths; ...

``make signoff`` exited 0 at 14:20, 5.6 hours after it started.

Not done or not met
===================

- Setup ended at +4.63 ps, under the +6.3 ps of ``close-cnu2`` that the
  25 ps margin was meant to keep, because the second route cost 20.8 ps.
- The flow constraints drop the clock's setup uncertainty at the macro
  clock pins before the ECO (``placement-repeatability.rst``). The run was
  made with that fault; sign-off's constraints do not have it.
- The worst paths above were read on the flow's extraction, not on
  sign-off's parasitics.

Release run
===========

``signoff run signoff/nbldpc.toml -D variant=eco -j 14 --release`` ran on
the same build from 14:20, after ``make signoff`` had ended, for 52
minutes::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=18301 wire_length_um=1.3664e+06 power_mw=178.79 period_ns=1 setup_slack_ns=0.00463 hold_slack_ns=0.002461 ...

``record`` passed 18 of 18 against the figures the whole run had written.
