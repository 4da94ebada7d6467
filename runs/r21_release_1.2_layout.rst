Run r21: first layout of release 1.2
=====================================

Release 1.2 mends the five defects of review rows E5 to E14 (``doc/design_review.rst``). It holds
the request queue in ``rtl/``, adds a ``tr_stale`` input to the partition and a ``flush_all``
input, a rollback list, a 32-row accuracy table and four more 64x64 register files (the
delivered values) to the top. Both levels were therefore laid out again from ``rtl/`` with
their outlines sized at 54%, in scratch checkouts with four to six threads, while the timing
audits of run r21's audit trial ran beside them. Nothing here is signed off.

Synthesis
---------

================ ======== ========= ========================================
level            cells    registers synthesis estimate of the 1,250 ps clock
================ ======== ========= ========================================
``mvp_table``    15,057   4,883     met with 9 ps to spare
``mvp_top``      78,088   13,039    missed by 95 ps (lane window ID into a
                                    validation buffer's result register)
================ ======== ========= ========================================

Release 1.1 had 14,847 and 73,859 cells. The top's planned size is 74,000, so release 1.2 is 5.5%
over it and within the size check's 1.5 times.

Partition
---------

The floorplan gives 240.648 x 65.070 um (release 1.0: 229.320 x 59.670 um), 53.6% placed. The
routed partition has +52.2 ps of setup at SS, +14.0 ps of hold at FF and no routing marker
(commit ``d8de496``). Its tree stage's repairs left ten data inputs with
a load 40.9 to 104.0 um from the pin (``lk_index[2]``, ``lk_index[4]``, ``lk_tag[8]``,
``lk_valid``, ``lk_wid[1]``, ``lk_wid[5]``, ``tr_wid[0]``, ``tr_wid[2]``, ``tr_wid[3]`` and
``tr_wid[5]``), against the 20 um reach that the top's drivers assume. Release 1.1's input-buffer
stage now runs in the partition's own flow (commit ``dd48f64``): it placed ten buffers at the pins
with no routing marker left, the guard passes on the final partition and fails on the routed one
before the stage, and the slack stays +52.2 ps at SS and +14.0 ps at FF.

The whole sign-off of this partition, at commit ``3ec7eec``'s RTL and bench with the layout of
``dd48f64``'s flow (``signoff run signoff/mvp_table.toml -j 4 --record``, 11 minutes), gives
SIGNOFF PASS with 27 checks passed and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``goals``,
``faults`` and ``record`` not applicable (``runs/r21/signoff_mvp_table.txt``). Its figures replace
release 1.0's in ``runs/signoff.csv``: setup +59.5 ps at SS, hold +13.8 ps at FF, static IR drop
0.36%, 57.2 mW at the workload, coverage 100% of lines and branches, and mutants 96.7% (all) and
100% (control). The one survivor of the ``all`` draw, mutant 2 (``rtl/mvp_table_slot_merge.sv:52``,
``'mapped && same'`` stuck at 1 in the stale slot's lowering), is caught by two rows that the
partition bench gained afterwards (commit ``bec38b5`` and the next), with 100% in both draws in a
run of the mutant check alone (``signoff run signoff/mvp_table.toml --only
lock,design,bench,mutants``); the whole sign-off was not run again.
The run was made in a scratch checkout whose build folder served the earlier layout runs, not
from an empty build folder.

Top
---

The top's core is 493.290 x 213.570 um (die 495.882 x 215.730 um, 2.30 to 1) with an 83.43 um spine
and 11.98 um channels, 55.0% placed. Four floorplans were tried up to global route:

========================================== ============ ============== ================ ==============
floorplan                                  after tree   global route   overflow (edges) die over 100%
========================================== ============ ============== ================ ==============
eight memories in one stepped row          n/a          -307.5 ps      925              n/a
(``d8de496``)
the same, channels kept free of logic      +42.3 ps     -566.9 ps      1                17.7%, 144% at
(``faa9ef2``)                                                                           (236, 149) um
four columns of two memories, channels     +24.4 ps     -113.7 ps      0                17.0%, 145% at
free (``6efc56e``)                                                                      (260, 149) um
the same with the result memories above    +6.5 ps      -100.6 ps      1                17.2%, 147% at
and the delivered values below                                                          (236, 149) um
========================================== ============ ============== ================ ==============

* The first floorplan steps the eight register files down the spine by 7.58 um each, half the
  13.5 um of release 1.0, because eight do not fit at the full step. The placer drew flops into
  the 12 um channel between the north partitions, under the middle of the north pin row, and
  their pin nets turned inside it: every overflowing edge lay there (pred_value and exe_result).
* Soft blockages over both channels cleared the overflow, but the stepped row takes 136 um of the
  spine's length, and the logic pushed west left 17.7% of the die over what detailed routing can
  fill. Detours cost 400 ps between the tree and global route.
* Four columns of two, each slot's delivered-value memory against the north edge of the spine and
  its result memory against the south edge, take 68 um, as release 1.0's four did. Global routing
  then has no overflow, and the worst path is -178.8 ps before repair and -113.7 ps after it,
  below the stage's floor, so the flow stopped before detailed routing.

Swapping the rows, to keep the delivered values' 256-bit write bus away from the north edge,
changed little, so the crowding at the north edge of the spine near the middle does not come
from that bus. There the north partitions' port groups (423 pins each, four more than release
1.1's) meet the north pins' wires coming down around the channel. The committed floorplan keeps
the delivered values above.

The worst paths of the four-column floorplan are execute inputs into the validation lanes' result
registers (``runs/r21/layout_excerpt.txt``). ``exe_result[135]`` reaches ``g_lane[2].result[7]``
565 ps after its external delay, and that register's clock arrives 104 ps before the reference
register's (``g_lane[7].result[42]``), against the plan's 30 ps for port registers. The tree's latest register arrival at SS is
654 ps, at a row of the new accuracy table, against 581 ps in release 1.0, and the 64 clock gates
of the rollback list and the 32 of the accuracy table are new gated branches for the tree builder
to balance. Both the route
under the crowded north edge and the early gated clock of the lane registers need work before the
top can be routed. The picture is ``runs/r21_top_place.png`` (placement of the last floorplan).

Not done in this run: detailed routing of the top, the top's sign-off, the hand-off
views, and the IR drop with the four new register files (about 16 mW more near the window).
