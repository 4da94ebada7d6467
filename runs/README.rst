Runs
====

One row per run that decided something. Slack is at the slow corner (SS) with the 5% derate and 38 ps of setup uncertainty, ideal clocks, and wires estimated from placement. Figures of the top rest on the partition's abstract and its SS timing view, so they are estimates. Hold, overflow and DRC are judged from the clock tree on. Cells and cell area are the level's own instances (taps, buffers and the tree included, fill left out), without the partitions' content at the top; n/a marks a figure that the run's record does not give. The partition's r06 figures, and the r16 to r19 rows, are the sign-off command's (cells there are its placed cells).

=== ============================ ============= =========== ======== ============ ================ ============= =========== =============== =======
run stage                        level         WNS (ps)    TNS (ps) hold FF (ps) overflow (edges) DRC (markers) cells       cell area (um2) commit
=== ============================ ============= =========== ======== ============ ================ ============= =========== =============== =======
r01 first synthesis (64 entries) ``mvp_table`` +6 (est.)   n/a      not run      not run          n/a           10,501      1,719           07d6607
r01 first synthesis (64 entries) ``mvp_top``   -127 (est.) n/a      not run      not run          n/a           77,997      11,204          07d6607
r02 synthesis (32 entries)       ``mvp_top``   0 (est.)    n/a      not run      not run          n/a           73,859      10,701          e4756fe
r03 global placement             ``mvp_table`` +95.6       0        not run      not run          n/a           n/a         n/a             e4756fe
r03 global placement             ``mvp_top``   +22.5       0        not run      trial            n/a           n/a         n/a             e4756fe
r06 final (routed, extracted)    ``mvp_table`` +68.2       0        +14.3        0                0             17,858      2,442           ed7d03e
r07 global route                 ``mvp_top``   -438.4      -693,833 -25.5        2,882            n/a           155,139     18,873          ed7d03e
r08 global route                 ``mvp_top``   -100.5      -690     +13.1        0                n/a           128,448     16,424          497a296
r09 global route                 ``mvp_top``   -8.9        -8.9     -10.8        0                n/a           128,805     17,058          eef4e2d
r10 global route                 ``mvp_top``   -16.1       -21.4    +12.0        0                n/a           114,226     14,906          e42740d
r10 detailed route (extracted)   ``mvp_top``   +17.7       0        +13.5        0                0             114,237     14,907          e42740d
r11 synthesis, three attempts    ``mvp_top``   n/a         n/a      not run      not run          n/a           64,556 best n/a             61e22da
r12 detailed route (extracted)   ``mvp_top``   +20.6       0        +13.4        0                0             115,532     n/a             e626ce5
r13 global route (stopped)       ``mvp_top``   -68.0       -89.5    +12.6        0                n/a           111,763     n/a             e626ce5
r14 global route                 ``mvp_top``   -17.6       -17.6    +12.3        0                n/a           117,554     15,120          7887f30
r14 detailed route (extracted)   ``mvp_top``   +22.6       0        +11.5        0                0             117,554     15,120          7887f30
r15 ECO on the routed top        ``mvp_top``   +22.6       0        +11.5        0                0             117,554     15,120          3f120cd
r16 clean make signoff           ``mvp_top``   +30.6       n/a      +11.9        0                0             n/a         14,947          a14c2af
r17 ECO layout, trial sign-off   ``mvp_table`` +51.0       n/a      +14.2        0                0             22,270      3,543           9f15016
r18 make signoff (release 1.0)   ``mvp_table`` +68.2       n/a      +14.3        0                0             14,945      2,357           b3c036a
r18 make signoff (release 1.1)   ``mvp_table`` +51.0       n/a      +14.2        0                0             22,270      3,543           b3c036a
r18 make signoff (release 1.1)   ``mvp_top``   +30.6       n/a      +11.9        0                0             111,628     14,947          b3c036a
r19 make signoff (release 1.0)   ``mvp_table`` +68.2       n/a      +14.3        0                0             14,945      2,357           2af5d84
r19 make signoff (release 1.1)   ``mvp_table`` +51.0       n/a      +14.2        0                0             22,273      3,543           2af5d84
r19 make signoff (release 1.1)   ``mvp_top``   +30.6       n/a      +11.9        0                0             111,628     14,947          2af5d84
r20 make signoff (release 1.0)   ``mvp_table`` +68.2       n/a      +14.3        0                0             14,945      2,357           d3e7046
r20 make signoff (release 1.1)   ``mvp_table`` +51.0       n/a      +14.2        0                0             22,273      3,543           d3e7046
r20 make signoff (release 1.1)   ``mvp_top``   +30.6       n/a      +11.9        0                0             111,628     14,947          d3e7046
r21 synthesis (release 1.2)      ``mvp_table`` +9 (est.)   n/a      not run      not run          n/a           15,057      n/a             d8de496
r21 synthesis (release 1.2)      ``mvp_top``   -95 (est.)  n/a      not run      not run          n/a           78,088      n/a             d8de496
r21 final (routed, extracted)    ``mvp_table`` +52.2       n/a      +14.0        0                0             n/a         n/a             d8de496
r21 signoff (release 1.2)        ``mvp_table`` +59.5       n/a      +13.8        0                0             21,889      3,522           3ec7eec
r21 global route, stepped row    ``mvp_top``   -307.5      n/a      n/a          925              n/a           n/a         n/a             d8de496
r21 global route, channels free  ``mvp_top``   -566.9      n/a      n/a          1                n/a           n/a         n/a             faa9ef2
r21 global route, two a column   ``mvp_top``   -113.7      n/a      +10.1        0                n/a           n/a         n/a             6efc56e
r22 global route, trial t4       ``mvp_top``   -153.3      n/a      n/a          1                n/a           n/a         n/a             646242d
r22 global route, trial t13      ``mvp_top``   -142.9      n/a      n/a          2                n/a           n/a         n/a             646242d
r22 detailed route, trial r1     ``mvp_top``   -29.0       -111.1   +10.9        n/a              9             131,431     16,324          646242d
r23 route stage (make)           ``mvp_top``   -29.0       -111.1   +10.9        n/a              9             131,431     16,324          cdae5f4
r23 ECO stage, trial e9          ``mvp_top``   -28.7       -50.0    +10.9        n/a              0             131,435     16,324          87b5543
r23 final (make)                 ``mvp_top``   -27.2       -79.0    +10.9        n/a              0             131,433     16,324          b904d09
r24 ECO stage, trial t1          ``mvp_top``   +12.4       0        +10.9        n/a              0             131,430     16,324          n/a
r24 final (make), trial t2       ``mvp_top``   +11.1       0        +8.2         n/a              0             131,431     16,324          c30a30f
r24 final (make), trial t3       ``mvp_top``   +10.9       0        +8.5         n/a              0             131,432     16,324          8a71944
r25 SLVT stage, final (make)     ``mvp_top``   +10.9       0        +10.9        n/a              0             131,432     16,324          1d94aa2
r25 whole sign-off               ``mvp_top``   +5.2        n/a      +8.2         n/a              0             124,792     16,131          1d94aa2
r25 whole sign-off               ``mvp_table`` +59.5       n/a      +13.8        n/a              0             21,889      3,522           92a6595
r26 whole sign-off (PASS)        ``mvp_top``   +5.2        n/a      +8.2         n/a              0             124,792     16,131          72011cb
r26 whole sign-off (PASS)        ``mvp_table`` +59.5       n/a      +13.8        n/a              0             21,889      3,522           72011cb
=== ============================ ============= =========== ======== ============ ================ ============= =========== =============== =======

Synthesis slack marked "est." is the synthesis tool's estimate of the layout. Run r13 is commit ``e626ce5`` with ``r13/regfile_m7_straps.patch`` applied. The top's trial global route is described in ``r03_placement.rst``.

Records
-------

* ``r01_synthesis.rst``: first cell counts of both levels and the choice of ``FAILURE_ENTRIES`` (r01, r02).
* ``r03_placement.rst``: floorplan and placement of both levels, with the layout pictures.
* ``r04_function.rst``: the function sign-off, the first comparison of RTL and model, and the mutants.
* ``r05_early.rst``: the early sign-off of both levels' constraints.
* ``r06_table_full.rst``: the partition's clock tree, routing, GDS and whole sign-off.
* ``r07_top_route.rst``: the top's clock tree and its overflow at global route.
* ``r08_top_window.rst``: the window memories moved east, and the top routes globally without overflow.
* ``r09_top_setup.rst``: a second setup repair brings the top's global route within 9 ps.
* ``r10_top_routed.rst``: the base table moved west of the port groups, scan chains by clock gate, and the top routed with no marker.
* ``r11_top_size.rst``: three attempts at the top's cell count.
* ``r12_top_ir.rst``: the top's IR drop: the partition's supply pins in pieces, denser M8 and M9, the register files' grid (r12 to r14), and the top's whole sign-off.
* ``r15_top_eco.rst``: the top's three DRC markers traced to patched VIA12 pairs, the ECO stage that routes those nets again, the rebuild, and the top's whole sign-off on r15 with its timing audits that cannot finish.
* ``r16_clean.rst``: one make signoff from a clean checkout. The partition passes and the top is open only on its four timing audits. The r16 row gives the sign-off's own setup and hold slack and cell area, which carries no TNS or cell count. The record also lists the stand-ins and the equal hashes of two builds.
* ``r17_request_queue.rst``: release 1.1's request queue, its depth chosen on the model, the ECO partition's first layout in the frozen outline and a trial of its sign-off.
* ``r18_release_1.1.rst``: one make signoff of release 1.0's partition and release 1.1's partition and top, and what stopped the two starts before it. ``r18/layout_hashes_1.0.txt`` holds the hashes of this session's release 1.0 build against r16's.
* ``r19_release_1.1.rst``: the ECO stage that buffers release 1.1's far partition inputs at their pins, and one make signoff of both releases' partitions and release 1.1's top, which is open only on 'tool:' rows. ``r19/signoff_excerpt.txt`` holds each check's line from the run's log.
* ``r20_release_1.1.rst``: one make signoff of release 1.1's commit from an empty build folder: both releases' partitions pass and release 1.1's top is open only on 'tool:' rows, with one surviving mutant; the hand-off check and release 1.0's hashes on that build. ``r20/signoff_excerpt.txt`` holds each check's line from the run's log.
* ``r21_release_1.2_layout.rst``: the first layout of release 1.2, from new outlines: the partition routes, and three floorplans of the top's eight register files up to global route, where the top still misses by 113.7 ps. ``r21/layout_excerpt.txt`` holds the lines of the logs that the record cites.
* ``r21_audits.rst``: the top's four timing audits with eight times the time-out, which pass on release 1.1's routed top in 4 h 3 min. ``r21/audits_excerpt.txt`` holds the run's verdict lines.
* ``r22_top_closure.rst``: the failing paths of release 1.2's top, thirteen trials at global route (port registers under their pins, repair prices, memory places, tree settings, placement density), and the first detailed route of the top. ``r22/frozen_retry.txt`` holds the 'tool:' row's retry with signoff 1.6d.
* ``r23_top_eco.rst``: the routed top's markers (shorts beside the supply grid's via stacks) and its last setup miss: trials on the routed top (wire windows, cell moves, stacks out, useful skew at clock gates, closing repairs), the ECO stage that clears the markers, and make's first clean routed top from an empty build folder, at -27.2 ps. ``r23/frozen_retry.txt`` holds the 'tool:' row's retry on a release 1.1 build made again.
* ``r24_top_timing.rst``: the late memory's clock on the routed top, trials on r23's final database (an earlier memory clock, the router's tree repair, slew mends), the ECO stage that clocks such memories earlier and mends routed slews, three make runs of it (t1 to t3), and single-group sign-off runs on them: slack, electrical, IR drop and clocks, and the four timing audits on r23's top. ``r24/`` holds their verdict lines and the project's checks.
* ``r25_release_1.2_signoff.rst``: the routed top's SLVT share (31.3% against 25%) and the stage that brings it to 24.0%, one reference register for both sessions of the hand-off check, the project's checks on the final top, and the whole sign-off of both levels: the partition passes, and the top fails only on a pending row that excused nothing. ``r25/`` holds the verdict lines and the checks' outputs.
* ``r26_release_1.2_signoff.rst``: the whole sign-off of both levels again on r25's build, without the removed pending row: SIGNOFF PASS at both levels, and the project's checks on the final top. ``r26/`` holds the verdict lines and the checks' outputs.
