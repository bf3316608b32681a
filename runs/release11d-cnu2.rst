=============================================================
release11d-cnu2: the counter mends and flow 1.1's last fixes
=============================================================

``make signoff`` ran once, as one invocation, from a fresh clone of main at
commit dda0e45 with an empty ``build/``, on this machine (15 cores, 48 GB),
from 07:17 on 2026-12-28. Against run ``release11c-cnu2`` it has two
changes, and nothing else under ``rtl/``, ``constraints/`` or ``flow/``:

- the ECO's port-register step keeps a register where its own paths would
  fall under the ECO's setup or hold trigger (commit 489a5b0; in
  ``release11c-cnu2`` the step had moved ten ``u_detector_writer.list_q``
  registers and taken hold on their direct paths to ``channel_write_word``
  to -23.19 ps);
- global route gives each output port over the 208 ps repair level a buffer
  beside its pin ahead of the second slew repair (commit dda0e45;
  ``ring_out_valid`` read 291.9 ps at the port in ``release11c-cnu2``'s
  extraction, over the ECO's 288 ps trigger).

With ``release11c-cnu2`` it shares the two frame-counter mends of the
detector writer (commit 6ffa71d; the testbench's ``backlog`` and
``malformed`` runs fail without them) and the ECO's macro-pin hold
uncertainty, set back to the clock's 8 ps (commit 8c65b2a). The RTL change
alters the netlist, so the block was laid out again from synthesis rather
than patched on release 1.0's routed database: the flow is scripted end to
end, a functional patch would have had to be copied by hand into the routed
block, and a new run took about as long as an ECO round with its second
detailed route and sign-off. ``signoff/pending`` was empty.

Stages
======

From the stage logs of ``build/flow/logs``: synthesis 8.4 min, floorplan
3.7 min, placement 23.1 min (global placement 17.6 min, database SHA-1
``80065670``, as in ``release11c-cnu2`` and CI), tree step 18.8 min (9,651
hold buffers, as in ``release11c-cnu2``), global route 90.6 min
(``repair_design`` 2,119 s, 2,182 buffers in 1,087 nets; timing repair
1,580 s). The new port step then read::

    [INFO FLW-1005] output buffer on ring_out_valid at 225.7 ps (level 208.0 ps), driven by output246 (BUFx2_ASAP7_75t_L) 117.9 um away
    [INFO FLW-1006] 92 output ports read, 5 output buffers

(the other four on ``scan_out[8]``, ``[10]``, ``[12]``, ``[15]``), and the
stage ended at setup +24.42 ps, hold +17.62 ps, overflow 0. Detailed route
99.4 min on 14 threads, 0 violations, 46,023,684 kB peak. The ECO::

    [INFO FLW-0995] 250 port registers considered, 0 moved
    [INFO FLW-0913] setup 29.66 ps (trigger 5), hold 10.77 ps (trigger 2), 0 pins above 288.0 ps, 0 capacitance violations
    [INFO FLW-0990] the block meets the ECO's triggers: no slew, setup or hold repair

so its route session kept the first route's database, and the SLVT swaps
swapped nothing (FLW-0977). The worst slew pins left are 276.3 and 274.5 ps
on AOI21x1 drivers of macro write data (FLW-0996).

Sign-off
========

The whole sign-off run inside ``make signoff`` gave::

    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +25.33 ps and hold +10.77 ps, cell area 18,897 um2, signal wire
1,285,300 um and 178.85 mW (figures written to ``runs/signoff.csv``;
power and IR drop are estimates on the typical-only SRAM views). ``rtl``
passed with 233 of 61,385 compare points resting on 20,000 random cycles;
``mutants`` noted survivors 90, 95 and 106. The views and their load check
passed (``func`` netlist with SPEF: setup 72.9 ps slow, 263.2 ps fast), as
did every project check. ``make signoff`` exited 0 after 5 h 31 min 41 s.

Release run
===========

``signoff run signoff/nbldpc.toml -D variant=eco -j 14 --release --out
build/signoff/release`` ran on the same build from 15:25 on 2026-12-28, with
nothing else running and ``signoff/pending`` empty, after the clone had been
brought to commit be9118e (that commit adds this record and the run's
``runs/signoff.csv``, and changes nothing that the flow reads). It took
51 min 29 s, 13.4 GB peak, and gave::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=18897 wire_length_um=1.2853e+06 power_mw=178.85 period_ns=1 setup_slack_ns=0.025333 hold_slack_ns=0.010767 ...

``record`` passed 18 of 18 against the figures of the whole run in
``runs/signoff.csv``. The mutants check noted the same survivors, 90, 95
and 106.

What was not run
================

The layout and unit pictures, the IR map and the worst-path excerpts on
sign-off's parasitics, and the estimate study on this run.
