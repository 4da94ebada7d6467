r17: the request queue, from the model to a first layout
=========================================================

Release 1.0 drops 706 of the 1,612 tagged requests of the sustained workload, almost all of them in the cycle where they find the row's bank taken by a lookup. Release 1.1 lets such a request wait in a queue in the partition (``doc/plan.rst``, "Request queue"). Before the RTL we ran the workload case of the reference model at each depth, from commit ``6dffe2d`` with:

.. code-block:: text

   python3 model/gen_cases.py --request-queue N --out DIR workload

The figures cover the measured window of the workload (its last 1,600 lookups), as the bench's figures do.

===== ================= ============= ================ ===============================
depth tagged requests   dropped       dropped (%)      correct positions (of 3,237)
===== ================= ============= ================ ===============================
0     1,612             706           43.8             2,142
1     1,587             187           11.8             2,106
2     1,646             153           9.3              1,810
3     1,646             112           6.8              2,120
4     1,648             232           14.1             1,816
5     1,647             217           13.2             1,849
6     1,647             161           9.8              1,825
7     1,647             74            4.5              1,845
8     1,646             31            1.9              1,846
10    1,647             40            2.4              1,844
12    1,647             2             0.1              1,846
16    1,647             0             0.0              1,846
===== ================= ============= ================ ===============================

From depth 2 on every drop is in table 3. Its twelve rows lie mostly in bank 0, which its own lookups read in three cycles of five, and it receives about 0.6 requests a cycle. A new row needs one free bank-0 cycle for its read (unless a lookup reads the same row) and one for its write-back, so table 3 runs close to its bank's limit and the drops vary with how the waits line up with the loop, not smoothly with the depth. Eight entries is the smallest depth with drops under 5% that also holds under 5% at the larger depths tried, and costs about 4,000 cells at synthesis.

Two other changes were tried in a scratch copy of the model, not kept: writing a buffered row back only when the buffer was nearly full, and keeping written-back rows in the buffer as clean copies for later merges. Neither lowered the drops at depths 4 to 8 over all twelve cases (489 drops at depth 8 plain, 511 to 621 with either change), so the write buffer stays as in release 1.0.

Correct predictions
-------------------

The workload predicts 296 fewer positions correctly with the queue (1,846 against 2,142). The count of in-flight instances stays exact (the review's check over about 100,000 hitting lookups, ``doc/design_review.rst``). What changes is which table provides: with allocations to table 3 no longer dropped, table 3 is the provider of 1,006 of the window's trainings at depth 8 instead of 783, and its long-history entries are younger and predict worse. A scratch variant of the model in which every request is served after a fixed wait, with no bank limit, gives 2,118 correct positions with no wait, about 2,140 with waits of 1, 2 or 20 cycles and 1,834 with 5. So the workload settles in one of two patterns of providers depending on the training delay, and release 1.1 lands in the poorer one. This is not a target of the release and stays listed in the README.

What was not run
----------------

The sweep ran on the workload case and, for the write-back variants, on all twelve cases. No other request mix was measured, and the review's synthetic case of 32 new rows in one bank drops 43% at depth 8, as the bank limit above predicts.

First layout and a trial sign-off
---------------------------------

The ECO partition was then synthesized from the patched copy (``make synth-table-eco``, 14,847 cells after synthesis with 4,843 flops and 9.3% SLVT) and laid out by ``make eco`` inside release 1.0's floorplan and grid, both from commit ``9f15016``. The floorplan check found the outline, rows, tracks, pins, macros, taps and grid equal to release 1.0's at the grid, placement and final stages.

===================================== ================= =================
figure                                release 1.0 (r16) release 1.1 (r17)
===================================== ================= =================
cells at synthesis                    10,501            14,847
cell area, final (um2)                2,356.6           3,543.1
utilization with growth (floorplan)   54% planned       62.5%
setup slack, sign-off (ps)            +68.2             +51.0
hold slack, sign-off (ps)             +14.3             +14.2
setup slack at SS, flow (ps)          n/a               +27.4
hold slack at FF, flow (ps)           n/a               +15.0
router markers                        0                 0
===================================== ================= =================

A trial of the partition's sign-off configuration (``signoff run signoff/mvp_table_eco.toml``, about 11 minutes at 8 jobs) passed 28 checks and failed two. ``frozen`` could not open its start, release 1.0's ``6_final.odb``, because the sign-off's OpenROAD reads an older database schema (0.129) than the layout tool writes (0.139); the configuration now starts from the DEF, and ``--only frozen`` then passed. ``record`` had no row yet for ``mvp_table-eco``. ``mutants`` passed with three survivors in the new draw, which got tests afterwards (``tb/README.rst``).

Flat timing of release 1.0's routed top around the ECO partition (``make flat-timing-eco``) passed with +23.6 ps of setup at SS and +11.5 ps of hold at FF, against +30.8 and +11.5 ps around release 1.0's partition.
