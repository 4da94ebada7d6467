Integration notes
=================

``mvp_top`` is a hard block that holds the four ``mvp_table`` partitions, the spine logic and the SRAM macros. Release 1.2 is the current release; its figures are in the next section, with the run that produced each. The sections after it were written for release 1.0 (final routed database of run r15, flow commit ``3f120cd``, 471.798 x 205.200 um, 44 macros) and hold for release 1.1; each of their figures names its run (``runs/README.rst``), and where the release 1.2 section gives a figure, that figure replaces theirs. What the block does at its ports, cycle by cycle, is in ``interface.rst``. These notes cover what the core needs around it.

Release 1.2
-----------

Release 1.2 mends five functional defects (``design_review.rst``, E5 to E17). At the ports it adds the ``flush_all`` input after ``flush_wid``, and each validation lane's pins are in the order result, window ID, slot and valid. Each partition gains the ``tr_stale`` input, and the top holds four more 64x64 register files (``u_window.u_delivered_mem0`` to ``3``), 48 macros in all. Both levels are laid out again with new outlines. Both levels are signed off (SIGNOFF PASS) in run r26 (``runs/r26_release_1.2_signoff.rst``), on make's build at commit ``1d94aa2``. Take its views from ``make handoff`` (build/handoff) and the partition's from build/pnr/mvp_table/abstract; the pin positions are in ``pins.rst``.

=============================================== ============================================================ ==========
figure                                          release 1.2                                                  run
=============================================== ============================================================ ==========
outline                                         495.882 x 215.730 um; partitions 240.648 x 65.070 um         r21
signal pins                                     1,241 on M7 at the north edge, 25 on M4 at the west edge     r25
macros                                          48: eight in each partition (six 256x64, two 256x32), and    r26
                                                at the top eight 256x64 and eight 64x64 register files
setup, hold (sign-off)                          +5.2 ps at SS, +8.2 ps at FF (the partition +59.5, +13.8)    r26
flat timing across both levels                  +11.1 ps setup at SS, +3.2 ps hold at FF                     r26
``core_clk`` at the top's port registers        mean 582.1 / 422.4 / 329.8 ps at SS / TT / FF; the           r26
                                                sign-off's clock skew figure 74.4 ps
top port registers from their mean              at most 18.49 ps (SS, ``make clock-arrivals``; bound 30 ps)  r26
slowest clock pin                               43.5 ps at TT (limit 60 ps)                                  r26
``mvp_table`` clock at its port registers       mean 308.3 / 215.3 / 163.5 ps from its pin, skew figure      r26
                                                30.0 ps
power on the workload at TT                     370.4 mW; each partition 57.19 mW; top cells 15.7 mW         r26
                                                (clock 4.3, sequential 3.7, combinational 7.7)
IR drop, static                                 top 1.324% VDD and 1.307% VSS; partition 0.361% and          r26
                                                0.316%; both levels 1.685% and 1.623% (``make ir-budget``)
scan chains                                     0 to 3: 4,880, 4,884, 4,884, 4,884 flops through the four    r26
                                                partitions; 4 to 6: 4,319, 4,313, 4,286 top flops; 7: 113
                                                ring registers (``ring_clk``); 4,884 shifts a pattern
supply pins (M9 straps, 1.6 um wide, from       46 VDD at x = 7.096 + 10.8k um and 46 VSS at                 r25
y = 1.071 to 214.659 um)                        x = 4.496 + 10.8k um (left edges, k = 0 to 45)
hand-off model against flat timing              every port group within 3.4 ps at SS and 2.9 ps at FF        r26
                                                (``make handoff-check``, tolerance 8 and 4 ps)
=============================================== ============================================================ ==========

The supply pins are those of the hand-off abstract (``make handoff``). The IR figures hold all 92 M9 supply shapes of the top at the ideal supply, as the sections below describe for release 1.0; the core's own drop to our straps comes on top. The power and IR figures rest on typical-only macro views and are estimates.

Release 1.1
-----------

Release 1.1 changes only what each ``mvp_table`` partition holds: a request queue in its training path (``plan.rst``, "Request queue"). The top's pins, pin order, outline, netlist, placement, clock tree and routing are release 1.0's byte for byte, and each partition keeps its outline, pins, macros and power grid. The notes below hold for both releases unless they name one. Take release 1.1's views from ``make handoff-eco`` (build/eco/handoff), whose partition layout, abstract and Liberty come from build/eco/pnr/mvp_table. Its figures are from run r19 (``runs/r19_release_1.1.rst``). Each data input of release 1.1's partition has a buffer within 20 um of its pin, as in release 1.0, and loads at most 3.6 fF in the slow view (1.38 fF on ``cfg_threshold[1]``).

Pins
----

Every signal pin is on the die edge. The order within each group is position-major, as ``flow/pins/mvp_top.pins`` lists it, and the positions below are release 1.2's, from the DEF of run r25 that run r26 signed off (``pins.rst`` lists every pin). Release 1.0's spans were x = 2.960 to 467.216 um on the north edge, with 7 flush pins, and y = 97.836 to 107.052 um on the west edge (r15).

===================== ===== ===== ===== ==============================
group                 edge  layer pins  span along the edge
===================== ===== ===== ===== ==============================
fetch lookup          north M7    113   x = 15.760 to 56.272 um
predictions           north M7    528   x = 56.592 to 257.040 um
validation            north M7    592   x = 257.360 to 477.520 um
flush                 north M7    8     x = 477.840 to 481.616 um
scan                  west  M4    17    y = 103.068 to 109.212 um
ring, clocks, resets  west  M4    8     y = 109.596 to 112.284 um
===================== ===== ===== ===== ==============================

* North pins are 0.032 x 0.070 um on every fifth free M7 track. A track is not free within 2 um of a die corner, under an M7 strap pair or within 1 um of a partition's inner edge, so the spacing is not uniform. Take positions from the DEF.
* West pins are 0.084 x 0.024 um at a pitch of 0.384 um, from the south: ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``ring_rst_n``, ``ring_clk``, ``ring_si``, ``ring_se``, ``ring_upd``, ``ring_so``, ``core_clk``, ``core_rst_n``.
* ``fetch_addr[4:0]`` is read by nothing, because the predictor looks up the block number ``fetch_addr[47:5]``.

Clocks
------

``core_clk`` runs at 1,250 ps in the functional mode and ``ring_clk`` at 10 ns, asynchronous to it. Both enter on the west edge in the spine. ``core_clk`` feeds a trunk along the spine to its middle, where the four partition clock pins and the spine clusters branch. ``ring_clk`` clocks only the ring registers at the west end. In scan shift the tester must drive both clocks at 10 ns and in phase, because the shift constraints time paths between them as on one clock.

The block has a clock tree of its own, so the core sees a large insertion delay behind each clock pin. The flow reports the latest arrival at the top's registers and the spread of their arrivals, over the SS and FF corners, so the figures are the SS ones. The partition's figures are its own sign-off's and count from its own clock pin.

=================================================== ========== ========== ========== ===============================
figure (ps)                                         SS         TT         FF         run and source
=================================================== ========== ========== ========== ===============================
``core_clk``, latest arrival at a top register      581.0      n/a        n/a        r15, ``reports/6_final.rpt``
``core_clk``, spread at the top's registers         45.7       n/a        n/a        r15, ``reports/6_final.rpt``
``ring_clk``, latest arrival and spread             133.0, 3.9 n/a        n/a        r15, ``reports/6_final.rpt``
top port registers, mean arrival                    523.74     378.80     295.22     ``make clock-arrivals``
top port registers, largest offset from the mean    23.62      15.25      14.73      ``make clock-arrivals``
``mvp_table``, mean arrival at its registers        285.3      200.6      152.5      r15 partition sign-off
``mvp_table``, skew                                 25.6       n/a        n/a        r15 partition sign-off
``mvp_table``, port registers from the mean         15.9       10.0       9.6        r15 partition sign-off
=================================================== ========== ========== ========== ===============================

The core_clk rows come from ``make clock-arrivals`` on the routed top (SS, TT and FF, in ps), which measures each port register's arrival against the mean. The plan holds the top's port registers within 30 ps of their mean. The sign-off's own clock audit of the top cannot finish (see the status below), so this script stands in for it. The figures were measured on the r15 layout, which r16 rebuilt, and r16's own run of the script passed at every corner.

Port budgets
------------

Each input and output delay counts from the mean clock arrival at the port registers, not from the clock pin (``at_mean_arrival`` in ``constraints/mvp_top.common.sdc``, which takes a register at the mean as the reference pin at each corner). The core must therefore time its side of a path against our port registers' edge, which comes the mean insertion delay after our ``core_clk`` pin. The limits are in ``signoff/mvp_top.limits.toml`` and the constraints in ``constraints/mvp_top.func.sdc``.

============= ========================================================== ====== ========== ======== ===========
group         ports                                                      dir    clock      max (ps) block keeps
============= ========================================================== ====== ========== ======== ===========
fetch lookup  ``fetch_valid``, ``fetch_addr``, ``fetch_hist``            in     core_clk   563      649 ps
predictions   ``pred_value``, ``pred_valid``, ``pred_confident``         out    core_clk   625      587 ps
validation    ``exe_valid``, ``exe_result``, ``exe_wid``, ``exe_slot``   in     core_clk   685      527 ps
flush         ``flush_valid``, ``flush_wid``, ``flush_all``              in     core_clk   500      712 ps
ring          ``ring_si``, ``ring_se``, ``ring_upd``, ``ring_so``        in/out ring_clk   4,000
scan          ``scan_in[6:0]``, ``scan_out[6:0]``                        in/out core_clk   500
scan          ``scan_in[7]``, ``scan_out[7]``                            in/out ring_clk   500
============= ========================================================== ====== ========== ======== ===========

* Every minimum delay is 0 ps. An input from the core must not change before our port registers' mean edge, and the core must capture our outputs with no hold requirement past that edge.
* The block keeps 1,250 ps less 38 ps of setup uncertainty and the budget. The 5% derate comes out of that share.
* In scan shift every port takes 40% of the 10 ns period (4,000 ps), with the same minimum of 0.
* ``core_rst_n`` and ``ring_rst_n`` carry a bound of 1,250 ps from the pin without clock latency, and no hold check, because they are released through synchronizers. ``scan_en`` carries no budget, since case analysis holds it at 0 in the functional mode and 1 in shift.
* The budgets assume a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output, with 38 ps of setup and 8 ps of hold uncertainty. The SRAMs and register files have typical views only and take 10% in place of the 5% derate, so paths through them are estimates.

On r15 the sign-off's slack check met every port at SS, TT and FF. The worst input path at SS has +30.6 ps (``exe_result[107]`` into a validation lane's result register), the worst output +87.9 ps (``pred_value[338]``), and the worst output hold at FF +65.6 ps. The flat timing of both levels with their SPEFs (``make flat-timing``, r15) gives +30.8 ps of setup at SS and +11.5 ps of hold at FF, with no unconstrained endpoint.

Window IDs and the 64-block rule
--------------------------------

The predictor numbers blocks itself and no ID leaves it on the fetch side, so rename must count exactly as it does.

* The n-th accepted lookup after a flush to W gets ID W + n - 1 mod 64. A lookup sampled in the same cycle as a flush is discarded and takes no ID, so fetch must not present the first lookup of the new path with the flush.
* The core must hold at most 64 blocks between a block's lookup and its last result or its flush, because a 6-bit ID cannot tell older blocks apart. With more in flight the oldest block's entry is reused and its training is lost without any signal.
* A result counts only if it is sampled at most 46 lines after its block's lookup, because the block trains at the latest 48 cycles after its lookup. Later results, and results at a fifth or later position of one block, are ignored.
* With 64 blocks held, the oldest one's ID is also the next ID to be allocated. The core must set ``flush_all`` with a flush to that oldest block, which then discards all 64, and clear it with every other flush. A flush to the next ID with ``flush_all`` clear discards nothing. A flush to a block whose training has begun discards every block in the window.
* After a flush back past blocks that have trained, a lookup of such a block is not confident until a training of the block after the flush has a result and has checked all of its delivered values (``plan.rst``, "Rollback list").

After every core reset, the first at power-on included, the predictor numbers its lookups from 0 but ignores every result until the first flush. That flush discards every block and every lookup in the pipeline and sets the numbering, so that the next lookup gets the flushed ID. The core must therefore send a flush after each core reset, to the ID that rename will give its next block, and present no lookup in that cycle. Without this rule a reset of the predictor alone would let rename's older blocks train new entries (findings DR5 and R2-5 in ``design_review.rst``, covered by the ``reset_core`` test).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and independent. Each asserts asynchronously at its pin and is released through a two-flop synchronizer (``mvp_reset_sync``) on its own clock. The logic behind the synchronizers resets synchronously, because ASAP7 has no scan flop with an asynchronous reset, so each clock must run while its reset is low and after it rises.

============================ ====================================================================
event                        what the core sees
============================ ====================================================================
``core_rst_n`` falls         From the next ``core_clk`` edge, lookups, results and flushes are
                             ignored and the prediction outputs are zero.
``core_rst_n`` rises         The first accepted line is sampled at the third rising edge after
                             the rise. The partitions leave reset one edge later through a
                             flop of the top. The first 260 accepted lines give no prediction
                             while every table is cleared, and results wait for the first flush.
``ring_rst_n`` falls         The ring and its shadow go to the defaults, shifts and updates are
                             ignored and ``ring_so`` shows bit 0 of the default.
``ring_rst_n`` rises         Shifts and updates are accepted from the third rising ``ring_clk``
                             edge after the rise.
============================ ====================================================================

The interface sets no order between the two domains. A ring update made while the core is in reset is applied when the core reset ends, and one made while the ring is in reset is ignored. For a reset of one domain alone:

* A core reset alone returns the configuration registers to their defaults, while the ring and its shadow keep their values. The configuration in use is then the default until the ring side pulses ``ring_upd``. A pulse with ``ring_se`` low copies the value that the ring still holds.
* A ring reset alone leaves the core configuration and the prediction stream unchanged. The ring then holds the defaults, so the next update must follow a full 56-bit shift, or it loads the defaults into the core.

The benches assert ``core_rst_n`` for three core cycles at the shortest (``reset_core``), ``ring_rst_n`` alone for one ring cycle (``reset_ring``) and both together for four ring cycles (``make reset-4state``). Shorter pulses are untested.

Power and IR drop
-----------------

At full rate the block draws 333.9 mW at the typical corner (0.7 V), from the sign-off's power check on r15. The activity is that of the testbench's sustained workload run (``test=workload``, 3,264 ns with ``core_clk`` at 1.25 ns and ``ring_clk`` at 10 ns, in which the bench measures 100 lookups per 100 cycles), with every pin annotated. Glitch power is left out, and each SRAM counts with its Liberty power plus the limits' adder (5 mW for a 256x64, 4 mW for a 64x64, 3 mW for a 256x32), so the figure is an estimate.

=========================================================== ========= ===============================
part                                                        mW        run and source
=========================================================== ========= ===============================
four partitions, 57.05 mW each                              228.2     r15 partition sign-off
top's eight 256x64 SRAMs and four 64x64 register files      92.2      r15 top sign-off
top's cells (clock 3.9, sequential 3.7, combinational 5.9)  13.5      r15 top sign-off
total                                                       333.9     r15, ``runs/r15/signoff_mvp_top_levels_power_ir.txt``
=========================================================== ========= ===============================

The static drop of the two levels adds, so the 2.5% per rail is shared as 1.5% for the top and 1.0% for a partition.

=================== ================= ================= ====== ======================================
level               VDD               VSS               limit  run and worst node
=================== ================= ================= ====== ======================================
top                 1.35% (9.45 mV)   1.22% (8.52 mV)   1.5%   r15, window register files
                                                               ``u_slot_mem3`` (VDD), ``u_slot_mem1``
                                                               (VSS)
partition           0.32% (2.27 mV)   0.31% (2.19 mV)   1.0%   r15 (layout of r06), ``u_bank1``
both levels         1.68%             1.53%             2.5%   r15, ``make ir-budget``
=================== ================= ================= ====== ======================================

The block's supply pins are its M9 straps, 1.6 um wide over the whole core height (y = 1.071 to 204.129 um) at a pitch of 10.8 um: 44 VSS straps with their left edges at x = 4.496 + 10.8k um and 43 VDD straps at x = 7.096 + 10.8k um. Below them run M8 straps of the same width and pitch (east to west) and M7 straps of 0.544 um at 10.8 um (north to south), which take the partitions' M6 pins.

``signoff/mvp_top.toml`` names no power sources, so the sign-off held every one of the 87 M9 shapes at the ideal supply. We have no bump positions, and the figures above hold only if the core's grid feeds every M9 strap. Its own drop to our straps comes on top of ours. If the core counts that drop against the same 2.5%, it has 0.82% on VDD and 0.97% on VSS left. With the core's bump or strap positions we can rerun the IR check with them as sources.

Routing over the block
----------------------

The partitions route M1 to M6, and the top routes M1 to M7 (the sign-off's routing check on r15 found no signal above M7). The north pins' wires run straight south on M7 over the upper partitions into the spine, and the M7 straps lie between them. M8 and M9 carry nothing but the VDD and VSS straps, a pair every 10.8 um that takes 4.2 um and leaves 6.6 um between pairs.

* The core must not route over the block on M1 to M7.
* On M8 (east to west) and M9 (north to south) the gaps between strap pairs are free of our metal. No core wire over the block has been analysed, and the top runs without crosstalk repair (``tools/noise_cures.tcl``), so a core wire there needs the core's own check for coupling into our M7.
* The core's grid joins ours only on M9.

The block's rows start 1.296 um inside its east and west edges and 1.08 um inside its north and south edges, and its pins and their wires cross that margin.

Scan
----

Scan is full and has eight chains, on ``scan_in[7:0]`` and ``scan_out[7:0]`` with one ``scan_en``. Each chain stays within one clock, so there are no lockup latches. The eight synchronizer flops are not scanned, and no chain ends on a synchronizer's first stage. Clock gates take their test enable from ``scan_en``, so every gate is open in shift, and ``scan_en`` is buffered as a tree. In the top's chains each clock gate's flops stand together, because a shift path into a later-clocked gated branch needs a hold buffer.

===== ========= ============ ============ ======= ===============================================
chain clock     flops (1.0)  flops (1.1)  inverts contents
===== ========= ============ ============ ======= ===============================================
0     core_clk  3,152        4,840        no      chain 0 of ``u_table0`` to ``u_table3``, 788 each
                                                  (1,210 in 1.1)
1     core_clk  3,156        4,844        no      chain 1 of each partition, 789 each (1,211)
2     core_clk  3,152        4,844        no      chain 2 of each partition, 788 each (1,211)
3     core_clk  3,156        4,844        no      chain 3 of each partition, 789 each (1,211)
4     core_clk  4,511        4,511        yes     top flops
5     core_clk  4,436        4,436        no      top flops
6     core_clk  4,458        4,458        no      top flops
7     ring_clk  113          113          yes     ring registers
===== ========= ============ ============ ======= ===============================================

The chains are those of ``build/pnr/mvp_top/scan_chains.txt`` (r15). The lengths and inversions are from ``make scan-shift-top``, which shifted a pattern through every chain of the placed r14 top in a gate-level simulation. The r15 rebuild reproduced that placed netlist byte for byte (``runs/r15_top_eco.rst``), and the shift has not been run on a routed netlist. A pattern takes 4,511 shifts, about 45 us at 100 MHz. In release 1.1 the partitions' chains are longer, which ``make scan-shift-top-eco`` shifted through the same placed top with release 1.1's placed partitions (runs r18 and r19), and a pattern takes 4,844 shifts. Shift runs with ``scan_en`` at 1 and both clocks at 10 ns in phase. Capture runs in the functional mode with ``scan_en`` at 0.

Hand-off views
--------------

=========================================== ===================================================== ==============
view                                        file                                                  run
=========================================== ===================================================== ==============
layout                                      ``build/pnr/mvp_top/6_final.gds``, ``6_final.def``    r15
netlist and parasitics                      ``6_final.v``, ``6_final.spef``                       r15
constraints                                 ``constraints/mvp_top.{common,func,shift}.sdc``
pin order                                   ``flow/pins/mvp_top.pins``
partition abstract, Liberty at SS, TT, FF   ``build/pnr/mvp_table/abstract/``                     r15
top abstract and timing model               built by ``make handoff``, checked by handoff-check
release 1.1: every view above               built by ``make handoff-eco`` into build/eco/handoff  r19
memory map of the rebank                    ``plan.rst``, Memories
=========================================== ===================================================== ==============

The SRAM and register file cells in the GDS are empty, because the kit has no layout for them, so the integrator must merge the real macro layouts. The SPEF is one extraction with the platform's rules. At r15 no abstract or timing model of the top itself is built, so the core has no Liberty with our clock insertion until that row is filled.

Sign-off status
---------------

Release 1.2's sign-off run is r26 (``runs/r26_release_1.2_signoff.rst``): SIGNOFF PASS at both levels, the partition with 27 checks and the top with 29, so the design as a whole is signed off. The rest of this section is about releases 1.0 and 1.1. Release 1.0's final sign-off run is r16, a clean ``make signoff`` of commit a14c2af (``runs/r16_clean.rst``). Release 1.1's is r19, a ``make signoff`` of commit 2af5d84 (``runs/r19_release_1.1.rst``): both partitions SIGNOFF PASS, and the top is SIGNOFF OPEN, 25 passed, open only on ``frozen`` (a 'tool:' row) and the four timing audits. Its first run, r18, had failed the top's ``electrical`` on the slew into the partitions' ``cfg_threshold`` inputs, which the partition's ECO stage for input buffers has since mended.

===================== =================================================================== ========================================
level                 r15                                                                 r16
===================== =================================================================== ========================================
``mvp_table``         SIGNOFF PASS, 28 checks (``runs/r15/signoff_mvp_table.txt``)        SIGNOFF PASS, 28 checks
``mvp_top``           SIGNOFF FAIL, 22 checks passed (``runs/r15/signoff_mvp_top.txt``)   SIGNOFF OPEN, 25 passed, 4 audit rows
design as a whole     not signed off                                                      not signed off
===================== =================================================================== ========================================

What the top's r15 run left unsigned, and why:

* ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` ended in ERROR. Their shared audit searches paths from each of the top's ports in turn, in two passes, and ended at the 2-hour time-out that the configuration's ``patience = 2`` gave it. With ``patience = 8`` all four passed on release 1.1's routed top in 4 h 3 min (``runs/r21_audits.rst``). In their place stand the early sign-off's audit of the same constraint files, the flat timing's count of unconstrained endpoints (0 at SS and FF) and, for the clocks, the flow's clock figures with the clock-arrivals summary above.
* ``drc`` found no marker on the 202 windows of 10 um that it checks, a fifth of the die, and failed only on a stale row in ``signoff/pending``. DRC alone then passed (``runs/r15/signoff_mvp_top_drc.txt``). The other 806 windows are unchecked.
* ``levels`` failed because the rebuilt partition's GDS had not yet been judged by its own run, which also left the partitions out of the power and IR figures. After the partition's run, levels, power and IR passed when run alone (the figures above).
* ``size`` was open with 73,510 cells against a ceiling of 38,000 (57,000 accepted). The limits now hold the planned size at RTL freeze, 74,000 cells, and r16 passes size under it.

Beyond the sign-off, these stay open at r15:

* Timing through the SRAMs and register files, the power and the IR drop rest on typical-only macro views and are estimates.
* Crosstalk repair is off at the top, and no signal integrity analysis has run.
* In release 1.0 about half of the training requests to rows that lookups do not keep busy are dropped at a lookup every cycle (R2-3); release 1.1 holds them in a queue and drops 31 of 1,646 in the workload. In releases 1.0 and 1.1 a flush back past trained blocks leaves their training in the tables (R2-2 in ``design_review.rst``); release 1.2 keeps a re-fetched block from being confident from it, with the limits that ``plan.rst`` lists.
* The op kind is inferred from latency (DR10), which the first request below would remove.

Requests to the top-level owner
-------------------------------

* A two-bit class field on each validation lane (single-cycle ALU, multi-cycle ALU, load hit, load miss) would let the accuracy table use the op kind instead of the latency class, which misclasses a dependent ALU op validated right after its load.
* Bump or strap positions of the core's grid over the block, so that the IR check can feed our M9 straps where the core really does.
