========================================
place-cnu2: first placement at two units
========================================

The first full flow at NUM_CNU = 2 ran synthesis, floorplan and placement
(``make synth place`` with four threads, no scan yet). Synthesis gave 113,596
cells and 38,182 um2, of which 23,034 um2 are the 18 macros, so the standard
cells take 15,148 um2, close to the 15,500 um2 that the plan counted from the
flops it requires.

::

   [INFO IFP-0107] Defining die area using utilization: 56.00% and aspect ratio: 0.714.
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 314.906 225.987 ) um
   [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 312.876 223.830 ) um
   [INFO IFP-0102] Core area:                        68900.356 um^2

The core is 310.8 x 221.7 um (1.40:1). Between the macro rows the band is
about 54 um high, and the placer spreads the check-node units and the
sequencer along it and into the channels between the pairs.

.. image:: place-cnu2.png

Timing at placement
===================

Timing was read in our own OpenSTA session on ``3_place.odb`` with the
functional SDC, both corners, ideal clocks and placement parasitics. Macro
timing uses the typical-only views with a 10% derate, so it is an estimate.

=========================== =========
figure                      value
=========================== =========
setup WNS, SS               +16 ps
setup TNS, SS               0
worst hold, FF              -14.9 ps
standard cells (no taps)    110,235
SLVT share of cells         11.1%
standard-cell area          15,474 um2
global placement time       26 min (4 threads)
=========================== =========

The worst setup path runs inside a check-node unit, from the posterior's
select register into its open-entry flags (931 ps of data against 947 ps
required). Every hold miss is at a macro address or data pin at FF, about
15 ps short of the macros' 50 ps hold, as the review expected (R14). The
tree and the repair after it must add delay cells beside the macros.

A first trial global route on this database, without a clock tree, stalled in
its overflow iterations on the untreed ``clk`` net with 19,133 pins. The
``make grt`` target now skips nets of over 1,000 pins, and on the same
database it reached no overflow after nine extra iterations, in 6 minutes:

================= ========
layer             usage
================= ========
all               22.2%
M2                35%
M3                32%
M6                27%
================= ========

So the band carries the shared buses with room to spare (R8). Clock nets are
left out of this route, and the clock tree adds its own wires.
