==========================================================================
release11c-cnu2: the counter mends and the ECO's macro-pin hold, laid out
==========================================================================

``make signoff`` ran once, as one invocation, from a fresh clone of main at
commit 8c65b2a with an empty ``build/``, on this machine (15 cores, 48 GB),
from 01:31 on 2026-12-28, to lay out the two frame-counter mends of the
detector writer (commit 6ffa71d) and the ECO's return to the clock's 8 ps
hold uncertainty at the macro clock pins (commit 8c65b2a). The RTL change
alters the netlist, so the block was laid out again from synthesis rather
than patched on a routed database: a functional patch would have to be
copied by hand into the routed block, while the whole flow is scripted.
``signoff/pending`` was empty.

The run was stopped at 06:05, 4 h 34 min in, as the ECO's second full
detailed route began. That route took 106 minutes the first time on this
day's host, and with the final report and the sign-off run after it the
run could not end within the session. The block is **not signed off**, and
release 1.0 stays the release.

Stages
======

================================ ==================== ====================
figure                           fit11-cnu2           release11c-cnu2
================================ ==================== ====================
synthesis                        6.4 min (release11)  8.9 min
floorplan                        2.1 min (release11)  3.1 min
placement                        19 min (release11)   24.0 min
global placement database        ``9312ee7e``         ``80065670``
tree step                        12.7 min             20.1 min
tree step: hold endpoints        8,978 (18 ps)        8,274 (18 ps)
tree step: hold buffers          7,515                9,651
global route, runtime            86.5 min             97.4 min
global route: overflow           0                    0
global route: ``repair_design``  3,015 s              2,262 s; 2,182
                                                      buffers in 1,087 nets
global route: timing repair      844 s; hold 393      1,560 s; hold 1,062
                                 endpoints            endpoints (1,280
                                                      buffers)
global route: setup / hold       +40.12 / +18.00 ps   +24.42 / +17.62 ps
detailed route                   44.5 min, 14 threads 106.1 min, 14 threads
detailed route: violations       0                    0
detailed route: peak memory      46.0 million kB      45.5 million kB
ECO: extraction, setup           +24.72 ps            +28.35 ps
ECO: extraction, hold            +5.72 ps             +12.2 ps before the
                                                      port-register step,
                                                      -23.19 ps after it
ECO: nets opened                 0                    58, second route
================================ ==================== ====================

The global-placement database is that of main's own build and of CI at the
same commit. Global route's second slew repair took setup from 40.30 to
9.41 ps (FLW-0911, FLW-0912), and the setup repair after it brought it back
only to 24.42 ps, under the 40 ps margin. The detailed route needed 106
minutes against 44.5 (35,479 violations after its first pass, 4,239 after
the second); the host also ran synthesis 1.3 times slower than in run
``release11-cnu2``.

What failed
===========

The extraction of the detailed route met the ECO's triggers with room:
setup +28.35 ps, hold +12.2 ps (``6_eco.rpt``). The ECO's first step then
moves every port register whose clock arrives more than 35 ps from the mean
of its domain to a leaf near the mean, for the port budgets. Ten registers
of the detector port moved, all ``u_detector_writer.list_q`` bits::

    [INFO FLW-0954] u_detector_writer.list_q[67]$_DFF_P_/CLK: 36.4 ps from the mean, moved from clknet_leaf_197_clk to clknet_leaf_177_clk (2.5 ps)
    [INFO FLW-0995] 250 port registers considered, 10 moved
    [INFO FLW-0913] setup 28.35 ps (trigger 5), hold -23.19 ps (trigger 2), 1 pins above 288.0 ps, 0 capacitance violations

Each ``list_q`` bit drives ``channel_write_word`` directly, with no logic
between, and those capture flops stayed on the late leaf, so the move took
about 35 ps of hold from paths that had 12 ps. The worst, ``list_q[67]`` to
``channel_write_word[67]``, read -23.19 ps. The threshold-voltage swaps
mended three paths in part (``list_q[67]``, ``[48]`` and ``[78]`` from L to
R, hold -16.04 ps) and found no further candidate (FLW-0926), so the repair
put in 22 hold buffers for 15 endpoints, two slew buffers and one output
buffer for ``ring_out_valid`` at 291.9 ps, and opened 58 nets (FLW-0939). The move step checks the moved
register's arrival but not the hold of its own paths to other registers,
and run ``fit11-cnu2`` had moved no register of this kind. Without the
moves the ECO would still have acted: ``ring_out_valid`` read 291.9 ps of
slew at the port, over the 288 ps trigger, driven by a ``BUFx2`` 117.9 um
away, and its output buffer alone opens nets for the second route.

After the stop
==============

The move step now reads the worst setup and hold slack on a port
register's inputs and outputs before it moves the register, shifts them by
the leaf's arrival change, and keeps the register where it is if either
would fall under the ECO's trigger (commit 489a5b0, FLW 1000). Run alone on
this run's routed database into a scratch variant, it kept all ten back::

    [WARNING FLW-1000] u_detector_writer.list_q[67]$_DFF_P_/CLK: 36.4 ps from the mean, kept on clknet_leaf_197_clk: on clknet_leaf_177_clk its paths would read setup 266.02 ps and hold -15.97 ps (now 299.91 ps and 17.92 ps)
    [INFO FLW-0995] 250 port registers considered, 0 moved
    [INFO FLW-0913] setup 28.35 ps (trigger 5), hold 12.25 ps (trigger 2), 1 pins above 288.0 ps, 0 capacitance violations
    [INFO FLW-0939] 6 nets without wires, 0 cells swapped in place

The predicted hold of the ten ranged from -2.92 to -17.99 ps. The
registers stay 35 to 37 ps from the mean, inside sign-off's 50 ps. The ECO
still puts an output buffer on ``ring_out_valid`` and opens 6 nets, so this
layout would still need the second route. That port needs its slew margin
before the detailed route, which is not made yet (``flow/grt_post.tcl``).

What was not run
================

The ECO's route, the final report and GDS, the SLVT swaps, the views and
the whole sign-off run, so there is no sign-off figure, no IR map, no
routed picture and no worst-path table for this layout. The two RTL mends
and the testbench were checked on the RTL only (``make test``'s groups and
CI), and the flow fix by ``make sdc-check`` and its self-test.

Global route's usage by layer capacity (``make congestion-image`` on
``5_1_grt.odb``, after the stop), no overflow. The macro rows read full
because their own blockages count as usage, and the busiest logic is the
band between the bank rows and the mouths of the channels, as in earlier
runs:

.. image:: release11c-cnu2-congestion.png
