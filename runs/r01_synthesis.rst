First synthesis and the failure-list size
=========================================

Both levels were synthesized at the slow corner with registers and clock gates kept, DFFHQx4 barred (so that every flop has a scan twin) and SLVT priced. The top saw each partition through a slow-corner view of the synthesized partition.

========================== ============ =========== ========= ============= ================
level                      cells        flops       SLVT      cell area     estimated slack
========================== ============ =========== ========= ============= ================
``mvp_table``              10,501       3,154       5.7%      1,718.7 um2   +6 ps
``mvp_top``, 64 entries    77,997       14,135      12.2%     11,204 um2    -127 ps
``mvp_top``, 32 entries    73,859       13,526      11.6%     10,700.7 um2  0 ps
========================== ============ =========== ========= ============= ================

Four partitions and the top came to 119,001 cells with 64 failure-list entries. An entry costs about 130 cells, so the lowest accepted value, 32, brings the total nearest 115,000: 115,863. We set ``FAILURE_ENTRIES`` to 32.

The split is far from the plan's: a partition is less than half of its 24,000 cells, and the top is almost four times its 19,000. Synthesis of the window unit alone by module gave validation 26,000 cells, window entries 22,600, high-half buffer 10,900, failure list 6,800 (at 64 entries) and trainer 1,900. The top therefore stays above its ``cells`` ceiling of 38,000, which stands open in ``signoff/pending``.

The estimate's worst paths at 64 entries ran from the training pointer through the selection into the validation buffers and entry fields. After the change to 32 entries the estimate met the clock with no spare time, and placement met it with margin (r03).

Not run: synthesis at the fast corner, and a synthesis of the top with the partitions whole (the window's designer ran one at about 120,000 cells).
