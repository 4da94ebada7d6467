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

The worst paths of r08 are all met. The worst now is -8.9 ps from ``exe_valid[1]`` to a lane's clock-gate enable, and the next ones have +22 to +25 ps. During the pass the clock spread rose from 77 to 119 ps and the latency by 42 ps, which we take to be the repair's own change to the tree for a near miss (not checked).

Detailed routing then brought the markers from 53,163 to 898 in eight iterations and stalled at 787, 778 and 821, so we stopped it in its eleventh iteration. Of the 821 markers, 760 lie in one column at x = 180 to 200 um across the spine's whole height, at the east edge of the base table's ``u_bank3_lo``: shorts and spacing on M2 (303), M4 (212) and M6 (196). The global router warns of that spot in every run since r08 (up to 146% of what detailed routing can fill near x = 188 um), so the cause is the demand across that cut, and the next fix is room east of the base table or a lower density in that column.

.. image:: mvp_top_route_markers.png

The top has no routed database, GDS or sign-off yet.
