=========================================
synth-cnu4: first synthesis at four units
=========================================

The first synthesis of the full RTL ran with NUM_CNU = 4, the planned size,
through the flow's synthesis step (``make synth``, slang front end, the slow
corner's libraries, LVT, RVT and SLVT, no adder map, ``-noabc``).

::

   210754 5.14E+04 cells
   Chip area for module '\nbldpc': 51356.558000

The count is two and a half times the planned 80,000. A synthesis of each
check-node module alone (ABC speed mapping to RVT at SS) shows where it goes:

======================= ======== ======= ==========
unit                    cells    flops   area (um2)
======================= ======== ======= ==========
ECN engine (one of 3)   3,010    462     438
variable-node front end 12,348   1,310   1,744
list store              18,847   3,576   2,794
posterior               7,024    1,054   1,056
whole CNU               45,866   7,276   6,756
macro wrapper, large    681      266     121
macro wrapper, slot     513      208     95
BIST group              562      38      61
control and ring        1,007    248     148
======================= ======== ======= ==========

Four check-node units are 183,000 cells, the 18 macro wrappers about 11,900
(one flop for every macro pin, with its BIST multiplexer), and the rest
(sequencer, buses, writer, grader, reader, BIST, ring) about 16,000.

Decision
========

The sizing rule of the specification takes the NUM_CNU in 2, 3, 4 or 6 whose
count comes nearest 50,000 cells. Two units come to about 114,000 (run
``place-cnu2``), three to about 160,000 and four to 210,000, so NUM_CNU is 2.
Four units would also exceed the 150,000 cells that the sign-off's size check
allows for the specification's planned 100,000.

At two units the schedule gives 6,600 cycles an iteration and 52,889 a
codeword at eight iterations, within the scaled limits of 7,200 and 60,000
but over the locked 3,600 and 30,000, which stay open until the limits are
restated for two units.
