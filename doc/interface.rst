================================================
Hongshui-NBLDPC decoder: interface specification
================================================

This document gives everything that is seen at the ports and registers of the
``nbldpc`` block, enough to verify it from. The algorithm that turns channel
lists into decisions and grades is in the design specification
(``doc/plan.rst``).

Ports
=====

===================== ==== ===== ===== =========================================
port                  dir  width edge  function
===================== ==== ===== ===== =========================================
clk                   in   1     south core clock, 1.0 GHz
rst_n                 in   1     south core reset, active low, asynchronous
det_valid             in   1     west  detector transfer valid
det_ready             out  1     west  decoder takes the transfer
det_list              in   120   west  ten (symbol, cost) entries
det_first             in   1     west  first symbol of a frame
det_last              in   1     west  last symbol of a frame
bm_valid              out  1     east  output beat valid
bm_ready              in   1     east  buffer manager takes the beat
bm_data               out  64    east  eight symbols, header or grade
bm_last               out  1     east  last beat of a codeword
ring_clk              in   1     south register ring clock, 100 MHz
ring_rst_n            in   1     south ring reset, active low, asynchronous
ring_in_valid         in   1     south ring byte valid
ring_in_data          in   8     south ring byte
ring_out_valid        out  1     south ring byte valid
ring_out_data         out  8     south ring byte
test_mode             in   1     south 1 in scan mode, else 0
scan_en               in   1     south scan shift enable
scan_in               in   16    south scan chain inputs
scan_out              out  16    south scan chain outputs
===================== ==== ===== ===== =========================================

``test_mode`` and ``scan_en`` are static 0 in functional and BIST operation.

Detector port
=============

A transfer takes place at a rising edge of ``clk`` at which ``det_valid`` and
``det_ready`` are both high. One transfer carries one symbol's list in the
list format of the design specification: entry k in bits [12k+11:12k], symbol
in [12k+5:12k], cost in [12k+11:12k+6], sorted by rising cost. A frame is 768
transfers in symbol order (symbol v = 96j + t), the first with ``det_first``
and the last with ``det_last``. ``det_valid`` may fall between transfers of a
frame, and ``det_valid`` must not depend on ``det_ready``. Once ``det_valid``
is high, it stays high with the same inputs until the transfer is taken. The
non-void entries of a list carry distinct symbols, and the decoder's result
for any other list is not specified. The costs are on the scale that the
missing-entry offset assumes, so the offset is set for the detector's cost
scale.

``det_ready`` is low only:

* while ``rst_n`` is low and for up to four ``clk`` edges after it rises,
* from BIST acceptance until BIST is done,
* at the start of a frame, while both channel slots are taken and the backlog
  flag is clear (the decoder's own rate).

Once a frame's first transfer is taken, ``det_ready`` stays high until its
last, so a frame is never held off in the middle.

Frame numbering and overflow
----------------------------

Every transfer with ``det_first`` that is taken starts a frame and is given
the next frame number (15 bits, from 0 after reset, wrapping). When it finds
no free channel slot (possible only with the backlog flag set), the frame is
taken whole and discarded, and the overflow counter counts it when its first
transfer is taken. The frame number still advances, so the numbers of the
codewords that leave the block show the gap.

Malformed frames
----------------

The writer counts the symbols of a frame. A frame is malformed when

* a transfer with ``det_first`` arrives before the frame's 768th transfer:
  the partial frame is dropped, its slot becomes free again, and the new
  transfer starts a new frame;
* ``det_last`` comes before the 768th transfer, or the 768th transfer has no
  ``det_last``: the frame is dropped and its slot becomes free again.

Transfers outside a frame (before a ``det_first``, or after a malformed
frame's end until the next ``det_first``) are taken and ignored. Every
dropped frame counts in the malformed-frame counter. A malformed frame never
reaches the decoder. A discarded frame that is also malformed counts in both
the overflow and the malformed-frame counters. A ``det_first`` that ends a
discarded frame early is taken even if the backlog flag has cleared
meanwhile, and its frame is discarded when no slot is free. A transfer with
both ``det_first`` and ``det_last`` inside a frame drops two frames and counts
two malformed frames.

Buffer-manager port
===================

A beat is taken at a rising edge of ``clk`` at which ``bm_valid`` and
``bm_ready`` are both high. A codeword is 96 beats, in the order in which the
codewords finished decoding. Beat b carries symbols 8b to 8b + 7, symbol
8b + i in bits [6i+5:6i]. Bits [63:48] are zero on every beat but these:

===== ========= ==============================================================
beat  bits      content
===== ========= ==============================================================
0     [62:48]   frame number of the codeword
0     [63]      1 when the codeword failed (stopped at the iteration limit
                without converging)
95    [57:48]   weak-symbol count: symbols whose gap is below the weak threshold
95    [63:58]   smallest gap, saturated at 63
===== ========= ==============================================================

``bm_last`` is high on beat 95. ``bm_valid`` depends only on a finished output
slot, and once high it stays high with the same data until the beat is taken.
``bm_valid`` may fall between the beats of a codeword.

Register ring
=============

The ring runs on ``ring_clk``. Bytes travel with ``ring_in_valid`` and
``ring_out_valid``. A packet is exactly four consecutive valid bytes,
followed by at least one idle cycle:

===== ==========================================================
byte  content
===== ==========================================================
0     hop count
1     command: bit 7 is 1 in a reply; bit 0 is 1 for a write;
      in a reply bits [2:1] give the status
2     register address
3     write data in a request, read data in a reply
===== ==========================================================

A node counts valid bytes and restarts its count whenever ``ring_in_valid``
is low. A run of other than four bytes is dropped without being forwarded, so
a reset in mid-packet cannot shift the framing for good. A request whose hop
count is not zero, and every reply, is forwarded: a request with its hop
count decremented, a reply with all four bytes unchanged, and a fixed latency of six ``ring_clk``
cycles from the first byte in to the first byte out. A request with hop count
zero is taken: the node performs the access and sends the reply in its place.
Byte 0 of the reply is zero, byte 1 is the request's command with bit 7 set
and the status in bits [2:1], and byte 2 is the address. Byte 3 of a reply is
the write data for a write, and for a read the read data, or 0 with status 1
or 2.

====== =========================================================
status meaning
====== =========================================================
0      done
1      core reset: the access met a core reset and was not done
2      unknown address: nothing was written
====== =========================================================

In detail, when a packet's bytes are sampled at ``ring_clk`` edges E to
E + 3 and ``ring_in_valid`` is low at E + 4, the node drives the forwarded
bytes from edges E + 5 to E + 8, so the next node samples byte 0 at E + 6.
The node's own reply leaves at the first edge at which its output is free, and
has priority there: a packet whose first byte would leave during the reply or
the idle cycle after it is dropped. With ``clk`` at 1.0 GHz the first reply
byte leaves 13 ``ring_clk`` cycles after the request's first byte (the next
node samples it at E + 13).

The controller keeps one access in flight at a time: it sends the next
request after the reply of the last has returned. A packet that arrives while
the node is sending a reply of its own is dropped. The controller waits three
``ring_clk`` cycles after ``ring_rst_n`` rises before it sends.

Registers
=========

Registers are 8 bits wide and live in the ``clk`` domain. A write to a
read-only address changes nothing and replies done. Counters saturate at their
all-ones value and are cleared by ``rst_n`` only. Multi-byte counters are read
a byte at a time, and the bytes of one value are not sampled together.

======= ================ ====== ======= ==========================================
address name             access reset   content
======= ================ ====== ======= ==========================================
0x00    id               r      0x4E    block identifier
0x01    bist_control     w      0       bit 0: 1 requests a BIST run; reads as 0
0x02    weak_threshold   rw     8       bits [5:0]: weak-gap threshold
0x03    missing_offset   rw     8       bits [5:0]: missing-entry offset
0x04    iteration_limit  rw     8       bits [3:0]: 1 to 8; 0 writes as 1, 9 to
                                        15 as 8
0x05    bist_status      r      0       bit 0 running, bit 1 done, bit 2
                                        refused, bit 3 any macro failed
0x06    last_codeword    r      0       bits [3:0] iterations run, bit 4 converged,
                                        bit 5 failed
0x07    overflow_count   r      0       frames discarded for lack of a slot
0x08    frames_low       r      0       frames started, bits [7:0]
0x09    frames_high      r      0       frames started, bits [15:8]
0x0A    decoded_low      r      0       codewords decoded, bits [7:0]
0x0B    decoded_high     r      0       codewords decoded, bits [15:8]
0x0C    malformed_count  r      0       malformed frames dropped
0x0D    failed_count     r      0       codewords that failed
0x0E    cycles_low       r      0       decode cycles of the last codeword,
                                        bits [7:0]
0x0F    cycles_high      r      0       same, bits [15:8]
0x10    bist_fail_c      r      0       fail bits of C0 (bit 0) to C7 (bit 7)
0x11    bist_fail_m      r      0       fail bits of M0 (bit 0) to M7 (bit 7)
0x12    bist_fail_o      r      0       fail bits of O0 (bit 0) and O1 (bit 1)
0x13    bist_cycles_low  r      0       cycles of the last BIST run, bits [7:0]
0x14    bist_cycles_high r      0       same, bits [15:8]
======= ================ ====== ======= ==========================================

All other addresses reply with status 2. Bits that the table does not name
read as 0 and ignore writes.

``weak_threshold``, ``missing_offset`` and ``iteration_limit`` are sampled
when a codeword starts, so a write while decoding applies from the next
codeword. The decode cycle count runs from the start of a codeword to the end
of its decoding (saturating at 0xFFFF). It counts from the period boundary
at which the codeword starts to the end of the last layer's drain, and leaves
out the few cycles that write the header and the grade.

Where requests meet
===================

========================================================== ============================
case                                                        outcome
========================================================== ============================
frame finishes filling while the other slot decodes         the sequencer starts it when
                                                            the decoder is free and an
                                                            output slot is free
decoding ends and a frame is filling                        independent: the writer owns
                                                            only the filling slot
both output slots unread, a channel slot full               backlog flag set; further
                                                            frames that find no free slot
                                                            are discarded and counted
BIST request while any slot is not free or a frame          refused, status bit 2; no
is being received                                           traffic is disturbed
BIST request with all slots free                            accepted; ``det_ready`` and
                                                            ``bm_valid`` low until done;
                                                            afterwards every slot free
``det_first`` taken on the edge that completes a           refused: the writer is no
BIST request                                                longer between frames
register write while decoding                               applies from the next
                                                            codeword
both channel slots full when an output slot frees           the older frame starts first,
                                                            so codewords leave in the
                                                            order their frames arrived
ring access during a core reset                             reply with status 1
BIST request within two ``clk`` cycles after a slot frees  accepted or refused
ring reset during an access                                 access dropped with no
                                                            reply; a write may
                                                            already have been done
========================================================== ============================

After a BIST run, the fail bits stay until the next accepted BIST start, and
an accepted start clears the done and refused bits. A BIST request while BIST
runs is refused.
