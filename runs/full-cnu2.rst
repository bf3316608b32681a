=====================================================
full-cnu2: scan, clock tree, routing and whole sign-off
=====================================================

The frozen RTL (NUM_CNU = 2) went from synthesis to GDS with the committed
flow on eight threads: scan swap after the floorplan, chain stitch after
global placement, the project's clock tree and repair, global and detailed
routing on M2 to M7, fill and GDS. The whole ``signoff run`` then judged the
routed block in every mode at the slow and fast corners. Macro timing rests on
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
