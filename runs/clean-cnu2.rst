=====================================================
clean-cnu2: one make signoff from a fresh clone of main
=====================================================

``make signoff`` ran once, as one invocation, from a fresh clone of main at
commit 258ecfd with an empty ``build/``, on this machine (15 cores, 48 GB),
with nothing memory-heavy beside it, from 01:03 on 2026-12-26. It is the
first run of the flow with the leaf buffers for clock sinks after the tree
(commit b853456) and the ECO that names every port register and slew pin
and takes slew drivers one size up (commit 258ecfd), with the ECO margins
of 15 ps setup, 4 ps hold and 15% slew.

Synthesis and the floorplan gave the same netlist and floorplan database
as run ``close-cnu2`` (equal SHA-1 of ``1_2_yosys.v`` and
``2_floorplan.odb``). Global placement did not: ``3_3_place_gp.odb``
differs from ``close-cnu2``'s with the same inputs and settings, so every
later figure differs too. The cause was not looked for.

Stages
======

=============================== ================= =================
figure                          close-cnu2        clean-cnu2
=============================== ================= =================
synthesis                       11 min            5 min
global placement                8 min             8 min
tree step                       4 min             6.6 min (three corners)
clock sinks at TT after the     n/a               worst 42.0 ps (a macro
tree (placement parasitics)                       pin), none at 50 ps or
                                                  more, none on a trunk
                                                  net, no leaf buffer added
hold buffers after the tree     3,585             1,150
global route, runtime           46 min            65 min
global route, slew buffers      2,121 (994 nets)  2,416 (1,105 nets)
global route, setup repair      265 endpoints     205 endpoints
global route, hold buffers      542               800
global route, overflow          0                 0
global route, WNS / hold        +29.0 / +10.0 ps  +30.1 / +10.0 ps
detailed route                  65 min, 0         75 min, 0
                                violations        violations
=============================== ================= =================

ECO repair
==========

On the extracted routed block the ECO read (``6_eco.rpt``)::

    worst slack max -18.2
    worst slack min -3.5
    tns max -18.2

Its new lines (``6_eco.log``): all 250 port registers kept within 35 ps of
their clock's mean (clk 412.8 ps over 20,600 sinks of 1,764 leaves,
ring_clk 116.2 ps over 108 sinks of 8 leaves), none moved. 56 pins above
the 272 ps slew margin were named with their drivers; ``repair_design``
buffered 26 nets (18 buffers), and 9 drivers went up one or two sizes
(among them ``wire33551`` and ``wire34155``, BUFx16f to BUFx24, and
``place19152``, BUFx6f to BUFx10). It left 12 pins above the margin, four
of them over the 320 ps limit (one an output port; in run ``close-cnu2``
sign-off's electrical check did not list ``scan_out[15]`` at 343 ps):

==================== ========== ======================================
pin                  slew (ps)  driver
==================== ========== ======================================
``place22527/A``     354.3      ``wire33551``, BUFx24, strongest of its
                                family
``scan_out[0]``      350.8      output port
``_130257_/B2``      334.1      ``wire34155``, BUFx24
``_129444_/B2``      333.5      ``wire34155``, BUFx24
==================== ========== ======================================

These nets are long: the strongest buffer does not bring their far loads
under the limit, and ``repair_design`` did not buffer them. The flow now
splits such a net with a buffer halfway to its loads (commit after
258ecfd, not in this run). Repair then fixed 5 setup endpoints (2 VT
swaps, 3 pin swaps) and 31 hold endpoints (31 buffers); 126 nets were
opened, and the ECO routed every wire again (123,138 wires taken out, 131
nets open; 66.7 min, 41.6 GB peak, 0 violations).

After the ECO
=============

The flow's final report on the ECO's routed block (``6_timing.rpt``)::

    worst slack max 0.6
    tns max 0.0
    worst slack min 4.3

``make eco-swap`` then found five pins above 288 ps on the routed wires and
swapped one driver (``wire34155``, BUFx24 to its SLVT twin). Pins over the
320 ps limit after it, in the flow's view: ``scan_out[0]`` 342.5 ps (a
port), ``_130257_/B2`` 331.1 ps and ``_129444_/B2`` 330.6 ps (both on
``wire34155``'s net, which the split step of commit 6145247 buffers).
``place22527/A`` came under 288 ps with the new route.

Whole sign-off run
==================

``make signoff`` then built and checked the views (``views-check`` PASS in
every stage) and ran ``signoff run signoff/nbldpc.toml -D variant=eco -j
14 --out build/signoff/full`` on the ECO's database, alone, in about 56
minutes (the clone has no ``../shared/lock``, so ``lock`` was not
applicable there; it passes in the project's own checkout)::

    figures: ... cell_area_um2=18300 wire_length_um=1.3669e+06 power_mw=178.78 period_ns=1 setup_slack_ns=0.000643 hold_slack_ns=0.004068 ...
    SIGNOFF FAIL nbldpc (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- ``clocks``: 24 of 25; the one failure is that nothing failed under the
  pending clock-slew row (``remove the row``). Clock slew at TT is met; the
  row is removed.
- ``electrical``: open, 10 of 19; 2 pins over in every mode and corner,
  ``_130257_/B2`` 329.6 ps and ``_129444_/B2`` 329.1 ps at SS (331.1 ps at
  FF), both on ``wire34155``'s net. ``scan_out[0]`` (342.5 ps in the flow's
  view) is not among them.
- ``slack`` 54 of 54 (setup +0.64 ps, hold +4.07 ps), ``rtl`` 7 of 7,
  ``routing``, ``drc``, ``lvs``, ``gatesim``, ``mutants``, ``ir``,
  ``record`` and the rest passed.

``make signoff`` stopped at the failing run, so ``make checks`` did not
run; the sign-off figures were not recorded into ``runs/signoff.csv``
(``make signoff`` runs without ``--record``), and no routed picture of this
run was made.
