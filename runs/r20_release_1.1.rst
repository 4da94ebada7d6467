r20: release 1.1, make signoff from an empty build folder
=========================================================

Run r19 signed off both levels of release 1.1 from commit 2af5d84, with a build folder copied from the
working checkout. The commits after it changed the ``memory`` case so that it catches the top's
mutant 109, and brought the records and documents to r19. This run signs off the commit that holds
all of that, ``d3e7046``, from an empty build folder, as a new user would.

How it ran
----------

Commit d3e7046 was cloned into a checkout of its own with an empty build folder, and
``make signoff PNR_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_TOP_THREADS=4`` ran there from 2026-12-23
08:08 to 11:21 UTC (3 h 13 min), with exit status 0. Make built everything from the committed files:
the kit copy, both syntheses, release 1.0's partition and top, release 1.1's patched RTL, its
synthesis, its partition's layout with the port-buffer stage, and its top's GDS. Layout took minutes;
the sign-off runs took the rest, most of it the top's (08:35 to 11:03 UTC). ``make handoff-eco`` ran
after it in the same checkout (see below). ``r20/signoff_excerpt.txt`` holds each check's line from
the run's log. The run left ``runs/signoff.csv`` (written by ``--record``) byte for byte as r19 left it.

=============================== ====================================================================
level                           verdict
=============================== ====================================================================
``mvp_table`` (release 1.0)     SIGNOFF PASS, 28 passed (N/A: frozen, antenna, rebuilt, levels, faults,
                                record)
``mvp_table-eco`` (release 1.1) SIGNOFF PASS, 29 passed (N/A: antenna, rebuilt, levels, faults, record)
``mvp_top-eco`` (release 1.1)   SIGNOFF OPEN, 25 passed; open ('tool:'): frozen, clocks, sdc,
                                constrained, exceptions (N/A: antenna, rebuilt, faults, record)
=============================== ====================================================================

Every figure that the three reports share with r19 is r19's: release 1.0's partition +68.2 ps setup
at SS and +14.3 ps hold at FF, 14,945 placed cells; release 1.1's partition +51.0 ps and +14.2 ps,
22,273 placed cells, 3,543.4 um2 of cells, 65.5% utilization after routing, IR drop 0.32%; the top
+30.6 ps setup at SS and +11.9 ps hold at FF, IR drop 1.351% on VDD and 1.217% on VSS, DRC with no
marker on the 202 windows checked, coverage 100% of lines and branches at every level. The workload
drops 706 of 1,612 tagged training requests in release 1.0 and 31 of 1,646 in release 1.1 (drop
ratio 0.0188 against the goal's 0.05); ``bench_vbuf_drops`` is 124 and 126.

Mutants
-------

Release 1.0's partition caught 30 of 30 mutants of the whole draw and 19 of 20 of the control draw
(107 survived, as listed), release 1.1's partition 30 of 30 and 20 of 20. The top with release 1.1
caught 30 of 30 and 19 of 20 (``mutants/mutants.csv``): 109, which survived r19, is caught by the
``memory`` case as changed after r19; 105 (``u_table3``), whose proof ran out of its CPU limit in r19,
was proved equivalent again, as in r18; and 94, the high-half buffer's replacement order, survived,
as listed.

Open rows
---------

``frozen`` stopped again with "frozen.start is the final layout itself", since the top's routed DEF
is release 1.0's byte for byte; ``make check-top-frozen-eco`` passed ("the top's DEF and netlist equal
release 1.0's").

The four timing audits began at 09:03, 28 minutes into the top's run, and ended at the 120-minute
time-out at 11:03. By 10:56 both had covered all 1,255 ports of their first pass (``before-port``
lines in the functional audit's timing/func/SS/audit.tsv: 350 at 10:07, 1,240 at 10:43 and 1,255 at
10:56 UTC: about 11 ports a minute over the 113 minutes of the audit, and 25 a minute between 10:07
and 10:43), and had begun their second pass (``after-pair`` lines) when they were ended. The message
again names "patience = 3 triples every time-out" while the configuration sets ``patience = 2``.

A trial of the audits alone with a copy of the configuration at ``patience = 6`` (``--only sdc,
exceptions,constrained,clocks``, own output folder, on a build of the same commit in the working
checkout) was started at 08:24 beside this run. It was stopped after 17 minutes, while its SS timing
session still ran and before either audit had begun, because with the top's whole run beside it the
machine had 2 GB of its 47 GB free; that one session held 9.5 GB. Both audits with both passes would
need about 4 hours, which this session could not hold next to the whole run. It gives no result.

The project's checks after the top's run
----------------------------------------

All passed, with r19's figures: the IR budget (1.675% VDD and 1.530% VSS against 2.5%), flat timing
(+21.6 ps setup at SS and +11.5 ps hold at FF, no unconstrained endpoint), the clock arrivals at every
corner (worst core_clk gap -23.62 ps at SS, clock-pin slew 29.13 ps at TT), the early run on the
routed top's DEF (sdc 21/21, constrained 19/19, exceptions 3/3), the top's pin check and
``check-top-frozen-eco``. Before the partition's sign-off, ``check-eco-ports`` passed on the final
ECO partition and its self-test failed as it must on the routed one (three inputs), and
``check_placed`` gave the listed utilization miss (61.7%) and nothing else.

Hand-off and release 1.0's databases
------------------------------------

``make handoff-eco`` ran after the sign-off in the same checkout (11:21 to 11:35 UTC, exit status 0).
It wrote release 1.1's integration views into build/eco/handoff, and its ``handoff-check`` held the
top's timing model to flat timing in every port group: within 5.8 ps at SS and 6.9 ps at FF, against
the tolerances of 12 and 10 ps; the check leaves the resets' group unjudged, as its table says.

Release 1.0's 27 layout files of this build, made from empty, against run r16's hashes
(``r20/layout_hashes_1.0.txt``): all 27 equal. Release 1.0's databases therefore still rebuild byte
for byte from the committed files, from an empty build folder and at the pinned thread count (8).

What was not run
----------------

Release 1.0's top was not signed off again (``make signoff-top-1.0``); r16 stands for it. The
hand-off check's self-test (``make handoff-check-selftest``) was not run on this build.
