Mariposite-VP design plan
=========================

Mariposite-VP predicts the values that the micro-ops of a 32-byte fetch block will produce. Fetch presents one block a cycle. Nine cycles later the predictor answers with up to eight 64-bit predictions, one for each micro-op position, each marked valid and confident or not. Execute returns the real results, and the predictor trains from them.

The design is four identical hardened partitions (``mvp_table``), each holding one tagged table, under a top (``mvp_top``) that holds the base table, the speculative window, the trainer and all shared logic. The kit is ASAP7 at 800 MHz (``core_clk``, 1.25 ns). A configuration ring runs on its own 100 MHz clock (``ring_clk``), asynchronous to the core clock.

This document is the specification. The ports and registers are in ``interface.rst``, and the review findings with their tests are in ``design_review.rst``. The reference model in ``model/`` follows this document cycle by cycle.

Prediction
----------

Each table entry describes one fetch block and holds four value slots. A slot covers one micro-op position of the block (its offset, 0 to 7) and holds the low 32 bits of the last value, a stride, a 3-bit confidence and a mode bit. With mode 0 the slot also holds a 5-bit pointer into the 32-entry high-half buffer, which supplies the upper 32 bits. With mode 1 the pointer field extends the stride to 13 bits and the upper half is the sign extension of the lower half.

A slot predicts

    value = last + count x stride

where ``count`` is the in-flight count of the block: one plus the number of older instances of the same block whose training the table has not yet seen (the RTL follows the RH-VTAGE reference, section 2, equation 1). The addition is modulo 2^32 and never carries into the upper half.

The four tagged tables are indexed with the global history folded to four lengths, table 0 the shortest and table 3 the longest. A 1,024-entry base table, indexed by address only, holds one last value per slot and predicts when no tagged table hits. The longest table that hits provides the whole block.

Confidence follows the RH-VTAGE reference (sections 2 and 3.1). A correct prediction increments the slot's confidence with a probability that depends on the latency class of the micro-op, a miss drops it below the threshold instead of clearing it, and a failure list stops blocks that mispredicted while confident from being marked confident again until they prove themselves.

Fixed sizes
~~~~~~~~~~~

=========================== ===== =====================================================
parameter                   value meaning
=========================== ===== =====================================================
window entries              64    window IDs 0 to 63, one per block in flight
tagged tables               4     512 entries each, two banks of 256 rows
base table                  1,024 four banks of 256 rows
slots per entry             4
high-half buffer            32    entries of 32 bits
write-buffer rows           4     per tagged table
request queue               8     training requests waiting in each tagged table
validation buffer depth     4     results per slot memory
accuracy table              32    rows of four class counters, indexed by the block signature
training time-out           48    cycles from a lookup to its forced training
initialization sweep        256   cycles, and 260 lines of lookups without prediction
``FAILURE_ENTRIES``         32    failure-list entries, accepted 32 to 96
block signature             16    bits
=========================== ===== =====================================================

Cycle numbering
~~~~~~~~~~~~~~~

Edge E\ :sub:`n` is the n-th rising edge of ``core_clk``, and cycle n is the cycle that follows it. The inputs sampled at E\ :sub:`n` are called line n of the stimulus, and the outputs that leave the output flops at E\ :sub:`n` are line n of the prediction stream. A lookup of line n is in stage S1 during cycle n and its prediction is line n+8. It is on the rename pins during the ninth cycle after the cycle in which fetch drove it, so the latency is exactly 9 cycles.

Entries
-------

Tagged entry
~~~~~~~~~~~~

A tagged entry is 224 bits. The model keeps it in 256x128, 256x64 and 256x32 banks as the original banking had it. The RTL keeps it in three arrays per bank, as follows.

============ ====== ========================= ==========================================
array        width  slot s field (s = 0..3)   other fields
============ ====== ========================= ==========================================
tag and map  32     valid at bit 12+4s,       tag at 11:0, mode of slot s at bit 28+s
                    offset at 15+4s:13+4s
values       128    last value at 32s+31:32s
strides      64     16s+15:16s holds pointer
                    (15:11), stride (10:3)
                    and confidence (2:0)
============ ====== ========================= ==========================================

The effective stride is the 8-bit stride sign-extended (mode 0), or the 13-bit value {pointer, stride} sign-extended (mode 1).

Base entry
~~~~~~~~~~

A base entry is 128 bits: slot s at bits 32s+31:32s holds the offset (31:29), the confidence (28:26) and a 26-bit value (25:0) that is sign-extended to 64 bits. A base slot is valid when its confidence is not zero. The base table predicts the last value, with no stride and no count.

Window entry
~~~~~~~~~~~~

The window has one entry per window ID. Each entry is in one of three states: free, waiting (allocated and not yet selected for training) and training (selected, for one cycle). It holds:

================= ====== ========================================================
field             bits   meaning
================= ====== ========================================================
state             2      free, waiting or training
signature         16     block signature, for the in-flight count
stamp             6      cycle count at allocation, for the time-out and the class
base index        10     row of the base table that the lookup read
predicted         1      set when the prediction has left S8
provider          3      table 0 to 3, base, or none
map               16     valid and offset of each slot
delivered         4      the slot's value reached its position on the outputs
confidence        12     the provider slot's confidence, for base training
confident         4      the slot was delivered with confidence at least the threshold
validated         4      the slot's result is in the window memory
untrained         4      the slot's result was dropped by the validation buffer
class             8      latency class of each validated result
================= ====== ========================================================

The results are kept in the window memory, and the delivered values in the delivered-value memory. Each is four 64x64 register files, one per slot, addressed by window ID.

Lookup pipeline
---------------

====== ========= =============================================================================
stage  level     work
====== ========= =============================================================================
S0     top       input flops at E\ :sub:`n`
S1     top       signature, folded history, table indices and tags, base index, failure-list
                 match, window match, in-flight count and rollback match, window allocation,
                 flops at E1
S2     partition ports cross to the partition, input flops and row and tag record at E2
S3     partition bank address and enable, the macros sample at E3; base table likewise
S4     partition read data, write-buffer search, tag compare, flops at E4
S5     partition slot arithmetic, output flops at E5
S6     top       longest-match select, flops at E6
S7     top       high-half expansion, confidence threshold, flops at E7
S8     top       slot-to-position alignment, failure-list gating, output flops at E8,
                 window entry update
====== ========= =============================================================================

Hashing
~~~~~~~

The block number B is ``fetch_addr[47:5]``. For table t with configured history length L\ :sub:`t` (0 to 64), h\ :sub:`t` is ``fetch_hist`` with every bit at position L\ :sub:`t` or above cleared. fold9(x) is the exclusive OR of the 9-bit chunks x[8:0], x[17:9] and so on up to x[63], and fold12(x) likewise with 12-bit chunks.

================ ==========================================================
value            definition
================ ==========================================================
signature        B[15:0] xor B[31:16] xor B[42:32]
index of table t B[8:0] xor B[17:9] xor fold9(h\ :sub:`t`)
tag of table t   B[20:9] xor B[32:21] xor fold12(h\ :sub:`t`)
base index       B[9:0] xor B[19:10]
================ ==========================================================

Bit 0 of a table index selects the bank, bits 8:1 the row. Bits 1:0 of the base index select the base bank, bits 9:2 the row. History lengths above 64 count as 64.

In-flight count
~~~~~~~~~~~~~~~

In S1 the lookup's signature is compared with the signature of every window entry that is waiting or training at the start of the cycle, and the count is one plus the number of matches (1 to 65). An entry allocated by the previous cycle's lookup is waiting by then, so a lookup of the same block in the previous cycle is counted.

An entry is training for exactly one cycle, the cycle after the trainer selects it. Its request reaches the table two cycles after that and is merged into the write buffer by the end of the following cycle. So an instance that the lookup does not count is exactly an instance whose training the lookup's S4 write-buffer search already sees, or whose request still waits in the partition and is counted there. No instance is counted twice and none is missed, except a request that the table drops or discards (see the request queue and the write buffer).

Allocation
~~~~~~~~~~

Every lookup that is accepted and not killed in S1 takes the next window ID A, and A then advances by one. The entry becomes waiting with the lookup's signature, stamp and base index, provider none, an empty map and every per-slot bit cleared. If the entry was still waiting or training, its old block is discarded (this needs more than 64 blocks in flight, which the interface forbids). A lookup sampled in the same cycle as a flush is discarded in S1, takes no ID and reads no bank.

The stamp is a 6-bit count of cycles since reset, which wraps.

Partition lookup
~~~~~~~~~~~~~~~~

At E2 the partition writes the row (the 9-bit index) and tag of the lookup into its record for the lookup's window ID, for every valid lookup. In S3 the row's bank reads the row, unless the partition is sweeping. In S4 the lookup searches the write buffer for a row with the same 9-bit index. A match takes the whole entry from the buffer, and otherwise the entry comes from the bank. The lookup hits when it is valid, the table is enabled, the partition is not sweeping and the entry's tag equals the lookup's tag. Also in S4, the lookup counts the requests of its row that wait in the partition (see the request queue) and adds them to its count. In S5 each slot computes last + count x stride, and the output flops take the hit, the slot map, offsets, values, modes, pointers and confidences. With no hit every output is zero.

Select, expansion and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In S6 the provider is the highest-numbered table that hits, or else the base table. A table slot is valid when its map bit is set. A base slot is valid when its confidence is not zero, and its value is the 26-bit value sign-extended.

In S7 the upper half of a table slot's value is the high-half buffer entry at its pointer (mode 0) or the sign extension of bit 31 (mode 1). A slot is confident when it is valid and its confidence is at least the threshold.

In S8 position i takes the lowest-numbered valid slot whose offset is i. That slot is delivered. The position is then valid, with the slot's 64-bit value, and its confidence flag is set when the slot is confident and the block is not blocked. A block is blocked when its signature matched a valid failure-list entry in S1, or when the lookup was rolled back (see the rollback list). A position that no valid slot maps is not valid, and its value and confidence flag are zero. A lookup that is killed, a lookup in the initialization period, a cycle with no lookup and a cleared ``predict_enable`` all give zeros on every position.

At the end of S8 the window entry of a lookup that was not killed takes the provider, the map (valid slots and their offsets), the delivered, confidence and confident bits of each slot, and is marked predicted. In the same cycle delivered-value memory s writes the 64-bit value of slot s at the lookup's window ID, or zero when the slot is not delivered. The confident bit is the S7 flag of a delivered slot and ignores the block, so it can differ from the confidence flag on the outputs. A lookup in the initialization period writes provider none and an empty map. The window update does not depend on ``predict_enable``.

Kills
~~~~~

A flush kills the lookups whose IDs it discards in S2 to S8 (see the window). Killed lookups continue through the partitions and the base table, whose reads in the flush cycle still take place, but they deliver no prediction and write nothing into the window. The top tracks the valid bit and window ID of every lookup in S2 to S8 for this.

Window
------

The window holds the entries between the training pointer P (the oldest waiting entry) and the allocation pointer A, and a 7-bit occupancy count of waiting entries (0 to 64). After a core reset every entry is free, P, A and the occupancy are zero, and the window is not synchronized.

Flush
~~~~~

A flush to W acts in the cycle after it is sampled. Let d = (W - P) mod 64.

* If the window is not synchronized (the first flush after a core reset), every entry becomes free, every lookup in S2 to S8 and every trainer stage up to T1 is killed, the validation buffer is emptied, P and A become W, the occupancy becomes 0 and the window becomes synchronized.
* Else if ``flush_all`` is clear and W equals A, the flush discards nothing, even with 64 entries waiting. P and the occupancy follow the trainer as in a cycle without a flush, and A stays.
* Else if ``flush_all`` is clear and d is at most the occupancy, the flush discards the waiting entries from W to A - 1 (their position, (ID - P) mod 64, is d or more). They become free, the lookups among them in S2 to S8 are killed, the trainer's T0 selection is killed when d is 0, their results in the validation buffer are invalidated, A becomes W and the occupancy becomes d, or d - 1 when T0 selects P in the same cycle.
* Else the flush discards every block in the window. Either W is older than every waiting entry, because its block has already been selected for training, or ``flush_all`` is set, because the core held 64 blocks and flushes to the oldest, whose ID is also A. Every entry becomes free, every lookup in S2 to S8, the T0 selection and the T1 stage are killed, the validation buffer is emptied, and P and A become W with occupancy 0. The blocks that had been selected for training among those discarded enter the rollback list (below).

The lookup sampled with the flush is discarded in S1 in every case. A request in T2 is never killed.

Rollback list
~~~~~~~~~~~~~

A flush that discards every block can go back past blocks that have already trained, and their training stays in the tables. The rollback list keeps the signatures of such blocks, with one entry of a valid bit and a 16-bit signature for each window ID. A core reset clears every valid bit.

Such a flush writes the list at the IDs of the discarded blocks that had been selected for training. Without ``flush_all`` these are the IDs from W to P - 1. With ``flush_all`` they are the 64 - n IDs from W on, where n is the occupancy, since the core held 64 blocks. Each written entry becomes valid with the signature of its window entry, which a free entry keeps until it is allocated again. The other entries of the list keep their contents, and allocation does not change the list.

In S1 a lookup is rolled back when its signature equals the signature of a valid list entry at the start of the cycle. A rolled-back lookup delivers no confident position. At the end of a T1 that is not killed, in which every delivered slot is validated and at least one slot is validated, every list entry with the trained block's signature becomes invalid. After a flush that discards every block, the window is empty, so the first such training of a block is that of a lookup made after the flush. It compares its results with a prediction made from the tables as the discarded training left them, and its misses lower the confidence before a lookup of the block can be confident again.

Validation
----------

Validation lanes
~~~~~~~~~~~~~~~~

A lane is sampled into the S0 flops and handled in the following cycle (V1). It is live when the window is synchronized, the lane is valid, its entry is waiting and predicted, the entry is not the one that the trainer selects in this cycle, and the flush of this cycle does not discard it. Lanes that are not live are ignored.

A live lane looks for the lowest slot of its entry that is valid with the lane's position as offset. If none maps it, the lane claims a free slot: the j-th lane (in lane order) that claims a slot of the same entry in this cycle takes the j-th lowest slot whose map bit is clear, and sets its map bit and offset at the end of the cycle. A lane with the same window ID and position as a lower-numbered live lane is ignored. A lane that finds no free slot is ignored.

The latency class of the lane is taken from L = (V1 cycle - stamp) mod 64: class 0 for L up to 12, class 1 for 13 to 20, class 2 for 21 to 32, class 3 above 32.

Validation buffer
~~~~~~~~~~~~~~~~~

Each slot memory has a first-in first-out buffer of four results (window ID, 64-bit result, class). At the end of V1 the live lanes that target slot s enter buffer s in lane order. Each cycle the head of every non-empty buffer leaves it. The head is written into the slot memory at its window ID when its entry is waiting, the trainer does not select the entry in this cycle and the flush of this cycle does not discard it. Its validated bit and class are then set at the end of the cycle. Otherwise it leaves without a write.

The buffer holds at most four results after the head has left and the new results have entered. A result that does not fit is dropped (the newest results are dropped first), and the slot it claimed or found is marked untrained. A lane result therefore reaches the memory one cycle after V1 at the earliest. With the window at full rate each slot memory takes one result a cycle, so two results a cycle on one slot memory leave a backlog that does not drain, and the buffer drops.

Training
--------

Readiness and selection
~~~~~~~~~~~~~~~~~~~~~~~

The entry at P is ready when every slot is mapped and each slot is validated or untrained, or when (cycle - stamp) mod 64 is at least 48. A block with a free slot therefore waits for the time-out, so slow results can still claim the free slots.

Trainer stages:

* T0: when the occupancy is above zero, the entry at P is ready and the flush does not kill the selection, the trainer selects P, reads the four slot memories and the four delivered-value memories at P, copies the entry's fields, and at the end of the cycle the entry becomes training, P advances and the occupancy drops by one.
* T1: the slot results arrive. The trainer computes the correctness, the high-half pointers, the increments and the accuracy update, and updates the high-half buffer, the accuracy table, the failure list and the base write register at the end of the cycle. The entry becomes free at the end of T1. The request flops to the tables are loaded at the end of T1.
* T2: the request flops drive the ``tr_*`` ports, and each partition captures them at the end of T2.

Correctness and class
~~~~~~~~~~~~~~~~~~~~~

For slot s with result r:

* correct when the slot is validated, it was delivered and r equals the delivered value;
* mispredicted when it is validated and not correct (a slot with no delivered prediction counts here);
* confident-wrong when it is validated, its confident bit is set and it is not correct.

The confident bit does not look at the failure list or the rollback. A blocked block whose slots are correct with confidence at least the threshold therefore counts its own failure-list entry down, and the third such training releases it unless a confident miss renews the entry meanwhile.

High half
~~~~~~~~~

For each validated slot the trainer takes hi = r[63:32]. If hi is the sign extension of r[31], the slot is trained in mode 1. Else, if a valid high-half buffer entry holds hi, the slot is trained in mode 0 with the lowest such entry as its pointer. Else the lowest such slot allocates the entry at the buffer's round-robin pointer, which then advances, and every slot with the same hi uses it. A validated slot whose hi is still unresolved is not updated in this training. A slot that is updated has its update bit set.

Increments, accuracy and the LFSR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accuracy table follows the RH-VTAGE reference (section 2), which keeps its accuracy by instruction type and latency and indexes it by the instruction's address. The validation lanes carry no op type, so the op kind and latency class are both inferred from the latency class above. The table has 32 rows, and the row of a block is bits 4:0 of its signature. A row holds one 4-bit counter per class, and every counter is reset to 8. At the end of T1 each class counter of the trained block's row becomes clamp(counter + correct - 4 x wrong, 0, 15), counting the validated delivered slots of that class that were correct and wrong. Blocks that share a row share its counters.

The 16-bit LFSR shifts once every cycle: the new bit 0 is bit 15 xor bit 13 xor bit 12 xor bit 10, and the other bits move up by one. It holds 0xACE1 in the first cycle after a core reset. Slot s may increment when the low k bits of the LFSR rotated left by 4s (the LFSR value of the T1 cycle) are all zero, where k is the configured odds of its class (0 to 8; larger values count as 8), and the counter of its class in the block's row (before this cycle's update) is at least the accuracy threshold. With the default odds, class 3 (long loads) always increments and class 0 (single-cycle ALU ops) one time in 256.

Failure list
~~~~~~~~~~~~

The failure list has ``FAILURE_ENTRIES`` entries of a valid bit, a signature and a 2-bit count, and a round-robin pointer. At the end of T1:

* with a confident-wrong slot, the lowest valid entry with the block's signature gets count 3, or if there is none the entry at the pointer becomes valid with the signature and count 3 and the pointer advances (wrapping after ``FAILURE_ENTRIES`` - 1);
* else, with at least one validated confident slot, the lowest matching entry counts down, and becomes invalid when its count was 1.

Requests
~~~~~~~~

The trainer sends at most one request to each table per cycle:

* an update to the provider, when it is a tagged table and at least one slot has its update or stale bit set;
* an allocation to the next longer table (table 0 after the base table), when a slot mispredicted, the provider is not table 3 and the target table is enabled.

Both carry the window ID, the entry's map and offsets, the stale bits, the update bits, the low 32 bits of each result, the mode and pointer of each slot, and for an update the correct and increment bits. A mapped slot is stale when it is neither validated nor untrained, so it has no result. Such a slot can be a base slot of another block that shares the base row, a position that no longer produces a value, or a result that came too late. An allocation does not start a stale slot, and an update lowers its confidence and frees it once the confidence is 0 (see the partition's training), so a slot without results cannot hold its place for good. When the provider is the base table, the base write register takes the base row with every validated slot written as offset, new confidence and r[25:0], and every other slot zero. The new base confidence is min(7, c + 1) for a correct slot that may increment, c for a correct slot that may not, max(1, miss(c)) for a slot that was delivered and wrong, and 1 for a slot that was not delivered, where c is the stored confidence.

The base write register writes its row in any cycle in which the base lookup in S3 does not read the same bank and the top is not sweeping. A new base write replaces one that is still waiting.

Confidence rules
~~~~~~~~~~~~~~~~

With threshold t, a correct slot that may increment goes to min(7, c + 1) and one that may not keeps c. A miss gives miss(c): t - 1 when c is at least t (0 when t is 0), else 0 when c is at most 1, else c - 1.

Partition training
------------------

Requests arrive at the partition input flops. Each is handled in R0 (the cycle after it is captured) and R1, and a request that finds no source in R0 waits in the request queue until it finds one.

In R0 the partition reads its record for the window ID of the arriving request, which gives the row and tag that the block's lookup used. The arriving request and the requests in the queue are the candidates of the cycle. A candidate finds a source for its row in this order:

#. the write buffer already holds the row, or the request in R1 this cycle is entering it: the source is the buffer;
#. for an update, the lookup in S3 reads the same row this cycle: the source is that read;
#. for an update, the row's bank is not used by S3 or the sweep this cycle: the partition reads it (a training read);
#. an allocation needs no read.

A candidate that needs a new buffer row (the last three cases) has a source only when a row is free after the request in R1 has taken its own. The oldest candidate with a source goes to R1, and the arriving request is the youngest. A candidate never passes an older candidate of the same row (the same 9-bit index), so the requests of one row merge in the order in which they arrived. Only the candidate that goes to R1 makes a training read, and a candidate without a row makes none, so its bank can write back a buffered row in the same cycle.

In R1 the update merges the request into the row and the result enters the write buffer at the end of the cycle, so lookups see it from the following cycle. An update whose row has a different tag from the record is discarded, because the row now holds another block. For each slot of an update:

* a slot that the request does not map becomes invalid, and all its fields are cleared;
* a mapped slot that the row already holds at the same offset is updated if its update bit is set: the stride becomes the difference between the new and the last value when it fits the mode's signed width (8 bits in mode 0, 13 bits in mode 1), else 0; mode and pointer come from the request in mode 0; the confidence follows the confidence rules; the last value becomes the new value. A stale slot becomes invalid when its confidence is 0, and otherwise its confidence becomes miss(c). Without either bit the slot is kept;
* a mapped slot that the row does not hold is started: valid, the request's offset, last value, mode and pointer if its update bit is set (else last value 0 and mode 1), stride 0 and confidence 0. A stale slot is not started and becomes invalid.

An allocation writes the record's tag and starts every mapped slot that is not stale in the same way. The new row enters the lowest free buffer row.

Request queue
~~~~~~~~~~~~~

The queue holds up to eight requests, each with the row and tag read from the record in its first R0 cycle. An arriving request that does not go to R1 enters the queue at the end of the cycle. It is dropped instead when the queue is full after the candidate that goes to R1 has left it. That is the only case in which a request is dropped. A dropped request's instance has already left the in-flight count, so its block predicts one stride short on that row until the row trains again. That next training was predicted while the dropped instance was still counted, so it is correct, but it sets the stride to twice its value, and the lookups up to the following training mispredict and lower the slot's confidence.

The queue absorbs bursts and rows that the lookups keep busy for a while. It adds no bank cycles, so a steady stream of new rows in one bank drops requests once that bank's free cycles run out. A new row needs a free cycle of its bank for the training read (unless a lookup reads the same row) and another for its write-back, so with lookups in the same bank in three cycles of five, one new row in five cycles is the limit there.

A request that waits is still in flight. The S4 search counts the requests in the queue with the lookup's 9-bit index and tag from their second cycle in the queue on, and the request in R1 when it came from the queue, and adds them to the lookup's count. With the trainer's fixed timing, a request that the trainer selects in cycle c is captured at the end of cycle c + 2 and is counted by the window for lookups in S1 up to cycle c + 1, whose S4 cycles end at c + 4. A request that went to R1 in cycle c + 3 is in the write buffer from c + 5. One that waits enters the queue at the end of c + 3, is counted by the S4 search from c + 5 as long as it waits and while it is in R1, and is in the write buffer from the cycle after its R1. So no instance is counted twice and none is missed, and a block whose request waits does not predict short. With 65 instances at most in the window and nine in the queue and R1, the count stays below 128.

The queue is not affected by a flush, since a request in T2 is never killed. A core reset empties the queue, R0, R1 and the write buffer, and the sweep that follows clears every row. A partition ignores requests while it sweeps.

Release 1.0 has no queue and drops a request that finds no source or no free row at once. The reference model gives release 1.0's behaviour with ``--request-queue 0``, and 8 is its default. It drops 706 of 1,612 tagged requests in the sustained workload (model run of the ``workload`` case with ``--request-queue 0``). With the queue, the workload drops 31 of 1,646 (model run with ``--request-queue 8``). Every one of those drops is in table 3, whose rows lie mostly in bank 0, the bank that its own lookups read in three cycles of five. The stride loops in ``loops`` reach correct, confident predictions in both releases, because their rows are read by their own lookups.

Write buffer and banks
~~~~~~~~~~~~~~~~~~~~~~

Each bank serves one access a cycle, in this order: the sweep, the lookup in S3, a training read, and the write-back of the lowest-numbered buffer row of that bank that the candidate going to R1 does not use. A written-back row becomes free at the end of the cycle unless R1 writes it in the same cycle. Lookups therefore always keep their bank, and training never stalls a lookup. Rows written back are never lost, and a row that lookups keep busy stays in the buffer, where lookups see it.

Initialization
--------------

After a core reset each partition and the top clear every row of every bank in 256 cycles, one row of each bank a cycle. A partition ignores lookups and requests while it sweeps. Lookups of the first 260 lines accepted after a reset deliver no prediction and train nothing. The high-half buffer, the failure list and the accuracy table are reset directly.

Configuration
-------------

The ring is a 56-bit shift register on ``ring_clk``. While ``ring_se`` is high each edge shifts ``ring_si`` into bit 55 and bit 0 leaves on ``ring_so``. A pulse on ``ring_upd`` copies the ring into a shadow register, unless a copy is still pending, and raises a request. The core side synchronizes the request, copies the shadow into the configuration registers, and raises an acknowledge that the ring side synchronizes and answers by dropping the request. The shadow does not change while a copy is pending. The field map is in ``interface.rst``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and are released through two-flop synchronizers on their own clocks. The logic behind them uses synchronous resets. A line is accepted when its sampling edge is the third rising edge after ``core_rst_n`` rises, or later. The partitions receive the synchronized core reset through one more flop, so a partition's reset lasts at least two cycles. A partition needs that: on the first reset edge its output flops clear the hit but take the other fields from S5, and only the second edge clears them.

A core reset alone resets the window, the pipelines, the trainer, the tables' contents (by the sweep) and the configuration registers to their defaults. A copy whose request the ring side still holds when the core reset ends (until it sees the acknowledge, about two ring cycles after the core's copy) is made again after the reset; otherwise the configuration stays at the defaults. A ring reset alone resets the ring and its shadow to the defaults and leaves the core configuration unchanged, so the prediction stream does not change.

Memories
--------

========================= ===================== ===================================== ======
array                     original banking      rebanked                              macros
========================= ===================== ===================================== ======
partition tag and map     2 x 256x32            unchanged                             2
partition values          2 x 256x128           each bank two 256x64 side by side     4
partition strides         2 x 256x64            unchanged                             2
base table                4 x 256x128           each bank two 256x64 side by side     8
window memory             4 x 64x64 1R1W        unchanged                             4
delivered-value memory    none (added)          4 x 64x64 1R1W                        4
========================= ===================== ===================================== ======

Memory map of the rebank
~~~~~~~~~~~~~~~~~~~~~~~~

The original banking kept the partition values and the base table in banks of 256x128, which the release no longer offers. Each such bank is now two 256x64 macros side by side: a low half with bits 63:0 of the 128-bit word (slots 0 and 1) and a high half with bits 127:64 (slots 2 and 3). Both halves take the same clock, row address, chip enable and write enable, so they are read and written in the same cycle as the original bank. The tag-and-map arrays, the strides and the window memories keep their shapes. Every macro is the ``u_macro`` of its wrapper, and each level's netlist names it by its whole RTL path within the level, such as ``u_bank0.u_value_lo.u_macro`` in ``mvp_table``. We checked every name below against the routed netlists of both levels (run r15).

A table index picks the bank and the row as follows. The row is the macro address of every macro in the bank.

=================== ======= ========================================= ================== ============
array               entries bank                                      row                macros a bank
=================== ======= ========================================= ================== ============
tagged table        512     index bit 0 (``u_bank0``, ``u_bank1``)    index bits 8:1     4
base table          1,024   base index bits 1:0 (``u_bank0_*`` to     base index bits    2
                            ``u_bank3_*``)                            9:2
window memory       4 x 64  slot s (``u_slot_mem<s>``)                window ID          1
delivered values    4 x 64  slot s (``u_delivered_mem<s>``)           window ID          1
=================== ======= ========================================= ================== ============

The tagged index is the lookup's 9-bit index for a lookup, the record's index for a training read and the buffered row's index for a write-back. During the initialization sweep every bank of both tables writes zero at the sweep's row.

Each partition (``u_table0`` to ``u_table3`` at the top) holds one tagged table, with b = 0 or 1:

================================ ===================== =============== ==============================================
macro                            master                original array  bits held
================================ ===================== =============== ==============================================
``u_bank<b>.u_tag.u_macro``      ``fakeram7_256x32``   tag and map     the whole word: tag at 11:0, slot s valid at
                                                                       12+4s, offset at 15+4s:13+4s, mode at 28+s
``u_bank<b>.u_value_lo.u_macro`` ``fakeram_256x64``    values          word bits 63:0: last value of slot 0 at 31:0,
                                                                       slot 1 at 63:32
``u_bank<b>.u_value_hi.u_macro`` ``fakeram_256x64``    values          word bits 127:64 at macro bits 63:0: slot 2 at
                                                                       31:0, slot 3 at 63:32
``u_bank<b>.u_stride.u_macro``   ``fakeram_256x64``    strides         the whole word: slot s at 16s+15:16s, with
                                                                       pointer 15:11, stride 10:3, confidence 2:0
================================ ===================== =============== ==============================================

The top holds the base table and the window memories, with k = 0 to 3 and s = 0 to 3:

============================================= ======================= ============== ===================================
macro                                         master                  original array bits held
============================================= ======================= ============== ===================================
``u_base_table.u_bank<k>_lo.u_macro``         ``fakeram_256x64``      base bank k    entry bits 63:0: slot 0 at 31:0,
                                                                                     slot 1 at 63:32
``u_base_table.u_bank<k>_hi.u_macro``         ``fakeram_256x64``      base bank k    entry bits 127:64 at macro bits
                                                                                     63:0: slot 2 at 31:0, slot 3 at
                                                                                     63:32
``u_window.u_validate.u_slot_mem<s>.u_macro`` ``fakeregfile_64x64``   window slot s  the 64-bit result of slot s
``u_window.u_delivered_mem<s>.u_macro``       ``fakeregfile_64x64``   delivered s    the 64-bit delivered value of
                                                                                     slot s
============================================= ======================= ============== ===================================

A base slot holds the offset at 31:29, the confidence at 28:26 and the value at 25:0.

Read cycles
^^^^^^^^^^^

Stages count from a lookup sampled at E\ :sub:`0`, as in the lookup pipeline, and the trainer's stages from its selection in T0.

===================== ================================================ ==============================================
read                  address and enable                               data
===================== ================================================ ==============================================
tagged lookup         S3, from the partition's input flops at E2; the  S4: write-buffer search and tag compare, flops
                      four macros of the bank sample at E3             at E4
tagged training read  R0, on a bank that neither the S3 lookup nor     R1: merged into the write buffer
                      the sweep uses
base lookup           S3, from the base table's flops at E2; both      S4: bank select, flops at E4, held to E5 for
                      halves of the bank sample at E3                  the select in S6
window read           T0, at the training pointer P                    T1: the trainer's results
delivered-value read  T0, at the training pointer P                    T1: the trainer's correctness
===================== ================================================ ==============================================

Writes never take a bank from a lookup. A tagged write-back writes a whole entry into the four macros of its bank in a cycle when the bank has no sweep, S3 lookup or training read. The base write register writes both halves of its bank in a cycle when the S3 lookup does not read that bank. The head of validation buffer s writes window memory s at its window ID, and S8 writes delivered-value memory s at the lookup's window ID.

Macro count
^^^^^^^^^^^

================== ========= =============================================== ========
level              instances macros in each                                  macros
================== ========= =============================================== ========
``mvp_table``      4         2 ``fakeram7_256x32``, 6 ``fakeram_256x64``     32
``mvp_top`` itself 1         8 ``fakeram_256x64``, 8 ``fakeregfile_64x64``   16
both levels                                                                  48 of 48
================== ========= =============================================== ========

The routed netlists of run r15 hold these instances, and no netlist of either level names the withdrawn 256x128 macro:

.. code-block:: text

   $ grep -oE '^ *(fakeram\w*|fakeregfile\w*|mvp_table) ' build/pnr/mvp_table/6_final.v | sort | uniq -c
         2  fakeram7_256x32
         6  fakeram_256x64
   $ grep -oE '^ *(fakeram\w*|fakeregfile\w*|mvp_table) ' build/pnr/mvp_top/6_final.v | sort | uniq -c
         8  fakeram_256x64
         4  fakeregfile_64x64
         4  mvp_table
   $ grep -c 256x128 build/synth/mvp_table/mvp_table.v build/synth/mvp_top/mvp_top.v \
       build/pnr/mvp_table/6_final.v build/pnr/mvp_top/6_final.v
   build/synth/mvp_table/mvp_table.v:0
   build/synth/mvp_top/mvp_top.v:0
   build/pnr/mvp_table/6_final.v:0
   build/pnr/mvp_top/6_final.v:0

The kit folder that ``make kit`` builds has no view of the 256x128 macro, and ``make check-macros`` holds the synthesized netlists to the counts above.

Same entries in the same read cycles
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The test is the testbench's twelve runs (``make bench``, ``tb/README.rst``). Each compares ``pred_valid``, ``pred_confident`` and ``pred_value`` after every edge with the stream of the reference model, line by line. The model (``model/mvp_model.py``) keeps the original banking. Each partition has two banks of a 256x32 tag-and-map word, a 256x128 value word and a 256x64 stride word, chosen by index bit 0 and addressed by bits 8:1, and the base table has four 256x128 banks, chosen by bits 1:0 and addressed by bits 9:2. The model reads a whole entry from its bank in S3 of a lookup and writes whole entries. Release 1.0's twelve runs passed on its RTL (run r04, and again on the frozen RTL for this map), and the sign-off's gate-level check passed them on each level's synthesized and routed netlist, from three random start states and from all ones (24 of 24 items at each level, run r15). Release 1.2's twelve runs pass on its RTL, and its netlists are not yet signed off.

The comparison shows that every lookup of the runs gives the same values and flags on the same output line as the original banking. Both halves of a bank therefore deliver the row that the lookup addressed in its own S4, and every training reaches the tables in the cycle in which the model writes it, as far as the later predictions show.

It does not show:

* which half holds which slots, because the model has no halves and two halves swapped throughout would give the same stream. The map above comes from the RTL, and the sign-off's rtl check proves every macro input of the routed netlists equal to the RTL's (536 of 536 in the partition and 2,112 of 2,112 at the top, run r15).
* fields and rows that no prediction of the runs depends on. We have not measured which rows and bits the runs reach.
* the read cycle itself, only its effect at the ports nine cycles after the lookup. Run r04 compared the RTL's internal events (lookups, trainings, each partition's R0 and R1 decisions, write-backs) with the model's trace once, and no target repeats that.
* the macros' timing. The simulations use the project's models without delay, and static timing covers the macros' clock-to-output.

The project's own simulation models replace the kit's. They overwrite on a write, return X on a read with the enable low, and return X after a write.

Timing budgets
--------------

At the slow corner a cycle is 1,250 ps less 38 ps of setup uncertainty and the 5% derate. Port budgets count from the mean clock arrival at the registers, so the clock tree's insertion delay is not in them. The port registers must stay within 30 ps of that mean. At the top, fetch inputs leave 649 ps to reach their S0 flop, execute inputs 527 ps and flush 712 ps, and outputs leave 587 ps from the output flop's clock to the pin. The input and output flops sit at the north side of the spine under their pins.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is closed on its own, against delays at its pins that stand for
the top's side of each path. Every budget counts from the mean clock arrival
at the partition's registers (``at_mean_arrival core_clk``). The top builds
its tree to the latency of the partition views, so the top's spine flops and
the partition's flops see the same mean edge, within the 30 ps that port
registers may stray from it.

Every partition port meets a spine flop of the top through about 100 um of
wire. We timed the pieces of such a path once in OpenSTA at the slow corner
(SS, 0.63 V, 100 C), with RVT cells, the 5% late derate and the platform's
signal wire of 32.3 ohm and 0.173 fF per um, laid as a ten-segment RC line.

======================================================  ==========
Piece                                                   Delay (ps)
======================================================  ==========
DFFHQNx2 clock to QN, into a BUFx4                      83
BUFx4 driving 100 um of wire                            64
100 um of wire                                          30
BUFx4 at the far end, with the 107 ps slew of the wire  72
Partition S5 flop and BUFx4 port buffer into 10 fF      148
======================================================  ==========

Inputs
^^^^^^

``lk_*`` leave the top's S1 flops, ``tr_*`` its trainer flops and
``core_rst_n`` its reset register, all on the spine. Each reaches the
partition pin after 83 + 64 + 30 = 177 ps. With 30 ps for the launching flop's
offset from the mean arrival, that is 207 ps. We set 250 ps. The 43 ps left
over pays for a repeater or a detour, and for the slow edge that the first
gate inside sees, since the partition itself is timed with an ideal BUFx4 at
its pins. The partition keeps 1250 - 38 - 250 = 962 ps before its first flop,
which only decodes the record write, enables the S3 clock gate and loads the
S3 flops.

``cfg_*`` come from the quasi-static configuration registers at the west end
of the spine, up to about 250 um from the partition pins. That is 83 ps of
flop, 2.5 x 94 ps of buffered wire and 30 ps of offset, about 350 ps, and we
set 400 ps. ``cfg_enable`` gates the S4 hit and ``cfg_threshold`` enters the
write buffer, and both have 812 ps inside.

Outputs
^^^^^^^

``pt_*`` leave the S5 output flops, so the partition needs only its flop and
a port buffer, 148 ps. The output delay is 950 ps, which leaves the partition
1250 - 38 - 950 = 262 ps and 114 ps of margin. The top receives the value
950 - 38 = 912 ps before its S6 flops sample. It spends about 100 ps on the
wire and the receiving buffer, 30 ps on the capturing flop's offset and about
10 ps on setup, so about 770 ps remain for the longest-match select and the
confidence and failure-list gating of S6.

Summary
^^^^^^^

=========================  =========  =================  ===============  ===============
Ports                      Direction  Top end            Func max (ps)    Partition keeps
=========================  =========  =================  ===============  ===============
``lk_*``                   in         S1 flops           250              962 ps
``tr_*``                   in         trainer flops      250              962 ps
``core_rst_n``             in         reset register     250              962 ps
``cfg_*``                  in         config registers   400              812 ps
``pt_*``                   out        S6 flops           950              262 ps
``scan_in*``               in         scan chain         500              712 ps
``scan_out*``              out        scan chain         500              712 ps
=========================  =========  =================  ===============  ===============

Every minimum delay is 0 ps. In ``shift`` mode every port takes 40% of the
10 ns period (4,000 ps), as at the top, and the scan ports take the same share
of the core period in ``func``. ``scan_en`` carries no budget because case
analysis holds it in both modes.

Each level subtracts the 38 ps setup uncertainty on its own side of the pin,
so a path across the boundary carries it twice. We keep the second 38 ps as
margin for the latency mismatch between the partition views and the layout.
The budgets rest on estimated wires and an estimated S6 depth, and they are
derived again from the top's first placement.

Size
----

We counted the cells of each level at its first synthesis (slow corner, registers kept, clock gates kept, macros not counted) and then set ``FAILURE_ENTRIES``. The runs are recorded in ``runs/``.

=================== ================= ================= ==================== ====================
level               cells             flops             first estimate       limit at RTL freeze
=================== ================= ================= ==================== ====================
``mvp_table``       10,501            3,154             about 24,000         11,000
``mvp_table`` (1.1) 14,847            4,843             n/a                  11,000
``mvp_top`` (64)    77,997            14,135            about 19,000         n/a
``mvp_top`` (32)    73,859            13,526            about 19,000         74,000
four tables and top 115,863 (at 32)                     about 115,000        about 115,000
=================== ================= ================= ==================== ====================

Each failure-list entry costs about 130 cells, so 32 entries bring the total nearest 115,000, and we set ``FAILURE_ENTRIES`` to 32, the lowest accepted value. The total matches the plan but its split does not. A partition is less than half the planned size, because its record, write buffer and four pipeline stages are all it holds besides its macros. The top is almost four times its estimate. Of its cells about 64,000 are in the window unit: the entries themselves (about 7,800 flops), the eight lanes that each read and claim an entry's map by window ID, the four validation buffers, the high-half buffer with four searches and four read ports, and the failure list. The first estimates left out the cost of the window's eight validation lanes and of the high-half buffer's searches. The limits therefore take the planned size at RTL freeze from synthesis, 11,000 cells for the partition and 74,000 for the top. The function is neither added to nor cut. Before the correction the top's count stood above its ``cells`` ceiling of 38,000, and three attempts on the window unit (trainer-only fields in two more register files, and finer clock gates on the entries) reached 64,556 cells at best and were not adopted (run ``r11``).

Release 1.1 adds the request queue to the partition: eight entries of 204 bits (208 in release 1.2, with the stale bits), the selection of one of nine candidates into R1 and the S4 count. It synthesizes to 14,847 cells with 4,843 flops, 1.35 times the planned 11,000 and within the size check's 1.5 times, and its layout keeps the frozen outline at 62.5% utilization with growth, against the planned 54% (run ``r17``). Every data input of the partition keeps a buffer within 20 um of its pin, as in release 1.0, whose farthest first load lies 19.0 um away: the top's drivers are sized for the pin loads of release 1.0's views (at most 4.7 fF at SS). The layout of release 1.1 lost three such buffers in its tree stage's repairs, and an ECO stage on the routed partition puts them back (run ``r19``).

Releases
--------

Release 1.0's RTL was frozen at commit ``e4756fe``. Release 1.1 added the request queue to the partition as an ECO on that design (``eco/`` and ``flow/eco/``, run at commit ``d3e7046``), inside release 1.0's outlines. Release 1.2 holds the request queue in ``rtl/`` and adds the mends of review rows E5 to E14, with the delivered-value memory, the rollback list and a port at each level (``flush_all`` at the top, ``tr_stale`` at the partition), so both levels are laid out again from ``rtl/`` and their outlines are sized again at 54%. Coverage runs in CI.

Release 1.0's outlines at 54% utilization were these:

=============== ========================= ================ =============
level           die                       area             aspect
=============== ========================= ================ =============
``mvp_table``   229.320 x 59.670 um       13,683.5 um2     3.84 to 1
``mvp_top``     471.798 x 205.200 um      96,812.9 um2     2.299 to 1
=============== ========================= ================ =============

Floorplan
---------

The floorplan scripts size both levels from the measured cell area at 54% utilization, counting every flop as its scan twin and adding the growth that placement showed (9% in a partition, 31% at the top). Release 1.0's figures are from the routed top of run ``r10`` in ``runs/`` and the routed partition of run ``r06``; release 1.2's from the floorplans of run ``r21`` and the top's DEF of run ``r25``, which run ``r26`` signed off.

================================ =============================== ===============================
item                             release 1.0                     release 1.2
================================ =============================== ===============================
partition die                    229.320 x 59.670 um             240.648 x 65.070 um
partition macros                 4,915.7 um2 (8 macros along     the same 8 macros
                                 the north edge)
top die                          471.798 x 205.200 um, 2.299     495.882 x 215.730 um, 2.299
                                 to 1                            to 1
top core                         469.206 x 203.040 um            493.290 x 213.570 um
spine height                     83.70 um                        83.43 um
channel between partitions       10.57 um                        11.98 um
top utilization (outside the     53.4% (placed)                  55.0% (placed)
partition outlines)
================================ =============================== ===============================

The partitions sit in two rows around the spine: ``u_table0`` at R0 in the north-west, ``u_table2`` at MY in the north-east, ``u_table1`` at MX in the south-west and ``u_table3`` at R180 in the south-east. Each partition's 419 signal pins (423 in release 1.2) lie on every third M5 track over about 60 um at the east end of its spine-facing edge, so the four port groups meet in the middle of the spine, from 167 um to 305 um. The spine is taller than the plan's 45 um because the top's cell area is about 2.5 times the estimate.

The base table's eight macros stand at the west end of the spine, in four pairs whose pin edges face an 8.64 um channel, after a 5.4 um strip for the ring registers and scan ports. The row ends at 175 um, west of most of the port groups. With 10.8 um for both it ended at 189 um, over the first 22 um of the north-west and south-west port groups, and the nets of both met the nets around the macro row in the 20 um channels at its east corners, where the top's detailed route stalled at about 800 markers (runs ``r09`` and ``r10``).

The window memories stand at the east end, with no macro between the middle and the trainer. In mirrored pairs just east of the trainer, where up to 4,000 nets cross the spine, each 28 um memory took M2 and M4 from a third of the spine's height and the top overflowed at global route (run ``r07``). At the east end 500 to 1,300 nets cross. In release 1.0 the memories faced west, each a step of 13.5 um lower than its west neighbour, so that the read data left along open rows toward the trainer, and a soft blockage of 3.24 um keeps logic from the rows in front of their pins (run ``r08``). Release 1.2 has eight register files, the delivered values' four with the results' four. Stepped in one row they took 136 um of the spine, and the logic pushed west left 17% of the die over what detailed routing fills, with a 567 ps miss at global route. They now stand in four columns of two, each column one slot's delivered-value memory against the spine's north edge and its result memory against the south edge, which takes half that length and routes globally with no more than an overflowing edge or two (runs ``r21`` and ``r22``), and the routed top is clean after the ECO stage (runs ``r23`` to ``r25``). Rows of four result memories alone just east of the port groups crowded their pins to 210% (run ``r22``). Soft blockages also keep logic out of the channels between the partitions above and below the spine, where flops placed near the middle of the north edge turned their pin nets and overflowed 925 edges (run ``r21``).

The north edge carries 1,240 pins on M7 in release 1.0 and 1,241 in release 1.2 (with ``flush_all``), on every fifth free track (0.32 um). A track is free outside the corner keep-outs, the windows of the M7 straps and 1 um on either side of both inner edges of the partitions, where the gcells that take a pin's wire down straddle the partition and have no horizontal room. The order comes from ``flow/pins/mvp_top.pins``: fetch, then predictions, then validation and flush, each position-major. The west edge carries clocks, resets, the ring and scan within the spine's height.

The top's global route has no overflowing edge and its routability check predicts 0.4 first-pass violations a net, with a tightest area of 124% (run ``r10``). Release 1.2's top places each execute and flush capture register under its pin, at the spine's north edge, since the pin's wire crosses the north partition on M7 and leaves about 500 ps to the register; global placement had drawn lanes 2 to 7 up to 100 um east (run ``r22``). Its global route ends near -150 ps with an overflowing edge or two, and its detailed route, with the repair on routes, at -29.0 ps with 9 router markers next to the base table's east pair of memories (runs ``r22`` and ``r23``), so the top's route stage hands up to 20 markers to the ECO stage. There the router left shorts beside the supply grid's via stacks, which reach from each M5 strap down to the rails on every row: the ECO stage takes out each stack within 0.4 um of a marker (its VIA23, VIA34, VIA45 and M3 pad; the rail stays fed by the strap's other stacks, 0.54 um apart along the strap and 4.32 um along the rail), routes the markers' nets again, and moves a cell two sites where a marker lies on its pin with no stack beside it. The failing ends were clock-gate enables whose gates are clocked about 180 ps before the result memory that launches into them (runs ``r23`` and ``r24``), so the stage then clocks such a memory earlier, mends the slews that the routes made, and ends with a repair on the routes, at +10.9 ps (run ``r24``; see "Clocks, scan and power"). The same stage then routes again every net that enters a cell's M1 pin through two VIA12 36 nm apart with M1 patches beside them, a pattern that breaks the kit's V0.M1.AUX.3 rule at the cell's V0 (four nets in run ``r15``, ``runs/r15_top_eco.rst``). The repairs after placement take SLVT wherever a path misses and leave it where the path later gains slack, so the routed top of release 1.2 held 31.3% SLVT cells against the requirements' 25%; a last stage on the routed database (``flow/mvp_top/vt_share.tcl``, ``5_3_vt``) gives the SLVT cells with the most setup slack their LVT twin, which has the same layout and pins, until 24% remain, leaves the clock tree, clock gates and registers as they are, and takes back any swap that loses worst setup slack or takes a net over 270 ps of slew: 9,153 cells, with setup unchanged at +10.9 ps (run ``r25``).

Clocks, scan and power
----------------------

``core_clk`` enters on the west edge in the spine and runs along the spine to its middle, where the four partition clock pins and the spine's clusters branch. Each partition balances its own tree, and the top's tree allows for the latency in the partition views. ``ring_clk`` serves only the ring registers at the west end. Clock gating is by ``mvp_clock_gate`` around ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``: 74 gates in a partition and 292 at the top.

The clock tree script measures insertion delay and spread at every stage. On the routed partition the sign-off reads 285 ps of latency at SS and 26 ps of skew, with the port registers within 16 ps of the mean (run ``r06``). On the routed top the flow reads 581 ps of ``core_clk`` latency at SS with 46 ps of spread, and 133 ps and 4 ps for ``ring_clk`` (run ``r14``). The SRAM clock pins stay on the clock net, because the tree builder balances them with the registers; hung on the nearest leaf after the tree, they shared too few buffers. Where a memory launches ends that miss setup on the routed top, the ECO stage takes out the run of single-load buffers that the tree builder put above the memory's branch to balance it: on release 1.2's top, ``u_slot_mem2`` and ``u_slot_mem3`` are clocked 53 ps earlier, since the memory's read data reach clock-gate enables, while its own inputs keep 190 ps of setup slack and its outputs 130 ps of hold (run ``r24``). A change that loses hold is taken back, as it was for ``u_slot_mem0`` (hold +10.9 to +1.3 ps). The same stage puts a buffer in front of a clock pin whose wire takes its slew over 60 ps at SS.

Scan is full. Flops are swapped for their scan twins after the floorplan and stitched by location after the first global placement. A partition has four chains on ``scan_in[3:0]`` (788 or 789 flops each). At the top, chains 0 to 3 run through the four partitions' chain k, chains 4 to 6 hold the top's ``core_clk`` flops and chain 7 its ``ring_clk`` flops. The eight synchronizer flops are not scanned, and no chain ends on a synchronizer's first stage. At the top each clock gate's flops stand together in one chain, because a shift path into a gated branch, whose clock comes later than its neighbour's, needs a hold buffer: stitched by place alone, 6,715 scan inputs needed one, and stitched by gate the tree's hold repair adds 1,096 to 1,450 buffers in all (run ``r10``). Chains 0 to 3 run through the partitions in the RTL's order, ``u_table0`` to ``u_table3``. ``scan_en`` is buffered as a tree. ``scripts/scan_shift.py`` shifts a pattern through every chain of a placed netlist in a gate-level simulation and checks each chain's length and inversion (chains 1 and 3 of a partition invert, because the scan flops have only an inverted output).

The static IR drop is at most 2.5% per rail in total, shared as 1.0% for a partition (fed at its M6 pins) and 1.5% for the top (fed at its M9 straps). The partition grid has M1 rails with M5 straps (0.12 um at 4.32 um) and M6 straps (0.288 um at 4.32 um), and its supply pins are the M6 straps. The top has the same rails and straps in the spine, and M7 straps (0.544 um at 10.8 um), M8 and M9 straps (1.6 um at 10.8 um) over the whole die; M8 and M9 carry nothing else, and the M9 straps are the top's supply pins. The top's M7 straps take the partitions' M6 pins through a macro grid. Each of the window's register files, which draws about 8 mW on 8.36 x 28 um, has its own M5 straps at 1.08 um, tied to its M4 pins and to the spine's M6 straps, which run on over it to the M7 straps on both sides. The partition's abstract writes each M6 supply strap as pieces of 4.32 um, because the drop analysis feeds a block's current into the middle of each of its pin shapes: with whole straps the current of a partition entered at one column over its centre, and the top read 6.13% there (run ``r10``). The routed partition drops 0.32% on VDD and 0.31% on VSS at the workload's power (run ``r06``); the routed top drops 1.35% on VDD and 1.22% on VSS, worst at the register files (run ``r14``, ``runs/r12_top_ir.rst``).

Limitations
-----------

* The latency class stands in for the op kind, because the lanes carry no op type. A dependent ALU op validated just after its load is classed with loads and gets the load's odds. The integration notes ask for a class field on each lane.
* A request that finds the request queue full is dropped, and its block then predicts one stride short until its row trains again (in release 1.0 every request that finds neither its row nor a free bank is dropped).
* The rollback list knows a block by its signature, not by its table rows. The first checked training of a block after a rollback releases the block even when its lookup hit another table or row than the discarded training (another history), or when the block only shares the signature. A lookup in the cycle after that training, or later, can then be confident from the discarded training if the training's request waits in the request queue, is dropped, or its base write waits for a free bank cycle.
* The window's 64 entries bound the blocks in flight, and a result more than 46 lines after its lookup is lost.

Hand-off views and their tolerance
----------------------------------

``make handoff`` writes the top's abstract and one timing model a corner, each in its own session
and from constraints without driving cells, so that no corner's delays leak into another and no
port counts its driver twice. ``make handoff-check`` times every port group through the model in a
wrapper and compares the worst setup and hold slack with flat timing of the same layout.

Both sessions count each budget from the same register. The constraints take the register nearest
the clock's mean arrival, and the flat session, which sees the partitions' registers as well, would
take another one than the model session, which sees only the top's, as the sign-off does. The flat
session is therefore given the views session's register for each clock (``REFERENCES`` in
``scripts/port_slack.tcl``), and the check fails where the two reports name different registers;
its self-test shows that failure on a flat report with another register. What remains is the
models' own error: about 4 ps at SS and 2 ps at FF for the table interpolation and the 5% derate on
the remaining clock latency (on a 75 ps difference in insertion delay), once for the top's model
and once more for the partition's view on the scan paths that run through a partition. We allow
8 ps at SS and 4 ps at FF.

The check's constraints leave out the ports' driving cells, which the sign-off's constraints hold,
so its slacks are not the sign-off's. On the top of ``8a71944`` (run r25) the execute inputs' hold
reads -14.0 ps at SS and -0.8 ps at FF in the check's flat timing, and +4.1 ps and +5.2 ps in flat
timing of the same layout with the driving cells, where the BUFx4 that the constraints give every
input delays the data.

Until release 1.2 the flat session chose its own register, and the tolerance was 12 ps at SS and
6 ps at FF: the shift between the two registers (on r16, 8.1 ps at SS, 549.6 against 541.5 ps, and
0.4 ps at FF) plus the same 4 ps. On r16 every group lay within 8.1 ps at SS and 2.6 ps at FF, and
with driving cells left in the model the self-test failed at SS by up to 35.7 ps. On release 1.2's
routed top of ``8a71944`` (run r24) the registers differed by 15.5 ps late at SS, and the check
failed by up to 15.6 ps; given one register, the same layout lay within 3.4 ps at SS and 2.9 ps at FF
(run r25). So did the final top of run r25, where the self-test's model with driving cells differs
by up to 12.0 ps at SS and 5.0 ps at FF and fails on 24 group checks, which 12 and 6 ps would all
have let pass.

Release 1.1's partitions hold 4,843 flops each instead of 3,154, which moves the mean arrival of the
flat session, so its reference register at FF is a different one. Around them the shift is 0.9 ps
at SS and 5.5 ps at FF (316.0 against 310.5 ps), and with 6 ps at FF the first check failed on the
scan ports (+6.3 and -7.3 ps). By the same rule the FF tolerance of the ECO layout is 10 ps (5.5 ps
and about 4), and ``make handoff-eco`` uses 12 and 10 ps. Every group then lies within 5.8 ps at SS
and 7.3 ps at FF (run r17).
