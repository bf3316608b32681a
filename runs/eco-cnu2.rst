===========================================
eco-cnu2: timing ECO on the grid-cnu2 block
===========================================

The first run of the ECO stage (``make eco``, ``flow/eco.tcl`` and
``flow/eco_route.tcl`` of commit 3beeb4d), on the routed database of run
``grid-cnu2``, whose whole sign-off run missed setup (-23.8 ps), hold
(-10.0 ps at FF), signal slew (15 pins) and clock slew (9 ring_clk sinks).
The figures below were read from the run's logs and reports while it ran;
the machine that held them was replaced before they were copied, so this
record is all that is left of them.

Repair session
==============

The repair session (``make eco-repair``, about 12 minutes) read the
extracted parasitics of the routed block (setup -23.8 ps, hold -10.0 ps,
TNS -113.5 ps) and made these edits, at the flow's margins (10 ps of setup
and hold, 20% of slew and capacitance):

=============================== ==========================================
step                            result
=============================== ==========================================
clock buffers moved             clkbuf_3_1_0 (33.2 um), clkbuf_3_2_0
                                (73.7 um) and clkbuf_3_3_0 (29.5 um) of
                                ring_clk, beside their port registers
port buffers                    one, on ``test_mode``
slew repair                     223 violations, 215 buffers in 222 nets
setup repair                    38 resized (33 VT swaps, 5 up), +11.5 ps
                                estimated
hold repair                     470 buffers, +10.0 ps estimated
legalization                    727 cells, at most 21.4 um
nets to route again             1,447
=============================== ==========================================

Route session
=============

A first route kept the wires of the untouched nets. The router reads the
guides of every net and routes every net again from them, and its first
pass reached 1.9 million violations and 46 GB by 30% of the die; it was
stopped. The route then ran from the guides with all 120,394 signal wires
taken out (``make eco-route``, eight threads), which is a full detailed
route of the block::

    violations by pass: 35,178 / 4,080 / 2,384 / 56 / 5 / 5 / 0
    elapsed 2:00:14, peak 41.4 GB

The final report and GDS took 17 minutes more.

Results
=======

=============================== ================= =================
figure                          grid-cnu2         eco-cnu2
=============================== ================= =================
setup, flow final report, SS    -23.8 ps          +4.5 ps
TNS                             -113.5 ps         0
hold, flow final report, FF     -10.0 ps          +0.1 ps
SLVT share                      10.0%             10.0% (12,162)
=============================== ================= =================

The whole ``signoff run signoff/nbldpc.toml -D variant=eco --record -j 11``
ran beside ``make checks``, ``make views`` and the routed picture, so the
machine was loaded. Its figures went into ``runs/signoff.csv`` (setup
+0.31 ps, hold +0.12 ps), but its last line was not read before the machine
was replaced. Of its checks, these had been seen:

- passed: lock, design, size, bench (16 of 16), structure, coverage, equiv,
  mutants, gatesim (24 of 24), power, lvs, drc, placement, crossings, grid,
  parasitics, macros, corners, ir (2.27% VDD, 2.25% VSS), exceptions,
  constrained, sdc;
- electrical, slack and clocks failed only on their pending rows for setup,
  hold, slew and clock slew, under which nothing failed, so those rows left
  ``signoff/pending``;
- ``rtl`` failed on 4 of 6 items: 1,038 of 21,020 registers and 1,938 of
  2,516 macro inputs differ or stayed undecided. The same 1,938 figure stood
  in a loaded run of ``full-cnu2`` that passed when run alone, and the
  unloaded whole run of ``grid-cnu2`` passed ``rtl`` 7 of 7, on the same
  netlist.

``make checks`` on the ECO's database passed every check (floorplan 9 of 9,
16 chains of 1,200 flops, scan shift, four-state reset, SLVT 10.0%, read
latency 7, BIST 7,684 cycles with 18 of 18 macros and their planted faults,
gate levels at the macro pins). ``make views`` built every view, and
``make views-check`` passed every stage (247 pins, 121,111 instances of 175
masters, ``func`` setup slack 33.6 ps at SS with the SPEF). The clock
insertion delays in the integration notes come from those views.

.. image:: eco-cnu2-route.png

What it decided
===============

The ECO closes timing on the routed block, but its route is a second full
detailed route, about two hours on that machine, and the flow to the ECO's
GDS took about 6.8 hours: ``make signoff`` no longer fitted one session.
Run ``close-cnu2`` therefore moves the clock-buffer and port-buffer edits to
the step after the tree, repairs before routing with margins for the step
to extraction, and lets the ECO repair only what would fail sign-off.
