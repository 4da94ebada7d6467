The window memories move east
=============================

Counting the nets that cross each x of the spine in the routed DEF of r07 found 3,400 to 4,000 between 260 and 330 um, the most anywhere, exactly where the four window memories stood. Each 28 um memory takes M2 and M4 from a third of the spine's 83.7 um, about 1,300 tracks of that cut, and the overflow map shows horizontal overflow at every memory edge over the spine's whole height.

.. image:: mvp_top_r07_overflow.png

The read data made it worse. All 256 read-data nets run west to the trainer, and the 64 read-data pins of each memory sit in the bottom 6 um of its 208 pins. The mirrored pairs faced each other across 10.8 um, so every read-data wire crossed one to three macros on M6, in one 6 um band.

Fixes, judged at global route:

* The memories stand at the east end (403 to 469 um), where 500 to 1,300 nets cross.
* All face west (R0), each 13.5 um lower than its west neighbour, so the read-data rows look along open rows. A 3.24 um soft blockage keeps logic from the rows in front of the pins (a partial blockage covered fixed taps, which legalization refused).
* Repair at global route had buffered 20,747 nets into or over the partitions against crosstalk, 22,343 buffers that took setup from -80 to -583 ps. No limit asks for that repair, and the top's flow turns it off after the clock tree.

.. image:: mvp_top_place_east.png

================================ ===================== ============================= ============= =========== =====================
run                              first route           setup SS after repair (TNS)   hold SS / FF  clock       cells / area (um2)
================================ ===================== ============================= ============= =========== =====================
r07                              292 edges, peak 160%  -438.4, 2,882 edges           +5.4 / -25.5  952 / 317   155,139 / 18,873
memories east                    0 edges, peak 141%    -218.8 (-80,451), 0 edges     -58.3 / -77.3 795 / 167   144,497 / 17,785
memories at 315 um, soft         10 edges, peak 156%   -521.7, 1,031 edges           -17.6 / -48.0 960 / 267   158,885 / 19,289
memories east, no crosstalk      0 edges, peak 141%    -100.5 (-689.6), 0 edges      +25.1 / +13.1 705 / 77    128,448 / 16,424
================================ ===================== ============================= ============= =========== =====================

Clock is latency and spread of ``core_clk`` in ps. Placement of the final layout gave +81.1 ps, the clock tree +60.2 ps setup at SS and 9,343 hold buffers. Two trials on scratch copies of the route stage ran the last layout without hold repair at global route (-73.1 ps, FF hold -0.1 ps) and with a full reroute after repair (-360 ps). The placed-design check still passes (53.4%, spine 83.70 um, channels 10.54 um).

The last failing paths at global route are few::

  -100.5  u_slot_mem1 rdata_out -> a high-half buffer entry's clock-gate enable (210 ps of clock skew against it)
   -80.2  exe_wid[7] -> g_lane[1].wid
   -64.2  pred_value outputs on long wires over the partitions
   -34.1  flush_wid_q -> a prediction clock gate

These still fail the route stage's gate of -30 ps, so the top has not been routed in detail. Next: no hold repair at global route for the top, a setup pass after hold repair, and the clock nets that the router leaves without their non-default rule.

Not run: detailed routing, GDS and sign-off of the top. Whether the sign-off command accepts the top without crosstalk repair is not known yet.
