=============================================
route-trial-cnu2: clock tree and global route
=============================================

The placed database of ``place-cnu2`` (no scan) went through the clock tree,
the timing repair after it and global routing with the back-end scripts of
``flow/backend.mk`` (eight threads). Parasitics are estimated, and macro
timing rests on the typical-only views, so every macro figure is an
estimate. Detailed routing was started but had not finished when this record
was written, so there is no DRC count, GDS or final report from this run.

========================= ============= ============== =================
figure                    after tree    after repair   after global route
========================= ============= ============== =================
setup WNS, SS             -26 ps        +8.3 ps        +0.5 ps
setup TNS, SS             -81 ps        0              0
worst hold, FF            -59 ps        +9.4 ps        +9.1 ps
clock skew, SS            109 ps                       131 ps
flop insertion, SS        330-420 ps                   330-461 ps
hold buffers              n/a           2,188          +241
overflow                  n/a           n/a            0 (M2 37%, M3 32%,
                                                       M6 29% used)
runtime                   5.3 min                      23 min
========================= ============= ============== =================

The tree took four tries, each decided by the paths. With the macros on the
tree's own nets, the output slots saw 590 ps of clock slew and came 260 ps
late, and hold repair could not converge. A buffer per macro fed from the
leaf's parent net made the macros 80 to 120 ps late (2,370 hold buffers), and
a leaf chosen from the flops that drive the macro made them 130 to 210 ps late
(4,160). The scripts now take every macro clock pin off the net while the tree
is built, then give each macro a BUFx12 beside the leaf buffer nearest its
clock pin, 6 to 36 um away. Hold buffers fell to 2,188, and setup and hold
are both met. The channel banks are still the latest clock points, up to
131 ps after the earliest flop.

The worst setup path after repair is inside a check-node unit, from the merge
parity register to the posterior's open-entry flags, with under 1 ps to
spare. The worst hold at FF is about 9 ps in the list store, just under the
10 ps margin, and every macro input pin meets hold (R14).

Not yet run or checked: detailed routing to the end, fill, GDS, the final
report with per-corner SPEF, the ECO stage, the views, clock-pin slew against
the 60 ps limit at the new macro buffers, and the whole flow with scan.
