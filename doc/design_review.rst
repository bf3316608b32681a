=============
Design review
=============

The plan was worked through case by case against the requirements before any
RTL was written, and again later for the cases in the second table. Each row
gives the failing case, its severity, the fix that went into the
specification, and the test or run that covers it. Runs are testbench runs
(``+test=NAME``) unless they name a flow stage.

First review
============

==== ======== ================================================ ================================================ ==========================================
id   severity failing case                                     fix                                              covered by
==== ======== ================================================ ================================================ ==========================================
R1   serious  U lists of three checks are live at once. A      U stored list by list in two sets by the         list-store hazard assertion in every run;
              store double-buffered by set overwrites U5..U7   check's parity, merge order C1, C6, C2, C5, C3,  every beat compared with the model
              of check n while C6 and two posteriors still     C4, loads in two groups timed by the static      (``workload``, ``stalls``)
              read them.                                       table.
R2   serious  BIST accepted with a frame half received or half Start accepted only with every slot free and     ``bist``: request mid-frame is refused,
              read out overwrites the slot, and the detector   the writer between frames; ``det_ready`` and     frames offered during BIST are held off
              keeps sending into BIST.                         ``bm_valid`` low until done.
R3   serious  Moving NUM_CNU to 3 by the "nearest 50,000       Throughput goals are stated for four units and   first synthesis cell count per unit
              cells" rule breaks the locked cycle limits.      scale as 4 / NUM_CNU; a change restates them.    (``synth-cnu4``); ``workload`` figures
R4   serious  A long output stall fills all four slots and     ``det_ready`` falls only for the decoder's own   ``backlog``: ``bm_ready`` low for over
              lowers ``det_ready``, so an output stall holds   rate; with the backlog flag set further frames   four codewords, ``det_ready`` never falls
              off the input.                                   are discarded and counted.                       for it, overflow count exact
R5   serious  A reset of one domain desynchronizes a toggle    Four-phase handshake idle at 0, crossing flops   ``resets``: each reset alone in each phase
              crossing: repeated or lost register accesses.    cleared by either reset, error status on a core  of an access, both together, minimum
                                                               reset, reset at least 40 ns.                     length, access right after each reset
R6   serious  Posterior costs pass 63, so a 6-bit gap wraps:   Gap at full width, saturated at 63 before the    ``limits`` (clean case, gaps over 63)
              clean blocks report random smallest gaps.        weak compare and the minimum.
R7   serious  The cell budget left out the list store, stage   Sizing redone per bit and per pin; outline from  ``synth-cnu4`` and ``place-cnu2``
              flops and macro pin flops; the core was too      the first synthesis at 56%.
              small.
R8   moderate Separate buses per CNU need about 1,760 wires    One shared, pipelined set of read and write      global route of ``place-cnu2``: no
              across a band with about 1,100 tracks.           buses with a static table.                       overflow, 22% of the resources used
R9   moderate One grade latch for two output slots puts a      Grade written into word 95 of the codeword's     ``backlog``: grades checked per codeword
              short codeword's grade on the stalled one.       own slot.
R10  moderate Synchronous reset behind a synchronizer lets     Port handshakes gated by the synchronized reset. ``resets``: assertion that no handshake
              ports take transfers into logic being reset.     See S2 for the assertion edge.                   completes while the logic is in reset
R11  moderate A byte-counting ring node loses framing for good Fixed-length packets, count restarted when       ``resets``: ring reset in mid-packet,
              after a reset in mid-packet.                     valid is low, short runs dropped.                later accesses correct
R12  moderate BIST one macro at a time takes 20,480 to 25,600  One generator per group drives its macros in     ``bist`` (figure bist_cycles),
              cycles, over the 20,000 limit.                   lock-step, one comparator per macro.             ``bist_fault`` (one planted fault a group)
R13  minor    Unequal coefficient ratios do not give full      The model computes the rank of H and of the      model self-test in CI, which also shows
              rank (a cube-root pattern gives 191).            parity block by elimination.                     the rank-191 example failing
R14  minor    At FF, flop to BIST mux to macro pin leaves      Delay cells beside the macros; FF hold checked   FF hold at the macro pins: -15 ps at
              about 8 ps for skew against 50 ps macro hold.    from the first placement.                        placement, met after the tree
==== ======== ================================================ ================================================ ==========================================

Second review
=============

==== ======== ================================================ ================================================ ==========================================
id   severity failing case                                     fix                                              covered by
==== ======== ================================================ ================================================ ==========================================
S1   serious  With a discarded frame, the port delivers        Every frame is numbered, discarded and malformed ``backlog`` (frame numbers show the gap),
              codewords 1, 2, 3, 4, 6 with nothing to show the ones included; the number and a failed mark      ``limits`` (failed mark on the hard case)
              gap, and a codeword that hit the iteration limit leave in bits [63:48] of beat 0.
              looks like a good one.
S2   serious  An asynchronously asserted reset changes         Both synchronizers assert and release on their   ``resets_core``, ``resets_ring``,
              ``det_ready`` and ``bm_valid`` between edges, in own clock edge, and the ports are gated by the   ``resets_both``: transfers only at the
              the neighbours' setup windows, and hits the ring synchronized reset. 40 ns still gives each side  first two edges after the pin falls, none
              side's crossing flops in mid-cycle.              one cycle of the other's reset.                  while the logic is in reset
S3   serious  After an output stall ends, the backlog lowers   Backlog flag set when the sequencer waits for an ``backlog``: ``det_ready`` checked during
              ``det_ready`` for up to a whole codeword, so the output slot, cleared when it next finds no full  and after the stall
              stall still holds off the input.                 channel slot; frames are discarded, not held
                                                               off, while it is set.
S4   moderate ECN duplicates leave fewer than ten distinct     Ten picks in every operation; the tail repeats   model self-test (duplicate example),
              entries and no rule says what fills the list.    the last emitted entry, and every consumer       ``limits`` (duplicates case)
                                                               ignores a repeated symbol.
==== ======== ================================================ ================================================ ==========================================
