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
full-cnu2       2           placement   0        0        -0.011    n/a      n/a    39,855
full-cnu2       2           global rt.  +0.0036  0        met       0        n/a    40,733
full-cnu2       2           route pass  n/a      n/a      n/a       n/a      44,091 n/a
full-cnu2       2           2 passes    -0.041   -0.072   -0.005    n/a      6,185  n/a
full-cnu2       2           sign-off    -0.041   -0.072   -0.344    n/a      103    40,734
spread-cnu2     2           global rt.  +0.0112  0        met       0        n/a    n/a
spread-cnu2     2           route       +0.0045  0        +0.0006   n/a      0      n/a
spread-cnu2     2           checks      +0.0045  0        -0.053    n/a      0      40,818
grid-cnu2       2           global rt.  +0.0102  0        met       0        n/a    n/a
grid-cnu2       2           route       -0.0238  -0.1135  -0.0100   n/a      0      n/a
grid-cnu2       2           sign-off    -0.0238  -0.1135  -0.0100   n/a      0      41,112
eco-cnu2        2           ECO route   +0.0045  0        +0.0001   n/a      0      n/a
close-cnu2      2           global rt.  +0.0290  0        +0.0100   0        n/a    n/a
close-cnu2      2           route       -0.0084  -0.0292  -0.0029   n/a      0      n/a
close-cnu2      2           ECO route   -0.0062  -0.0062  +0.0024   n/a      0      n/a
close-cnu2      2           sign-off    +0.0063  0        +0.0024   n/a      0      41,327
clean-cnu2      2           global rt.  +0.0301  0        +0.0100   0        n/a    n/a
clean-cnu2      2           route       -0.0182  -0.0182  -0.0035   n/a      0      n/a
clean-cnu2      2           ECO route   +0.0006  0        +0.0043   n/a      0      n/a
clean-cnu2      2           sign-off    +0.0006  0        +0.0041   n/a      0      41,334
release-cnu2    2           global rt.  +0.0301  0        +0.0100   0        n/a    n/a
release-cnu2    2           route       -0.0182  -0.0182  -0.0035   n/a      0      n/a
release-cnu2    2           ECO route   +0.0046  0        +0.0034   n/a      0      n/a
release-cnu2    2           sign-off    +0.0046  0        +0.0025   n/a      0      41,335
trial11-cnu2    2           global rt.  +0.0014  0        +0.0044   0        n/a    n/a
trial11-cnu2    2           route       +0.0106  0        +0.0019   n/a      0      n/a
release11-cnu2  2           global rt.  +0.0400  0        +0.0180   0        n/a    n/a
release11-cnu2  2           route       +0.0180  0        +0.0010   n/a      0      n/a
fit11-cnu2      2           global rt.  +0.0401  0        +0.0180   0        n/a    n/a
fit11-cnu2      2           route       +0.0247  0        +0.0057   n/a      0      n/a
fit11-cnu2      2           sign-off    +0.0247  0        +0.0057   n/a      0      42,041
release11c-cnu2 2           global rt.  +0.0244  0        +0.0176   0        n/a    n/a
release11c-cnu2 2           route       +0.0284  0        -0.0232   n/a      0      n/a
release11d-cnu2 2           global rt.  +0.0244  0        +0.0176   0        n/a    n/a
release11d-cnu2 2           route       +0.0297  0        +0.0108   n/a      0      n/a
release11d-cnu2 2           sign-off    +0.0253  0        +0.0108   n/a      0      n/a   
=============== =========== =========== ======== ======== ========= ======== ====== ==========

In the sign-off row the hold figure is the scan mode's, at SS, and DRC counts
the deck's markers beyond a stock block's classes. The router's own rules
gave 5,351 markers in that run. The ``route`` row of ``spread-cnu2`` is the
flow's final report, and its ``checks`` row the sign-off layout and timing
checks run alone on that database, the hold figure again the scan mode's.

The ``grid-cnu2`` rows come from a new synthesis of the packed RTL with the
macro grids of commit 6898ab1; its ``sign-off`` row is a whole ``signoff
run``, in which hold is the fast corner's in every mode.

The ``eco-cnu2`` row is the flow's final report after the ECO on the
``grid-cnu2`` block (its record in ``eco-cnu2.rst``). The ``route`` row of
``close-cnu2`` is the ECO's extraction of the routed block before its edits,
its ``ECO route`` row the flow's final report after the ECO, and its
``sign-off`` row the whole run, which failed on two slew pins and one clock
slew pin (``close-cnu2.rst``).

The ``clean-cnu2`` rows come from one ``make signoff`` on a fresh clone at
commit 258ecfd (record in ``clean-cnu2.rst``); its ``route`` row is the
ECO's extraction of the routed block before its edits. The trials of an ECO
route that keeps the untouched wires are in ``eco-route-trials.rst``.

The ``release-cnu2`` rows come from the release run, one ``make signoff``
on a fresh clone at commit ace08a7 (record in ``release-cnu2.rst``). It
rebuilt ``clean-cnu2``'s block exactly through the detailed route, so its
first two rows equal that run's. ``placement-repeatability.rst`` and
``estimate-vs-extraction.rst`` are studies on ``clean-cnu2``'s databases.

The ``trial11-cnu2`` row comes from one ``make signoff`` of flow 1.1 on a
fresh clone at commit 43fad8f (record in ``trial11-cnu2.rst``), stopped
as the ECO's second route began; its ``route`` row is the ECO's extraction
of the routed block. ``estimate-vs-extraction-2.rst`` is a study on its
databases.

The ``release11-cnu2`` rows come from the release run of flow 1.1, one
``make signoff`` on a fresh clone at commit 794714c (record in
``release11-cnu2.rst``); its ``route`` row is the ECO's extraction of the
routed block. ``placement-profile.rst`` is a study of global placement's
run time on its floorplan.

The ``fit11-cnu2`` rows come from the flow's steps from the tree on, run on
``release11-cnu2``'s placement in a scratch clone of commit 9021f93 with the
changes that then landed (record in ``fit11-cnu2.rst``); its ``route`` row is
the ECO's extraction of the routed block, which the ECO left as it was, and
its ``sign-off`` row the whole sign-off run on that block.

The ``release11c-cnu2`` rows come from one ``make signoff`` on a fresh clone
at commit 8c65b2a, the first layout of the RTL with the counter mends
(record in ``release11c-cnu2.rst``), stopped as the ECO's second route
began; its ``route`` row is the ECO's extraction after the port-register
step, whose moves took hold from +12.2 to -23.2 ps.

The ``release11d-cnu2`` rows come from the release run of release 1.1, one
``make signoff`` on a fresh clone at commit dda0e45 (record in
``release11d-cnu2.rst``); its ``route`` row is the ECO's extraction, which
edited nothing, and the ``--release`` run on the same build passed with the
same figures.

Areas include the 23,034 um2 of the 18 macros.

RTL freeze
==========

The RTL was frozen for the first full pass at commit 64f3473, whose RTL last
changed in 6d6c5c6 (``bm_last`` reset). The outline in ``flow/config.mk`` is
fixed from that netlist: die 314.906 x 225.987 um (71,165 um2), core
310.824 x 221.670 um at 56.0% before the scan swap. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Two changes have been made since the freeze. First, the ``rtl`` check of the whole
sign-off run of ``full-cnu2`` paired registers of the variable-node front end
by name, but synthesis had widened its eight unpacked arrays into rows of
four words, so one name meant another bit on each side (``match_cost[1][0]``
holds element 4 in the netlist). With the names remapped, all 1,192 next
states of the unit were proved equal by ABC on a rerun of the synthesis
steps. The arrays are now declared packed, which gives both sides the same
flop names and was proved equal to the old RTL register by register. The
testbench (15 of 15), coverage and mutants pass on it. Runs up to
``spread-cnu2`` used the RTL before this change.

Second, two frame counters of the detector writer missed frames that the
interface specification counts (Frame numbering and overflow, Malformed
frames), and the testbench's ``overflow_single`` and ``malformed_double``
runs fail on the RTL before the change. A discarded frame whose first
transfer also carries ``det_last`` was not counted as overflow, because the
overflow flag left out frames that end on their first transfer. It now
depends only on whether the new frame found a slot, free or taken over from
the partial frame that it ends. A ``det_first`` with ``det_last`` inside a
frame keeps its second drop pending for the next cycle, and when another drop
fell in that cycle the pending one was cleared unsent, so the malformed
counter lost one. The pending drop now stays until it has been sent. The
outline is unchanged. Runs up to ``fit11-cnu2`` used the RTL before this
change.
