The top routed
==============

The detailed route of r09 stalled at about 800 markers around the east corners of the base table. The routability check of the router, run on r09's clock tree database, predicted 52,205 first-pass violations (3.5 a net where they lie) and put the tightest areas at both corners of ``u_bank3_lo``, at 140% of what detailed routing fills. There the base table ended at 189 um, over the first 22 um of the north-west and south-west port groups (which begin at 167 um), so the partitions' nets and every net around the macro row met in the two 20 um channels above and below its last macro. The corners were also crowded with repair buffers on the long nets into the base table and the partitions.

Four changes went into this run:

* The base table now ends at 175 um. The strip west of it is 5.4 um (was 10.8) and the pin channels between macro pairs are 8.64 um (was 10.8), so most of the port groups face open spine.
* The top's scan chains take each clock gate's flops in one run. Of the 7,440 hold endpoints after r09's tree, 6,715 were scan inputs, where a chain entered a gated branch clocked later than its neighbour. In the first routed database of this run the tree's hold repair added 1,096 buffers, where it added 9,343.
* The north pins keep 1 um from both inner edges of the partitions. A pin 0.65 um from the north-west partition's edge had its net overflow one gcell edge that straddles the partition, the only overflow of a trial with the first two changes.
* The scan enable tree is repaired at global route with scan_en's case lifted and a 10% slew margin. The first routed database of this run had three SE pins of validation-lane flops 4% over their slew limit in the sign-off's timing (0.3315 ns against 0.32), on a net that spans 120 um, and neither the repair on extracted wires nor an ECO pass on the routed database could route a buffer into the rows under the north port groups (the ECO's reroute left 13,052 markers). At global route the repair took 17 buffers and 15 sizes on 16 nets.

A corner blockage at 40% density east of the old base table was tried first, at placement. It pushed the crowding east of itself, and the check after the tree predicted 7.0 violations a net, so it was dropped.

.. image:: mvp_top_routed.png

=============== ================= ================= ================= =================== ==================
stage           setup SS / FF     hold SS / FF      latency / spread  overflow / markers  cells / area (um2)
=============== ================= ================= ================= =================== ==================
3_place         +69.2                                                                     
4_cts           +59.4 / +289.3    +34.5 / +15.1     626.3 / 22.4 ps                       115,032 / 15,404
5_1_global      +15.7 / +230.2    +38.3 / +10.5     690.7 / 56.5 ps   0 edges             114,226 / 14,906
5_route         +10.7 / +240.3    +23.6 / +5.4      605.6 / 36.8 ps   0 markers           114,237 / 14,907
=============== ================= ================= ================= =================== ==================

Slack in ps from the flow's own reports of the final database (commit ``14c59c5``), with the partitions as their timing views. The share of SLVT cells is 14.9% after placement, 20.3% after the tree and 10.8% routed. The routability check on the final global route predicts 10,807 first-pass violations (0.4 a net) and a tightest area of 124%, where the spine meets the channel between the north partitions. The crowded areas before and after:

.. image:: mvp_top_r09_crowded.png

.. image:: mvp_top_r10_crowded.png

Detailed routing went from 36,319 markers to 0 in 338 s on 8 threads. In the first routed database of this run the repair on extracted wires left one ring of wire on M1, which the route stage now mends before its checks. The worst setup path runs from ``exe_result[124]`` to a validation lane's result register. The finish stage lists ``fetch_addr[4:0]``, which nothing reads, and the GDS merge wrote 305 cells, with the SRAMs as black boxes.

For comparison, the r09 database was taken through the new route stage: the first detailed route stopped at 800 markers after 329 s, and the mending pass hovered between 600 and 720, so that run was stopped.

Sign-off
--------

A first sign-off of timing alone (``--only slack,electrical,clocks``) on the first routed database found the three SE slew misses above and, in shift mode, 57 hold misses of up to 386 ps from ring_clk registers to the configuration registers' functional inputs and the request synchronizer, and scan_out[7] timed against core_clk although chain 7 holds ring_clk flops. The functional mode met setup (+12.8 ps at SS) and hold (+10.5 ps at FF). The shift SDC now times chain 7's ports against ring_clk and has no hold check from ring_clk to core_clk, because each chain stays within one clock and such paths end on inputs that shift does not use.

The first whole sign-off of the top then ran on the database with the slew repair. Before it was stopped, these had passed: lock, placement, design, grid, lvs, coverage, bench and macros, and these had failed:

* ``structure``: ``fetch_addr[4:0]``, the byte offset within a block, is read by nothing. It is now listed under ``[[allow]]`` with that reason.
* ``crossings``: ``scan_out[7]`` took ``u_config_ring.shadow`` with no qualifier, because the functional SDC timed it against core_clk. That SDC now times chain 7's ports against ring_clk as well.
* ``equiv`` and ``rtl``: the scan inputs of ``u_table0`` to ``u_table2`` differed from the synthesized netlist and the RTL, because the stitch took the nearest partition first (``u_table1``, ``u_table0``, ``u_table2``, ``u_table3``) where the RTL chains them in name order. With those differences, 2 registers (equiv) and 182 (rtl) were left undecided. The stitch now follows the RTL's order.

Its DRC ran on 202 windows (a fifth of the die, as the sign-off takes for a large die), sharing the run's four jobs with the other checks, so the whole run could not end in the time left. (An earlier version of this record put that at about 11 minutes a window on one core; a window alone takes about 100 s, as measured in ``r12_top_ir.rst``.) We stopped it after 57 minutes, before it reported any DRC result (15 windows were done after 40 minutes). The layout was rebuilt from placement with the last two changes: the global route has +22.7 ps at SS and no overflow, and the routed top +23.9 ps of setup at SS and +10.1 ps of hold at FF, with 114,239 cells. The chains through the partitions now run ``u_table0`` to ``u_table3``.

The SLVT check of the project then failed on that layout: 34.2% of the logic cells were SLVT, against at most 25%. The share was 14.9% after placement and 20.3% after the tree, and each repair at global route resized cells across the die (27,755 and 23,507 threshold swaps in its two setup repairs). A power recovery pass after them, which gives the slack beyond the 10 ps margin back for power, brings it to 10.8% with +15.7 ps at global route. That layout, routed again, is the final database of this run. The tree's hold repair added 1,450 buffers on it.

Flat timing
-----------

``make flat-timing`` timed the final top with its four partitions flat in OpenSTA, from both levels' routed netlists and the flow's SPEFs (one extraction a level, read at both corners; each partition copy with ``read_spef -path``). Every net of both levels was annotated and no endpoint was unconstrained.

====== ======= ========== ========= ======================= ======================== =========
corner check   worst (ps) TNS (ps)  into a partition (ps)   out of a partition (ps)  minutes
====== ======= ========== ========= ======================= ======================== =========
SS     setup   +3.8       0         +93.9                   +129.6                   29.1
FF     hold    +7.2       0         +96.0                   +46.9                    16.0
====== ======= ========== ========= ======================= ======================== =========

The worst setup path runs from ``exe_result[127]`` to a validation lane's result register and the worst hold path from ``exe_result[333]`` into another lane, both inside the top. The flow's SPEF is one extraction with the platform's rules, read at both corners, where the sign-off extracts each corner on its own.

The sign-off of the final database ran every group but DRC (``--only project,function,logic,layout,timing,lvs``). At this commit lock, design, placement, structure, grid, crossings, rtl, coverage, equiv, lvs, bench, power and macros had passed, and ``ir`` had failed::

  fail drop/VDD: 6.13 % (at most 1.5), 42.9 mV at u_table2 (355.83, 172.834)
  fail drop/VSS: 5.4051 % (at most 1.5), 37.8 mV at u_table3 (355.83, 30.59)
  note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9

The worst drop lies over the east partitions, which take their supply at their M6 pins from the top's M7 straps, so the next fix is the feed into the partitions. The timing checks were still running, and DRC was not started.
