The top's DRC markers and an ECO on the routed top (r15)
========================================================

The whole sign-off of r14 found 3 markers of the kit's rule V0.M1.AUX.3 on the top ("V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length"), at (280.99, 80.59), (389.42, 131.09) and (253.67, 98.95) um. Run r15 traces them to one routing pattern, removes every instance of it with an ECO stage on the routed database, and rebuilds the top with ``make`` from its floorplan with the stage in place.

The pattern
-----------

Each marker is an 18 nm V0 cut inside a standard cell: ``_119735_`` (AOI21x1, pin A2 on net ``_059648_``), ``_122590_`` (AOI21x1, pin A2 on net ``_012951_``) and ``remap76388`` (XOR2x2, pin B on net ``net48727``). At each, the router entered the cell's M1 pin from two M2 tracks 36 nm apart, with a VIA12 on each and a short M1 jog between them, and added two M1 patches of 7 nm beside the jog, one at each via. In the r14 DEF::

  - _059648_ ( _119735_ A2 ) ... + USE SIGNAL
    + ROUTED M1 ( 280989 80577 ) RECT ( -16 26 -9 47 )
    NEW M1 ( 280989 80577 ) RECT ( -16 -11 -9 8 )
    ...
    NEW M1 ( 280989 80613 ) VIA12
    NEW M1 ( 280989 80577 ) VIA12

A patch that lies beside the cell's own V0 widens the M1 over it, so the cut no longer has an M1 edge flush with it. The routed top had 1,106 M1 patches on 1,087 nets, and the partition 100; only 4 nets of the top, and none of the partition, had a patch at such a pair of VIA12 (the fourth, ``_062324_`` at (281.64, 105.43) um, lies outside the 202 windows that the sign-off's DRC checks). All three markers are among the four. The other patches sit at single vias and line ends; on the windows checked, none of them gave a marker.

The ECO stage
-------------

``flow/common/eco_route.tcl`` reads the routed top (``5_route.odb``) and walks every signal net's wire for a VIA12 with another VIA12 36 nm above it on the same column and an M1 shape narrower than a wire (under 18 nm) beside them. It destroys those nets' wires, updates their global routes and runs the detailed router again, which keeps the sound wires in place. A net that comes back with the pattern is routed once more with the upper via of each of its pairs barred by a small M2 obstruction (40 x 24 nm), which is taken out again after that round. The stage fails if the pattern is still there after three rounds or if the router's check, the wiring check or the antenna check finds anything. ``tools/pnr.mk`` runs it as ``5_2_eco.odb`` between the top's route and finish stages.

On the r14 database (a copy in a trial folder), round 1 found the four nets; three came back clean and ``net48727`` came back with the same pattern. A first version of the stage, which only routed again, found ``net48727`` with it in rounds 2, 3 and 4 and stopped with its error. With the obstruction, round 2 barred M2 at (253.989, 98.973) and (253.665, 98.973) um, and round 3 found no net with the pattern. The stage ended with 0 router markers, 0 antenna violations and 0 wiring faults, and the flow's timing after it is the route stage's to the tenth of a picosecond (+22.6 ps setup at SS, +11.5 ps hold at FF, 117,554 cells). The router moved other wires to make way: 2,396 of the top's 114,333 nets differ between the r14 and r15 DEFs. The r15 DEF has 1,105 M1 patches on 1,090 nets and no net with the pattern.

The rebuild
-----------

The top and the partition were rebuilt from their floorplans by ``make`` into a fresh folder (8 threads), with the stage scripts of commit ``3f120cd``, where the layout tool's own commands sit behind procedures in ``tools/layout_steps.tcl``. Every database up to the top's ``5_route`` came out byte for byte the same as r14's (the partition's DEFs, SPEF, netlist, LEF and SS and FF views too), and the ECO stage then did as on the trial copy. The rebuilt folder is the final layout (``build/pnr``).

Sign-off of r15
---------------

The whole sign-off of the top (``signoff run signoff/mvp_top.toml --record -j 4``, ``patience = 6``) ran on r15 with nothing else on the machine for its first two hours. It ended in SIGNOFF FAIL (``r15/signoff_mvp_top.txt``) with 22 checks passed, among them slack (+30.6 ps setup, +11.9 ps hold), electrical, corners, equiv, rtl, lvs, routing, grid, crossings, bench, coverage, gatesim and mutants, and size open as listed. The rest:

* ``drc``: no marker on the 202 windows; the check failed only on its bookkeeping, ``nothing fails under the pending row mvp_top:drc: remove the row``. The row was removed, and DRC alone (``--only drc -j 8``, its own folder, 39 minutes) then passed (``r15/signoff_mvp_top_drc.txt``). The other 806 windows of the die have not been checked.
* ``levels``: ``mvp_table: no run of its own has judged this GDS``. The rebuilt partition's GDS holds the same layout as before but new dates in its records, so its hash changed. That also took the partition's own power (57.05 mW) out of the top's power and IR figures, which fell to 105.7 mW in this run. The partition's whole sign-off was run again on the rebuilt partition and gives SIGNOFF PASS, 28 checks, the record check included (``r15/signoff_mvp_table.txt``); levels, power and IR of the top were then run again with ``--only`` (below).
* ``sdc``, ``exceptions``, ``constrained`` and ``clocks``: ERROR. The four share one audit a mode at SS, a single-threaded openroad session that records facts about the timed design. It passed the early sign-off on the netlist in about 4 minutes, where the sign-off groups the bits of each bus. On the routed top, with the SPEF and no grouping, it searches paths from each of the 1,267 ports in turn, in two passes. In this run it reached the ports about 62 minutes in and had covered 385 of them (``before-hold`` rows of ``timing/func/SS/audit.tsv``) 92 minutes later, so its two passes over the ports need about 9 to 10 hours, past its 6-hour time-out and a working session. Both audits were stopped after 2 h 34 min so that the run could end and write its report. The runs of r12 and r14 had stopped at the 60-minute time-out before reaching the ports. The four checks stand in ``signoff/pending`` as a limit of the sign-off command ('tool:'). In their place: the early sign-off's pass of the same constraint files, the flat timing's count of unconstrained endpoints (0 at SS and FF; its self-test now fails on an SDC without output delays), the flow's own check of unconstrained endpoints in its finish stage, and the sign-off's slack and corners checks, which time the built tree.

After the partition's run, levels, power and IR of the top were run alone (``--only levels,power,ir --record``, ``r15/signoff_mvp_top_levels_power_ir.txt``): all three pass, the power is 333.9 mW with each partition at the 57.05 mW of its own run, and the static drop is 1.351% on VDD and 1.217% on VSS against 1.5%, with the partition's 0.325% and 0.313% together 1.675% and 1.529% against 2.5% (``scripts/ir_budget.py``), as on r14. The top's rows in ``signoff.csv`` are the whole run's, with the power figure of this run. The flat timing of r15 (``make flat-timing``) gives +30.8 ps of setup at SS and +11.5 ps of hold at FF, 0 unconstrained endpoints and every net annotated, in 24.4 and 12.3 minutes; the SLVT share of the routed top is 9.6%.
