Run r21: the top's timing audits with more patience
===================================================

The sign-off's four timing audits of the top (``sdc``, ``exceptions``, ``constrained`` and
``clocks``) share one audit session a mode at SS, which searches paths from each of the top's
ports in two passes. In runs r18 to r20 the first pass over the 1,255 ports took 100 to 113
minutes, and the 2-hour time-out that ``patience = 2`` gave ended both sessions in their second
pass. Both top configurations now set ``patience = 8``.

This run gives the audits alone the time they need, on release 1.1's routed top, which was built
again from an empty build folder with the ECO flow of commit ``d3e7046`` (release 1.2's layout is
not routed yet, ``r21_release_1.2_layout.rst``). It was started at 22:03 UTC as
``signoff run signoff/mvp_top_eco.toml --only sdc,exceptions,constrained,clocks -j 4``, with the
layout runs of release 1.2 and CI beside it.

======================== ============= ============= =====================================
step                     functional    shift         note
======================== ============= ============= =====================================
audit sessions started   22:28         22:28         after the SS, TT and FF timing runs
ports in the first pass  248 by 23:33  306 by 23:33  about 5 a minute while the layout runs
                                                     shared the machine, 11 a minute alone
======================== ============= ============= =====================================
