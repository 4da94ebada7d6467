Partition port budgets
======================

The partition is closed on its own, against delays at its pins that stand for
the top's side of each path. Every budget counts from the mean clock arrival
at the partition's registers (``at_mean_arrival core_clk``). The top builds
its tree to the latency of the partition views, so the top's spine flops and
the partition's flops see the same mean edge, within the 30 ps that port
registers may stray from it.

Every partition port meets a spine flop of the top through about 100 um of
wire. We timed the pieces of such a path once in OpenSTA at the slow corner
(SS, 0.63 V, 100 C), with RVT cells, the 5% late derate and the platform's
signal wire of 32.3 ohm and 0.173 fF per um, laid as a ten-segment RC line.

======================================================  ==========
Piece                                                   Delay (ps)
======================================================  ==========
DFFHQNx2 clock to QN, into a BUFx4                      83
BUFx4 driving 100 um of wire                            64
100 um of wire                                          30
BUFx4 at the far end, with the 107 ps slew of the wire  72
Partition S5 flop and BUFx4 port buffer into 10 fF      148
======================================================  ==========

Inputs
------

``lk_*`` leave the top's S1 flops, ``tr_*`` its trainer flops and
``core_rst_n`` its reset register, all on the spine. Each reaches the
partition pin after 83 + 64 + 30 = 177 ps. With 30 ps for the launching flop's
offset from the mean arrival, that is 207 ps. We set 250 ps. The 43 ps left
over pays for a repeater or a detour, and for the slow edge that the first
gate inside sees, since the partition itself is timed with an ideal BUFx4 at
its pins. The partition keeps 1250 - 38 - 250 = 962 ps before its first flop,
which only decodes the record write, enables the S3 clock gate and loads the
S3 flops.

``cfg_*`` come from the quasi-static configuration registers at the west end
of the spine, up to about 250 um from the partition pins. That is 83 ps of
flop, 2.5 x 94 ps of buffered wire and 30 ps of offset, about 350 ps, and we
set 400 ps. ``cfg_enable`` gates the S4 hit and ``cfg_threshold`` enters the
write buffer, and both have 812 ps inside.

Outputs
-------

``pt_*`` leave the S5 output flops, so the partition needs only its flop and
a port buffer, 148 ps. The output delay is 950 ps, which leaves the partition
1250 - 38 - 950 = 262 ps and 114 ps of margin. The top receives the value
950 - 38 = 912 ps before its S6 flops sample. It spends about 100 ps on the
wire and the receiving buffer, 30 ps on the capturing flop's offset and about
10 ps on setup, so about 770 ps remain for the longest-match select and the
confidence and failure-list gating of S6.

Summary
-------

=========================  =========  =================  ===============  ===============
Ports                      Direction  Top end            Func max (ps)    Partition keeps
=========================  =========  =================  ===============  ===============
``lk_*``                   in         S1 flops           250              962 ps
``tr_*``                   in         trainer flops      250              962 ps
``core_rst_n``             in         reset register     250              962 ps
``cfg_*``                  in         config registers   400              812 ps
``pt_*``                   out        S6 flops           950              262 ps
``scan_in*``               in         scan chain         500              712 ps
``scan_out*``              out        scan chain         500              712 ps
=========================  =========  =================  ===============  ===============

Every minimum delay is 0 ps. In ``shift`` mode every port takes 40% of the
10 ns period (4,000 ps), as at the top, and the scan ports take the same share
of the core period in ``func``. ``scan_en`` carries no budget because case
analysis holds it in both modes.

Each level subtracts the 38 ps setup uncertainty on its own side of the pin,
so a path across the boundary carries it twice. We keep the second 38 ps as
margin for the latency mismatch between the partition views and the layout.
The budgets rest on estimated wires and an estimated S6 depth, and they are
derived again from the top's first placement.
