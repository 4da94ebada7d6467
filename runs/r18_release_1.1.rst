r18: make signoff of release 1.1
================================

We cloned commit b3c036a into a checkout of its own and ran ``make signoff`` there (PNR_THREADS=8,
SIGNOFF_THREADS=8, SIGNOFF_TOP_THREADS=4), started 2026-12-23 00:31 UTC. The build folder was a copy
of the working checkout's, in which this session had built release 1.0's layout from an empty folder
and release 1.1's with ``make eco``; make redid only what differed by content. It signed off release
1.0's partition, then release 1.1's partition and the top around it, and ran the project's checks on
release 1.1.

Two earlier starts stopped. The first, of commit 86cc9c8, stopped at ``check-placed-eco`` on the
ECO partition's utilization (61.7% against 54 +- 2%), which is now listed in signoff/pending. The
second, of 4ca7f57, passed both partitions and reached the top, whose ``frozen`` check stopped at once with "frozen.start is
the final layout itself": the ECO top's DEF is release 1.0's byte for byte. That check is now a
'tool:' row with ``make check-top-frozen-eco`` standing in, and we stopped the run and started r18.

Verdicts
--------

=============================== ====================================================================
level                           verdict
=============================== ====================================================================
``mvp_table`` (release 1.0)     SIGNOFF PASS, 28 passed (N/A: frozen, antenna, rebuilt, levels, faults,
                                record)
``mvp_table-eco`` (release 1.1) SIGNOFF PASS, 29 passed (N/A: antenna, rebuilt, levels, faults, record)
``mvp_top-eco`` (release 1.1)   SIGNOFF FAIL, 24 passed, failed: electrical; open ('tool:'):
                                frozen, clocks, sdc, constrained, exceptions (N/A: antenna, rebuilt,
                                faults, record)
=============================== ====================================================================

``record`` was N/A because the run wrote its figures (``--record``); runs/signoff.csv is the file that
the run wrote.

Partitions
----------

============================= ===================== =====================
figure                        release 1.0           release 1.1
============================= ===================== =====================
synthesized cells (limit)     10,501 (16,500)       14,847 (16,500)
registers                     3,154                 4,843
cell area after routing (um2) 2,356.6               3,543.1
utilization after routing     56.4%                 65.5%
setup slack, SS               +68.2 ps              +51.0 ps
hold slack, FF                +14.3 ps              +14.2 ps
clock slew at TT              25.4 ps               34.4 ps
IR drop, VDD and VSS          0.32%, 0.31%          0.32%, 0.31%
power (workload, TT)          57.05 mW              57.34 mW
mutants, all and control      30 of 30, 19 of 20    30 of 30, 20 of 20
coverage, lines and branches  100%, 100%            100%, 100%
training requests dropped     706 of 1,612          31 of 1,646
============================= ===================== =====================

Release 1.1's worst setup path runs from a tag macro's read data through the queue's selection to
the other bank's address (``u_bank1.u_tag.u_macro/rd_out[8]`` to ``u_bank0.u_tag.u_macro/addr_in[0]``),
the path that R0 adds to. Its ``frozen`` check found no change of pins, pin order or outline; by its
figures 15,396 cells were added, 8,071 removed and 6,874 moved, as a new placement does. The only
mutant of either draw that survived is 107 of release 1.0's (the output gate's reset term held at 1),
which differs from the design only after a one-cycle partition reset (``tb/README.rst``).

Top
---

Release 1.1's top failed one check::

   FAIL  electrical   11 of 13 items passed, 1829 s
           fail slew/func/SS: 8 pins over; worst u_table1/cfg_threshold[1] 0.3538 ns (at most 0.3019),
           _089506_/A1 0.3507 ns (at most 0.32)

The partition's view gives each ``cfg_threshold`` input 17.9 fF, against 0.86 fF in release 1.0's
view, because the ECO layout left those inputs without a port buffer, and the top's drivers of those
nets, sized for release 1.0, are too slow into that load at SS. The fix, a port buffer by an ECO
stage on the routed partition or a larger driver by one on the routed top, was not made in this
session; the miss stands in signoff/pending with that fix. Because the sign-off command exits 1 on a
FAIL, make stopped before the project's own checks, which we then ran in the same checkout with
``make -j 4 ir-budget-eco flat-timing-eco clock-arrivals-eco signoff-early-routed-eco
check-placed-final check-top-frozen-eco``: all passed. The IR budget added the top's 1.351% and the partition's 0.324% on VDD to 1.675% and on VSS to 1.530% (at most 2.5%). Flat timing gave +23.6 ps of setup at SS and +11.5 ps of hold at FF, with no unconstrained endpoint. The clock arrivals passed at every corner (worst core_clk gap -23.62 ps at SS, clock-pin slew 29.13 ps at TT). The early run on the routed top's DEF passed sdc 21/21, constrained 19/19 and exceptions 3/3. check-placed-final and check-top-frozen-eco passed.

The other checks passed: slack (+30.6 ps setup, +11.9 ps hold, as in r16), ir (1.35% VDD, 1.22% VSS),
drc (0 markers on the 202 windows checked), lvs, equiv, rtl, gatesim, coverage (100% of lines and
branches), mutants (29 of 30 and 18 of 20; survivors 1, 94 and 109), levels (the partition's report
says PASS) and goals (drop ratio 0.0188). ``frozen`` is a 'tool:' row: it stopped with "frozen.start
is the final layout itself". The four timing audits began 30 minutes into the top's run and ended
at their 2-hour time-out: both had covered the 1,255 ports of their first pass (``before-port`` lines
in timing/MODE/SS/audit.tsv: 316 at 02:25, 488 at 02:41, 1,240 at 03:01, 1,255 at 03:11 in the
functional mode) and had begun the second.

Mutants 1 and 109 of the top's draw lie in ``u_table1``'s queue (entry 2 counted in its first
cycle, and an arriving request not held behind a waiting one of its row). A segment added to
``memory`` after this run catches both when they are applied by hand; no sign-off run has judged it
yet.


What was not run
----------------

Release 1.0's top was not signed off again; run r16 stands for it. The hand-off views of release 1.1
and their check ran from the working checkout (``make handoff-eco``), not in this run.
