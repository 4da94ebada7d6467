The top routed
==============

The detailed route of r09 stalled at about 800 markers around the east corners of the base table. The routability check of the router, run on r09's clock tree database, predicted 52,205 first-pass violations (3.5 a net where they lie) and put the tightest areas at both corners of ``u_bank3_lo``, at 140% of what detailed routing fills. There the base table ended at 189 um, over the first 22 um of the north-west and south-west port groups (which begin at 167 um), so the partitions' nets and every net around the macro row met in the two 20 um channels above and below its last macro. The corners were also crowded with repair buffers on the long nets into the base table and the partitions.

Three changes went into this run:

* The base table now ends at 175 um. The strip west of it is 5.4 um (was 10.8) and the pin channels between macro pairs are 8.64 um (was 10.8), so most of the port groups face open spine.
* The top's scan chains take each clock gate's flops in one run. Of the 7,440 hold endpoints after r09's tree, 6,715 were scan inputs, where a chain entered a gated branch clocked later than its neighbour. The tree's hold repair now adds 1,096 buffers, where it added 9,343.
* The north pins keep 1 um from both inner edges of the partitions. A pin 0.65 um from the north-west partition's edge had its net overflow one gcell edge that straddles the partition, the only overflow of a trial with the first two changes.

A corner blockage at 40% density east of the old base table was tried first, at placement. It pushed the crowding east of itself, and the check after the tree predicted 7.0 violations a net, so it was dropped.

.. image:: mvp_top_routed.png

=============== ================= ================= ================= =================== ==================
stage           setup SS / FF     hold SS / FF      latency / spread  overflow / markers  cells / area (um2)
=============== ================= ================= ================= =================== ==================
3_place         +84.3                                                                     
4_cts           +53.2 / +280.5    +28.4 / +15.0     614.0 / 25.2 ps                       114,087 / 15,319
5_1_global      -6.1 / +199.6     +18.5 / +12.0     698.6 / 69.1 ps   0 edges             114,522 / 15,169
5_route         +17.6 / +207.5    +24.1 / +12.4     595.9 / 34.9 ps   0 markers           114,529 / 15,169
=============== ================= ================= ================= =================== ==================

Slack in ps from the flow's own reports, with the partitions as their timing views. The routability check on the final global route predicts 10,984 first-pass violations (0.4 a net) and a tightest area of 123%. The crowded areas before and after:

.. image:: mvp_top_r09_crowded.png

.. image:: mvp_top_r10_crowded.png

Detailed routing went from 34,307 markers to 0 in four iterations (210 s on 8 threads). The repair on extracted wires then held setup at +17.6 ps and left one ring of wire on M1, which the route stage now mends before its checks. The worst setup path runs from ``exe_result[124]`` to a validation lane's result register. The finish stage lists ``fetch_addr[4:0]``, which nothing reads, and the GDS merge wrote 305 cells, with the SRAMs as black boxes.

For comparison, the r09 database was taken through the new route stage: the first detailed route stopped at 800 markers after 329 s, and the mending pass hovered between 600 and 720, so that run was stopped.
