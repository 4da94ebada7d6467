Mariposite-VP interface
=======================

The predictor sits between fetch, rename and execute of one core and runs on the core clock. Its behaviour is specified in ``plan.rst``.

Top ports
---------

All core-side ports are sampled or driven on the rising edge of ``core_clk``. Vectors are flat and position-major: position i of ``pred_value`` is bits 64i+63 to 64i, and lane k of ``exe_result``, ``exe_wid`` and ``exe_slot`` is bits 64k+63:64k, 6k+5:6k and 3k+2:3k.

================== ===== ====== ========== ==============================================================
port               width dir    clock      meaning
================== ===== ====== ========== ==============================================================
``core_clk``       1     in                core clock, 800 MHz
``ring_clk``       1     in                configuration ring clock, 100 MHz, asynchronous
``core_rst_n``     1     in     async      core reset, active low
``ring_rst_n``     1     in     async      ring reset, active low
``fetch_valid``    1     in     core_clk   a lookup is presented
``fetch_addr``     48    in     core_clk   block address (bits 4:0 are not used)
``fetch_hist``     64    in     core_clk   global branch history for this block, youngest at bit 0
``pred_value``     512   out    core_clk   predicted value for each position
``pred_valid``     8     out    core_clk   the position has a prediction
``pred_confident`` 8     out    core_clk   the prediction may be used speculatively
``exe_valid``      8     in     core_clk   a result is presented on the lane
``exe_result``     512   in     core_clk   the result
``exe_wid``        48    in     core_clk   window ID of the result's block
``exe_slot``       24    in     core_clk   position of the micro-op in its block (0 to 7)
``flush_valid``    1     in     core_clk   discard the blocks from ``flush_wid`` to the youngest
``flush_wid``      6     in     core_clk   window ID W of the oldest discarded block
``flush_all``      1     in     core_clk   W is the oldest of 64 held blocks, and all of them are discarded
``ring_si``        1     in     ring_clk   ring serial input
``ring_se``        1     in     ring_clk   shift enable
``ring_upd``       1     in     ring_clk   copy the ring into the configuration
``ring_so``        1     out    ring_clk   ring serial output, bit 0 of the ring
``scan_en``        1     in                scan shift enable, 0 in functional mode
``scan_in``        8     in                scan chain inputs
``scan_out``       8     out               scan chain outputs
================== ===== ====== ========== ==============================================================

Pin order
~~~~~~~~~

The pins are placed in the order of ``flow/pins/mvp_top.pins``, which ``flow/pins/make_pins.py`` writes from the port list of ``rtl/mvp_top.sv`` (``make pins``). The floorplan reads no other order. The north edge carries the core-side ports on M7, west to east: fetch, predictions, validation and flush. Predictions and validation are position-major, as the vectors are. Position p of the predictions is ``pred_value[64p]`` to ``pred_value[64p+63]``, then ``pred_valid[p]`` and ``pred_confident[p]``. Lane k of the validation is ``exe_result[64k]`` to ``exe_result[64k+63]``, ``exe_wid[6k]`` to ``exe_wid[6k+5]``, ``exe_slot[3k]`` to ``exe_slot[3k+2]`` and ``exe_valid[k]``, in the field order of the validation lanes. The flush is ``flush_valid``, ``flush_wid[0]`` to ``flush_wid[5]`` and ``flush_all``. The west edge carries scan, the ring with ``ring_rst_n`` and ``ring_clk``, then ``core_clk`` and ``core_rst_n``, on M4 from south to north within the spine.

The groups in the routed top of release 1.2 (the DEF of run r25, which run r26 signed off) are given below. An offset is the distance of the pin's centre from the die's south-west corner along its edge (x on the north edge, y on the west edge). North pins stand on every fifth free M7 track, so a group takes wider steps where it passes an M7 strap or the inner edge of a partition. ``pins.rst`` lists every pin with its offset, generated from the pin file and the routed DEF by ``make pin-listing``, and ``make check-placed-final`` holds the routed DEF to the pin file.

==================== ===== ===== ==== ============ =========== ==========
group                edge  layer pins first (um)   last (um)   pitch (um)
==================== ===== ===== ==== ============ =========== ==========
fetch lookup         north M7    113  15.760       56.272      0.320
predictions          north M7    528  56.592       257.040     0.320
validation           north M7    592  257.360      477.520     0.320
flush                north M7    8    477.840      481.616     0.320
scan                 west  M4    17   103.068      109.212     0.384
configuration ring   west  M4    6    109.596      111.516     0.384
core clock and reset west  M4    2    111.900      112.284     0.384
==================== ===== ===== ==== ============ =========== ==========

Timing at the ports
~~~~~~~~~~~~~~~~~~~

A lookup presented in cycle n-1 is sampled at edge E\ :sub:`n` (line n) and its predictions are on ``pred_*`` from E\ :sub:`n+8` to E\ :sub:`n+9`, nine cycles after fetch drove it. Outputs that carry no prediction are zero, valid or not. A result is sampled with its lane valid and is never acknowledged. A flush is sampled with ``flush_valid``.

Window IDs
~~~~~~~~~~

Window IDs are implicit. The n-th accepted lookup after a flush to W gets W + n - 1 mod 64, and after a core reset the numbering starts at 0. Rename must keep the same count. A lookup sampled in the same cycle as a flush is discarded and takes no ID, so fetch must not present its first lookup of the new path with the flush.

The core must hold at most 64 blocks between a block's lookup and its last validation or flush. A flush to W discards the IDs from W up to the youngest, the lookups among them still in the pipeline, and their results waiting in the validation buffer. When the core holds 64 blocks, the oldest one's ID is also the next ID to be allocated, so the core tells the two flushes apart by ``flush_all``. It sets ``flush_all`` with a flush to the oldest of 64 held blocks, which discards all of them, and clears it with every other flush. A flush to the next ID to be allocated with ``flush_all`` clear discards nothing. A flush with ``flush_all`` set, or to a block whose training has already begun, discards every block in the window.

After a core reset the predictor numbers lookups from 0 but ignores every result until the first flush, which sets the numbering on both sides and discards every block and every lookup in the pipeline. Without this rule a predictor reset alone would train one block's results into another.

Results
~~~~~~~

A result trains its block only while the block waits for training, that is until every slot of its entry has a result or until the block times out, 48 cycles after its lookup's line. A result must be sampled at most 46 lines after its block's lookup to be written before the time-out, and only then when its slot memory's buffer is empty. Results that come later are ignored. A block has four slots, so results at more than four positions are ignored beyond the fourth.

Partition ports
---------------

``mvp_table`` ports are all on ``core_clk``. The top drives every input from a flop and captures every output in a flop.

================== ===== ====== ===============================================================
port               width dir    meaning
================== ===== ====== ===============================================================
``core_clk``       1     in     core clock
``core_rst_n``     1     in     synchronous reset, active low, from a top flop, low for two cycles
                                or more
``scan_en``        1     in     scan shift enable
``scan_in``        4     in     scan chain inputs
``scan_out``       4     out    scan chain outputs
``cfg_enable``     1     in     the table may hit
``cfg_threshold``  3     in     confidence threshold, for the miss rule
``lk_valid``       1     in     lookup in S2
``lk_wid``         6     in     window ID of the lookup
``lk_index``       9     in     bank (bit 0) and row (bits 8:1)
``lk_tag``         12    in     tag
``lk_count``       7     in     in-flight count, 1 to 65
``tr_valid``       1     in     training request
``tr_alloc``       1     in     1 for an allocation, 0 for an update
``tr_wid``         6     in     window ID of the trained block
``tr_map``         4     in     slot s is mapped
``tr_offset``      12    in     offset of slot s at 3s+2:3s
``tr_update``      4     in     slot s has a result to train
``tr_stale``       4     in     slot s is mapped and has no result
``tr_value``       128   in     low 32 bits of the result of slot s at 32s+31:32s
``tr_mode``        4     in     mode of slot s
``tr_pointer``     20    in     high-half pointer of slot s at 5s+4:5s (mode 0)
``tr_correct``     4     in     slot s was delivered and correct
``tr_increment``   4     in     slot s may increment its confidence
``pt_hit``         1     out    the lookup hit, in S5
``pt_map``         4     out    slot s is valid
``pt_offset``      12    out    offset of slot s
``pt_value``       128   out    last + count x stride of slot s, 32 bits
``pt_mode``        4     out    mode of slot s
``pt_pointer``     20    out    high-half pointer of slot s
``pt_confidence``  12    out    confidence of slot s at 3s+2:3s
================== ===== ====== ===============================================================

Configuration ring
------------------

The ring is 56 bits. Bit 0 leaves first on ``ring_so``, so a value is shifted in lowest bit first and the first bit shifted in ends at bit 0 after 56 shifts. Every field is copied into the core together.

========= ======================= ======= ==================================================
bits      field                   default meaning
========= ======================= ======= ==================================================
6:0       ``hist_length0``        4       history length of table 0 (0 to 64)
13:7      ``hist_length1``        12      table 1
20:14     ``hist_length2``        32      table 2
27:21     ``hist_length3``        64      table 3
31:28     ``table_enable``        1111    table t may hit and be allocated (bit t)
34:32     ``conf_threshold``      4       confidence at which a slot is confident
38:35     ``odds0``               8       class 0 increments with probability 2^-odds0
42:39     ``odds1``               4       class 1
46:43     ``odds2``               2       class 2
50:47     ``odds3``               0       class 3
54:51     ``accuracy_threshold``  4       least accuracy count for an increment
55        ``predict_enable``      1       0 forces every prediction output to zero
========= ======================= ======= ==================================================

Ring protocol:

* While ``ring_se`` is high at a ``ring_clk`` edge, ``ring_si`` enters bit 55 and the ring shifts toward bit 0.
* ``ring_upd`` high at a ``ring_clk`` edge copies the ring (its value before that edge's shift) into the shadow and starts a copy into the core, unless a copy is pending. A copy is pending from that edge until the ring side has seen the core's acknowledge fall. An update while a copy is pending is ignored.
* The core copies the shadow into its configuration registers two to three core cycles after the request rises, and the whole copy completes within about five ring cycles. Every stage uses the new fields from the cycle after the copy, so a lookup in flight can see old fields in early stages and new ones in later stages.

Resets
------

========================= ==============================================================================
event                     outcome
========================= ==============================================================================
``core_rst_n`` low        lookups, results and flushes are ignored and the prediction outputs are zero
                          from the first edge after the assertion. The window, pipelines, trainer,
                          high-half buffer, failure list, accuracy table and configuration registers
                          are reset. The ring and its shadow keep their values.
``core_rst_n`` rises      the first line accepted is the one sampled at the third rising edge after the
                          rise. Lookups of the first 260 accepted lines deliver no prediction and the
                          tables are cleared meanwhile. Results are ignored until the first flush.
                          A copy whose request the ring side still holds when the core reset ends
                          (until it sees the acknowledge, about two ring cycles after the core's copy)
                          is made again after the reset; otherwise the configuration stays at the
                          defaults.
``ring_rst_n`` low        the ring, the shadow and the handshake are reset to the defaults, shifts and
                          updates are ignored and ``ring_so`` shows bit 0 of the default. The core
                          configuration and the prediction stream do not change.
``ring_rst_n`` rises      the ring accepts shifts and updates from the third rising ``ring_clk`` edge
                          after the rise.
========================= ==============================================================================

Requests that meet
------------------

The outcomes are those of release 1.1. Release 1.0 drops a training request where release 1.1 lets it wait in the request queue.

===================================================== ============================================================
case                                                  outcome
===================================================== ============================================================
a lookup and a flush sampled together                 the lookup is discarded
a result and a flush that discards its block          the result is ignored
a flush of lookups in S1 to S8                        they deliver zeros and write nothing into the window
a flush of results waiting in the validation buffer   they are discarded without a write
a flush of a block under training                     every block is discarded (its request may still arrive)
a flush with ``flush_all`` set                        every block is discarded
a flush to the next ID with ``flush_all`` clear       nothing is discarded, even with 64 blocks waiting
a lookup of a block that a flush rolled back          no confident position until a training of the block after
                                                      the flush with at least one slot validated and every
                                                      delivered slot validated
two lanes on one slot memory                          lane order, and the later one waits in the buffer
two lanes with the same ID and position               the lower lane is taken, the other ignored
lanes that claim free slots of one entry              in lane order, lowest free slot first
a full validation buffer                              the newest result is dropped and its slot marked untrained
a result for a block the trainer selects that cycle   ignored
a result before the block's prediction has left       ignored
a block whose slots never validate                    trained 48 cycles after its lookup with what it has
a lookup and a buffered row                           the lookup takes the buffered row
a lookup and a training read on one bank              the lookup keeps the bank, and the request uses the other bank
                                                      or the lookup's own read, or waits in the request queue
a full write buffer                                   the request that needs a new row waits in the queue
requests with a source in one cycle                   the oldest goes on, and the others wait
two requests for one row                              they merge in arrival order, and a younger one never passes an
                                                      older one of its row
a request and a full request queue                    the arriving request is dropped
a lookup and requests of its row in the queue         the requests waiting from their second queue cycle, and one
                                                      in R1 that came from the queue, add to the lookup's count
a flush or a ring reset with requests waiting         the requests stay and train
a core reset with requests waiting                    the queue and the write buffer are emptied
two requests for one row in consecutive cycles        the second merges into the row the first is writing
a request and a row being written back                the row stays in the buffer with the merged data
a base write and the base lookup on one bank          the lookup keeps the bank, and a newer base write replaces a
                                                      waiting one
a ring update while a copy is pending                 ignored
a ring update while the ring is in reset              ignored
a ring update while the core is in reset              copied when the core reset ends
more than 64 blocks in flight                         the oldest block's entry is reused and its training lost
===================================================== ============================================================

Verification files
------------------

The testbench and the reference model share two text files per test in ``tests/cases/``. Lines that start with ``#`` are comments.

``NAME.stim`` has one line per core cycle, line n giving the inputs sampled at edge E\ :sub:`n`, as space-separated hexadecimal fields:

``core_rst_n ring_rst_n fetch_valid fetch_addr fetch_hist flush_valid flush_wid flush_all exe_valid exe_wid exe_slot exe_result ring``

The ``ring`` field is 0 or a 56-bit value with bit 56 set. A value tells the testbench to start shifting it into the ring at that line and to pulse ``ring_upd`` after the last shift. The generator leaves the 600 lines that follow free of lookups, results and flushes, and the model applies the new configuration 560 lines after the start.

``NAME.exp`` has one line per core cycle, line n giving the outputs after E\ :sub:`n`: ``pred_valid pred_confident pred_value`` in hexadecimal. A comment line ``# figure NAME VALUE`` carries a figure that the model computed, and ``# window FIRST LAST`` gives the output lines (counted from 1, both included) over which the workload's lookup rate is measured.
