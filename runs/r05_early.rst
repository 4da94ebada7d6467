Early sign-off of the constraints
=================================

``signoff run --early`` held each level's SDC to its limits in both modes and at every corner, with ideal clocks and no parasitics: the partition on its placed DEF, the top on its synthesized netlist.

===================== ========= =========== ============= ============
level                 lock      sdc         constrained   exceptions
===================== ========= =========== ============= ============
``mvp_table``         pass      20 of 20    19 of 19      3 of 3
``mvp_top``           pass      21 of 21    12 of 12      3 of 3
===================== ========= =========== ============= ============

The partition's taps passed on all 11,540 cells. The top's run noted that its four ``scan_out`` pins of the partition chains have no driver before stitching, and that without the partition's Liberty its paths were not judged. The partition's run first failed its sdc check because the partition had no port budgets in its configuration; they were added from the derivation in the plan.

A stage of the layout flow also fails when its log shows a constraint that matches nothing. A probe SDC with an unknown port, an unknown pin and an empty false path made that check fail with the three warnings.
