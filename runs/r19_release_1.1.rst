r19: release 1.1 with its partitions' input buffers, and make signoff
======================================================================

Run r18 signed off release 1.1's partition but failed its top on ``electrical``: the slew at SS was
over the limit on 8 pins, worst ``u_table1/cfg_threshold[1]`` at 0.3538 ns against the partition
view's 0.3019 ns. This run adds an ECO stage to the partition's layout and signs off every level
again from one commit.

Cause
-----

The partition's slow view gave ``cfg_threshold[1]`` and ``[2]`` 17.9 and 12.2 fF, against at most
4.7 fF on any data input of release 1.0's view (0.86 fF on ``cfg_threshold[1]``). A survey of the
routed databases (each input's farthest load, measured from the pin centre) found that release 1.0
has no data input whose load lies more than 19.0 um from its pin, while release 1.1's
``cfg_threshold[0]``, ``[1]`` and ``[2]`` drove single buffers 46.8, 77.1 and 62.0 um away
(``rebuffer3138``, ``load_slew3225``, ``load_slew3187``). Those nets already looked so after the
tree stage (4_cts), whose port buffering had put an input buffer on them and whose repairs then
took it out and buffered the nets again near their loads. All other inputs kept a buffer near the
pin. The top's drivers of these nets, sized for release 1.0's pin loads, were then too slow.

The stage
---------

``flow/eco/mvp_table/port_buffers.tcl`` runs on the routed ECO partition (``5_route.odb``) and writes
``5_2_ports.odb``, from which the final stage starts. It lists every data input whose farthest load
lies more than 20 um from the pin (clock inputs and ``scan_en``, which has its own buffer tree, left
out), removes the fillers, inserts one ``BUFx3_ASAP7_75t_SL`` (the cell of the release's port
buffering) at each such pin, legalises with every other cell locked, puts the fillers back, takes
the wires off the split nets only and routes them incrementally. It fails if a marker, an antenna
fault, a wiring fault or a far input is left. On this database it found the three ``cfg_threshold``
inputs, placed their buffers at x = 165.5 to 165.8 um on the south edge (2.9 um of displacement at
most), and routed them clean in under a minute; setup and hold slack at SS and FF were unchanged at
the stage report's precision (+27.4 ps setup at SS and +15.0 ps hold at FF, as after routing).

Its guard runs alone as ``make check-eco-ports``, which passes on the final partition, and
``make check-eco-ports-selftest``, which fails as it must on ``5_route.odb`` (three inputs). Both run
ahead of release 1.1's sign-off. On release 1.0's routed partition the guard finds no far input.

After the stage the slow view's largest data input load is 3.6 fF (``tr_value[84]``), and
``cfg_threshold[1]`` loads 1.38 fF. A trial sign-off of the top (``--only electrical,slack`` with its
own output folder) then passed every slew and capacitance item, worst slew 0.3038 ns at
``rebuffer62781/A`` against 0.32 ns, and asked for the pending row to go; commit 2af5d84 removed it.

Sign-off
--------

Commit 2af5d84 was cloned into a checkout of its own and ``make signoff`` ran there (PNR_THREADS=8,
SIGNOFF_THREADS=8, SIGNOFF_TOP_THREADS=4) from 2026-12-23 04:43 to 07:54 UTC (3 h 11 min), with
exit status 0. The build folder was a copy of the working checkout's, as in r18, and make redid only
what differed by content. Release 1.0's 27 layout files in that folder still have run r16's hashes
(``runs/r18/layout_hashes_1.0.txt``, checked again on this run's copy). ``runs/r19/signoff_excerpt.txt``
holds each check's line from the run's log.

=============================== ====================================================================
level                           verdict
=============================== ====================================================================
``mvp_table`` (release 1.0)     SIGNOFF PASS, 28 passed (N/A: frozen, antenna, rebuilt, levels, faults,
                                record)
``mvp_table-eco`` (release 1.1) SIGNOFF PASS, 29 passed (N/A: antenna, rebuilt, levels, faults, record)
``mvp_top-eco`` (release 1.1)   SIGNOFF OPEN, 25 passed; open ('tool:'): frozen, clocks, sdc,
                                constrained, exceptions (N/A: antenna, rebuilt, faults, record)
=============================== ====================================================================

The partitions' figures are r18's to the rounding: release 1.1's setup slack +51.0 ps at SS, hold
+14.2 ps at FF, 3,543.4 um2 of cells (0.3 um2 more) and 65.5% utilization after routing, IR drop
0.32% and 0.31%, 30 of 30 and 20 of 20 mutants caught, and 31 of 1,646 tagged training requests
dropped. runs/signoff.csv is the file that the run wrote (``--record``).

At the top, ``electrical`` passed all 13 items. The other checks gave what r18 gave: slack +30.6 ps
setup at SS and +11.9 ps hold at FF, IR drop 1.351% on VDD and 1.217% on VSS, DRC with no marker on
the 202 windows checked, LVS, equivalence, the RTL check, gate-level simulation, coverage (100% of
lines and branches), levels (the ECO partition's report says PASS) and the goals (drop ratio 0.0188
against 0.05). ``mutants`` passed with 30 of 30 and 17 of 20: mutant 1 of the top's draw is now
caught by the ``memory`` run, and 94, 105 and 109 survived (see below). ``frozen`` stopped again
with "frozen.start is the final layout itself".

The four timing audits began 30 and 33 minutes into the top's run and ended at the 120-minute
time-out. The functional one had then covered 1,240 of the 1,255 ports of its first pass
(``before-port`` lines in timing/func/SS/audit.tsv: 248 at 06:43, 488 at 07:08 and 1,240 at 07:30
UTC), and the shift one all 1,255, with one line of its second pass. The message says
"patience = 3 triples every time-out", although the configuration sets ``patience = 2``.

The project's checks after the top's run all passed: the IR budget (1.675% VDD and 1.530% VSS
against 2.5%), flat timing (+21.6 ps setup at SS, against +23.6 ps in r18, and +11.5 ps hold at FF,
no unconstrained endpoint), the clock arrivals at every corner (worst core_clk gap -23.62 ps at SS,
clock-pin slew 29.13 ps at TT), the early run on the routed top's DEF (sdc 21/21, constrained 19/19,
exceptions 3/3), the top's pin check and ``check-top-frozen-eco``.

Mutants after the run
---------------------

Mutant 109 holds the partial OR of queue entries 0 to 5 in ``u_table1``'s same-row block of the
arriving request at 0. The segment added to ``memory`` after r18 kept its waiting update in queue
entry 6, whose term that mutant leaves, so it survived; the trial by hand after r18 had removed the
whole block. The segment's update now waits alone in entry 0, whose term is part of every partial
OR. This run's mutant bench with the new cases (``+signoff_mutant=109``) mismatches at line 5061,
and passes with no mutant on. A sign-off run of the top's function checks on the commit after this
one (``signoff run signoff/mvp_top_eco.toml --only lock,design,bench,coverage,mutants``, own output
folder) then caught 109 and left 94 and 105. Release 1.0's function checks (``make signoff-function``)
and release 1.1's partition's (``make signoff-function-eco``) pass with the new cases. No whole run
has judged the new segment.

Mutant 105 (``go[0]`` held at 0 in ``u_table3``'s ``selected_shares_lookup``) was proved equivalent by
r18's sign-off ("Property proved" in 26.7 s). In this run and in the function run after it, both of
its proofs stopped at their CPU limits with empty logs, so it stands as a survivor there. Mutant 94
stays an equivalent survivor.

What was not run
----------------

Release 1.0's top was not signed off again; r16 stands for it. The hand-off views of release 1.1 and
their check ran in the working checkout (``make handoff-eco``) on the same layout, before this run
ended: every port group within 6.9 ps of flat timing, against 12 ps at SS and 10 ps at FF.
