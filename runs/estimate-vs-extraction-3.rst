=========================================================
estimate-vs-extraction-3: the release run of flow 1.1
=========================================================

The same comparison as ``estimate-vs-extraction-2.rst``, on run
``release11-cnu2`` (``release11-cnu2.rst``): the estimate on its
``5_1_grt.odb`` against the extraction of its ``5_route.odb``, at the slow
corner for setup and slew and at the fast corner for hold, with the flow
constraints as the ECO reads them. The extraction is the ECO's own
(``6_eco_before.spef``).

Every table below was made from the repository at commit 794714c plus the
fix of this study's scripts that lands with this record: ``make
estimate-study STUDY_SPEF=.../eco/6_eco_before.spef`` ran
``scripts/estimate_vs_extraction.tcl`` in one session a view (two threads
each, 222 s and 213 s, 3.5 and 3.7 GB) and
``scripts/estimate_vs_extraction.py``, which wrote the setup and slew
tables as they stand here; ``make hold-study`` with the same inputs ran
``scripts/hold_endpoints.tcl`` and ``scripts/hold_endpoints.py`` for the
hold table.

The first ``make estimate-study`` on this run failed in the reducer
("estimate.slews.tsv does not list the picked slew pins in their order"):
four of the picked slew pins sat on nets with brackets in their names, which
the extraction session wrote in the database's escaped form; the lists
printed them so, the reducer's pick unescaped them, and the length report
could not find them (STA-0361). The session now names the nets as STA
prints them and the reducer compares plain names. In run ``trial11-cnu2`` no
picked slew net had a bracket.

Both views hold the same 130,286 nets besides power and ground, each with the same driver cell and fanout. The extraction's SPEF is the ECO's own (``6_eco_before.spef``).

Worst slack
===========

==========  ================  ========  =================  ===========================================================
view        worst slack (ps)  TNS (ps)  failing endpoints  worst endpoint
==========  ================  ========  =================  ===========================================================
estimate    +40.00            +0.0      0                  ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[34]$_DFF_P_/D``
extraction  +18.01            +0.0      0                  ``gen_cnu[0].u_cnu.u_posterior.c_open[1]$_DFFE_PP_/D``
==========  ================  ========  =================  ===========================================================

Endpoint slack
==============

==========  =====  =====  ======  =====  =====  =====
endpoints   count  mean   median  10%    90%    worst
==========  =====  =====  ======  =====  =====  =====
registers   1,017  +15.4  +16.6   -7.3   +36.8  -33.0
macro pins  1      +24.3  +24.3   +24.3  +24.3  +24.3
==========  =====  =====  ======  =====  =====  =====

Changes are extraction minus estimate in ps, over the endpoints under 100 ps in either view, so a positive change means the extraction is better. Every endpoint under 100 ps in one view is listed in the other. Not in the table: 2 ports.

Worst paths
===========

==============  =====  ============  =============  ==========  ==========
paths           slack  launch clock  capture clock  data cells  data wires
==============  =====  ============  =============  ==========  ==========
path 1          -31.5  -30.3         -35.7          -2.6        +25.0
mean of the 20  -14.8  -32.0         -31.6          -2.4        +14.6
==============  =====  ============  =============  ==========  ==========

The 20 worst setup paths of the extraction were reported through the same pins in both views (19 of 20 with the same edge at every pin). Changes are extraction minus estimate, in ps. Path 1 runs from ``gen_cnu[0].u_cnu.posterior_select[6]$_SDFF_PP0_/CLK`` to ``gen_cnu[0].u_cnu.u_posterior.c_open[1]$_DFFE_PP_/D`` and reads +49.48 ps in the estimate and +18.01 ps once extracted.

Nets of path 1
==============

============  =========  ======  ===========  ===========  ===============  ==============  =======================  ======================  =================
net           driver     fanout  global (um)  routed (um)  R est/ext (ohm)  C est/ext (fF)  wire delay est/ext (ps)  load slew est/ext (ps)  delay change (ps)
============  =========  ======  ===========  ===========  ===============  ==============  =======================  ======================  =================
``net20838``  BUFx6f_L   2       112.3        109.8        2432/2301        19.05/23.40     21.4/40.5                73.1/127.1              +27.1
``net29121``  BUFx10_L   30      139.1        114.0        6059/5906        19.90/19.95     44.5/50.8                139.0/156.7             +7.8
``net20201``  BUFx6f_L   4       76.4         72.5         2652/2767        12.34/12.51     14.7/15.7                51.0/53.5               +2.8
``net20199``  BUFx2_L    8       36.5         31.1         1660/1610        5.29/6.04       5.5/6.1                  49.7/53.7               +1.8
``_080364_``  XNOR2x2_R  1       1.7          1.0          181/101          0.32/0.20       0.1/0.1                  16.9/18.1               +1.0
============  =========  ======  ===========  ===========  ===============  ==============  =======================  ======================  =================

A net's delay change is that of its wire on the path and of the cell that it drives there. The 5 nets listed make +40.5 ps of the +24.3 ps that path 1's nets carry together. The launching cell's own delay changed by -1.9 ps. R is the sum of the net's resistors and C its total capacitance in the SPEF of each view. Lengths come from the length reports.

Slew pins
=========

==========================================================  =================================================  ========  =================  ==================  =====================
pin                                                         net                                                driver    slew est/ext (ps)  global/routed (um)  routed/half-perimeter
==========================================================  =================================================  ========  =================  ==================  =====================
``gen_cnu[0].u_cnu.u_posterior.key_c_symbol[2]$_DFF_P_/D``  ``gen_cnu[0].u_cnu.u_posterior.c_best_symbol[2]``  INVx1_R   207.0/267.0        71.8/69.0           1.44
``_132492_/Y``                                              ``gen_cnu[0].u_cnu.u_posterior.c_best_symbol[2]``  INVx1_R   206.0/265.1        71.8/69.0           1.44
``gen_cnu[1].u_cnu.u_posterior.best_word[10]$_DFF_P_/D``    ``gen_cnu[1].u_cnu.u_posterior.key_word[10]``      INVx1_R   196.9/263.1        67.3/65.1           1.01
``_124857_/Y``                                              ``gen_cnu[1].u_cnu.u_posterior.key_word[10]``      INVx1_R   196.3/261.1        67.3/65.1           1.01
``_145664_/B1``                                             ``_015447_``                                       SDFHx1_L  206.9/260.6        78.7/71.9           1.34
``gen_cnu[1].u_cnu.u_posterior.key_word[92]$_DFF_P_/D``     ``gen_cnu[1].u_cnu.u_posterior.c_list[92]``        INVx1_R   199.6/258.4        64.4/62.5           1.00
``u_message_bank_3.rdata[44]$_DFF_P_/SI``                   ``_015447_``                                       SDFHx1_L  205.4/258.4        78.7/71.9           1.34
``_192331_/C``                                              ``_015447_``                                       SDFHx1_L  205.4/258.3        78.7/71.9           1.34
``_192335_/C``                                              ``_015447_``                                       SDFHx1_L  205.3/258.3        78.7/71.9           1.34
``u_message_bank_3.rdata[45]$_DFF_P_/QN``                   ``_015447_``                                       SDFHx1_L  205.3/258.3        78.7/71.9           1.34
``_144784_/A``                                              ``net24406``                                       BUFx2_L   197.0/257.7        141.4/137.8         1.25
``_136403_/A1``                                             ``gen_cnu[0].u_cnu.u_posterior.c_list[118]``       INVx1_R   207.7/257.1        65.5/62.7           1.35
``_149271_/A1``                                             ``gen_cnu[1].u_cnu.u_posterior.c_list[92]``        INVx1_R   199.0/256.8        64.4/62.5           1.00
``_107833_/Y``                                              ``gen_cnu[1].u_cnu.u_posterior.c_list[92]``        INVx1_R   199.0/256.7        64.4/62.5           1.00
``_144776_/A2``                                             ``net25471``                                       BUFx2_L   201.4/256.4        152.2/144.8         1.34
``gen_cnu[0].u_cnu.u_posterior.key_word[118]$_DFF_P_/D``    ``gen_cnu[0].u_cnu.u_posterior.c_list[118]``       INVx1_R   207.1/255.7        65.5/62.7           1.35
``_108542_/Y``                                              ``gen_cnu[0].u_cnu.u_posterior.c_list[118]``       INVx1_R   207.1/255.7        65.5/62.7           1.35
``_173388_/B``                                              ``_034629_``                                       AND3x1_R  207.8/255.4        70.7/67.0           1.00
``_173387_/Y``                                              ``_034629_``                                       AND3x1_R  206.5/253.5        70.7/67.0           1.00
``_192001_/B2``                                             ``net25814``                                       BUFx10_L  162.3/252.3        135.7/95.6          3.01
==========================================================  =================================================  ========  =================  ==================  =====================


Hold
====

Hold slack at FF of every endpoint under 20 ps in either view (the ECO read
+1.01 ps at the same worst endpoint). Changes are extraction minus estimate
in ps. The estimate is read in the study's own session on ``5_1_grt.odb``
with the constraints as the ECO reads them; it puts the worst hold at
+15.07 ps, 2.9 ps under the 18.00 ps that the global-route stage reported
at its end. That difference was not traced.

::

    worst hold: estimate +15.07 ps, extraction +1.01 ps
    endpoints under 20 ps in one view: 4295, in both lists: 4289
    
    =============== ===== ======= ======= ======= ======= =======
    endpoints       count mean    median  10%     90%     worst
    =============== ===== ======= ======= ======= ======= =======
    scan inputs     3862     -0.8    -0.7    -1.6    +0.0   -14.1
    other endpoints 427      -2.7    -1.8    -6.9    +0.0   -19.4
    =============== ===== ======= ======= ======= ======= =======
    
    worst extracted endpoints (estimate, extraction, launch):
      gen_cnu[0].u_cnu.u_posterior.write_word[109]$_SDFF_PN0_/D  +20.43  +1.01  gen_cnu[0].u_cnu.u_posterior.best_word[109]$_DFF_P_/QN
      u_detector_writer.list_q[92]$_DFF_P_/D  +17.51  +3.27  det_list[92]
      u_detector_writer.list_q[100]$_DFF_P_/D  +16.50  +5.16  det_list[100]
      u_bank_buses.message_wdata[97]$_DFF_P_/D  +22.34  +5.89  gen_cnu[0].u_cnu.u_posterior.write_word[97]$_SDFF_PN0_/QN
      u_bist_1.large_read[2]$_SDFF_PP0_/SI  +19.83  +7.21  gen_cnu[1].u_cnu.u_posterior.u_list[43]$_DFFE_PP_/QN
      u_bank_buses.message_wdata[87]$_DFF_P_/D  +22.92  +7.62  gen_cnu[0].u_cnu.u_posterior.write_word[87]$_SDFF_PN0_/QN
      u_channel_bank_6.rdata[57]$_DFF_P_/SI  +19.53  +7.68  u_channel_bank_6.rdata[55]$_DFF_P_/QN
      u_bank_buses.message_wdata[98]$_DFF_P_/D  +24.16  +8.00  gen_cnu[0].u_cnu.u_posterior.write_word[98]$_SDFF_PN0_/QN
      gen_cnu[0].u_cnu.u_vn_front.match_symbol[1]$_DFF_P_/SI  +15.28  +8.03  scan_in[3]
      u_bank_buses.message_wdata[61]$_DFF_P_/D  +24.46  +8.16  gen_cnu[0].u_cnu.u_posterior.write_word[61]$_SDFF_PN0_/QN

The worst extracted endpoint is not a scan input:
``gen_cnu[0].u_cnu.u_posterior.write_word[109]/D``, launched by
``best_word[109]`` in the same unit, +20.43 ps in the estimate and +1.01 ps
extracted, a loss of 19.4 ps. One other endpoint in ten loses 6.9 ps or
more; scan inputs lose under 1.6 ps in nine cases of ten. Setup path 1 of
this study shows where such a loss can come from on a short path: the
extraction reads both of its clock arrivals about 30 ps earlier than the
estimate (launch -30.3 ps, capture -35.7 ps), so a difference of a few ps
between two leaves of the tree moves a hold check by as much. The clock
arrivals at this endpoint were not read separately.

What changed against the second study
=====================================

================================== ============== ============== ==============
figure (extraction minus estimate) clean-cnu2     trial11-cnu2   release11-cnu2
================================== ============== ============== ==============
register endpoints, median         +13.7 ps       +12.0 ps       +16.6 ps
register endpoints, 10%            -14.2 ps       -8.6 ps        -7.3 ps
register endpoints, worst          -54.1 ps       -26.3 ps       -33.0 ps
macro pins, worst                  -24.4 ps       +6.6 ps        +24.3 ps
worst slack, estimate / extraction +7.76 / -18.24 +1.43 / +10.64 +40.00 / +18.01
hold, other endpoints, worst       n/a            -14.4 ps       -19.4 ps
================================== ============== ============== ==============

The setup tail stayed near the second study's: the worst register endpoint
lost 33.0 ps, on a 110 um net driven by a ``BUFx6f`` whose capacitance
grew from 19.1 to 23.4 fF once extracted (+27.1 ps with its load), and the
40 ps margin left 18 ps of setup. The worst slew pins sat at 162 to 208 ps
in the estimate (the 35% margin is 208 ps) and grew by 23 to 55%, the most
on a 96 um net routed at three times its half-perimeter; all stayed under
the ECO's 288 ps trigger (worst 267.0 ps). Hold is now the tail that sets off the ECO: one
endpoint lost 19.4 ps against 14.4 ps in the trial, so the 18 ps margin at
global route left 1.01 ps.

Not done
========

- Only the slow corner was compared for setup and slew, and only the fast
  corner for hold.
- The clock arrivals at the worst hold endpoint were not separated from its
  data path.
