=======================================
full-cnu2: scan, clock tree and routing
=======================================

The frozen RTL (NUM_CNU = 2) went from synthesis towards GDS with the committed
flow on eight threads: scan swap after the floorplan, chain stitch after
global placement, the project's clock tree and repair, global and detailed
routing on M2 to M7. Detailed routing did not converge within the session,
so the whole ``signoff run`` of a routed block is still to come. Macro timing rests on
the typical-only SRAM views, so every macro figure is an estimate.

Scan and placement
==================

``flow/scan_swap.tcl`` swapped 19,200 flops to SDFH (1,400 um2 more cell
area) and kept the 12 synchronizer flops plain. After global placement
``flow/scan_stitch.tcl`` cut 16 chains of 1,200 flops with one lockup latch,
on chain 4 where the ring_clk flops pass to the clk flops::

    scan stitch: 16 chains of 1200 to 1200 flops, lockup latches 1, chain wire 39304 um by Manhattan estimate
    scan chains: PASS  16 chains of 1200 to 1200 flops (spread 0.00%), 19200 of 19200 scan flops, 12 plain flops
    scan shift: PASS  16 chains, 2400 edges, 19216 scan_out bits compared (build 397 s, simulation 1 s)

Global placement took 22 minutes. With ideal clocks the placed block had
WNS 0 at SS and a worst hold of -10.7 ps at FF. The floorplan check gave 56.0%
of the fixed core before the swap and 58.0% after it, and 13.8% SLVT cells.

Clock tree
==========

.. image:: full-cnu2-cts.png

The first tree was stopped after its repair, because the script that hangs
each macro on the register tree had picked the nearest leaf buffer of either
clock. Channel bank 4 sat on a ring_clk leaf::

    [INFO FLW-0943] u_channel_bank_4.u_sram: clk from clknet_0_ring_clk, beside clkbuf_3_3__f_ring_clk at 14.8 um

``flow/post_cts.tcl`` now files every leaf under the clock port at its root
and hangs a macro only on a leaf of its own clock. In the second tree all 18
macros are on clk leaves 5 to 32 um from their clock pins.

The flow's constraints keep hold between the two clocks, because the scan
mode captures across the register handshake with both clocks in phase. The
ring_clk tree is about 100 ps deep against about 370 ps for clk, so the
handshake's ring_clk to clk paths started 322 ps short of hold, and the
repair put delay cells on them.

================================ ============ ============ =================
figure                           after tree   after repair after global route
================================ ============ ============ =================
setup WNS, SS                    -39.5 ps     0            +3.6 ps
worst hold, FF                   -324.7 ps    +2.5 ps      met (10 ps margin)
clk skew, SS                     160 ps
ring_clk skew, SS                39 ps
hold buffers                                  3,651        +502
overflow                                                   0 (M2 36%, M3 36%)
runtime                          9 min                     34 min
================================ ============ ============ =================

The clk skew is set by the macros: message bank 4's clock pin arrives at
526 ps against 367 ps at the flops that take its read data.

Detailed routing
================

The first detailed route of this build (64 iterations allowed) ended its
first pass after 49 minutes on eight threads, with a peak of 40.6 GB::

    [INFO DRT-0199]   Number of violations = 44091.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   2615      0    534      0    153      0      3      0      6      0      0
    Metal Spacing      342   1082      0   2213      0    118      0     11      0     21      0      2
    Recheck             41   7884      0   5057      0   1062      0    134      0     37      0      4
    Short                0   4069    134    880     20    152     11     86     11     87      3      6
    eolKeepOut           0  14325      0   1761      0    658      0     24      0     21      0      0

Two thirds of the violations are on M2, and the picture after the tree shows
why: global placement packs the band between the macro rows and the channels
between the north macros, while the south channels stay nearly empty. At that
rate the route would not have converged within the session, so it was stopped
in its second pass and started again with ``DETAILED_ROUTE_END_ITERATION=1``
on the command line, to reach a GDS however dirty. The committed settings keep
the flow's 64 iterations. The next runs should spread the band (a lower
placement density there, or padding on the scan flops) and reserve part of M2
in global routing, and be judged at global route by the M2 use before any
detailed route is started.

Preview of the logic checks
===========================

To find configuration faults before the routed database existed, the logic and
constraint checks ran on the globally routed database (``--only`` with the
final database replaced, so not a sign-off run)::

    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  macros       11 of 11 items passed, 190 s
    PASS  crossings    12 of 12 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 282 s
    FAIL  gatesim      10 of 22 items passed, 954 s
    FAIL  rtl          5 of 6 items passed, 1445 s
            fail registers: 491 of 21578 registers' next states differ from the RTL: gen_cnu[0].u_cnu.u_vn_front.match_cost[1][0], ...

Gate-level simulation failed on two bench faults, both fixed: the bench judged
an output beat that a core from a random start may show before its reset acts,
and the macro models did not find a planted fault's instance in the flattened
netlist. After the fixes gatesim passed 22 of 22. The ``rtl`` failure stands
open: 442 registers of the variable-node front end (``match_cost``,
``select_cost``, ``rank_x_ahead`` and others, all in multi-dimensional arrays)
differ from the RTL by name-matched next state, and 443 names are found on
one side only. The synthesised netlist equals the final one (``equiv``) and
passes every bench run at gate level, so a naming mismatch of those arrays is
suspected but not shown. The grid failure there (8,676 supply pins of late
repair buffers) is cleared by the final stage's global connect.

Second route and final report
=============================

The run with ``DETAILED_ROUTE_END_ITERATION=1`` made two passes (55 minutes
for the second, peak 42.3 GB) and left 6,185 violations, still mostly M2
end-of-line keep-outs (2,274) and M3 spacing (888). The final report on the
extracted parasitics of that dirty route, read once for each corner
(``6_timing.rpt``)::

    worst slack max -40.6
    tns max -71.6
    worst slack min -4.5
    cells L     31444   26.7%
    cells R     70291   59.8%
    cells SL    15816   13.5%

The clk setup skew was 164 ps. The GDS merge finished after the session's
last report was written.

Whole sign-off run
==================

The final database and GDS of this route were kept as the ``route2`` results
folder, and the whole ``signoff run`` read them in every mode at every corner
(``signoff run signoff/nbldpc.toml -D variant=route2 --record -j 6``, 99
minutes). It wrote ``runs/signoff.csv``. The verdict::

    SIGNOFF FAIL nbldpc (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical; open: goals

The layout checks fail on the unfinished route, as expected: 5,351 markers
of the router's own rules (2,274 M2 end-of-line keep-outs and 886 M3
spacings lead), 473 shorts between nets in ``routing``, 103 deck markers in
classes that a stock block doesn't break, and 279 shorts in the ``lvs``
trace. The rest::

    FAIL  ir           drop/VDD: 3.1403 % (at most 3), 22 mV at u_output_slot_0.u_regfile (298.696, 130.944)
    FAIL  slack        setup/func/SS: -0.040578 ns (at least 0), gen_cnu[1].u_cnu.posterior_select[6]$_SDFF_PP0_/QN to gen_cnu[1].u_cnu.u_posterior.u_list[92]$_DFFE_PP_/D; 6 of 40893 endpoints miss
                       hold/func/SS: -0.005338 ns (at least 0), scan_in[0] to gen_cnu[0].u_cnu.u_list_store.u_list[1][218]$_DFFE_PP_/SI; 2 of 40883 endpoints miss
                       hold/scan/SS: -0.34401 ns (at least 0), ring_rst_n to u_control.u_ring_reset_core.u_sync.first$_DFF_P_/D; 7 of 60091 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.078643 ns (at most 0.05), u_bank_buses.message_wdata[101]$_DFF_P_/CLK at 0.4541, mean 0.3754; 2 of 262 port registers over
    FAIL  electrical   slew/func/SS: 305 pins over; worst _138303_/A2 0.3981 ns (at most 0.32)
                       port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[4]
    FAIL  rtl          registers: 1224 of 20678 registers' next states differ from the RTL
                       macros: 1938 of 2516 macro inputs differ from the RTL

Each miss has a cause and a change:

- In the scan mode ``test_mode`` takes the reset synchronizers out of the
  path, so ``ring_rst_n`` reaches clk flops directly, and the scan constraints
  timed it against ring_clk, whose tree is 270 ps shallower. The scan mode now
  times it against clk, and the flow constraints give both reset pins a hold
  check against clk, which the flow did not see before.
- The three scan inputs had no load when the flow buffered the ports, because
  the chains are stitched after that. The ECO buffers every input that meets
  logic directly.
- Slew: the repair now keeps 20% below the Liberty limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``), and the ECO repeats it on the extracted parasitics.
- IR drop: the register files draw 2 mW (an estimate) through the M5 straps
  that happen to cross them. Straps over the register files at a finer pitch
  belong in the next floorplan; this pass keeps its grid.
- The two port registers off the mean sit on late leaves of the clk tree.
  The ECO moves a port register more than 35 ps off the mean to a leaf within
  30 um that is nearer it.
- The ``rtl`` check now also finds 1,938 macro inputs that differ, more than
  the preview on the globally routed database. Its cause is not yet found.

