====================================================================
estimate-vs-extraction: the global-route estimate against extraction
====================================================================

In run ``clean-cnu2`` the worst setup slack fell from the global-route
stage to the ECO's first extraction of the routed block, and the routed
block broke the slew limit on a few long nets. We compared the
flow's wire estimate with the extraction on that run's own databases, net
by net and path by path, to find where the difference comes from.

Setup
=====

Every session was an OpenROAD session on this machine with ``-threads 2``
and the slow corner's libraries only (SS, the flow's slow list), reading
run ``clean-cnu2``'s base databases. The estimate reads ``5_1_grt.odb``,
sources the flow's layer RC (``flow/layer_rc.tcl``) and runs
``estimate_parasitics -global_routing``. The extraction reads
``5_route.odb`` and runs ``extract_parasitics`` with the platform's rules.
The SPEF it wrote equals the ECO's ``6_eco_before.spef`` byte for byte past
the date line.

Both read the flow constraints as the ECO does (``read_sdc`` of the backend
SDC, then the macro pins' hold uncertainty taken off). The worst-slack rows
were also read under the SDC that the global-route stage wrote
(``5_1_grt.sdc``). The sessions ran ``scripts/estimate_vs_extraction.tcl``
(one a view, the estimate waits for the paths and nets that the extraction
picks) and a shorter session script for endpoint slacks and global lengths.
That script, and the Python scripts that reduced the outputs into the
tables below, are not in the repository. The committed Tcl script differs
from the one that ran in its variable names and message numbers, and it
writes the pick's path slacks in ps (the run's copy wrote them in seconds,
a column nothing read).

The two databases hold the same netlist. ``5_1_grt.odb`` has 132,323
instances and 123,222 nets. ``5_route.odb`` has 312,362 instances, of which
180,039 are fillers and 132,323 the same cells, and the same 123,222 nets.
All 123,220 signal nets have the same driver cell and fanout in both. The
routed database still holds the guides (1,407,882 in each), and the
estimate taken on it gave the same slack as on ``5_1_grt.odb`` at all 2,837
endpoints under 150 ps (largest difference 0.00 ps).

================================= ========== ========== ===============================
session                           wall time  peak RSS   reads
================================= ========== ========== ===============================
estimate, nets and paths          4:12       3.5 GB     ``5_1_grt.odb``
extraction, nets and paths        4:15       3.8 GB     ``5_route.odb``, extracts
estimate, endpoint slacks (x2)    0:49-1:27  1.9-2.3 GB ``5_1_grt.sdc`` or flow SDC
extraction, endpoint slacks (x2)  1:16-1:50  2.0-2.2 GB the extracted SPEF
estimate on ``5_route.odb``       1:27       2.6 GB     flow SDC
estimate, global lengths          1:19       2.3 GB     flow SDC
layer RC trials (x3)              1:11-1:16  2.2 GB     trial layer RC files
estimate, stage SDC, two corners  1:13       2.7 GB     stopped after its slack lines
================================= ========== ========== ===============================

Worst slack
===========

=========================== ===================== ==========================
view                        SDC of the stage      flow SDC, as the ECO reads
=========================== ===================== ==========================
estimate (end of stage)     +26.95 ps             +7.76 ps
extraction                  -18.24 ps             -18.24 ps
=========================== ===================== ==========================

The +30.1 ps in the stage table of the ``clean-cnu2`` record is the last
line of the setup repair, before the 800 hold buffers, the legalization and
the incremental route. The database that the stage wrote reads +26.95 ps
under ``5_1_grt.sdc``, with both corners loaded and with the slow one
alone. The extraction reproduces the ECO's -18.2 ps exactly.

Under the ECO's constraints the estimate's worst endpoint is an SRAM data
pin (``u_channel_bank_7.u_sram/wd_in[28]``, from ``u_bist_3.large_active``),
and every macro data pin reads exactly 30.00 ps worse than under
``5_1_grt.sdc``. The SDC that the stage wrote puts the 23 ps hold
uncertainty on the 20 macro clock pins, and the setup checks at those pins
then read as if they had no clock uncertainty. Once the ECO takes the pin
setting off, the clock's 30 ps setup uncertainty is back. So the
global-route repair, which reads the same SDC, saw the macro pins 30 ps
easier than the ECO and sign-off do. This is a constraint matter, separate
from the wires. The mechanism inside the timer was not read.

The path that is worst once extracted (``rank_live[10]`` to
``select_symbol[6]`` in ``gen_cnu[0].u_cnu.u_vn_front``) read +35.91 ps in
the estimate, so it was well clear of the repair's 30 ps margin and was
never worked on.

Endpoint slack
==============

Endpoint slacks were read in both views, every endpoint under 150 ps, and
compared where either view has it under 100 ps (flow SDC as the ECO reads
it). A positive change means the extraction is better.

============== ========= ======= ======= ======= ======= =======
endpoints      count     mean    median  10%     90%     worst
============== ========= ======= ======= ======= ======= =======
registers      1,300     +11.0   +13.7   -14.2   +35.0   -54.1
macro pins     107       +15.9   +18.8   +0.2    +30.8   -24.4
============== ========= ======= ======= ======= ======= =======

On the whole the extraction reads setup better than the estimate, by
14 ps at the median. That is the direction of the sign-off tool's closing
notes for ASAP7 (20 to 45 ps better than at global route), with a smaller
amount. The worst slack moves the other way because of the tail. One
register endpoint in ten loses more than 14 ps, and the worst loses 54 ps.
Seventeen of the 20 worst extracted endpoints are in
``gen_cnu[0].u_cnu.u_vn_front`` (``select_symbol`` and ``select_cost``).

The worst path
==============

The 20 worst setup paths of the extraction were reported through the same
pins in both views (all 20 with the same edges at every pin). Changes are
extraction minus estimate, in ps.

=================== ======= ============= ============== ========== ==========
paths               slack   launch clock  capture clock  data cells data wires
=================== ======= ============= ============== ========== ==========
path 1              -55.6   -28.6         -34.7          +12.4      +34.0
mean of the 20      -27.8   -30.7         -35.6          +3.5       +16.5
=================== ======= ============= ============== ========== ==========

(Path 1 reads +37.4 ps in the estimate when forced through these pins, and
its endpoint's worst path +35.91 ps.) Once extracted, the clock arrives 17
to 38 ps earlier at the launching register and 32 to 38 ps earlier at the
capturing one, which mostly cancels. The loss is in the data wires and in
the cell delays that their slews cause. On path 1, three nets make 51 of
the 56 ps:

========== =============== ====== ======== ======= ========= ============ ============ ============
net        driver          fanout global   routed  R (ohm)   C (fF)       wire delay   load slew
                                  (um)     (um)    est / ext est / ext    est / ext    est / ext
========== =============== ====== ======== ======= ========= ============ ============ ============
net19151   BUFx6f_L        1      219.4    194.2   4901/5057 31.73/37.45  72.3/95.0    217.8/285.8
net33439   BUFx16f_R       14     133.4    122.8   4575/4662 20.08/23.15  36.5/42.8    113.6/132.6
net33440   BUFx16f_R       1      108.9    105.8   2066/1943 16.99/20.40  17.3/20.9    57.0/67.7
========== =============== ====== ======== ======= ========= ============ ============ ============

Wire delays are the path's, with the 1.05 late net derate. ``net19151``
(driver ``place19152``) alone costs 22.8 ps of wire and 12.5 ps in the
NAND2 it drives. Its resistance is the estimate's within 3%, and it runs on
the same layers in both views (M2 to M7 in the global route 21, 33, 25,
58, 38 and 45 um, routed 14, 27, 32, 55, 24 and 43 um). Its capacitance is
18% higher on a routed length 11% shorter than the global one, so 33% more
per micron. Coupling makes 62% of its extracted capacitance. Other picked
nets show the same thing more strongly. ``net33374`` (BUFx6f, 64.6 um on
M6 and M7 only) has 10.28 fF estimated against 15.32 fF extracted (+49%,
73% coupling), and ``net35557`` has 10.83 against 15.22 fF (85% coupling).

Where the difference comes from
===============================

The figures below are for all signal nets routed 2 um or more (46,194)
unless a line says otherwise. Lengths come from the routed DEF and the
global route's per-net report. The DEF reading agrees with
``report_wire_length -detailed_route`` on the 269 picked nets within
0.012 um, and exactly on vias.

Capacitance per layer. A least-squares fit of the extracted C and R on the
routed length per layer, over the 8,859 signal nets of 50 um or more:

===== =========== =========== ===== ============ ============ =====
layer C extracted C flow      ratio R extracted  R flow       ratio
      (fF/um)     (fF/um)           (ohm/um)     (ohm/um)
===== =========== =========== ===== ============ ============ =====
M2    0.1469      0.1845      0.80  30.27        46.23        0.65
M3    0.1440      0.1540      0.94  31.31        36.33        0.86
M4    0.1945      0.1894      1.03  17.75        20.31        0.87
M5    0.1711      0.1716      1.00  18.44        19.30        0.96
M6    0.1905      0.1761      1.08  11.36        11.86        0.96
M7    0.1914      0.1470      1.30  11.34        12.53        0.90
===== =========== =========== ===== ============ ============ =====

The via term of the same fit is 17.5 ohm a via, against the flow's 17.2 ohm
on V1 to V3. The flow's layer values are therefore close on average. They
are high on M2, a little low on M6 and well low on M7 (which carries only
43,338 um of the block's 1,367,500). The share of coupling grows with
length, from 47% of the extracted C on nets of 2 to 10 um to 62% on nets of
100 um or more, and the extracted C per routed micron grows with it (0.168
to 0.188 fF/um).
Against the estimate, the extracted C is 0.79 of it on nets under 10 um,
1.00 at 10 to 50 um, 1.02 at 50 to 150 um and 1.09 at 150 um or more. The
scatter per net is the real problem. On the nets of 50 um or more the
estimate's C is off by 17% rms, and by up to 42% low, and a per-layer
refit leaves that at 17% and 39%.

Resistance and vias. The extraction's resistance per micron is 0.65 to
0.96 of the flow's, and the nets' total R is 0.70 (under 10 um) to 0.96
(150 um or more) of the estimate's, so resistance makes the estimate
pessimistic. On these nets the router used 1,071,680 vias where the global
route had 628,337, but at 17.5 ohm they are a small part of a long net's R.
The critical nets above have the estimate's R within 8%.

Detours. The global route is longer than the routed wire: 1,406,940 um
against 1,220,308 um (1.15), from 1.41 on nets of 2 to 10 um to 1.10 on
nets of 150 um or more. The routed wire is 1.11 to 1.56 times the pins'
half-perimeter, the longer nets detouring the most. Applied to the routed
lengths and layers, the flow's layer RC would give up to 2% less C on nets
of 10 um or more (8% less at 2 to 10 um), so the global route's extra
length hides a little of the missing coupling.

Layer assignment. The router moved wire off M2 and M3 (routed over global:
M2 0.65, M3 0.83) and kept the upper layers within 6% (M4 0.99, M5 0.94,
M6 0.97, M7 0.96). On the critical nets the layer split agrees within a
few microns (see ``net19151`` above), so layer assignment is not a cause.

Clock. The extracted clock nets have 0.86 of the estimate's C and 0.79 of
its R (2,019 nets), which is where the earlier clock arrival comes from. On
the 20 paths the capture clock arrives 35.6 ps earlier on average and the
launch clock 30.7 ps, which costs 4.9 ps.

To sum up, the flow's estimate is right or pessimistic on average and
cannot see coupling. Long nets in the crowded upper layers carry 1.2 to 1.5
times the capacitance that the layer values give them, and the extracted
worst path runs through three of them.

A fix in the flow
=================

Nothing was changed in the flow. Three layer RC files were tried on the
same global-route database (no repair was run with them), with the endpoint
comparison above:

================================ ============ ======== ======= ======= ================
layer RC for the estimate        worst slack  median   10%     worst   path 1 endpoint
                                 (estimate)   change   change  change  (estimate)
================================ ============ ======== ======= ======= ================
flow (``flow/layer_rc.tcl``)     +7.76        +13.7    -14.2   -54.1   +35.91
fitted on global lengths, nets   +34.35       -29.2    -51.2   -83.2   +64.94
of 50 um or more
fitted on global lengths, every  +35.13       -30.2    -50.1   -82.8   +64.58
net
flow, with the C of M4, M6 and   -7.91        +16.0    -10.6   -43.8   +25.52
M7 from the long-net fit
================================ ============ ======== ======= ======= ================

The fit on global lengths (the model the estimate uses), over the nets of
50 um or more, gives per layer (kohm/um, fF/um):

===== ============= ============= ======= =======
layer resistance    capacitance   R ratio C ratio
===== ============= ============= ======= =======
M2    3.274e-02     0.1129        0.71    0.61
M3    3.436e-02     0.1306        0.95    0.85
M4    2.057e-02     0.1913        1.01    1.01
M5    1.772e-02     0.1619        0.92    0.94
M6    1.141e-02     0.1853        0.96    1.05
M7    1.105e-02     0.1788        0.88    1.22
===== ============= ============= ======= =======

These values must not go into the flow. They lower M2 and M3 by 15 to 40%,
because the global route overstates those layers' length, and the estimate
then reads 29 ps better than the extraction at the median and 83 ps at the
worst. The likely reason is that the short nets on M2 and M3 carry C at
their pins and vias that does not scale with the global length, but this
was not checked.

The only trial that helped keeps the flow's values and raises the
capacitance of M4, M6 and M7 to the long-net fit on global lengths (0.1913,
0.1853 and 0.1788 fF/um). It took 10 of the 54 ps off the worst endpoint's
error, narrowed the 10% tail from -14.2 to -10.6 ps, and left the median
pessimistic (+16.0 ps). It also makes the estimate 16 ps harder on the
worst SRAM data pin, which the extraction already reads 20 ps better. A
flow change along those lines would be:

- Raise the C of M4, M6 and M7 in ``flow/layer_rc.tcl`` to those values,
  and judge the cost in repair buffers and area on a full run.
- Keep the ECO on the extraction as the step that closes the tail, since no
  layer value carries a net's neighbours. The 30 ps setup margin at global
  route covers the median change, not the tail.
- Put the clock's setup uncertainty back on the macro clock pins in the
  flow SDC (``set_clock_uncertainty -setup 30`` beside the pin hold value),
  so that the repairs before the ECO time the macro pins as the ECO and
  sign-off do.

Slew pins
=========

The 20 worst slew pins of the extraction lie on 8 nets. The four nets with
pins over the 320 ps limit already read over it in the estimate at the end
of the stage, behind the drivers of ``5_route.odb`` (before the ECO's
upsizing):

================= ================= =========== ================ ====================
pin               driver            slew (ps)   global / routed  routed / half-
                                    est / ext   length (um)      perimeter
================= ================= =========== ================ ====================
``place22527/A``  BUFx16f           351.1/360.4 296.4/230.2      1.73
``_196417_/B2``   BUFx3             390.2/352.0 228.6/168.3      1.86
``scan_out[0]``   BUFx16f           369.5/350.8 266.2/230.1      1.49
``_130257_/B2``   BUFx16f           356.5/339.2 258.8/220.0      1.85
================= ================= =========== ================ ====================

So these misses were on the block when the stage ended, not made by the
detailed route, and three of them read better once extracted. Whether
``repair_design`` had them under its 224 ps margin before the setup repair,
the hold buffers and the incremental route of the same stage cannot be
read from its log and was not checked. The nets that did grow in routing
started at the margin: ``net19151`` (227 to 296 ps), ``_086065_`` (222 to
294 ps) and ``_086111_`` (222 to 294 ps). All three are long nets on M5 to
M7, and their slew rose by 31 to 33% with 18 to 36% more capacitance.

Not done
========

- Hold and the fast corner were not compared. Every figure is setup or
  slew at SS.
- Only ``clean-cnu2`` was read. The earlier run's step (+29.0 to -8.4 ps)
  was not looked at.
- The layer RC trials re-estimated the netlist that the flow had repaired
  with its own values. No flow run was made with them, so their cost in
  buffers and area and the slack a run would reach are unknown.
- A net's total R is the sum of its resistors. The driver-to-load R was
  also computed, for the picked nets only. The estimate's vias were counted
  as its resistors of exactly a via's value.
- The first stage-SDC session stopped on a ``report_wire_length`` call
  without nets (its slack lines had been read). Two endpoint sessions were
  stopped and run again after their slack column came out in seconds.
