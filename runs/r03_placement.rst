Floorplan and placement of both levels
======================================

The partition was floorplanned, given its grid, swapped to scan flops, placed with timing, stitched by location and placed again, then repaired and legalized. Its abstract and its SS, TT and FF timing views (one session a corner, from an SDC without driving cells) then served the top, which went through the same stages. Netlists from r02.

.. image:: mvp_top_place.png

.. image:: mvp_table_place.png

========================= ===================== =====================
figure                    ``mvp_table``         ``mvp_top``
========================= ===================== =====================
die                       229.320 x 59.670 um   471.798 x 205.200 um
aspect                                          2.299 to 1
utilization (own script)  54.0%                 53.1%
spine / channel                                 83.70 / 10.54 um
worst slack, SS           +95.6 ps              +22.5 ps
TNS                       0                     0
standard cells placed     14,315 (2,913 taps)   111,356 (5,839 taps)
SLVT share                2.1%                  9.8% of all cells with taps
scan chains               4 x 788 or 789        8, every flop stitched
========================= ===================== =====================

The top's worst path runs from a validation lane's window ID flop through the entry lookup and the slot claim into an entry's untrained bit::

  Startpoint: g_lane[1].wid[1]$_DFF_P_
  Endpoint: u_window.gen_entry[18].untrained[3]$_DFFE_PP_
          22.50   slack (MET)

The partition's logic gathers at the port end of the die, so the west bank's tag and stride macros see long wires. It meets timing with 95 ps to spare at this size, and the gather is the first thing to revisit if the partition grows.

Placement repair took the top from 73,859 to about 105,500 logic cells. The placed-design check passes at both levels (utilization, outline, channels, pin sides and layers, macro orientation and pins, scan chains per clock domain, scan enable tree, clock gates beside their registers).

An earlier placement of the 64-entry netlists gave +64.6 ps and +47.1 ps, with a trial global route of the top that found no overflowing edge but 14% of the die above what detailed routing can fill, peaking at 142% where the four port groups meet the north channel. That route was not repeated on this run.

Not run: clock tree, routing, hold, IR drop.
