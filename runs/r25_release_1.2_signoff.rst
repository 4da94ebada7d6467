Run r25: the SLVT share, one reference for the hand-off check, and the top's whole sign-off
===========================================================================================

This run started ``make signoff`` at ``92a6595`` on the build of run r24's trial t3 (make at
``8a71944``; the commits between change only documents). The partition's whole sign-off passed,
and make then stopped at ``check-slvt``: the routed top held 39,103 of 124,792 logic cells in SLVT,
31.3% against the requirements' 25%. That check had not run on any routed top of release 1.2
before; the runs r21 to r24 ran the sign-off one group at a time, and the sign-off itself does not
count flavours. The run then added a stage that brings the share within the limit, rebuilt the
top's last stages with make, and ran the top's whole sign-off and the project's own checks on the
result. The stage runs and the sign-off ran with make's default of eight threads and ``-j 4``.

Where the SLVT came from
------------------------

``scripts/check_slvt.py`` on each stage's DEF of the top (``r25/vt_share.txt``):

============== ============================= ==========
stage          SLVT logic cells              share
============== ============================= ==========
placement      16,142 of 116,930             13.8%
clock tree     31,261 of 124,227             25.2%
global route   39,071 of 124,746             31.3%
detailed route 39,105 of 124,791             31.3%
============== ============================= ==========

The repairs after the tree and at global route closed misses of up to 150 ps (runs r22 and r23) by
taking SLVT, and left it where later repairs, the ECO stage and the extracted routes gave the paths
their slack back.

The SLVT share stage
--------------------

``flow/mvp_top/vt_share.tcl`` runs on the ECO stage's database (``5_3_vt.odb``, between
``5_2_eco`` and the finish). It times the routes on extracted parasitics at SS and FF, and gives
SLVT logic cells their LVT twin, which has the same layout and pins, so that no wire changes. Clock
tree cells, clock gates and registers keep their flavour, so the tree's arrivals do not move. Each
round takes the cells whose output pins keep at least a floor of setup slack (150, 100, 70, 50 and
35 ps), most slack first, up to 4,000 cells or the count that leaves 24%. A swap is taken back
where its output net then has a pin over 270 ps of slew (the sign-off's limit is 320 ps), where it
adds a slew or load violator, or where it lies on, or loads a net of, a path below the worst setup
slack from before the stage. Fillers are then placed again to match the new flavours.

============= ========= ========== ================= ===================
round (floor) swapped   taken back SLVT after         setup, hold (flow)
============= ========= ========== ================= ===================
150 ps        4,000     44         35,147 (28.16%)   +10.9 ps, +10.9 ps
100 ps        4,000     1          31,148 (24.96%)   +10.9 ps, +10.9 ps
70 ps         1,198     12         29,962 (24.01%)   +10.9 ps, +10.9 ps
50 ps         12        0          29,950 (24.00%)   +10.9 ps, +10.9 ps
============= ========= ========== ================= ===================

9,153 cells became LVT. The worst setup slack stayed at +10.9 ps at SS, and the worst hold at FF
rose from +8.5 to +10.9 ps, since the slower twins delay the short paths too. The finish stage then
read +10.9 ps setup at SS and +10.9 ps hold at FF with 0 slew or load violators, 131,432 cells and
16,324.2 um2 as before. ``check-slvt`` passes: 24.0% at the top, 3.5% in the partition.

A first version of the stage, run by hand on a copy of the ECO stage's database, multiplied the
slack that ``get_property`` gives in the SDC's units (ps) by 1e12, so that every cell passed every
floor; the ranking by slack still held, and it reached 24% with setup at +10.3 ps. The next, run
by make, made the same mistake in its slew bound, took back every swap and stopped on a wrong call
into a path. The version that make kept has both corrected and holds the worst setup slack from
before the stage, not the 10 ps margin.

One reference for the hand-off check
------------------------------------

In run r24 ``make handoff-check`` failed by the gap between two reference registers: the views
session took the register nearest the mean arrival of the top's own registers, the flat session
the one nearest the mean of all registers, the partitions' among them. ``scripts/port_slack.tcl``
now gives the flat session the views session's register for each clock (``REFERENCES``), and
``scripts/handoff_check.py`` fails where the two reports name different registers. On t3's top
(before the SLVT stage) every group then lay within 3.4 ps at SS and 2.9 ps at FF, against 15.6 ps
in r24. The tolerance, which had counted the gap, drops from 12 and 6 ps to 8 and 4 ps
(``doc/plan.rst``, "Hand-off views and their tolerance").

On the final top (``r25/handoff_check.txt``) the check passes, again within 3.4 ps at SS and
2.9 ps at FF. Its self-test (``r25/handoff_selftest.txt``) fails the model written with driving
cells on 24 group checks, by up to 12.0 ps at SS and 5.0 ps at FF, and fails a flat report whose
core clock reference names another register.

The execute inputs' hold, which r24 noted at -21.7 ps (SS) and -7.4 ps (FF) in the check's flat
timing, reads -14.0 and -0.8 ps there with one reference. The check's constraints leave out the
ports' driving cells. Flat timing of the same layout with the constraints as written (the BUFx4
driving cell in, the views' reference) reads +4.1 ps at SS and +5.2 ps at FF for that group;
these two sessions were run by hand with ``scripts/port_slack.tcl`` and are not a make target.

Project checks on the final top
-------------------------------

================================ ============================================================
check                            result
================================ ============================================================
``make check-slvt``              PASS, 24.0% at the top and 3.5% in the partition
``make clock-arrivals``          PASS: port registers within 18.49 ps of the mean (SS core_clk),
                                 slowest clock pin 45.26 ps at TT (``r25/clock_arrivals.txt``)
``make flat-timing``             PASS: +11.1 ps setup at SS, +3.2 ps hold at FF (at
                                 ``exe_result[26]`` into ``g_lane[0].result[26]``), no
                                 unconstrained or unannotated pin (``r25/flat_timing.txt``)
``make handoff-check``           PASS, within 3.4 ps at SS and 2.9 ps at FF
``make handoff-check-selftest``  PASS (the check fails as it should)
``make check-placed-final``      PASS, 1,266 pins on their edge and layer in the file's order
================================ ============================================================

The 'tool:' row
---------------

``signoff run signoff/mvp_top_eco.toml --only frozen`` on a release 1.1 build of ``d3e7046``
stopped as in r22 and r23, with "frozen.start is the final layout itself"
(``r25/frozen_retry.txt``). The command is still signoff 1.6d. The row stays.

Whole sign-off
--------------

``make signoff`` ran the partition's whole sign-off (``r25/partition_signoff.txt``) before it
stopped at ``check-slvt``: SIGNOFF PASS, 27 checks, +59.5 ps setup at SS, +13.8 ps hold at FF,
IR drop 0.36% VDD and 0.32% VSS, and mutants 100% in both draws (96.7% and 95.0% by the design's
own bench alone). The partition's layout is r21's; only its bench had gained the two rows that
catch mutant 2 since the last whole run.

The top's whole sign-off then ran alone beside the project's checks, at ``-j 4`` with
``patience = 8``, on make's build at ``1d94aa2``: 3 h 43 min (``r25/top_signoff.txt``).

===================== ===========================================================================
check                 result
===================== ===========================================================================
slack                 PASS, 48 items: setup +5.2 ps at SS (``u_slot_mem0``'s read data into the
                      trainer's request gate enable), hold +8.2 ps at FF and +16.4 ps at SS (both
                      at ``exe_result[26]`` into ``g_lane[0].result[26]``); in run r24's trial t3,
                      before the SLVT stage, +5.2 ps and +2.7 ps
electrical            PASS: worst slew 310.6 ps at SS against 320 ps, worst load 10.1 fF
power, ir             PASS: 370.4 mW on the workload at TT (each partition with its own 57.19 mW);
                      IR drop 1.324% VDD and 1.307% VSS against 1.5%
drc, lvs              PASS: the deck on 220 of the die's 1,100 windows, no judged marker; LVS
                      traced the GDS's metal to the cells' pins
mutants               PASS: 30 of 30 (all), 18 of 20 (control, 90%); 94 and 105 survived. 105's
                      proof log is empty here, while CI's function run of the same check, on the
                      same RTL, proved it equivalent
clocks                FAIL, 16 of 17 items: every clock pin at most 43.5 ps at TT against 60 ps,
                      port registers within 15.9 ps of the mean at SS (62.5 ps allowed); the one
                      failing item says that nothing fails under the pending row
                      ``mvp_top:clocks``, which is to be removed
sdc, exceptions,      PASS: the timing audits took 3 h 10 min (functional) and 2 h 45 min (shift)
constrained
the rest              PASS: lock, size, placement, structure, design, grid, coverage, crossings,
                      bench, equiv, macros, rtl, gatesim, routing, parasitics, corners,
                      levels, goals
===================== ===========================================================================

Verdict: SIGNOFF FAIL, 28 passed, failed ``clocks``. The row ``mvp_top:clocks`` is now out of
``signoff/pending``, and the ``mvp_top.toml`` comment gives the audits' times. No second whole
run was made in this session; until one passes, the top is not signed off.

``runs/signoff.csv`` holds the figures that both runs recorded (``--record``).

Not done: a second whole run of the top without the row; a layout picture (the SLVT stage changes
no shape that the picture shows, so ``r24_top_routed.png`` stands).
