Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each finding that held is listed with its severity, the fix or the reason for none, and the test or run that covers it. Test names are the testbench runs (``+test=NAME``) compared line by line with the reference model.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A one-block loop reads its row's bank every cycle, so a read-modify-write on the free bank never comes and the update queue drops every request.
     - high
     - A merging write buffer of four rows per table, searched by every lookup in S4. A row enters with the read of a lookup of the same row, with a read on the free bank, or by merging. Lookups always keep their bank (see R2-3).
     - ``loops`` (one-block loop, two-block loop in one bank of table 0, full write buffer)
   * - DR2
     - An instance left the in-flight count when the trainer read it, but its write reached the table 3 to 6 cycles later, so lookups in between predicted short.
     - high
     - The count is defined against the lookup's own S4 search (R2-1). An entry leaves the count exactly when its request becomes visible to that search.
     - ``loops``, ``window``, model self-check of the count with training in transit
   * - DR3
     - After the sweep every slot maps position 0, and a block with values at positions 2 and 5 never trains.
     - high
     - A valid bit per slot. A lane at an unmapped position claims a free slot of its window entry, and the request carries the offsets. A block with a free slot trains at the time-out (R2-6).
     - ``slots`` (2, 4 and 6 positions, a block that ends early)
   * - DR4
     - A result 89 cycles after its lookup, a flush with 70 blocks in flight and results waiting in the buffer all hit reused window IDs.
     - high
     - At most 64 blocks in flight by interface rule. A flush discards the lookups in S2 to S8 and the buffered results of the discarded IDs. The 7-bit occupancy told a flush to the oldest of 64 blocks from a flush to the next ID only while the oldest still waited, and ``flush_all`` now does (E5).
     - ``flush`` (each stage, waiting results, next ID), ``window`` (64 blocks in flight)
   * - DR5
     - A predictor reset alone restarts the numbering while rename continues, so old results train new entries.
     - medium
     - Results are ignored until the first flush after a core reset, and that flush discards every entry and every lookup in the pipeline (R2-5).
     - ``reset_core``
   * - DR6
     - The kit's memory models OR a write into the old word, and the register file's model has the wrong ports.
     - high
     - Own models with the Liberty pins that overwrite, return X when idle and X after a write. The register file's mask is tied to all ones.
     - ``memory`` (a stride of 3 then 4 in reused rows), and the four-state reset bench (``make reset-4state``)
   * - DR7
     - At full rate two lanes on one slot memory leave a backlog that never drains, and the plan did not say what is lost.
     - medium
     - Four results per slot memory. The newest result that does not fit is dropped and its slot marked untrained. The model counts the drops.
     - ``collide``, ``workload`` (drop count)
   * - DR8
     - Storing four tables' rows and tags per window ID at the top cost about 6,000 flops and widened the channel.
     - high
     - Each partition records its own row and tag per window ID, and requests carry the window ID.
     - First synthesis cell counts. Each partition, with its own record, synthesizes to 10,501 cells, and the top holds no copy of the rows and tags (``runs/r01_synthesis.rst``)
   * - DR9
     - A macro between the middle of the spine and the trainer leaves only M6 for about 625 east-west signals.
     - medium
     - Base table at the west end, window memories and trainer east of the middle, no macro between.
     - The top's global route. With the window memories just east of the trainer it overflowed at their pins (``runs/r07_top_route.rst``). With them at the east end it has no overflowing edge (``runs/r08_top_window.rst``), and the routed top's congestion map has no crowded area between the middle and the trainer (``runs/r10_top_routed.rst``)
   * - DR10
     - A dependent ALU op validated one cycle after its load is classed as a load and gets the load's odds.
     - medium, open
     - None within the interface, which carries no op type. The integration notes ask for a class field on each lane.
     - ``classes``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The count was taken in S1 but the table is read in S4, so training that enters the buffer in between is counted and also seen, and a stride loop overshoots by the requests in transit.
     - high
     - The trainer's timing is fixed (selection, one training cycle, two cycles to the table, one to merge), so the window's training state at S1 tells exactly which requests the S4 search will see. No correction is needed in the partition.
     - ``loops``, ``window``
   * - R2-2
     - A flush back past blocks that have already trained leaves the window pointers behind, and the tables keep the discarded blocks' training.
     - high
     - A flush to a block already selected for training discards every entry and sets both pointers to W. The rows trained by discarded blocks keep their values and confidence, and release 1.2 keeps their lookups from being confident until a checked training (E9, E12, E13).
     - ``flush``
   * - R2-3
     - Full-rate training of one table needs a lookup, a read and a write each cycle against two single-port banks.
     - high
     - Lookups always keep their bank. In release 1.0 a request with no buffered row, no matching lookup read and no free bank is dropped, and its block predicts one stride short until its row trains again. Release 1.1 holds such a request in an eight-entry queue until one of the three sources appears, and lookups of its row count it meanwhile. Only a request that finds the queue full is dropped (31 of 1,646 in the workload).
     - ``loops`` (32-block loop in one table, full write buffer), ``workload`` (``bench_train_drops``)
   * - R2-4
     - A window ID reused before its old block trains makes the partition train the new block's row with the old values.
     - high
     - An entry is trained at most 48 cycles after its lookup and the trainer takes one entry a cycle in order, so every entry has trained before its ID can come round again. A flush kills the trainer's first two stages, and the request in the third reaches the partition before a new lookup can write the record.
     - ``window``, ``flush``
   * - R2-5
     - After a predictor reset alone, the first flush kept the old numbering's entries, which then took results of other blocks.
     - medium
     - The first flush after a core reset discards every window entry and lookup, and results for IDs with no waiting entry are ignored.
     - ``reset_core``
   * - R2-6
     - A block with a free slot trained as soon as its mapped slots validated, so a late load never claimed a slot.
     - high
     - A block trains early only when all four slots are mapped and have results. Otherwise it waits for the 48-cycle time-out.
     - ``slots``

Release 1.1
-----------

The request queue (R2-3) was reviewed in the same way, from the requirements, the specification and the change alone, by working the sustained workload's request mix, a row in a bank that lookups hold, a full queue, a flush and a core reset with requests waiting, and the in-flight count with training in transit through it. The count came out exact in every case worked, over about 100,000 hitting lookups of the model at queue depths 0 to 8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Eight entries of 204 bits and the nine-way selection add about 4,000 cells to a partition planned at 11,000, and the outline is frozen. With 32 new rows in one bank the queue still drops 43% of the requests.
     - high
     - None to the size: the partition synthesizes to 14,847 cells, within the size check's 1.5 times the planned count, and is placed and routed in its frozen outline. The depth comes from a model sweep of 1 to 16 entries. The bank limit is stated in the specification, since the queue adds no bank cycles.
     - runs ``r17`` (sweep, first layout), ``r18`` and ``r19`` (sign-off), ``runs/r17_request_queue.rst``
   * - E2
     - ``interface.rst`` still said that a request without a free bank or buffer row is dropped, and listed no outcome for a full queue, two requests of one row or a flush or reset with requests waiting.
     - medium
     - The table of requests that meet gives the release 1.1 outcomes, and the plan's limitations say which requests are dropped.
     - ``loops``, ``flush``, ``reset_core``, ``reset_ring`` on release 1.1
   * - E3
     - The specification said that the training after a drop lowers the slot's confidence. It was predicted with the dropped instance still counted, so it is correct and doubles the stride, and the lookups up to the following training mispredict.
     - low
     - Reworded.
     - ``loops`` (full queue) on release 1.1
   * - E4
     - The model's default queue depth is 0, release 1.0's, while the specification describes release 1.1.
     - low
     - The specification names the option for each release. Since release 1.2 the queue is in the RTL, the model's default is 8 and ``make cases`` writes one set of streams.
     - ``make check-cases``

Release 1.2
-----------

Five legal input sequences at the top's ports broke what the requirements ask (E5 to E9), and the validation lanes' pins were out of the field order (E10). The mends were then reviewed from the requirements, the specification and the change alone, by working concrete cases through them cycle by cycle (E11 to E17).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E5
     - With 64 blocks held and the oldest 16 trained, the oldest block's ID equals A. A flush to it took the branch of a flush that discards nothing, so 48 flushed blocks stayed and the next lookup counted them.
     - high
     - A ``flush_all`` input, set by the core with a flush to the oldest of 64 held blocks, discards every block. A flush to A with ``flush_all`` clear discards nothing.
     - ``flush`` (``flush_all`` segment)
   * - E6
     - The trainer took a slot as correct when the result's 8-bit byte XOR equalled that of the delivered value, so a value alternating between two words of equal code was confidently wrong forever.
     - high
     - A delivered-value memory of four 64x64 register files, written at S8 and read at T0, and correctness on the whole 64-bit value. The top then holds 16 macros, 48 in all.
     - ``classes`` (exact-value segment)
   * - E7
     - A block that shares its base row with another took the other block's base slots into its map, its allocations started them, and no update ever freed them, so two of its positions were never predicted.
     - high
     - Stale bits mark the mapped slots without a result. An allocation does not start them, and an update lowers them by the miss rule and frees them at confidence 0.
     - ``slots`` (shared base row segment), partition bench (stale slots)
   * - E8
     - One accuracy counter per latency class for all blocks, so one unpredictable block kept every block of its class from gaining confidence.
     - high
     - An accuracy table of 32 rows indexed by the block signature, each with the four class counters, as the RH-VTAGE reference indexes its accuracy by the instruction's address (section 2).
     - ``classes`` (accuracy-by-block segment)
   * - E9
     - After a flush back past trained blocks, the re-fetched block was predicted confidently from the discarded training (R2-2).
     - high
     - The flush enters the trained discarded blocks' signatures in a rollback list, and a lookup that matches the list is not confident until a checked training of the block.
     - ``flush`` (rollback segment)
   * - E10
     - The pin file put each lane's ``exe_valid`` first, against the hand-off sheet's order of result, window ID, slot and valid.
     - low
     - Each lane's pins follow the field order, and ``flush_all`` follows ``flush_wid``.
     - ``make check-placed-final`` on the routed top (pin file)
   * - E11
     - A ``flush_all`` flush with every held block trained (occupancy 0, P equal to W) marked nothing, so the re-fetched blocks were confident from the discarded training.
     - high
     - With ``flush_all`` the list takes the 64 - n IDs from W, where n is the occupancy.
     - ``flush`` (rollback segment, ``flush_all`` round)
   * - E12
     - The marks were released by a training of the block with one validated slot, even when another delivered slot had no result and kept its discarded training.
     - medium
     - A training releases the block only when every delivered slot is validated. Lookups that hit another table or row of the block, signature aliases and requests that wait or drop can still release it early, which the plan lists as a limitation.
     - ``flush`` (rollback segment, round with unchecked trainings)
   * - E13
     - The marks sat on the window entries, so the first lookups after the flush, of other blocks, took those IDs and cleared them.
     - medium
     - A rollback list of 64 signatures by window ID, which allocation leaves alone.
     - ``flush`` (rollback segment, round after another block)
   * - E14
     - Leaving a slot without a result out of the request map cleared a confident slot at once when one result came too late, against the requirements' drop below threshold instead of a clear.
     - high
     - Stale bits (E7): a slot without a result takes miss(c) and is freed only at confidence 0.
     - ``slots`` (shared base row segment, late result), partition bench (stale slots)
   * - E15
     - The mends add four macros (48 of the requirements' 48, where the plan had 44), about 16 mW near the window memories where the top's drop is worst, and rollback, accuracy and compare logic against the check code's removal. Eight register files do not fit the spine in the stepped row of four.
     - medium
     - The floorplan sets the eight memories in four columns of two, and both outlines are sized again at 54%. Area, timing and drop are judged by the layout of release 1.2.
     - run r26, the whole sign-off of release 1.2's layout: 53.6% (partition) and 55.0% (top) placed, +5.2 ps setup, IR drop 1.32% VDD and 1.31% VSS against 1.5%
   * - E16
     - The plan still said that the RTL was frozen and that a function change is an ECO.
     - medium
     - The plan's releases section says which release carries which change.
     - none needed
   * - E17
     - Figures from run r15 (44 macros, 1,240 north pins, the flush group of 7 pins) read as if they held for the new design.
     - low
     - Figures name their run and release, and are measured again on the layout of release 1.2.
     - run r26 and the DEF of run r25: ``pins.rst`` (1,266 pins), the pin spans in ``interface.rst`` and the integration notes, the plan's floorplan table and the integration notes' release 1.2 figures

Not a fault
-----------

The output budget of 625 ps counts from the mean clock arrival at the output registers, so the clock tree's insertion delay is not in it. The port registers must stay within 30 ps of that mean.
