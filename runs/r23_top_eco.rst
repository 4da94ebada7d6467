Run r23: the routed top's markers and its last setup miss
=========================================================

Run r22 left release 1.2's top after its trial route (r1) at -29.0 ps worst setup at SS, +10.9 ps
hold at FF and 9 router markers next to the base table's east pair of memories
(``r22_top_closure.rst``). This run looked for the markers' cause, tried ways to clear them and to
close the last setup miss, wrote what worked into the top's ECO stage (``flow/common/eco_route.tcl``,
``flow/common/skew.tcl``, ``flow/mvp_top/eco_settings.tcl``, ``tools/eco_steps.tcl``), and built the
routed top with ``make`` from an empty build folder. Trials v1 to e5 ran on copies of r1's routed
database in scratch folders with seven threads; those databases and scripts were kept in the
machine's cache, which was empty when the work went on, so their figures are the ones read from
their logs while they ran. Trials e6 to e9 ran on the make build's own routed database, also with
seven threads. Figures are the slow corner's worst setup slack on extracted wires unless a row says
otherwise. Nothing here is signed off.

The markers
-----------

The top's grid stacks VIA23, VIA34 and VIA45 from each M5 strap (4.32 um pitch) down to the M2
rails on every row, so M2, M3 and M4 carry a supply pad at each strap on every row. In the crowded
spine beside the base table's east pair, the router left shorts between signal nets on the tracks
next to those pads, and routing the nets again put them back (trial e1 of run r22).

The router's routability check (``make congestion-map-top``, on the committed global route, 1 min
45 s) names 1,702 crowded areas and 125,454 violations for a first pass, with the hotspot at x 140
to 175 um and y 63 to 90 um: the east base pair's pin channel (149.7 to 158.3 um) and its lower
mouth. Most nets that cross x = 160 um there are local, with pins 100 to 200 um apart.

==== ====================================================== ===========================================
row  change on r1's routed database                         outcome
==== ====================================================== ===========================================
v1   supply stacks within 0.4 um of a marker taken out, and  no marker, no wiring fault
     the markers' nets routed again
w2   wires taken off every net in 2 um windows around the   did not converge (2,053 nets)
     markers, and routed again
w3   the same in 0.3 um windows                             13,675 violations (319 nets)
w4   18 cells at the markers moved and their nets routed    about 1,000 violations
d1   the router's off-track spreading on the routed design  did not converge
d2   the router with another seed                           21 markers and 17 wiring faults
==== ====================================================== ===========================================

Trials at global route on the committed floorplan, for the crowding:

* A partial placement blockage at 40% over the east pair's region (f1) stopped the legalization
  (DPL-0033): the fixed tap and end cells lie under it.
* The top's M5 straps at 8.64 um instead of 4.32 um (p1): -315.2 ps at global route with 3
  overflowing edges, and the crowding about the same.

The last setup miss
-------------------

r1's failing ends at SS (-29.0 ps) are 11 clock-gate enables behind the result memories'
(``u_slot_mem2``) reads, which detour 2 to 3.4 times their distance (the trainer's request gate at
-206 ps of skew, the high-half buffer's entry gates at -169 ps), and lane 2's ``exe_result[135]``
into ``g_lane[2].result[7]`` (-12.6 ps: a 39 fF pin net over the partition on M7 and a chain of
small buffers).

==== ====================================================== ===========================================
row  change                                                 outcome
==== ====================================================== ===========================================
g1   a buffer in front of each failing clock gate at        155 buffers; final -201.5 ps and -29.7 ps
     global route                                           hold at FF, against -153.3 ps without
e2   a buffer in front of each failing clock gate with      -11.1 ps setup at SS, +8.8 ps hold at FF
     room on r1's routed database, timed before routing     (the request gate's hold room, 27.6 ps,
                                                            bounds it)
c1   the tree repaired for 60 ps of useful skew on the      stopped; no gain seen
     routed design
a1   v1, then three rounds of the repair on routes with     -27.3 ps setup at SS, no marker, 8 minutes;
     all gains                                              4 pins over a slew or load limit (worst
                                                            16% at ``_097280_/A2``, already in r1)
e5   the ECO stage as first written (markers, skew with a   markers: 27 stacks (81 vias) out and 17 nets
     legalization free to move neighbours, closing repair)  routed again left one M1 corner spacing at
                                                            a cell's pin; moving that cell two sites
                                                            left none. Skew: 27 buffers, the
                                                            legalization moved 39 cells, and routing
                                                            the 80 nets again still had 4,000 to 7,000
                                                            violations when the machine was shut down
==== ====================================================== ===========================================

The lanes' clock gates are left out of the skew, since they clock port registers that the plan
holds within 30 ps of the mean clock arrival (lanes -17.6 to -3.4 ps at SS in r1).

The make build
--------------

The build folder was empty, so ``make PNR_THREADS=7 build/pnr/mvp_top/5_route.odb`` at commit
``cdae5f4`` rebuilt the kit, both netlists, the partition (with its views) and the top up to the
route stage, in about 2 h 45 min, nearly all of it the top's route stage. The figures are r1's:

* Global route: -153.3 ps with one overflowing edge (as committed).
* Route stage: -75.1 ps extracted before the repair on routes; at its end -29.0 ps worst setup at SS
  (total -111.1 ps), +10.9 ps hold at FF and 9 router markers. Since commit ``d2c8e30`` the top's
  route stage hands up to 20 markers to the ECO stage, so it passed.

The ECO stage on that routed database:

==== ====================================================== ===========================================
row  ECO stage                                              outcome
==== ====================================================== ===========================================
e6   make at ``6dded67``: markers, then skew with only the  markers: 27 stacks (81 vias), one cell moved,
     new buffers placed (every other cell locked), then     no marker, -28.7 ps (total -108.1 ps). Skew:
     the closing repair                                     27 buffers in free sites, no cell moved;
                                                            routing their 35 nets again ran at 829,
                                                            959, 1,390, 2,015, 2,382 and 6,032
                                                            violations in its first iterations and
                                                            3,644 after 18, and was stopped
e7   the stage without skew (as ``bc988fa``), in a scratch  -28.6 ps (total -82.8 ps) after the closing
     folder                                                 repair (its third round undone), hold +10.9
                                                            ps at FF; the VIA12-pair loop barred
                                                            ``_062278_`` twice and left an M1 short
                                                            beside the bar, so not clean
e8   e7's database, markers cleared once more after that    the short's cell (``_128703_``) moved two
     loop (``87b5543``)                                     sites: no marker, no wiring fault, no pair
                                                            back, -28.6 ps
e9   e8's database, the closing repair at 30% of area for   -28.7 ps (total -50.0 ps, from -82.8 ps),
     1% of period, closing every end within reach, high     hold +10.9 ps at FF, no marker; its eighth
     effort, six rounds and the extra rounds                round was undone
==== ====================================================== ===========================================

Make at ``87b5543`` ran the ECO stage clean (the same figures as e8), and the finish stage then
failed its power-grid check: 16 small M3 pads of VDD were left floating where the stacks had been
taken out (PSM-0069). The grid draws such a pad under each VIA34. Since ``b904d09`` the stage takes
the pad out with its stack: on the routed database, the 27 stacks near the 9 markers gave 108 vias
and pads, and both supply nets passed the power-grid check.

Make at ``b904d09`` (``make PNR_THREADS=7 build/pnr/mvp_top/6_final.odb``, 22 minutes) then ran
both stages clean:

* ECO stage: 27 stacks (108 vias and pads) out beside the 9 markers and 17 nets routed again left
  no marker, with -28.9 ps worst setup at SS (total -109.8 ps); the closing repair; the VIA12-pair
  loop barred ``_062278_`` and left one M1 short, and moving ``_128703_`` two sites cleared it.
  The stage ends with no router marker, antenna violation or wiring fault.
* Finish stage: both supply nets connected, no marker, -27.2 ps worst setup at SS (total -79.0 ps),
  +21.5 ps hold at SS and +10.9 ps at FF, 131,433 cells with 16,324.1 um2.

On e9's database, the failing ends (the router's own path report, five ends) are all clock-gate
enables behind ``u_window.u_validate.u_slot_mem2``'s read data: the trainer's request gate (-28.7 ps)
and the high-half buffer's entry gates 0, 6, 9 and 20. On the request gate's path, the gate's clock
arrives 206.1 ps before the memory's read clock, against 331.2 ps of logic, 262.9 ps of buffers and
150.2 ps of wire, which runs 448.6 um for 196.3 um of distance (2.29 times). The repair on routes
cannot move that clock arrival, and the useful skew that would (e2: -11.1 ps before routing) could
not be routed in the crowded spine (e5, e6). Three different attempts at the last 29 ps have now
missed: the repair on routes (14 rounds in the route stage, r1), useful skew at the clock gates
(g1, e5, e6), and the closing repair with all gains and higher prices (a1, e7, e9).

Checks on make's routed top
---------------------------

On the build of ``b904d09`` (``r23/signoff_slack_electrical.txt``, ``r23/clock_arrivals.txt``):

* ``signoff run signoff/mvp_top.toml --only slack,electrical -j 4`` (24 minutes): SIGNOFF FAIL on
  both. ``slack``: 47 of 48 items pass; setup in the functional mode at SS reads -32.0 ps (the
  sign-off's own timing, from ``u_slot_mem2``'s read data into the trainer's request gate's enable),
  with 15 of 28,616 ends missing by 101.4 ps in all, and hold +2.2 ps at worst. ``electrical``: 11 of
  13 items pass; in both modes at SS 5 pins are over the slew limit, the worst ``_097280_/A2`` and
  ``/A3`` at 354.7 ps against 320 ps (trial a1 and r1 already showed this cell's inputs over).
* ``make clock-arrivals``: every port register group lies within the plan's 30 ps of the mean clock
  arrival at SS, TT and FF (worst -18.14 ps at SS), but the check fails on a clock pin's slew at TT:
  94.17 ps at ``u_base_table.u_s5_gate.u_icg/CLK`` against 60 ps. That pin hangs on
  ``clknet_leaf_17_core_clk``, a BUFx24 at (147, 85) um whose eight loads include this clock gate 56
  um west at (91, 85) um; in the layout tool the pin's slew at SS reads 99.6 ps both after the route
  stage and after the ECO stage, so the tree made it and the ECO stage did not change it.

* ``make handoff`` wrote the top's LEF and its SS, TT and FF timing models (one corner a session),
  and ``make handoff-check`` fails (``r23/handoff_check.txt``): the fetch, execute and flush inputs
  differ from flat timing by 10.6 to 12.2 ps at SS (tolerance 12) and 6.9 to 7.0 ps at FF (tolerance
  6), and the predictions by up to 12.6 and 7.1 ps. Each difference is close to the gap between the
  two reference registers that the check picks (at SS a window register at 539.8/618.5 ps early/late
  in the views against a partition register at 527.5/607.7 ps in flat timing; at FF 304.9 against
  297.9 ps). Why the two sides pick different registers, and whether the model or the reference is
  off, has not been looked at. Flat timing there also shows the execute inputs' hold at -23.6 ps (SS)
  and -8.5 ps (FF) against the top's budgets, and the fetch inputs' at -4.1 ps (FF).
* ``make check-placed-final`` passes.

Not done in this run: the whole sign-off of the top, its timing audits, the IR drop with the 27
stacks taken out, and the flat timing.

The picture ``r23_top_routed.png`` is make's routed top at commit ``b904d09``, drawn by ``make
pictures-routed`` at 0.8 um a pixel: the M7 wires from the north pins over the two north partitions,
and, as in run r22, wires that run down over the south-west partition.

The 'tool:' row
---------------

The sign-off command is still version 1.6d. ``mvp_top-eco:frozen`` was tried again alone on a
release 1.1 build made again from commit ``d3e7046`` in this run (``signoff run
signoff/mvp_top_eco.toml --only frozen``): it stops as before with "frozen.start is the final layout
itself" (``r23/frozen_retry.txt``), and ``make check-top-frozen-eco`` on that build passed, so the row
stays.
