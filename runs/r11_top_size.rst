Three attempts at the top's cell count
======================================

The top synthesizes to 73,859 cells against its limit of 38,000, and the sign-off's size check accepts at most 1.5 times that, 57,000. We made three attempts on the window unit, each on top of the last, in a separate checkout of commit ``61e22da``. Each kept the twelve testbench runs equal to the model, line by line. The patches are ``r11/attempt1.patch`` to ``r11/attempt3.patch`` (each against that commit, so the third holds all three), and none of them is in the design.

Where the cells go
------------------

A synthesis of the top with the window's modules kept apart (72,405 cells in all) gave this split:

=================================== ========= ================ ================
module                              cells     after attempt 2  after attempt 3
=================================== ========= ================ ================
window entries and their reads      22,020    15,407           13,428
validation lanes and buffers        24,884    24,526           24,500
high-half buffer                    11,094    11,126           11,111
failure list (32 entries)           3,397     3,410            3,464
trainer and accuracy                2,351     2,280            2,254
the rest of the top                 8,659     8,671            8,686
=================================== ========= ================ ================

The window entries hold 7,744 flops (check codes 2,048, signatures 1,024, offsets 768, confidences 768, base indices 640). Each field that only the trainer reads costs a 64-to-1 read multiplexer at the training pointer. In validation, the per-entry claim offsets of eight lanes cost about 4,500 cells, and the rest is the eight lanes reading each entry by window ID and the sixteen buffer places fed from eight lanes. The high-half buffer's four read ports cost about 2,000 cells and its four 32-entry searches most of the rest.

Attempts
--------

=== ================================================================= ============ ======== ================ ===================
#   change                                                            top cells    saved    macros           synthesis estimate
=== ================================================================= ============ ======== ================ ===================
1   the fields written at S8 and read only by the trainer (provider,  68,538       5,321    45 (5 at top)    misses by 86 ps
    delivery, check code, confidence, 55 bits) into a fifth 64x64
    register file, written at S8 and read at T0
2   signature and base index into a sixth register file, written one  65,612       2,926    46 (6 at top)    misses by 41 ps
    cycle after allocation (the signatures stay in flops for the
    in-flight count)
3   one clock gate per entry and slot for the map and offset, and one 64,556       1,056    46 (6 at top)    met, 4 ps to spare
    for the validated bit and class, which removes their hold muxes
=== ================================================================= ============ ======== ================ ===================

Each attempt ran the twelve testbench cases in Verilator, and the last also the four-state runs and the four-state reset bench. A copy of the register-file model that reports any read and write of one address in one cycle found none in the twelve cases.

Result
------

The best figure is 64,556 cells, 7,556 above what the size check accepts and 26,556 above the limit. What remains is structural: the eight lanes that read and claim entries by window ID, the eight-to-sixteen feed of the validation buffers, the high-half buffer's searches and read ports, and the in-flight count's 64 signature compares. With two macros left under the ceiling of 48, moving two high-half read ports into register files would save about 900 cells more.

We did not adopt the attempts. None reaches the target, the first two add two macros beyond the 44 of the plan, the third adds 512 clock gates (some with three or four flops), and the one-cycle delay of the second attempt's write rests on reasoning alone, because no testbench case has more than 64 blocks in flight while one is selected for training. The item stays in ``signoff/pending`` with the design's own figure and this best attempt.

Not run on the attempts: layout, equivalence, scan, the sign-off command, and synthesis at the fast corner.
