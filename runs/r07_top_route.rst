The top stops at global route
=============================

With the routed partition's views, the top went through placement and the clock tree, and then overflowed at global route.

.. image:: mvp_top_cts.png

================================ ============ ========== ========================== ================================= ===================
stage                            setup SS     hold FF    latency / spread           result                            cells / area (um2)
================================ ============ ========== ========================== ================================= ===================
3_place                          +33.7        n/a        ideal                                                        n/a
4_cts                            +3.5         +15.0      575.9 / 23.0 ps            9,203 hold buffers                121,439 / 16,022
5_1_global, first route          -361.6       -55.1      734 / 143 ps               346 overflowing edges, peak 160%  n/a
5_1_global, after repair         -438.4       -25.5      951.6 / 316.8 ps           2,882 overflowing edges           155,139 / 18,873
================================ ============ ========== ========================== ================================= ===================

``ring_clk`` had 190.7 ps of latency and 4.2 ps of spread after the tree. The partitions' registers come out 25 to 40 ps after the top's mean arrival.

The congestion is horizontal, on M4 and M6, in the spine east of the middle. The worst gcells lie at x = 276 and 303 um, y = 89 to 93 um, which is the west pin edge of the window memories (placed in pairs with a 1.08 um halo), where about 200 pins of each memory meet the validation and trainer logic. M4 and M6 run about half full there while M7 is at 17%. Repair after the first route added buffers into the same area and made it worse, which the gate at -30 ps stopped.

Ideas judged at global route, on scratch copies:

=================================== ==================== =============== ===========
trial                               first-route overflow final overflow  setup
=================================== ==================== =============== ===========
placement density 0.50              529 edges            1,321 edges     -542 ps
routability-driven placement        as baseline
clock tree repair after the route   no change
hold repair with ``scan_en`` held   as baseline
no hold repair                      267 edges                            +50 ps (tree)
=================================== ==================== =============== ===========

None of these is a fix. The top is 121,000 cells after the tree against the plan's 19,000, and most top hold buffers sit on input ports with a 0 ps minimum delay. The next attempts are in the floorplan (the window memories spread with their pin edges toward open rows, wider halos or blockages at their pins, a taller spine) and in the top's size.

This run covers DR9: there is no macro between the middle and the trainer, but the training buses still crowd at the window memories' pins.

Not run: detailed routing, GDS, views and sign-off of the top, flat timing.
