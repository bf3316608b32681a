====
Runs
====

Every run that decided something has a record here. Figures come from the
reports of the run named in the first column. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode unless a record says otherwise, and
hold is at the fast corner. Macro timing rests on the typical-only SRAM views,
so every slack that ends or starts at a macro is an estimate.

=============== =========== =========== ======== ======== ========= ======== ====== ==========
run             NUM_CNU     stage       WNS (ns) TNS (ns) hold (ns) overflow DRC    area (um2)
=============== =========== =========== ======== ======== ========= ======== ====== ==========
synth-cnu4      4           synthesis   n/a      n/a      n/a       n/a      n/a    51,357
synth-cnu2      2           synthesis   n/a      n/a      n/a       n/a      n/a    38,182
place-cnu2      2           placement   +0.016   0        -0.015    0        n/a    38,508
route-trial     2           global rt.  +0.0005  0        +0.009    0        n/a    39,558
=============== =========== =========== ======== ======== ========= ======== ====== ==========

Areas include the 23,034 um2 of the 18 macros.
