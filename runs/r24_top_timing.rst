Run r24: an earlier clock for the late memory, and the routed slews
=====================================================================

Run r23 left release 1.2's top routed clean by make at ``b904d09`` but 27.2 ps short of setup at SS
(total -79.0 ps), with 5 pins over the SS slew limit at the sign-off and one clock pin over the 60
ps that ``make clock-arrivals`` allows at TT (``r23_top_eco.rst``). This run read the failing paths'
clocks on that final database, tried three changes on copies of it, wrote two of them into the top's
ECO stage (``flow/common/skew.tcl``, the new ``flow/common/slew.tcl``,
``flow/common/eco_route.tcl``, ``flow/mvp_top/eco_settings.tcl``, and the trial procedures in
``tools/eco_steps.tcl``) and ran that stage three times from r23's routed database (``5_route.odb``,
which make did not rebuild). Every trial ran with four threads, make's stages with seven (t1, t3)
and six (t2). Figures are the flow's own slow-corner worst setup slack on extracted wires unless a
row says otherwise.

The failing paths' clocks
-------------------------

All 15 ends that failed at the sign-off were launched by ``u_window.u_validate.u_slot_mem2``, a
64x64 register file, and captured at clock gate enables: the trainer's request gate and the
high-half buffer's entry gates. The flow's timing of r23's final database gives:

=========================================== ===================================================
item                                        figure (SS)
=========================================== ===================================================
clock at the memory's ``rclk`` and ``wclk``  618 to 623 ps, through 13 buffers
clock at the request gate's clock pin        441 ps
the memory's path to the gate's enable       0.97 ns from ``rclk``, of which 240 ps in the memory
the memory's clock path                     ``clkbuf_leaf_78`` (485 ps, 4 loads), then
                                            ``clkbuf_9_28_0`` (BUFx2, 1 load, 514 ps) and
                                            ``clkbuf_10_36_0`` (BUFx3, 1 load, 538 ps), then the
                                            branch ``clkbuf_11_8__f`` (573 ps), which feeds the
                                            leaf buffers of both clock pins of ``u_slot_mem2`` and
                                            ``u_slot_mem3``
setup slack into ``u_slot_mem2``            ``ren_in`` 191 ps, ``wen_in`` 232 ps, ``wdata_in``
                                            388 ps, ``raddr_in`` 542 ps, ``waddr_in`` 670 ps or more
hold slack out of ``u_slot_mem2``           134 ps or more
=========================================== ===================================================

The two single-load buffers above the branch only delay it (53 ps). The tree builder put them there
to balance the memory with the registers, but the memory's own paths in have 190 ps to spare and
its paths out end at clock gates, whose clock pins are reached 177 ps before the memory's.

Trials on r23's final database
------------------------------

==== ======================================================= ==========================================
row  change                                                  outcome
==== ======================================================= ==========================================
a    the two buffers taken out, the branch fed from           one net routed again in 2 s, no marker;
     ``clkbuf_leaf_78``'s net                                 setup -27.2 to +2.1 ps (total 0), hold
                                                              +10.9 ps unchanged; the worst end is
                                                              then launched by ``u_slot_mem0``
b    on a: the layout tool's own repair of a routed clock     changed 1,426 clock cells and
     tree, aimed at 50 ps of clock pin slew                   connections and routed 1,603 nets
                                                              again; the router stayed at 15,716 to
                                                              18,165 violations an iteration, and was
                                                              stopped after 15 minutes of routing, in
                                                              its 13th iteration
c    on a: ``rebuffer9420`` from BUFx2 to BUFx4; a BUFx4f     setup +2.0 ps, hold -0.1 ps; 17 markers,
     in front of each cluster of clock pins over 60 ps at     9 of them opens at the changed cells'
     SS (three nets, with the gated high-half buffer          pins, since this trial did not clear
     registers)                                               markers as the stage does
==== ======================================================= ==========================================

The ECO stage
-------------

From trial a, the stage takes out such a run of single-load buffers for each macro that launches an
end below the margin (10 ps), routes the changed clock net, and keeps the change only where setup
gains and hold keeps its margin (the trial procedures of ``tools/eco_steps.tcl`` take it back with
its wiring). From trial c, it sizes up the driver of each pin over its slew limit, and puts a buffer
in front of each cluster of clock pins whose wire, not their driver, takes them over 60 ps at SS
(the pin's slew over its driver's by more than a share of the bound, which leaves out the gated
registers of trial c); each of the two is a trial that may cost up to 2 ps of setup below the
margin. The closing repair on the routes follows. With its three routed trials the stage took 41
minutes in t3 (seven threads, beside sign-off runs), against 22 minutes in r23.

==== ============================================== ====================================================
row  stage run                                      outcome
==== ============================================== ====================================================
t1   make's ECO stage as in ``861b17c`` but without markers cleared as in r23 (27 stacks); earlier clock
     the slew allowance (a slew mend had to keep    for ``u_slot_mem2``: -28.9 to -12.5 ps (total -109.8
     setup as it was)                               to -13.3 ps), kept; round 2 on ``u_slot_mem0``: hold
                                                    +10.9 to +1.3 ps, taken back; data slews (-12.5 to
                                                    -12.6 ps) and clock pin slews (-12.5 to -12.8 ps)
                                                    taken back; closing repair +12.4 ps, no pin over a
                                                    limit; ECO stage +12.4 ps, hold +10.9 ps at FF,
                                                    clean
t2   make at ``c30a30f`` (2 ps allowance, wire      as t1 to the slews, then both slew mends kept:
     share a half)                                  ``rebuffer9420`` BUFx2 to BUFx4 (3 more stacks out
                                                    beside one marker), and two BUFx4f at ``u_s5_gate``
                                                    and at two predict gates of ``clknet_leaf_17``;
                                                    closing repair -12.6 to +11.1 ps in two rounds;
                                                    final +11.1 ps, hold +14.8 ps at SS and +8.2 ps at
                                                    FF, 131,431 cells, 16,324.0 um2, no router marker,
                                                    antenna violation or wiring fault
t3   make at ``8a71944`` (wire share a quarter)     as t2 to the slews; the clock pin mend also buffers
                                                    the high-half buffer's register
                                                    ``gen_entry[12].value_bits[31]`` (three BUFx4f in
                                                    all), -12.6 to -12.8 ps, kept; closing repair +10.8
                                                    ps in two rounds; final +10.9 ps, hold +15.4 ps at
                                                    SS and +8.5 ps at FF, 131,432 cells, 16,324.2 um2,
                                                    no router marker, antenna violation or wiring fault
==== ============================================== ====================================================

Checks
------

Sign-off runs of single checks, each with its own output folder (excerpts in ``r24/``):

==== ========================================================== ==============================================
row  run                                                        verdict
==== ========================================================== ==============================================
t1   ``--only slack,electrical -j 2``                           both PASS: setup +4.7 ps, hold +0.5 ps; worst
                                                                slew 310.3 ps against 320 ps
t2   ``--only slack,electrical -j 2``                           both PASS: setup +6.0 ps, hold +2.8 ps
t2   ``--only power,ir -j 2``                                   both PASS: 141.8 mW; IR drop 1.321% VDD and
                                                                1.305% VSS against 1.5%, with 30 supply via
                                                                stacks out
r23  ``--only sdc,exceptions,constrained,clocks -j 4`` on       sdc, exceptions and constrained PASS; clocks
     r23's top (``b904d09``), 3 h 45 min (shift 2 h 56 min)     FAIL: 62.669 ps at TT against 60 ps at
                                                                ``u_window.u_high_buffer.gen_entry[12].value_bits[31]``,
                                                                1 of 13,039 clock pins, in both modes
t3   ``--only slack,electrical -j 4``                           both PASS: setup +5.2 ps, hold +2.7 ps; worst
                                                                slew 310.4 ps against 320 ps
t3   ``--only power,ir -j 2``                                   both PASS: 141.8 mW; IR drop 1.321% VDD and
                                                                1.305% VSS, as on t2
t3   ``--only clocks -j 2``                                     stopped after 47 minutes, when it reached its
                                                                port audit at SS, which took 3 h 45 min on
                                                                r23's top
==== ========================================================== ==============================================

``make clock-arrivals`` on t2 held every port register within 18.5 ps of the mean arrival at each
corner and failed on one clock pin at TT, the same register as the sign-off's clocks check, at
64.54 ps: on t2's top its slew was 75.4 ps at SS, 49.6 ps of it its driver's (a BUFx12f with nine
loads and 24.9 fF of wire), so the half-bound rule passed it by; the nine other pins over 60 ps at
SS took 3.0 ps or less from their wires and read 45.3 ps or less at TT. Trial t3 lowers the share.

``make handoff-check`` on t2 fails as on r23: every failing port group differs from flat timing by
the gap between the two sessions' reference registers. The views' session takes the register nearest
the mean arrival of the top's own registers (at SS 537.5 ps early and 621.4 ps late), the flat
session the one nearest the mean of all registers, the partitions' among them (527.6 and 607.9 ps).
Input setup differs by the late gap (13.5 ps; -13.6 ps read), input hold by the early gap (9.9 ps;
+9.8 to +9.9 ps read), and at FF by 7.7 and 6.5 ps (-7.6 to -7.8 and +6.3 to +6.5 ps read). Output
setup at SS differs by 12.7 ps against the late gap. The differences less those gaps are 0.8 ps or
less, so the check as written measures the two references' gap rather than the model; it has not
been changed, and no run with one reference for both sessions has been made.

The sign-off reads setup 5 to 8 ps below the flow (t1: +12.4 against +4.7 ps; t3: +10.9 against
+5.2 ps) and hold near its floor (+0.5 to +2.8 ps). On t3, ``make clock-arrivals`` passes: every port register within 18.5 ps of the mean at each
corner, and the slowest clock pin at 45.26 ps at TT. ``make check-placed-final`` passes.

``make handoff-check`` on t3 fails in the same way (``r24/t3_handoff_check.txt``): the late
references at SS are 621.4 and 605.9 ps (a gap of 15.5 ps), and the fetch, execute and flush
inputs' setup differ by 15.5 to 15.6 ps and the predictions' by 14.7 ps; the early gap is 7.9 ps
and the hold differences 7.9 to 8.3 ps; at FF the gaps are 7.5 and 6.7 ps and the differences 6.5
to 7.6 ps. ``scan_in`` setup at SS differs by 12.8 ps, which the gap does not explain alone.

Not done: the whole sign-off of the top, and the sdc, exceptions and constrained audits on t3's top
(they ran on r23's); flat timing.

``r24_top_routed.png`` is t3's routed top; at this scale it looks as r23's.
