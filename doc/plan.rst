=============================================
Hongshui-NBLDPC decoder: design specification
=============================================

The ``nbldpc`` block decodes the non-binary LDPC code of one head group of a
tape drive controller and grades every codeword for read-after-write verify.
It takes soft symbol lists from the read channel's detector, decodes
768-symbol GF(64) codewords with extended min-sum (EMS), and hands the decoded
symbols and a grade per codeword to the buffer manager. Firmware sets it up and
reads its status and memory BIST results over a byte-wide register ring. The
block is built flat in ASAP7 at 1.0 GHz around 18 SRAM macros, and the
controller carries two instances of it.

Ports, registers and the ring protocol are in the interface specification
(``doc/interface.rst``). This document covers the algorithm, the
micro-architecture, clocking, test and the floorplan. Every rule here is
bit-exact: the Python reference model under ``model/`` implements it and the
testbench compares the RTL against that model symbol by symbol.

Code
====

Symbols are elements of GF(64) in the polynomial basis of the primitive
polynomial x^6 + x + 1, so addition is a 6-bit XOR and alpha = 2.

The parity-check matrix H is a 2 x 8 array of 96 x 96 circulant permutation
matrices. Block row L (0 or 1) is a *layer* and block column j (0 to 7) a
*column* of 96 symbols. Symbol v = 96j + t, where t is its offset in the
column. Check r (0 to 95) of layer L joins, in every column j, the symbol

    t = (r + s(L, j)) mod 96

with the coefficient h(L, j). Every symbol therefore sits in exactly one check
of each layer, and every check touches exactly one symbol of each column. A
word x is a codeword when every check sums to zero::

    sum over j of h(L, j) * x[96j + (r + s(L, j)) mod 96] = 0

The shift table s and the coefficient table h are listed in
``rtl/nbldpc_code_pkg.sv``, which the model writes from its own tables. They
were chosen so that the eight differences s(0, j) - s(1, j) are distinct
mod 96 (no 4-cycles) and the GF(64) rank of H is exactly 192, so that the rate
is exactly 3/4. A ratio h(0, j)/h(1, j) that follows a cube root of unity
around the shifts leaves rank 191, so unequal ratios are not enough and the
model checks the rank by elimination every time it runs. Columns 6 and 7 hold
the parity symbols, whose 192 x 192 block is invertible. The model's encoder
uses that block to build test codewords.

Lists
=====

A *list* is ten entries of (symbol, cost), each 6 + 6 bits, sorted by rising
cost. A lower cost is likelier. Entry k occupies bits [12k+11:12k] of a
120-bit word, with the symbol in [12k+5:12k] and the cost in [12k+11:12k+6],
so entry 0 is the likeliest.

A list can hold fewer than ten distinct symbols. The unused entries then
repeat the last distinct entry, symbol and cost. Entry k (k >= 1) is *void*
when its symbol equals the symbol of entry k - 1. Every consumer ignores void
entries, so a list's *last cost* is always the cost of entry 9.

A symbol that is not in a list takes the cost ``last cost + offset``, where
the offset is the missing-entry offset register (6 bits, reset value 8).

Decoding schedule
=================

We decode by layers, two per iteration, layer 0 first. One visit of a check of
layer L reads, for each of its eight symbols v, the channel list of v and the
message C2V(1 - L, v) that the other layer last wrote, and writes C2V(L, v).

Variable-node step
------------------

The variable-node step combines the channel list X of symbol v with the
message list Y = C2V(1 - L, v). In the first layer of a codeword there is no
message, and the result is X itself, normalized as in step 4.

1. Candidates. The 20 candidates are numbered 0 to 19. Candidate i < 10 is
   X[i], with the cost ``X[i].cost + c``, where c is the cost of the first
   non-void entry of Y with the same symbol, or Y's last cost plus the offset
   if there is none. Candidate 10 + i is Y[i], with the cost
   ``Y[i].cost + X.last + offset``, and it is dropped when its symbol is in a
   non-void entry of X. Void entries of X and Y are dropped.
2. Order. Candidates are ordered by cost (8 bits, not saturated) and, for
   equal cost, by number.
3. Truncation. The first ten candidates in this order form the result. If
   fewer than ten are left, the result's remaining entries repeat the last
   one.
4. Normalization. The cost of the first entry is subtracted from every entry,
   and the result is saturated at 63.

Each symbol of the result is then multiplied by h(L, j), which gives the
check-domain list U_j of the check's input j.

Elementary check node (ECN)
---------------------------

An ECN combines two lists A and B into one list. The candidate of (a, b) has
the symbol ``A[a].symbol xor B[b].symbol`` and the cost
``A[a].cost + B[b].cost`` (7 bits). The candidates are searched along four
*tracks*, which cover the first two rows and the first two columns of the
10 x 10 matrix of candidates:

====== ===================== ==========
track  positions in order     first
====== ===================== ==========
0      (0, 0) ... (0, 9)      (0, 0)
1      (1, 0) ... (9, 0)      (1, 0)
2      (1, 1) ... (1, 9)      (1, 1)
3      (2, 1) ... (9, 1)      (2, 1)
====== ===================== ==========

Each track holds a head, its next unvisited position. An ECN operation makes
exactly ten *picks*. A pick takes the head of least cost, the lowest track
number winning a tie, and moves that track's head to its next position. A
track whose positions are used up takes no further part. A picked candidate
is *emitted* as the next output entry unless its symbol was already emitted
in this operation, and its cost is saturated at 63. Ten picks emit at most ten
entries. The ECN does not skip void entries of its inputs: a position that
uses one is picked like any other and emits nothing, because its symbol has
already been emitted. When duplicates leave fewer than ten, the remaining entries repeat
the last emitted one, as for any list. Because every track is sorted, the
output comes out sorted by cost, and because inputs start at cost 0, so does
the output.

The RTL makes one pick a cycle. An operation takes T = 11 cycles: one cycle
loads the operands and sets the four heads, and ten cycles pick.

Check-node step
---------------

For the eight check-domain inputs U0 to U7 of a check, the forward pass builds
F1 to F6 with F0 = U0 and F(k) = ECN(F(k-1), U(k)). The backward pass builds
B6 to B1 with B7 = U7 and B(k) = ECN(B(k+1), U(k)). The outputs are

* C0 = B1, C7 = F6,
* C(k) = ECN(F(k-1), B(k+1)) for k = 1 to 6.

Each output symbol of C(k) is divided by h(L, k), which gives the new message
C2V(L, v) for the check's symbol in column k.

Posterior, decision and gap
---------------------------

At the check's visit, the posterior of its symbol in column k combines U(k)
and C(k) in the check domain, with the same candidate rules as the
variable-node step (U in the place of X, C in the place of Y), except that the
costs are not saturated (9 bits). The candidate of least cost, lowest number
first, is the best, and the next in the same order is the second. The
decision is the best candidate's symbol divided by h(L, k). The gap is the
second's cost minus the best's, computed at full width and then saturated at
63. The weak compare and the smallest gap both use this saturated value.

When the posterior has only one candidate, there is no second, and the gap
is 63.

Example: with U = ((5, 0), (9, 1), ...) and C = ((9, 0), (5, 38), ...), the
candidates 0 and 1 cost 38 and 1, so symbol 9 is the best, and the gap is 37
if no other candidate is below 38.

Syndrome and early stop
-----------------------

A check's syndrome is the XOR of the best check-domain symbols of its eight
inputs, which equals the sum of h(L, j) times the decisions. The decisions of
layer 0 travel to the layer-1 visit in bits [125:120] of the message word
C2V(0, v). An iteration *converges* when the syndromes of all 192 checks are
zero and no symbol's layer-1 decision differs from its layer-0 decision. The
layer-1 decisions then satisfy every check, and decoding stops after that
iteration. Otherwise it stops at the iteration limit (register, 1 to 8). A
codeword that stops at the limit without converging is marked as failed.

Grade
-----

Decisions and gaps are taken at every layer-1 visit, so each symbol has one of
each per iteration. The grade of an iteration counts the symbols whose gap is
below the weak threshold (register, 6 bits, reset value 8) and keeps the
smallest gap. The grade of the last iteration is the codeword's grade.

Memories
========

=============== ==================== ===== =========================================
name            macro                count contents
=============== ==================== ===== =========================================
channel banks   fakeram_256x128      8     C0 to C7. Slot A in C0, C2, C4, C6 and
                                           slot B in C1, C3, C5, C7. Bank 2p + s
                                           holds columns 2p and 2p + 1 of slot s at
                                           address 128 (j mod 2) + t.
message banks   fakeram_256x128      8     M0 to M7. Bank j holds C2V(L, v) of
                                           column j at address 128 L + t.
output slots    fakeregfile_128x64   2     O0, O1. Symbol v in word v / 8, bits
                                           [6 (v mod 8) + 5 : 6 (v mod 8)], written
                                           lane by lane with the write mask.
=============== ==================== ===== =========================================

A channel word is the detector's 120-bit list with zeros in [127:120]. A
message word is a 120-bit list, the layer-0 decision in [125:120] (written
at layer 0, zero at layer 1) and zeros in [127:126]. Each large bank uses 192
of its 256 words. Words 0 and 95 of an output slot carry the header and the
grade in bits [63:48] (see the interface specification).

Every macro sits in a wrapper that registers all its inputs and drives them
through one 2:1 BIST multiplexer, and whose read data goes straight from the
macro pin to the wrapper's output register. BIST compares from that register.
The macro views are typical-only, so every figure that rests on them (macro
timing and power) is an estimate.

Micro-architecture
==================

================== ========= ==============================================
unit               count     job
================== ========= ==============================================
detector writer    1         takes ``det_`` transfers and fills a free
                             channel slot
sequencer          1         frames, layers and iterations, the static bank
                             table, the stop decision
check-node unit    NUM_CNU   variable-node front end, three ECN engines, list
                             store, posterior and syndrome
bank buses         1         pipelined channel-read, message-read and
                             message-write buses between the CNUs and banks
decision writer    1         decision lanes into the output slot, grade
output reader      1         reads a finished output slot onto ``bm_``
ring node          1         ring protocol in the ``ring_clk`` domain
crossing           1         four-phase handshake between the clocks
registers          1         register file and counters
BIST groups        4         March C- over the macros of one region each
================== ========= ==============================================

NUM_CNU is 4 unless the first synthesis moves it (see Sizing).

Check-node unit timing
----------------------

Each CNU works on one check per period of P = 6T = 66 cycles. The CNUs of the
block are staggered within the period by the static table. Take T0 as the
first cycle of the period of check n in one CNU, with cycle T0 + c called
cycle c of that period. In that period the forward and backward engines run
the passes of check n, one ECN operation each 11 cycles, and the merge engine
runs the outputs of check n - 1 in the order C1, C6, C2, C5, C3, C4.

========== ======================= ======================= =====================
cycles     forward (check n)       backward (check n)      merge (check n - 1)
========== ======================= ======================= =====================
0 - 10     F1 = ECN(U0, U1)        B6 = ECN(U7, U6)        C1 = ECN(U0, B2)
11 - 21    F2 = ECN(F1, U2)        B5 = ECN(B6, U5)        C6 = ECN(F5, U7)
22 - 32    F3 = ECN(F2, U3)        B4 = ECN(B5, U4)        C2 = ECN(F1, B3)
33 - 43    F4 = ECN(F3, U4)        B3 = ECN(B4, U3)        C5 = ECN(F4, B6)
44 - 54    F5 = ECN(F4, U5)        B2 = ECN(B3, U2)        C3 = ECN(F2, B4)
55 - 65    F6 = ECN(F5, U6)        B1 = ECN(B2, U1)        C4 = ECN(F3, B5)
========== ======================= ======================= =====================

The first cycle of each operation loads its operands, so a list must be in the
list store by that cycle. An engine's output registers hold the finished list
during the first cycle of its next operation only, and the list store takes
it from there.

The posterior unit takes one (U(k), C(k)) pair a cycle. For check n it takes
C1 to C4 from the merge engine's output registers in cycles 11, 22, 33, 44,
55 of period n + 1 and cycle 0 of period n + 2, and C0 = B1 and C7 = F6 from
the list store in two cycles of period n + 1 that the static table sets, away
from those. A message word leaves the CNU a fixed number of cycles after its
posterior starts.

U lists are stored list by list in two sets, by the check's parity. U(k) of
check n + 2 may only be written after the last read of U(k) of check n, which
is its posterior in period n + 1 (cycle 0 of period n + 2 for U4). The loads
of a check therefore come in two groups: U0, U1, U6 and U7 land before the
check's period starts, and U2 to U5 land early in it, before cycles 11 and 22
that first need them. An assertion in the list store fails if a list is
written while a pending read still needs it. The F and B lists are
double-buffered where the merge still reads the previous check's list. F6
and B1 give up their slots from cycle 22, so POST_C0_CYCLE and POST_C7_CYCLE
lie in cycles 1 to 21 and are not multiples of 11. Because the merge reads U7
at cycle 11, U7 of check n lands only after cycle max(POST_C7_CYCLE, 11) of
period n - 1.

Message-read latency
--------------------

A message read takes exactly 7 cycles, from the edge at which a message bank
samples its read address to the edge at which the CNU's list store holds the
list:

===== ===========================================================
edge  register
===== ===========================================================
0     bank samples address
1     bank output register in the wrapper
2     transport register at the CNU
3     variable-node stage 1: match and add
4     variable-node stage 2: rank
5     variable-node stage 3: select
6     multiplication by h(L, j) and normalize
7     list store
===== ===========================================================

The address reaches the bank through the sequencer's address register and the
wrapper's input register ahead of edge 0. The read-path testbench
(``scripts/read_latency.sh``) measures the 7 cycles on 32 reads, two for each
list of each CNU, and checks the stored lists. In every bench run an assertion
in the bank buses checks the 3-cycle part from edge 0 to the transport
register.

Bank buses
----------

All CNUs share one message-read bus, one channel-read bus and one
message-write bus. Each bus is an AND-OR select along the band, pipelined at
both ends, that carries one 128-bit word a cycle with a tag naming the CNU,
the column and the check parity. A CNU uses each bus 8 cycles in every 66.

The static table (``rtl/nbldpc_schedule_pkg.sv``, written by
``scripts/schedule.py``) fixes, for every cycle of the 66-cycle period, which
CNU reads which column and which CNU writes which column, and each CNU's
offset within the period. The generator checks that each bus carries at most
one word a cycle, that no bank sees two accesses in one cycle (a read and a
write of one message bank included), and that every list lands inside its
window. At four CNUs each bus is busy 32 cycles in 66.

Channel reads and message reads of one symbol travel together. The detector
writer only writes the channel slot that the decoder does not own, so it
never competes for a bank.

Layer and iteration
-------------------

A check of layer L reads messages of layer 1 - L and writes messages of layer
L. A layer starts its first read only after the last message write of the
previous layer has landed in its bank, so no read sees a stale message.
Within a layer, CNU u works on checks u, u + NUM_CNU, u + 2 NUM_CNU and so on.

============================== =========================
figure at NUM_CNU = 4          budget
============================== =========================
checks per layer per CNU       96 / 4 = 24
cycles per layer               24 x 66 + drain, at most 1,784
cycles per iteration           at most 3,600
cycles per codeword, 8 iter.   at most 30,000
throughput                     4,608 bits in 30 us, about 150 Mb/s
============================== =========================

The drain is the time from the last period's start to the landing of the last
message write: one more period for the merge, the posterior and write
latency, and the read lead of the next layer. Periods run on unbroken across
layers, so the drain rounds up to two periods. After layer 1 the next layer
may begin reading before the stop decision of the iteration. A stop cancels
those reads, which only fill list stores, and the channel slot is released a
few cycles later.

======= ============ ========== ======================= ==============
NUM_CNU layer        iteration  codeword, 8 iterations  scaled limits
======= ============ ========== ======================= ==============
2       3,300 (50)   6,600      52,889                  7,200 / 60,000
3       2,244 (34)   4,488      35,994                  4,800 / 40,000
4       1,716 (26)   3,432      27,547                  3,600 / 30,000
6       1,188 (18)   2,376      19,106                  2,400 / 20,000
======= ============ ========== ======================= ==============

These are the worst-case figures that ``scripts/schedule.py`` derives, in
cycles (layers also in periods).

Frames and buffer slots
=======================

A channel slot is free, filling, full or decoding. The detector writer fills
a free slot with exactly 768 symbols, in symbol order, from a transfer with
``det_first`` to one with ``det_last``. The sequencer starts a codeword when a
channel slot is full and an output slot is free, and frees the channel slot
after its last read. An output slot belongs to the decision writer from the
start of a codeword, and to the output reader from the end of decoding until
its last beat is taken. The grade is written into bits [63:48] of word 95 and
the header into bits [63:48] of word 0 of the codeword's own output slot, so
each slot carries its own grade.

Input and output are independent channels. ``bm_valid`` depends only on a
finished output slot, and an output stall never holds off the input. The
block holds four codewords at most, so it cannot absorb an output stall of any
length. When the sequencer has a full channel slot and waits for an output
slot, it sets a *backlog* flag, which it clears the next time it finds no full
channel slot. The flag is set while the decoder is idle, a channel slot is
full and both output slots are owned. ``det_ready`` is low only while both channel slots are taken and
the backlog flag is clear, which is the decoder's own rate. With the flag set,
a frame that finds no free channel slot is taken whole, discarded, and counted
in the overflow register. Every frame is numbered, discarded ones included,
and the number and the failed mark leave with the codeword, so firmware sees
where a gap is. No slot that holds an unread frame is rewritten.

Clocks and resets
=================

======== ======== ============================== ==================================
clock    port     period                          domain
======== ======== ============================== ==================================
clk      clk      1.0 ns (func, mbist), 10 ns     everything but the ring node
                  (scan)
ring_clk ring_clk 10 ns                           ring node, ring side of crossing
======== ======== ============================== ==================================

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer into its own domain that both asserts and
releases on its domain's clock edge, and all logic behind it uses synchronous
reset, since ASAP7's scan flops have no asynchronous reset. Asserting through
the flops means that a reset never changes a port or a register between clock
edges. The handshake outputs ``det_ready``, ``bm_valid`` and
``ring_out_valid`` are gated by their domain's synchronized reset, so they fall
at the second edge after the reset pin falls (a transfer can still complete at
that edge, none at the third) and no port completes a transfer
while the logic behind it is in reset. In scan mode ``test_mode`` takes the
synchronizers out of the reset path.

A register access crosses from the ring node to the core by a four-phase
request and acknowledge handshake through two-flop synchronizers, idle at 0 on
both sides, with the request data held stable until the acknowledge returns.
The crossing's flops on both sides are cleared by either reset, each
synchronized into its side. An access that meets a core reset completes with
an error status in its reply instead of waiting.

Each reset lasts at least 40 ns. A reset pin low for 40 ns is seen by at least
three ``ring_clk`` edges and forty ``clk`` edges, so each side's synchronizer
asserts, and the other side, which sees it through two more flops, still
asserts its clear for at least one of its cycles.

==================== ==============================================================
reset                effect
==================== ==============================================================
``rst_n`` alone      clears the decoder, the slots, the registers and the core side
                     of the crossing. The ring node keeps forwarding packets, and an
                     access in flight completes with the error status.
``ring_rst_n`` alone clears the ring node and both sides of the crossing. Decoding,
                     registers and BIST go on. An access in flight is dropped; the
                     controller waits three ``ring_clk`` cycles after the reset
                     ends before it sends.
both                 everything returns to its reset state.
==================== ==============================================================

Modes
=====

====== ==================================================================
mode   what runs
====== ==================================================================
func   decoding at 1.0 GHz, ``test_mode`` = 0, ``scan_en`` = 0
mbist  the March controllers drive the macros at 1.0 GHz
scan   shift at 100 MHz on both clock ports, driven in phase by the tester,
       ``test_mode`` = 1, ``scan_en`` = 1
====== ==================================================================

BIST
====

Four March C- controllers, one per floorplan region, run in parallel:

========== ========================== ===========================
group      region                     macros
========== ========================== ===========================
0          north-west                 M0, M1, M2, M3
1          north-east                 M4, M5, M6, M7
2          south-west                 C0, C1, C2, C3
3          south-east                 C4, C5, C6, C7, then O0, O1
========== ========================== ===========================

Each controller has one address and background generator that drives all its
macros in lock-step, and one comparator per macro at the wrapper's output
register. It runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0), ten operations an address, once with a solid background and once with a
checkerboard, one operation a cycle. The longest group takes
20 x 256 + 20 x 128 = 7,680 cycles plus pipeline fill, against the limit of
20,000. A BIST start is accepted only when both channel slots and both output
slots are free and the detector writer is between frames; otherwise it is
refused and a status bit says so. From acceptance until BIST is done,
``det_ready`` and ``bm_valid`` are low, and afterwards every slot is free.

The project's simulation models of ``fakeram_256x128`` and
``fakeregfile_128x64`` take a planted fault from the plusarg ``+fault=``, a
comma-separated list of macro names (C0 to C7, M0 to M7, O0, O1). A name
selects the instance whose path ends in ``u_channel_bank_N.u_sram``,
``u_message_bank_N.u_sram`` or ``u_output_slot_N.u_regfile``, and an unknown
name stops the simulation. In a faulty macro, bit 5 of word 37 reads as 0
whatever was written. Word 37 and bit 5 are both odd, so the checkerboard
stores the same value there as the solid background, and the r1 reads of the
third and fifth March elements fail in both backgrounds. Only that macro's
fail bit is set. Both models return a word's old contents when it is read and
written on one edge, as the Liberty views suggest.

Test
====

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) of lengths within
10% of each other, stitched by floorplan region. In the RTL the scan outputs
are tied low and ``scan_en`` is unread. After the floorplan, a script on the
database (``flow/scan_swap.tcl``) swaps every plain flop for the SDFH flop of
the same drive and flavour, because the flow's scan replacement does not work
on ASAP7. After global placement ``flow/scan_stitch.tcl`` cuts the core into
16 tiles and links each tile's flops in a serpentine. SDFH has only QN, so a
chain inverts at every flop, and the shift simulation expects that.

The 12 synchronizer flops (the four reset synchronizers and the request and
acknowledge synchronizers) keep their plain flops and stay out of the chains,
so no chain runs through a crossing or ends on a first stage. The ring_clk
flops lead the chain of their tile and pass to the clk flops through one
lockup latch (DLLx1, open while ring_clk is low).

In the scan mode the tester drives both clocks in phase at 100 MHz and holds
``test_mode`` high, which takes the reset synchronizers out of the path so
that the reset pins act directly. ``scan_en`` selects shift or capture. The
scan mode's constraints time shift, capture and the enable at that period,
and the flow repairs hold between the two clocks to serve capture.

Floorplan
=========

The eight message banks stand along the north edge of the core and the eight
channel banks along the south edge. Each row holds four pairs whose pin edges
face each other across a pin channel, and neighbouring pairs stand back to
back. North banks are MY and R0 and south banks R180 and MX, so the
read-data end of every pin edge points at the band between the rows, which
holds the check-node units, the sequencer and the bank buses. The detector
writer takes the free west end next to the ``det_`` pins, and the output
slots O0 and O1 stand at the east end on either side of the centre line,
next to the ``bm_`` pins.

.. figure:: floorplan.png
   :alt: Floorplan of the nbldpc block with its 18 macros, halos, pin edges and port pins

   Generated by ``scripts/floorplan_figure.py`` from ``doc/macro_placement.csv``
   (final database of run ``grid-cnu2``, flow variant ``base``), with the outline from
   ``flow/config.mk`` and the port pins from ``flow/pin_order.csv``. The
   number beside a pin group is its pin count. The west and east groups are
   drawn centred on their edge and as long as their pins at the least pitch,
   whereas the pin placer sets them a few microns off centre. The abstract
   holds the placed pins.

========================================= ===========================================
dimension                                 um
========================================= ===========================================
die                                       314.906 x 225.987
core                                      310.824 x 221.670, from (2.052, 2.160)
large bank (``fakeram_256x128``)          16.720 x 84.000
output slot (``fakeregfile_128x64``)      8.360 x 33.600
band between the rows                     53.640
pin channel within a pair                 24.000
gap between pairs                         4.000
halo around every macro                   2.000
west end, core edge to the first pair     26.704
east end, rows to the slots               24.000
east end, slots to the core edge          10.000
========================================= ===========================================

The positions are those of ``doc/macro_placement.csv`` (integration notes,
Macro placement). Across the core, four pairs of 57.440 um (two banks and a
channel), three gaps of two halos and an east end of 42.360 um (a channel, a
slot and 10 um) leave 26.704 um at the west end. The band is the core height
less two rows, 221.670 - 2 x 84.000 = 53.670 um, less the 0.030 um by which
the macro placer moved the rows onto M4 tracks.

Sizing
======

The first synthesis ran at NUM_CNU = 4 (run ``synth-cnu4`` in ``runs/``). It
gave 210,754 cells and 51,357 um2 with the macros, far above the planned
80,000, because one check-node unit alone came to about 45,900 cells
(6,760 um2):

======================= ======== ======= ==========
unit                    cells    flops   area (um2)
======================= ======== ======= ==========
ECN engine (one of 3)   3,010    462     438
variable-node front end 12,348   1,310   1,744
list store              18,847   3,576   2,794
posterior               7,024    1,054   1,056
whole CNU               45,866   7,276   6,756
======================= ======== ======= ==========

These counts come from a synthesis of each module alone with ABC mapping to
the RVT library at the slow corner. The list store is 4,176 bits of flops,
and every bit needs a hold multiplexer, since ASAP7 has no flop with an
enable. The front end holds the 100 symbol compares and 190 rank compares of
one list a cycle.

The sizing rule takes the value of NUM_CNU in 2, 3, 4 or 6 whose cell count
comes nearest 50,000. Two units give about 120,000 cells, three about
165,000 and four about 210,000, so NUM_CNU is 2. The bank count stays at
eight per memory. The throughput goals of the specification are stated for
four units and scale as 4 / NUM_CNU, so at two units an iteration may take
7,200 cycles and a codeword 60,000. The design takes 6,600 and 52,889 (see
the schedule table above), about 87 Mb/s at eight iterations. The
specification's limits now hold these scaled goals, 7,200 and 60,000 cycles
at two units, which the bench meets.

The planned size is corrected to about 113,000 cells at NUM_CNU = 2: the
full synthesis at two units (run ``full-cnu2`` in ``runs/``) is the figure
that the floorplan was sized from, in place of the plan's first 50,000.
