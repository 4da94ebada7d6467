First full pass of the partition
================================

``mvp_table`` went from placement through the clock tree, global and detailed routing, fill and the GDS merge, and its whole sign-off ran in both modes at every corner. The SRAM clock pins stayed on the clock net, where the tree builder balanced them with the registers (SS arrivals 249 to 299 ps against 274 to 287 ps at the registers). Hung by hand on the nearest leaf after the tree, six macros shared one BUFx2 with 1,379 ps of slew and setup fell to -475 ps, so that way was dropped.

.. image:: mvp_table_routed.png

=============== ================= ================= ================= ================== ==================
stage           setup SS / FF     hold SS / FF      latency / spread  overflow / DRC     cells / area (um2)
=============== ================= ================= ================= ================== ==================
4_cts           +37.7 / +154.7    +21.3 / +15.0     325.2 / 15.9 ps                      16,901 / 2,358
5_1_global      +35.0 / +141.5    +28.4 / +12.4     352.0 / 40.5 ps   0 edges            17,384 / 2,401
6_final         +45.9 / +149.5    +34.0 / +14.7     320.1 / 26.7 ps   0 markers          17,858 / 2,442
=============== ================= ================= ================= ================== ==================

Slack in ps, from the flow's own reports (area with taps and without fill). The global route peaked at 122% of capacity over 7.3% of the die, with no overflowing edge.

The first whole sign-off failed ``electrical:port_buffers``: 17 inputs met logic with no buffer between. The clock tree stage now buffers the ports before the tree. The second run failed only ``record``, because ``runs/signoff.csv`` had no row yet::

  setup_slack_func_SS_ns 0.068   hold_slack_func_FF_ns 0.014
  clock_latency_ns 0.285         clock_skew_ns 0.026   port_skew_ns 0.016
  utilisation_pct 56.4           ir_drop_pct 0.32      power_mw 57.05
  drc_violations 0               router_violations 0   lvs pass
  lines_percent 100              branches_percent 100  mutants_percent 90

The whole run with ``--record`` then wrote the row and ended ``SIGNOFF PASS mvp_table: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``. The stock DRC deck left 20,638 markers that the sign-off does not judge (on 36 of 138 windows).

The scan shift simulation passed every chain of the placed partition (788 or 789 flops, chains 1 and 3 inverting) in 35 s, and failed only chain 2 when one of its links was cut.

Not run: an equivalence check of the routed netlist by the project (the sign-off's own equiv and rtl checks passed), flat timing with the top.
