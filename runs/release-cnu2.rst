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
