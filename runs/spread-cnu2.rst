========================================
spread-cnu2: placement spread for routing
========================================

The first full pass (run ``full-cnu2``) met 44,091 violations after the first
detailed-route pass, two thirds of them on M2. Its placement picture showed
the cause: the standard cells take about 37% of the core outside the macros,
and at a placement density of 0.60 the placer packed them into the band and
the north channels and left the south channels nearly empty. This run keeps
the netlist, outline, macros, grid and scan of ``full-cnu2`` and changes only
the spreading and the global router's view of the lower layers:

========================== ================= =================
setting                    full-cnu2         spread-cnu2
========================== ================= =================
``PLACE_DENSITY``          0.60              0.45
global-route adjustment    0.25 on M2 to M7  M2 0.50, M3 0.35,
                                             M4 to M7 0.20
``SETUP_SLACK_MARGIN``     0                 10 ps
========================== ================= =================

The layer adjustments are set in ``flow/grt_layers.tcl`` ahead of global
routing only, so the placer's routability model still sees the platform's
0.25. Placement, the tree and global route ran at the settings of commit
3bc9f51 but two: the slew and capacitance margins and the hold check on the
reset pins in the flow constraints were added while global route ran, and
reach only later stages. The edit of the flow constraints made ORFS start
synthesis and the floorplan again before detailed routing, since their
inputs had changed dates. That synthesis gave a netlist identical to the
run's own and to that of ``full-cnu2`` (same checksum), so the stage files
from placement on were kept and their dates put back in order.

.. image:: spread-cnu2-place.png

At 0.45 the cells fill the south channels and the east end as well as the
band, at about 40% everywhere.

Results
=======

=============================== ================= =================
figure                          full-cnu2         spread-cnu2
=============================== ================= =================
global placement                22 min            23 min
hold buffers after the tree     3,651             2,576
setup WNS after the tree repair 0                 +12.7 ps
global route, runtime           34 min            35 min
global route, WNS / hold        +3.6 ps / met     +11.2 ps / met
global route, more buffers      502 hold          491 hold, 219 slew
global route, overflow          0                 0
detailed route, pass 1          44,091 (49 min)   34,611 (44 min)
detailed route, pass 2          6,185 (55 min)    3,769 (53 min)
detailed route, pass 3                            2,150 (23 min)
detailed route, passes 4 to 7                     62, 4, 4, 0
detailed route, total           stopped           0 violations, 129 min
detailed route, peak memory     42.3 GB           41.3 GB
=============================== ================= =================

Global route needed extra rip-up iterations to clear its first overflow
with half of M2 held back, and ended at 0. The demand it reported was
49.9% of the derated M2 and 44.9% of the derated M3.

The first pass still ends with most markers on M2 (11,190 end-of-line
keep-outs of 34,611), so pin access in the rows, not the channel loads,
sets the first pass. The repair passes converge from the spread placement,
and the route was clean after seven passes::

    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:35:54, elapsed time = 02:08:57, memory = 34931.99 (MB), peak = 41303.62 (MB)

Final report and sign-off checks
================================

The flow's final report on the extracted parasitics (``6_timing.rpt``)::

    worst slack max 4.5
    tns max 0.0
    worst slack min 0.6
    cells SL    15832   13.4%

The layout and timing checks of ``signoff`` then ran alone on the final
database and GDS, in two runs with ``--only`` (so not a sign-off run, and not
recorded). The layout checks were ``routing``, ``drc`` and ``lvs``; the
timing side was ``slack``, ``clocks``, ``electrical``, ``parasitics``,
``corners``, ``ir``, ``power``, ``grid``, ``placement``, ``sdc``,
``constrained``, ``exceptions``, ``size`` and ``structure``.

============================== =================== ======================
check                          full-cnu2 (route2)  spread-cnu2
============================== =================== ======================
routing                        5,351 markers,      pass
                               473 shorts
drc                            103 markers         pass
lvs                            279 shorts          pass
setup, func and mbist, SS      -40.6 ps            +4.5 ps
hold, func and mbist           -5.3 ps at SS       +0.6 ps at FF
hold, scan                     -344 ps             -53 ps, 2 endpoints
port skew                      79 ps, 2 registers  pass
slew, SS                       305 pins, 398 ps    106 pins, 383 ps
port buffers                   3 scan inputs       2 scan inputs
IR drop, VDD                   3.14%               3.10%
============================== =================== ======================

The deck ran on 148 of the die's 736 windows, as ``signoff`` draws them, so
``drc`` covers a sample of the die. The remaining misses and their fixes:

- Scan hold from ``ring_rst_n`` to the clk-side reset synchronizer is now
  timed against clk (commit 3bc9f51), and misses by 53 ps, because this
  run's tree and repair predate the hold check on the reset pins in the
  flow constraints. The ECO and the next run repair it.
- Slew: this run was repaired without the 20% margin, which reached the
  flow after its global route.
- Two scan inputs meet logic directly, as before. The ECO buffers them.
- IR drop: the register files' M4 supply bars take current from the one or
  two core M5 straps that cross them. M5 straps over the register files at a
  finer pitch are due in the next floorplan.

The ECO script (``make eco``) has not yet run on a routed database, so none
of these fixes is shown here.
