A second setup repair at the top's global route
===============================================

In r08 the first repair at global route reached +27.6 ps, but the incremental reroute that closes it moved nets around the spots that the repair had crowded, and those detours cost about 130 ps. The top now repairs setup a second time on the new routes. That pass only sizes cells, keeps the hold buffers and the logic, and prices a percent of the period at 20% of area, so few wires move, and it closes with one more incremental reroute.

============================ ============= ============ =============== ================ ====================
run                          setup SS      TNS SS       hold SS / FF    clock            cells / area (um2)
============================ ============= ============ =============== ================ ====================
r08                          -100.5 ps     -689.6 ps    +25.1 / +13.1   705 / 77 ps      128,448 / 16,424
second setup pass            -8.9 ps       -8.9 ps      +25.1 / -10.8   746 / 119 ps     128,805 / 17,058
============================ ============= ============ =============== ================ ====================

The global route still has no overflowing edge, and the stage's gate of -30 ps passes. The FF hold miss of 10.8 ps (TNS 14.7 ps) is left to the hold repair after detailed routing. The partition does not take the pass, so its results and its sign-off record stand.

Detailed routing of the top started from this database. It was still running at the end of this work, at its tenth iteration with 809 violations left, so the top has no routed database, GDS or sign-off yet.
