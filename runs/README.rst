Runs
====

One row per run that decided something. Slack is at the slow corner (SS) with the 5% derate and 38 ps of setup uncertainty, ideal clocks, and wires estimated from placement. Figures of the top rest on the partition's abstract and its SS timing view, so they are estimates. Hold, overflow and DRC are not judged before clock tree synthesis and routing, which have not run yet.

====== ============================ ================ ========== ========= ======== ========== ===== ================ =========
run    stage                        level            WNS (ps)   TNS (ps)  hold     overflow   DRC   area (um2)       commit
====== ============================ ================ ========== ========= ======== ========== ===== ================ =========
r01    first synthesis (64 entries) ``mvp_table``    +6 (est.)  n/a       not run  not run    n/a   1,719 cells      07d6607
r01    first synthesis (64 entries) ``mvp_top``      -127 (est.) n/a      not run  not run    n/a   11,204 cells     07d6607
r02    synthesis (32 entries)       ``mvp_top``      0 (est.)   n/a       not run  not run    n/a   10,701 cells     e4756fe
r03    global placement             ``mvp_table``    +95.6      0         not run  not run    n/a   13,037 core      e4756fe
r03    global placement             ``mvp_top``      +22.5      0         not run  trial     n/a   95,268 core      e4756fe
====== ============================ ================ ========== ========= ======== ========== ===== ================ =========

Synthesis slack marked "est." is the synthesis tool's estimate of the layout. The top's trial global route is described in ``r03_placement.rst``.

Records
-------

* ``r01_synthesis.rst``: first cell counts of both levels and the choice of ``FAILURE_ENTRIES`` (r01, r02).
* ``r03_placement.rst``: floorplan and placement of both levels, with the layout pictures.
* ``r04_function.rst``: the function sign-off, the first comparison of RTL and model, and the mutants.
* ``r05_early.rst``: the early sign-off of both levels' constraints.
