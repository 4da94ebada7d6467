The top's IR drop (r12 to r14)
==============================

The sign-off of the r10 top read a static drop of 6.13% on VDD and 5.41% on VSS against the top's 1.5%, at the middle of each partition. These runs find the cause, change the partition's abstract and the top's power grid in three steps, and rebuild the top from its floorplan each time.

Where the drop came from
------------------------

The sign-off's ``ir`` check writes each segment's current and each instance's voltage (``ir/VDD.current.csv``, ``ir/VDD.voltage.csv``). On r10 the largest currents, up to 11.9 mA in one M8 segment, all ran at x = 112 to 115 um and 350 to 360 um, the middle columns of the west and east partitions, and each partition's worst node stood at its centre. The analysis feeds a hardened block's current through a node in the middle of each of its pin shapes. The partition's supply pins were its M6 straps, each one shape across the whole partition, so its 57 mW (81 mA) entered the top's grid at one column over its centre instead of along the straps, where the partition's M5 straps feed them every 4.32 um.

The partition's abstract now writes each M6 supply strap as pieces of 4.32 um (``flow/mvp_table/abstract.tcl``). The metal is the same, and the top's power grid built from the new abstract is the same, line for line, as before. On the r10 database the sign-off's ``ir`` check, run alone with the new abstract (``--only ir``), gave::

  fail drop/VDD: 2.5523 % (at most 1.5), 17.9 mV at u_window.u_validate.u_slot_mem3.u_macro (465.172, 88.752)
  fail drop/VSS: 2.6361 % (at most 1.5), 18.5 mV at u_window.u_validate.u_slot_mem3.u_macro (465.172, 88.752)

The partitions now read 0.43 to 0.64%. The worst nodes moved to the window's four register files (2.1 to 2.6%), which draw about 8 mW each (their Liberty power and the 4 mW that the limits add) on 8.36 x 28 um, and to the spine's east end around them (up to 1.6% at the clock tree's leaf buffers there). Over each file the top's grid had two M5 straps of 0.12 um of each net, one M7 strap at its east edge and one M8 strap, so the current of 19 thin M4 pins went through two vias each into two thin straps.

Changes
-------

* The M8 and M9 straps, which carry nothing but power, go from a pitch of 21.6 um to 10.8 um (1.6 um wide). M9 now has 44 pin shapes on each net.
* Each register file has its own grid: M5 straps at 1.08 um and M6 straps at 2.16 um over the file, with vias from its M4 pins to M5, M5 to M6 and M6 to the top's M7 (``flow/common/pdn_top.tcl``).
* The M7 to M9 settings move to the top's settings, the only level that uses them.

r12: the rebuilt top
--------------------

The top was rebuilt from its floorplan with the new abstract and grid, on 8 threads, in about 25 minutes.

=============== ================= ================= ================= =================== =======
stage           setup SS / FF     hold SS / FF      latency / spread  overflow / markers  cells
=============== ================= ================= ================= =================== =======
5_1_global      -24.1 / +198.9    +38.9 / +11.3     664.6 / 76.4 ps   0 edges             115,530
5_route         +20.6 / +223.9    +29.1 / +13.4     575.8 / 43.7 ps   0 markers           115,532
=============== ================= ================= ================= =================== =======

Slack in ps from the flow's own reports (commit ``e626ce5``), with the partitions as their timing views. The global route's setup repair ended 24 ps short at SS, and the repairs on the extracted routes closed it. The routability check on the global route predicts 11,226 first-pass violations (0.5 a net) and a tightest area of 123%, where the spine meets the channel between the north partitions; detailed routing went from 32,868 markers to 0. The SLVT share of the routed top is 9.5% (``make check-slvt``), the placed-design check passes and the scan shift simulation pushes a pattern through all eight chains of the placed top.

A whole sign-off of this database (``--record -j 4``) ran for 2 h 35 min and was then stopped, with DRC on 131 of its 202 windows and the mutants still running, to make way for r14. Until then lock, design, placement, structure, grid, crossings, lvs, coverage, equiv, rtl, power, bench, electrical, parasitics, slack, corners, routing, macros, gatesim, sdc, exceptions, clocks and constrained had passed, size was open as listed, and ``ir`` failed on VDD only::

  fail drop/VDD: 10.517 % (at most 1.5), 73.6 mV at u_window.u_validate.u_slot_mem1.u_macro (431.092, 115.776)

VSS dropped 1.23%, the partitions 0.13 to 0.17% and three register files 0.96 to 1.82% on VDD. The register files' own grid ended its M6 straps at each file's edge and tied them to M7 only where a die's M7 strap crosses the file. With M7 straps every 10.8 um and files 8.36 um wide, no VDD strap crossed ``u_slot_mem1`` (the nearest run 0.8 um east and 1.6 um west of it), and its whole supply came through the one M6 strap that passed the edge. The flat timing of this database (``make flat-timing``) gave +32.3 ps of setup at SS and +4.5 ps of hold at FF, with every net annotated.

r13: M7 straps over the register files
--------------------------------------

Two M7 straps of each net were added to each register file's grid (pitch 4.32 um), tied to M6 below and M8 above (``runs/r13/regfile_m7_straps.patch``). Global routing then crowded the first file's pin edge (139% of what detailed routing fills, near (410.4, 127.7) um) and the worst setup slack came to -68.0 ps, below the -30 ps that the flow lets go on to detailed routing (a path from ``exe_result[123]`` into a validation lane's result register). The run stopped there and the change was not kept.

r14: the spine's M6 over the register files
-------------------------------------------

The register files' grid keeps only its dense M5 straps (1.08 um), with vias to the files' M4 pins and up to the spine's M6 straps, which now run on over the files as they did in r10 and reach the die's M7 straps on both sides. The M8 and M9 pitch of r12 and the partition's abstract stay.

=============== ================= ================= ================= =================== =======
stage           setup SS / FF     hold SS / FF      latency / spread  overflow / markers  cells
=============== ================= ================= ================= =================== =======
5_1_global      -17.6 / +212.8    +38.5 / +12.3     669.2 / 62.3 ps   0 edges             117,554
5_route         +22.6 / +238.7    +29.8 / +11.5     581.0 / 45.7 ps   0 markers           117,554
=============== ================= ================= ================= =================== =======

Slack in ps from the flow's own reports, with the partitions as their timing views. The routability check predicts 11,531 first-pass violations (0.5 a net) and a tightest area of 126%; detailed routing went from 35,561 markers to 0. The SLVT share of the routed top is 9.6%, the placed-design check passes, and the scan shift simulation pushes a pattern through all eight chains.

The sign-off's ``ir`` check on this database (``--only ir``, with the built layout named by ``-D pnr``) passes on both nets: 1.35% (9.5 mV) on VDD at ``u_slot_mem3`` and 1.22% on VSS at ``u_slot_mem1``, with the other two files at 0.94 to 1.01%. With the partition's 0.325% the two levels together drop 1.68% on VDD, against 2.5%. The flat timing of this database (``make flat-timing``) gives +30.8 ps of setup at SS and +11.5 ps of hold at FF, every net annotated, in 25.6 and 13.4 minutes (9.0 and 5.1 GB).

.. image:: mvp_top_routed.png

.. image:: mvp_top_r14_crowded.png

Sign-off of r14
---------------

The whole sign-off of r14 (``signoff run signoff/mvp_top.toml --record -j 4``) ran on the r14 database (flow at commit ``7887f30``). It ran for 2 h 47 min and ended in SIGNOFF FAIL (``r14/signoff_mvp_top.txt``): 23 checks passed, size was open as listed, and::

  FAIL  drc          3 of 4 items passed, 10010 s
        fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (280.99, 80.59) in mvp_top, (389.42, 131.09) in mvp_top, (253.67, 98.95) in mvp_top; stock blocks have none
        note: 206540 markers lie in 17 rules that stock blocks break too, and are not judged
  ERROR sdc          0 of 1 items passed, 7514 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

and the same time-out for exceptions, constrained and clocks, which share that audit. This sentence first said that the audit had taken 40 minutes on r12 and passed there; that was wrong. The r12 whole run's log shows the same four checks as ERROR, stopped by the same time-out, and no run of the routed top has completed the audit (run r15 shows why, ``r15_top_eco.rst``). The top's sign-off now has six times the tools' time-outs (``patience = 6``), and the four audits were started again with ``--only``; they had not ended when this was written. The three DRC markers are 18 nm V0 cuts inside cells. At each, a signal net's short M1 jog between two V1 vias (``_059648_`` at the first, ``_012951_`` at the second) carries the router's M1 patches of 7 nm beside it (``RECT ( -16 26 -9 47 )`` in the DEF), so the cell's M1 over its V0 is no longer the V0's width. The routed top has 1,106 such M1 patches and the partition, whose DRC passes, 100. They are listed in ``signoff/pending``; the fix is not yet made. The run's figures (setup +30.6 ps, hold +11.9 ps, 333.9 mW) are in ``runs/signoff.csv``.

DRC cuts 202 windows of 10 um (a fifth of the die) and runs the deck on each on one core, about 100 s a window when few other checks run beside it; in a whole run at four jobs it shares them with the timing audits, gatesim and the mutants, so it ends last.
