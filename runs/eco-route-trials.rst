=====================================================
ECO route trials: routing only the nets an ECO opened
=====================================================

Question: can the ECO's detailed route route only the nets that the ECO
opened and keep every other wire as it is, so that the slacks and slews
that the repair measured on those wires still hold after the route?

Input: the ECO of run ``close-cnu2`` (``6_eco_repaired.odb``, committed flow
at f1352ce): 123,086 signal nets, 123,060 of them with their routed wires,
26 open (the nets of 3 slew buffers, 7 resized cells and 2 hold buffers).
Every routed net also carried its global-route guides (1,397,581 guides in
all). Each trial ran ``detailed_route -or_seed 42 -verbose 1`` in an
OpenROAD session of its own on this machine (15 cores, 48 GB, no swap),
alone unless said, with a watchdog that stopped it at a set resident size.
Memory figures are the router's own (``memory =`` lines) or the resident
size that the watchdog read.

Trials
======

=== ============================================ ======= ====================== ====================================== =========
#   wires in the router's view                   threads track assignment       first pass                             outcome
=== ============================================ ======= ====================== ====================================== =========
0   all kept, guides kept (run close-cnu2)       8       every net              40 GB at 20%                           stopped
1   all kept, guides of routed nets cleared      8       578 guides, 26 nets    22.6 GB at 10%, 0 violations           stopped at 34.7 GB
2   as 1                                         4       as 1                   22.3 GB before 10%                     stopped
3   all kept and marked FIXED, guides cleared    8       as 1                   22.5 GB at 10%, 0 violations           stopped at 32.9 GB
4   only wires within 10 um of the open nets'    8       as 1                   16.2 GB at 10%, 28.9 GB at 20%,        stopped
    guides (36,418), the other 86,642 detached                                  32.1 GB and 1,270,009 violations
                                                                                at 50%
ref full route from the guides (close-cnu2)      8       every net              15.9 GB at 10%, 26.1 GB at 20%,        0 violations
                                                                                41.4 GB peak, 21,552 violations after  in 66 min
                                                                                the pass
=== ============================================ ======= ====================== ====================================== =========

Pin access took 4.5 to 5.5 minutes at eight threads in every trial and
about 10 at four.

What the router did
===================

- The router's first pass builds a worker for every clip of the die,
  whatever is left to route there, and its memory grows with the clips it
  has done: in every trial and in the full route it rose steadily through
  the pass. Clearing the kept nets' guides (trial 1) took track assignment
  down to the 26 open nets, and the router then ran its incremental mode
  (the kept nets are not ripped up in the first three passes), but its
  memory still grew faster than in a full route, since each worker loads
  every kept wire in its clip.
- The thread count does not change that growth (trials 1 and 2): it
  follows the clips done, not the workers in flight.
- Wires marked FIXED changed nothing (trial 3).
- With only the wires near the open nets in view (trial 4), memory followed
  the full route's, but the pass found 801,699 violations by 30% and
  1,270,009 by 50%, against 21,552 after the whole first pass of a full
  route; the later passes would have had to repair them in the clips of the
  detached nets. The cause of those violations was not found: the trial was
  stopped and wrote no violation report.

Decision
========

The ECO keeps its full detailed route from the guides (``flow/eco_route.tcl``,
about 66 minutes and 41 GB at eight threads). Since that route moves every
wire, the ECO's margins cover the change it caused in run ``close-cnu2``:
the worst port path went from +7.1 ps (the repair's estimate) to -6.2 ps in
the flow's report, and two slews from under 304 ps to 333 and 339 ps. The
ECO's setup and slew margins are therefore 15 ps and 15% (from 5 and 5),
and its hold margin 4 ps (from 2); see ``flow/backend.mk``.

Not tried: a scratch database whose kept nets are special nets with their
shapes as special wires, routed there and spliced back into the ECO's
database, and a swap file to let trial 1 finish.
