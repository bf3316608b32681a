====================================================
close-cnu2: margins for the step to the routed block
====================================================

Run ``eco-cnu2`` met setup, hold and slew on the block of ``grid-cnu2``,
but only through an ECO whose detailed route covers the whole die again:
the flow then took about 6.8 hours to the ECO's GDS on the machine of that
run, and ``make signoff`` no longer fitted one session. This run moves what
that ECO mended to the steps before detailed routing, so that the routed
block meets sign-off as it stands and the ECO stage has nothing to do:

=================================== ====================== ============================
setting                             grid-cnu2              close-cnu2
=================================== ====================== ============================
``SETUP_SLACK_MARGIN``              10 ps                  30 ps
``SLEW_MARGIN``                     20%                    30%
hold at the 20 macro clock pins     clock's 8 ps and 10 ps 23 ps uncertainty in the
                                    of margin              flow constraints, 10 ps of
                                                           margin
ring_clk buffers far from the port  ECO on the routed      after the tree
registers                           block
port buffer on ``test_mode``        ECO on the routed      after the tree
                                    block
ECO repair margins                  the flow's             setup 5 ps, hold 2 ps,
                                                           slew and capacitance 5%
ECO reads                           ``6_final.odb``        ``5_route.odb``
=================================== ====================== ============================

The margins follow the step from global route to extraction in
``grid-cnu2``: 34 ps of setup on its worst path, 20 ps of hold at the SRAM
pins at FF, and up to 35% more slew on two-pin nets (346 ps from at most
256 ps). A hold margin of 25 ps for every endpoint was tried first: hold
repair after the tree then found 17,453 endpoints, nearly every scan input,
and was stopped. The extra hold therefore stands only on the macro clock
pins, in ``constraints/nbldpc_flow.sdc``, and the ECO takes it off again.

The whole flow ran from an empty ``build/`` at commit a62f1cc, on eight
threads. Synthesis, the floorplan and placement ran at commit e30cf33,
whose only difference before the tree is the flow constraints' macro-pin
line, which those steps do not read for hold; ORFS wanted to start
synthesis again for the changed file, and the dates of the files were put
back so that it did not.

Placement, tree and global route
================================

=============================== ================= =================
figure                          grid-cnu2         close-cnu2
=============================== ================= =================
global placement                20 min            8 min
slew buffers at placement       n/a               335 (128 nets)
hold buffers after the tree     2,814             3,585
global route, runtime           58 min            46 min
global route, slew violations   631 (20%)         1,021 (30%)
global route, slew buffers      1,258 (621 nets)  2,121 (994 nets)
global route, setup repair      n/a               265 endpoints: 91
                                                  buffers, 315 resized
                                                  (226 VT swaps)
global route, hold buffers      445               542
global route, WNS / hold        +10.2 ps / met    +29.0 ps / +10.0 ps
global route, overflow          0                 0
global route, wire length       1,610,056 um      1,614,099 um
=============================== ================= =================

The runtimes are not comparable between the runs: this one ran on a
machine whose global placement took 8 minutes for the 20 of ``grid-cnu2``,
on the same eight threads.

.. image:: close-cnu2-congestion.png

The congestion map (``make congestion-image``) is that of ``grid-cnu2``:
the band between the macro rows is the fullest region, with no overflow.

Detailed route
==============

Detailed route on eight threads converged to 0 violations in seven passes,
in 65 minutes with pin access::

    [INFO DRT-0199]   Number of violations = 34423.
    [INFO DRT-0199]   Number of violations = 4248.
    [INFO DRT-0199]   Number of violations = 2606.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:15:52, elapsed time = 01:00:00, memory = 38209.63 (MB), peak = 41994.20 (MB)

ECO
===

The ECO's extraction of the routed block (``6_eco.rpt``, before any edit)::

    worst slack max -8.4
    worst slack min -2.9
    tns max -29.2

so the margins did not cover the step everywhere. Setup missed at 18
endpoints within the ECO's 5 ps, worst ``gen_cnu[0].u_cnu.u_vn_front.list[78]``,
against +29.0 ps at global route: that path lost at least 37 ps, more than
the worst path of ``grid-cnu2``. Hold missed at one flop,
``u_bank_buses.message_wdata[84]`` (-2.9 ps), which lost 13 ps of its 10 ps
margin; no macro pin missed. Five nets were over 95% of the slew limit.

The repair session, at the ECO's margins:

=============================== ==========================================
step                            result
=============================== ==========================================
clock buffers moved             none (the three ring_clk buffers had moved
                                after the tree)
port buffers                    none (``test_mode`` got its buffer after
                                the tree)
slew repair                     5 violations, 3 buffers in 5 nets
setup repair                    18 endpoints, 7 resized (6 VT swaps, 1
                                up), +7.1 ps estimated
hold repair                     2 buffers, +3.0 ps estimated
legalization                    11 cells
nets to route again             25 (26 without wires)
=============================== ==========================================

A first repair session also moved ``clkbuf_7_0__f_clk``, a buffer that
drives one flop and the next level of the tree, 26.5 um towards that flop;
the ECO now leaves such a buffer where the tree put it, as the step after
the tree does, and the session ran again.

The route first ran with every other wire kept. The router held 40 GB at
20% of its first pass, against 26 GB in the full route of this block, and
was stopped before the machine ran out of memory. The ECO route then ran
from the guides with every signal wire taken out, as in ``eco-cnu2``.

ECO route and final report
--------------------------

The ECO route from the guides (123,060 signal wires taken out, eight
threads) converged in seven passes::

    violations by pass: 34,993 / 4,000 / 2,599 / 46 / 5 / 5 / 0
    [INFO DRT-0267] cpu time = 07:55:34, elapsed time = 01:06:26, memory = 35970.77 (MB), peak = 41304.70 (MB)

The flow's final report on the ECO's routed block (``6_timing.rpt``)::

    worst slack max -6.2
    tns max -6.2
    worst slack min 2.4
    cells SL    12305   10.1%

The second full route moved the wires of every net, and so the slacks
that the repair had set: one endpoint now misses, where the repair session
had estimated +7.1 ps on the old wires. It is the input port path from
``det_first`` to ``u_detector_writer.ready_q``, the worst endpoint at
global route as well (+29.0 ps there). It runs from the west pin through
three port and wire buffers and a long wire into an OR4x1 (154.6 ps with
its wire) and eight more gates. Its capture register is clocked at
350.9 ps, 77 ps before the 427.7 ps from which the port budget counts, and
that offset is most of the miss. The ECO's step that moves a port
register more than 35 ps from the mean arrival to a nearer leaf printed
nothing for this register, neither a move nor its warning, so the step
skipped it without a word; the cause has not been found yet.

Whole sign-off run
==================

``signoff run signoff/nbldpc.toml -D variant=eco --record -j 14 --out
build/signoff/full`` ran alone on the ECO's final database and GDS, in
every mode at SS, TT and FF, in 55 minutes. Its figures are in
``runs/signoff.csv``::

    figures: ... cell_area_um2=18293 wire_length_um=1.3564e+06 power_mw=178.89 period_ns=1 setup_slack_ns=0.006309 hold_slack_ns=0.002423 ...
    SIGNOFF FAIL nbldpc (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read setup 12.5 ps better than the flow's final report (+6.3 ps
against -6.2 ps): the flow's report counts the port path from
``det_first`` against the clock's mean latency, and sign-off meets it.

============================== ===================== =====================
check                          grid-cnu2             close-cnu2
============================== ===================== =====================
rtl                            pass (7 of 7)         pass (7 of 7)
routing, drc, lvs              pass                  pass
setup, every mode, SS          -23.8 ps              +6.3 ps
hold, every mode, FF           -10.0 ps              +2.4 ps
clock slew, TT                 81 ps on 9 ring_clk   80.8 ps on 1 flop
                               sinks (limit 60)      (limit 60)
slew, SS                       15 pins, 346 ps       2 pins, 339 ps
IR drop, VDD                   2.27%                 2.27%
bench, gatesim, mutants        pass                  pass
============================== ===================== =====================

The two misses:

- ``electrical``: ``_144820_/B1`` at 338.7 ps and ``wire33935/A`` at
  332.7 ps, each driven by an LVT buffer from the placement's repair
  (``place25590``, ``place22853``). The flow's extraction read the same
  figures. The ECO's repair had mended the five nets over 304 ps on the
  first route; the second route made these two longer.
- ``clocks``: 80.8 ps at TT on the clock pin of
  ``gen_cnu[0].u_cnu.u_vn_front.list[27]``, at (4.4, 4.6) um in the
  south-west corner. It hangs on ``clknet_7_0__leaf_clk``, a net of the
  tree's seventh level whose buffer ``clkbuf_7_0__f_clk`` also drives the
  leaf buffers and stands 26.5 um from it. The step after the tree moves a
  clock buffer beside its flops only if it drives flops alone, so that it
  cannot pull a trunk buffer off its place; the ECO of ``eco-cnu2``, which
  had no such bound, had moved this buffer and met the limit. The fix puts
  the flop behind a leaf buffer of its own before routing.

The IR drop, from the run's voltage files by ``scripts/ir_map.py``, is an
estimate on the specification's macro powers:

.. image:: close-cnu2-ir.png

=========================== ========== ========== =========== ===========
instance                    x (um)     y (um)     VDD drop    VSS bounce
=========================== ========== ========== =========== ===========
u_output_slot_0.u_regfile   298.7      130.9      2.27  %     2.18  %
u_output_slot_1.u_regfile   298.7      95.1       2.20  %     2.24  %
u_message_bank_1.u_sram     77.8       181.7      1.04  %     0.94  %
u_message_bank_2.u_sram     98.6       181.7      1.01  %     0.92  %
u_message_bank_0.u_sram     37.1       181.7      0.99  %     0.86  %
u_message_bank_3.u_sram     139.3      181.7      0.95  %     0.86  %
u_message_bank_4.u_sram     160.0      181.7      0.92  %     0.81  %
u_channel_bank_1.u_sram     77.8       44.3       0.87  %     0.86  %
u_message_bank_5.u_sram     200.7      181.7      0.86  %     0.72  %
u_message_bank_6.u_sram     221.4      181.7      0.85  %     0.71  %
u_channel_bank_0.u_sram     37.1       44.3       0.84  %     0.80  %
u_channel_bank_2.u_sram     98.6       44.3       0.81  %     0.81  %
u_message_bank_7.u_sram     262.2      181.7      0.80  %     0.65  %
u_channel_bank_3.u_sram     139.3      44.3       0.75  %     0.76  %
u_channel_bank_4.u_sram     160.0      44.3       0.74  %     0.72  %
u_channel_bank_6.u_sram     221.4      44.3       0.70  %     0.65  %
u_channel_bank_5.u_sram     200.7      44.3       0.69  %     0.64  %
u_channel_bank_7.u_sram     262.2      44.3       0.65  %     0.58  %
densest 10 um tile          120.0      190.0      0.95  %     0.86  %
=========================== ========== ========== =========== ===========

The densest tile holds 525 cells. Worst over the block: VDD 2.27 %, VSS 2.24 % of 0.7 V.

Threshold-voltage swaps
=======================

``make eco-swap`` (``flow/eco_swap.tcl``) ran after the whole run on the
ECO's final database with the flow's own SPEF, which read the same two
slews as sign-off. It swaps the driver of each pin above 288 ps (90% of
the limit) to the SLVT cell of the same size, whose footprint and pins are
those of the cell it replaces, so no wire changes; the final report and
GDS were then written again (13 minutes in all). It found 14 pins, two of
them ``scan_out`` ports and two whose drivers were SLVT already, and made
nine swaps: the LVT buffers ``place25590`` and ``place22853`` that drive
the two pins over the limit, five more buffers and gates, and one scan
flop. The flow read setup and hold unchanged (-6.2 ps and +2.4 ps in its
report), and the SLVT count rose from 12,305 to 12,314.

``signoff run signoff/nbldpc.toml -D variant=eco --only electrical,clocks
-j 8`` on the swapped database (29 minutes)::

    fail slew/func/SS: 1 pins over; worst _144820_/B1 0.3252 ns (at most 0.32)
    fail slew/func/TT: 80.795 ps (at most 60), gen_cnu[0].u_cnu.u_vn_front.list[27]$_DFF_P_/CLK; 1 of 19213 pins over
    SIGNOFF PARTIAL nbldpc (not signed off): 0 passed; open: clocks, electrical; ...

The swaps took ``wire33935/A`` under the limit and ``_144820_/B1`` from
338.7 to 325.2 ps, still 5 ps over: its driver is now an SLVT BUFx3, so that
net needs a larger driver or a buffer, and so a new route. The clock-slew
pin is unchanged, as expected.

.. image:: close-cnu2-route.png

The routed picture (signal and clock wires over the macros) is that of
``eco-cnu2``.

Worst paths
===========

``make worst-paths FINAL_VARIANT=eco WORST_PATHS_SIGNOFF=build/signoff/full`` on the
ECO's final database (after the swaps) with the whole run's parasitics, one
session a mode and corner:

=====  =====  ======  ===================================================================  =============================================================  ====================  =====================  =====  =====  ==========
Check  Mode   Corner  Startpoint                                                           Endpoint                                                       Start unit            End unit               Logic  Cells  Slack (ps)
=====  =====  ======  ===================================================================  =============================================================  ====================  =====================  =====  =====  ==========
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.transport_message[109]$_DFFE_PP_/QN``  ``gen_cnu[0].u_cnu.u_vn_front.match_cost[23]$_SDFF_PP0_/D``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   14     20     6.3
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_x_ahead[48]$_DFF_P_/QN``          ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[25]$_DFF_P_/D``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   14     19     11.1
setup  func   SS      ``det_first``                                                        ``u_detector_writer.ready_q$_SDFF_PP0_/D``                     ``(port)``            ``u_detector_writer``  7      12     11.7
setup  func   SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_x_ahead[48]$_DFF_P_/QN``          ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[3]$_DFF_P_/D``     ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   12     20     12.5
setup  func   SS      ``u_bist_3.large_active$_SDFFE_PP0P_/QN``                            ``u_channel_bank_7.u_sram/wd_in[2]``                           ``u_bist_3``          ``u_channel_bank_7``   1      12     14.6
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.transport_message[109]$_DFFE_PP_/QN``  ``gen_cnu[0].u_cnu.u_vn_front.match_cost[23]$_SDFF_PP0_/D``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   14     20     6.3
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_x_ahead[48]$_DFF_P_/QN``          ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[25]$_DFF_P_/D``    ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   14     19     11.1
setup  mbist  SS      ``det_first``                                                        ``u_detector_writer.ready_q$_SDFF_PP0_/D``                     ``(port)``            ``u_detector_writer``  7      12     11.7
setup  mbist  SS      ``gen_cnu[0].u_cnu.u_vn_front.rank_x_ahead[48]$_DFF_P_/QN``          ``gen_cnu[0].u_cnu.u_vn_front.select_symbol[3]$_DFF_P_/D``     ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   12     20     12.5
setup  mbist  SS      ``u_bist_3.large_active$_SDFFE_PP0P_/QN``                            ``u_channel_bank_7.u_sram/wd_in[2]``                           ``u_bist_3``          ``u_channel_bank_7``   1      12     14.6
hold   func   FF      ``gen_cnu[1].u_cnu.u_posterior.second_u_key[0]$_DFF_P_/QN``          ``gen_cnu[1].u_cnu.u_posterior.key_c_best[2]$_DFF_P_/SI``      ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   0      2      2.4
hold   func   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[1][386]$_DFFE_PP_/QN``        ``u_detector_writer.list_q[17]$_DFF_P_/SI``                    ``gen_cnu[0].u_cnu``  ``u_detector_writer``  0      1      3.1
hold   func   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][240]$_DFFE_PP_/QN``        ``gen_cnu[0].u_cnu.u_list_store.u_list[0][120]$_DFFE_PP_/SI``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      0      3.4
hold   func   FF      ``gen_cnu[1].u_cnu.u_posterior.u_list[43]$_DFFE_PP_/QN``             ``u_bist_1.large_read[2]$_SDFF_PP0_/SI``                       ``gen_cnu[1].u_cnu``  ``u_bist_1``           0      2      3.5
hold   func   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][216]$_DFFE_PP_/QN``        ``gen_cnu[0].u_cnu.u_forward.b_symbol[2][2]$_DFFE_PP_/SI``     ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      1      4.1
hold   mbist  FF      ``gen_cnu[1].u_cnu.u_posterior.second_u_key[0]$_DFF_P_/QN``          ``gen_cnu[1].u_cnu.u_posterior.key_c_best[2]$_DFF_P_/SI``      ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   0      2      2.4
hold   mbist  FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[1][386]$_DFFE_PP_/QN``        ``u_detector_writer.list_q[17]$_DFF_P_/SI``                    ``gen_cnu[0].u_cnu``  ``u_detector_writer``  0      1      3.1
hold   mbist  FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][240]$_DFFE_PP_/QN``        ``gen_cnu[0].u_cnu.u_list_store.u_list[0][120]$_DFFE_PP_/SI``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      0      3.4
hold   mbist  FF      ``gen_cnu[1].u_cnu.u_posterior.u_list[43]$_DFFE_PP_/QN``             ``u_bist_1.large_read[2]$_SDFF_PP0_/SI``                       ``gen_cnu[1].u_cnu``  ``u_bist_1``           0      2      3.5
hold   mbist  FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][216]$_DFFE_PP_/QN``        ``gen_cnu[0].u_cnu.u_forward.b_symbol[2][2]$_DFFE_PP_/SI``     ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      1      4.1
hold   scan   FF      ``gen_cnu[1].u_cnu.u_posterior.second_u_key[0]$_DFF_P_/QN``          ``gen_cnu[1].u_cnu.u_posterior.key_c_best[2]$_DFF_P_/SI``      ``gen_cnu[1].u_cnu``  ``gen_cnu[1].u_cnu``   0      2      2.4
hold   scan   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[1][386]$_DFFE_PP_/QN``        ``u_detector_writer.list_q[17]$_DFF_P_/SI``                    ``gen_cnu[0].u_cnu``  ``u_detector_writer``  0      1      3.1
hold   scan   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][240]$_DFFE_PP_/QN``        ``gen_cnu[0].u_cnu.u_list_store.u_list[0][120]$_DFFE_PP_/SI``  ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      0      3.4
hold   scan   FF      ``gen_cnu[1].u_cnu.u_posterior.u_list[43]$_DFFE_PP_/QN``             ``u_bist_1.large_read[2]$_SDFF_PP0_/SI``                       ``gen_cnu[1].u_cnu``  ``u_bist_1``           0      2      3.5
hold   scan   FF      ``gen_cnu[0].u_cnu.u_list_store.u_list[0][216]$_DFFE_PP_/QN``        ``gen_cnu[0].u_cnu.u_forward.b_symbol[2][2]$_DFFE_PP_/SI``     ``gen_cnu[0].u_cnu``  ``gen_cnu[0].u_cnu``   0      1      4.1
=====  =====  ======  ===================================================================  =============================================================  ====================  =====================  =====  =====  ==========

Checks and views
================

``make checks FINAL_VARIANT=eco`` passed every check on the ECO's final
database: floorplan, 16 chains of 1,200 flops with a shift through every
chain, four-state reset, SLVT 10.1% (12,314 of 122,319 cells), read latency
7 cycles, BIST 7,684 cycles with 18 of 18 macros and each planted fault at
its map bit, and at most one gate level at the macro pins, with the
self-tests. ``make views FINAL_VARIANT=eco`` built every view and ``make
views-check`` passed each stage (247 pins on the abstract, both Liberty
views and the netlist).
