Integration notes
=================

These notes are for the core's integration team. The behaviour at the ports is in ``interface.rst``.

Core side
---------

* Rename must number blocks exactly as the predictor does: the n-th lookup after a flush to W is W + n - 1 mod 64, and a lookup sampled with a flush takes no ID.
* The core must hold at most 64 blocks between a block's lookup and its last result or its flush.
* After a reset of the predictor alone, results are ignored until the core sends a flush. Send one as soon as the reset ends, to the ID that rename will give its next block.
* Results count only if they are sampled within 46 lines of their block's lookup. Longer loads are not learned.

Requests to the top-level owner
-------------------------------

* A two-bit class field on each validation lane (single-cycle ALU, multi-cycle ALU, load hit, load miss) would let the accuracy table use the op kind instead of the latency class, which misclasses a dependent ALU op validated right after its load.
* The partition count came out at about 10,500 cells and the top at about 74,000, against 24,000 and 19,000 planned. The total is near the planned 115,000, but the top's ``cells`` ceiling does not hold, and the top's area sets the spine at 86 um.

Hand-off views
--------------

``make`` builds the partition's abstract (LEF) and its timing views at the SS, TT and FF corners, one session a corner, from an SDC without driving cells, under ``build/pnr/mvp_table/abstract/``. The pin order of the top is ``flow/pins/mvp_top.pins``. The memory map of the rebank is in ``plan.rst`` under Memories. Routed views, GDS and SPEF come with the first full pass, which has not run yet.
