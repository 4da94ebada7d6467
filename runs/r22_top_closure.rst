Run r22: closing release 1.2's top
==================================

Run r21 left release 1.2's top at global route with -113.7 ps after repair (``r21_release_1.2_layout.rst``).
This run read the failing paths of that floorplan, tried the fixes below, one or two at a time, at
global route, and took the best to detailed routing. Each trial started from the committed floorplan
(four columns of two register files at the spine's east end) unless its row says otherwise. The trials
ran in scratch folders with seven or eight threads; the rows marked "make" ran through ``make`` in a
scratch checkout with eight threads. Figures are the slow corner's worst setup slack on estimated
wires (after the tree) or on global routes; "before", "repaired" and "final" are the global-route
stage's three reports (after routing, after the first repair and its reroute, and at the end of the
stage). Nothing here is signed off.

What the paths showed
---------------------

``report_failing_paths`` on the committed floorplan's global route (final -131 to -195 ps in two
runs of the same inputs, since each reroute of the repairs detours differently):

* Execute inputs into the lanes' result registers: the placer had drawn the registers of lanes 2
  to 7 up to 100 um east, towards the window memories, away from their pins.
* Paths from the result memories' read data (``u_slot_mem*``, at the east end) into the high-half
  buffer (about 300 um west), the trainer's request gate and ``tr_valid``: 300 to 340 um apart,
  routed 1.5 to 2.9 times that distance, at 950 to 1,900 ps/mm against 333 ps/mm for the best
  wires.
* Clock-gate enables (the lanes' gates, the high-half buffer's entry gates, the trainer's request
  gate and the window entries' predict gates): each gate's clock arrives 120 to 250 ps before the
  register that launches the path, because the tree builds two or three levels under each gate.
  The tree stage reports it as ``CTS-0927`` (223 ps).
* The memories' read clocks come 55 to 80 ps after the mean register arrival at global route,
  while they were within the tree's 25 ps after the tree.

Trials at global route
----------------------

==== ================================================ ========== ========== ========== ========== ========
row  change                                           after tree before     repaired   final      overflow
==== ================================================ ========== ========== ========== ========== ========
base committed floorplan (make)                       +24.4 r21  -218.5     -209.5     -194.6     1
t1   execute and flush registers under their pins     +29.0      -246.9     -155.7     -262.0     1
t3   t1, repairs priced at 20% of area for 1% of      +29.0      -246.9     -103.3     -164.3     1
     period and closing every end within reach
t4   t3, tree-stage repair with 150 ps in hand        +35.3      -212.3     -136.7     -153.3     1
     (make: the same figures)
t5   t1 with 150 ps in hand, all eight memories just  +54.2      -429.1     -288.2     -147.0     10,020
     east of the port groups (make)
t6   t4, the clock tree evened out at global route    +35.3      -212.3     -180.6     stopped    n/a
     for 100 or 200 ps of useful skew
t7   t4, a region for the high-half buffer next to    -9.5       -325.8     stopped    stopped    n/a
     the result memories, 40 um wide (70 um: -21.2
     and -306.5)
t8   t4, the result memories alone in one row just    +68.6      -478.2     stopped    stopped    n/a
     east of the port groups, lower row, 210% at
     their pins (upper row: +24.7 and -461.9)
t9   t4, wires estimated 1.4 times longer for the     -138.9     -293.0     -297.9     stopped    n/a
     tree stage's repair (1.8: -322.0 and -332.8)
t10  t4, sink clusters of 50 registers (30:           +39.3      -235.7     -110.6     -161.0     12
     +36.2, -205.3, -211.5)
t11  t4, clock gates that the tree may copy           +35.3      stopped    stopped    stopped    n/a
     (no gate was copied: the same tree)
t12  t4, the first repair keeping the logic           +35.3      -212.3     -194.5     -165.3     0
t13  t4, placement density 0.55 and routability       +40.1      -102.7     -96.3      -142.9     2
     aimed at 85% of the tracks
==== ================================================ ========== ========== ========== ========== ========

* Port registers (t1): the execute and flush inputs left the failing list, and every port register
  group lay within 21 ps of the mean clock arrival at global route (lanes -21 to +14 ps, the
  predictions' registers -14 to +20 ps), against up to +55 ps before.
* In every trial the first repair at global route reached within 8 to 40 ps on its own routes,
  and its reroute then lost 60 to 100 ps; the later setup and power passes lost more. The repair
  reports that the miss, over 4% of the period, is out of the range where it spends most.
* Moving memories towards the middle shortens the memory paths but crowds their pins: every such
  floorplan overflowed or read 210% at the pins (t5, t8). A region that pulls the high-half buffer
  east stretched its prediction-side reads instead (t7).
* Tree settings did not shorten the gated branches (t10, t11), and evening out the tree at global
  route gained nothing (t6).
* A lower placement density with routability aimed below 100% (t13) halved the loss between the
  tree and global route (-102.7 ps before repair against -212.3 ps), but the repairs' reroutes
  took the final figure back to -142.9 ps.

Detailed routing
----------------

t4's global route (the make flow's, with a floor of -170 ps and a limit of two overflowing edges
for the top) was routed in a scratch folder with seven threads (r1):

* Detailed routing stopped at the stage's 3,600 s limit with 835 markers left, mostly M2 and M4
  spacing and shorts near the base table's east pair (about 158 to 175 um) and the spine's north
  edge, and the mending pass took them to 16 to 70.
* Extracted, before the repair on routes: -75.1 ps worst setup at SS, -318 ps total, hold +1.8 ps
  at FF. The worst paths are execute inputs of lane 2 (-75.1 ps), whose pin nets load 56 fF before
  their first cell and whose lane clock arrives 112 ps before the reference register, and the
  result memories' reads into the trainer (-44.6 ps into the request gate, -33.4 ps into
  ``tr_valid``).
* The repair on routes then took 100 minutes in 14 rounds, each routed and extracted again, and
  kept 10 of them: -75.0, -55.3, -37.7 and -34.2 ps after rounds 1, 2, 3 and 6, and -33.3 ps with
  4 pins at or over a limit after round 13; round 14 gained too little.
* At the end of the stage, on extracted wires: -29.0 ps worst setup at SS (total -111.1 ps), hold
  +21.5 ps at SS and +10.9 ps at FF, 131,431 cells with 16,324 um2, and 9 router markers (8
  shorts, one corner spacing) on M1, M2 and M4 next to the base table's east pair of memories
  (about 145 to 171 um, just below and above them), so the stage stops as not clean.
* On the same extracted wires, every port register group lies between -17.6 and +13.5 ps of the mean
  clock arrival at SS (lanes -17.6 to -3.4 ps, fetch registers -18.2 to -10.3 ps, prediction
  registers -1.5 to +13.5 ps), read in a session of the layout tool with the latency procedure of
  the sign-off's ``sdc.tcl``, which the constraints source; ``make clock-arrivals`` has not run on
  it.
* An ECO trial on r1's routed database (e1) took the wires off the 17 nets at the 9 markers and
  routed them again: 11 markers were left, at the same places (x = 145, 166.5, 171, 188.7 and 192.5
  um; y = 75 to 80 and 139 to 141 um), 6 to 12 um below and above the base table's east pair, with
  -28.8 ps setup at SS. The ten shorts are each between two signal nets (the corner spacing marker
  names one), and all but the one at 188.7 um lie on the x of the spine's M5 supply straps (pairs at
  144.856, 166.456, 170.776 and 192.376 um in the routed DEF); at each of these straps the grid
  stacks VIA45, VIA34 and VIA23 down to the rails on every row (0.54 um apart), so M2, M3 and M4
  carry a supply pad there on every row. Why the router leaves the shorts beside them has not been
  looked at yet.
* The same trial with t13's placement (r2) was stopped in detailed routing: after 19 iterations it
  still had 1,186 markers, where r1 had 600 to 800.
* The make flow at commit ``646242d`` gives the same global route byte for byte (its
  ``5_1_global.odb`` equals t4's), and its detailed routing gave the same marker counts as r1 in
  the iterations that it ran before it was stopped to free the machine.

The picture ``r22_top_routed.png`` is r1's routed top at the end of the route stage, drawn by
``flow/common/picture.tcl`` from its DEF at 0.6 um a pixel (cells, macros, pins and signal wires,
without rows and supply). Over the south-west partition, between about 120 and 205 um, 63 nets run
M7 wires down to the die's south margin and back, which suggests that the spine beside the base
table had no horizontal track left for them; over the other partitions M7 carries only the north
pins' wires.

Not done in this run: a clean routed top, the top's sign-off, the hand-off views, the flat timing,
the IR drop with the four new register files and the timing audits.

The 'tool:' row
---------------

The sign-off command is now version 1.6d. ``mvp_top-eco:frozen`` was tried again alone on release
1.1's routed top from run r21's build (``signoff run signoff/mvp_top_eco.toml --only frozen``): it
stops as before with "frozen.start is the final layout itself" (``r22/frozen_retry.txt``), so the row
stays.
