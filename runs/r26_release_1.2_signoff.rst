Run r26: release 1.2 signed off at both levels
==============================================

This run ran the whole sign-off of both levels again, by hand at commit ``72011cb``, on make's
build at ``1d94aa2`` (run r25's build; the commits between change only ``signoff/pending``,
records, documents and comments, so make rebuilt nothing: ``make gds-top`` printed no command). The one
change that the run tests is run r25's removal of the pending row ``mvp_top:clocks``, which had
failed the top's ``clocks`` check because it excused nothing. The top ran with ``-j 4`` and
``patience = 8``; beside it, while its timing audits ran, ran the partition's whole sign-off at
``-j 4`` and the scan shift checks, and no other run. Both ran
with ``--record``; ``runs/signoff.csv`` came out byte for byte as run r25 left it, since every
recorded figure is the same.

Whole sign-off
--------------

Partition (``r26/partition_signoff.txt``, 11 min): SIGNOFF PASS, 27 checks, with run r25's
figures: +59.5 ps setup at SS, +13.8 ps hold at FF, IR drop 0.36% VDD and 0.32% VSS, 57.19 mW,
mutants 100% in both draws, coverage 100% of lines and branches, DRC on 36 of 175 windows with no
judged marker.

Top (``r26/top_signoff.txt``, 3 h 15 min): SIGNOFF PASS, 29 checks.

===================== ===========================================================================
check                 result
===================== ===========================================================================
slack                 PASS, 48 items: setup +5.2 ps at SS (``u_slot_mem0``'s read data into the
                      trainer's request gate enable), hold +8.2 ps at FF, +12.3 ps at TT and
                      +16.4 ps at SS (all at ``exe_result[26]`` into ``g_lane[0].result[26]``)
electrical            PASS: worst slew 310.6 ps at SS against 320 ps (``rebuffer102593/A``), worst
                      load 11.5 fF at FF against 23.0 fF
power, ir             PASS: 370.4 mW on the workload at TT, of which 354.7 mW in the macros and
                      the partitions (each with its own 57.19 mW); IR drop 1.324% VDD and 1.307%
                      VSS against 1.5%, at the window's east memories
drc, lvs              PASS: the deck on 220 of the die's 1,100 windows, no judged marker; LVS
                      traced the GDS's metal to the cells' pins, 0 shorts, 0 of 127,659 nets open
clocks                PASS, 16 items: every clock pin at most 43.5 ps at TT against 60 ps, port
                      registers within 15.9 ps of the mean at SS (62.5 ps allowed)
sdc, exceptions,      PASS: the timing audits took 2 h 47 min (functional) and 2 h 21 min (shift),
constrained           side by side; 9 exceptions, 189 excepted endpoints, 58,322 timed endpoints
mutants               PASS: 30 of 30 (all, 100%), 19 of 20 (control, 95%); 94 survived and 105 was
                      proved equivalent, as in runs r18 and r20 and CI's function run
coverage, bench       PASS: 100% of 843 lines and 262 branches; 12 of 12 bench runs, 100 lookups a
                      hundred cycles, 9 cycles of latency, 31 of 1,646 training requests dropped
equiv                 PASS: 529 outputs, 13,039 registers and 2,704 macro inputs proved equal to
                      the synthesised netlist, with ``scan_en`` = 0
the rest              PASS: lock, size, placement, structure, design, grid, crossings, macros, rtl,
                      gatesim, routing, parasitics, corners, levels (the partition's PASS), goals
===================== ===========================================================================

Verdict: SIGNOFF PASS mvp_top, 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record. In run r25 the same layout had failed only on the row now removed, and on control mutant
105, whose proof log was empty there, the control draw scored 90%.

Project checks
--------------

``make scan-shift-table scan-shift-top check-slvt`` ran on the same build beside the top's
sign-off, and the rest of ``make signoff``'s own checks (``make -j 4 ir-budget flat-timing
clock-arrivals signoff-early-routed check-placed-final``), then ``make handoff-check
handoff-check-selftest``, after it (``r26/scan_slvt.txt``, ``r26/project_checks.txt``). The figures equal run
r25's on the same build, and the hand-off views were not written again (make found them up to
date):

================================ ============================================================
check                            result
================================ ============================================================
``make scan-shift-table``        PASS, 4 chains of 1,220 and 1,221 flops
``make scan-shift-top``          PASS, 8 chains through the four partitions, 113 to 4,884 flops
``make check-slvt``              PASS, 24.0% at the top and 3.5% in the partition
``make ir-budget``               PASS: 1.685% VDD and 1.623% VSS for both levels (2.5%)
``make flat-timing``             PASS: +11.1 ps setup at SS, +3.2 ps hold at FF (at
                                 ``exe_result[26]``), no unconstrained or unannotated pin
``make clock-arrivals``          PASS: port registers within 18.49 ps of the mean (SS
                                 core_clk), slowest clock pin 45.26 ps at TT
``make signoff-early-routed``    SIGNOFF PARTIAL as an early run is: lock, placement, sdc,
                                 exceptions and constrained PASS on the routed DEF
``make check-placed-final``      PASS, 1,266 pins on their edge and layer in the file's order
``make handoff-check``           PASS, every port group within 3.4 ps at SS and 2.9 ps at FF
``make handoff-check-selftest``  PASS: the check fails the model with driving cells (24
                                 group checks) and another reference register
================================ ============================================================

The 'tool:' row
---------------

``signoff run signoff/mvp_top_eco.toml --only frozen`` on the release 1.1 build of ``d3e7046``
stopped as in r22, r23 and r25, with "frozen.start is the final layout itself"
(``r26/frozen_retry.txt``). The command is still signoff 1.6d. The row stays; it belongs to
release 1.1's ECO top and binds nothing in release 1.2.

Not done: no layout was made in this run, so no new picture; ``r24_top_routed.png`` stands for
the routed top.
