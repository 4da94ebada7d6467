include = "signoff/mvp_top.limits.toml"
name = "mvp_top-eco"
design = "designs/mvp_top_eco.json"
# Eight times every tool's time-out. The timing audits at SS search paths from each port in turn, in
# two passes over 1,255 ports, and on release 1.1's routed top both passes took 3 h 21 min (shift)
# and 4 h 3 min (functional) beside other runs; at twice the time-out they ended in the second pass.
patience = 8

# The top's netlist and routed database are release 1.0's, and its DEF a copy of the release's. Its
# GDS merges them with the release 1.1 partition, whose views replace 1.0's.
[vars]
pnr = "build/pnr"
eco = "build/eco/pnr"

[files]
synth = "build/synth/mvp_top/mvp_top.v"
def = "$eco/mvp_top/6_final.def"
gds = "$eco/mvp_top/6_final.gds"

# RELEASE 1.1 TARGET
[[goal]]
figure = "train_drop_ratio"
value = "bench_train_drops / bench_train_requests"
max = 0.05

[frozen]
start = "$pnr/mvp_top/6_final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 changes only the partitions' contents; the top's netlist, placement, pins, pin order, outline and clock tree stay as in release 1.0"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mvp_table"
lef = "$eco/mvp_table/abstract/mvp_table.lef"
gds = "$eco/mvp_table/6_final.gds"
lib = { slow = "$eco/mvp_table/abstract/mvp_table_SS.lib", typical = "$eco/mvp_table/abstract/mvp_table_TT.lib", fast = "$eco/mvp_table/abstract/mvp_table_FF.lib" }
report = "build/signoff/mvp_table_eco/report.json"

[[allow]]
what = "unread_input"
names = ["fetch_addr[0]", "fetch_addr[1]", "fetch_addr[2]", "fetch_addr[3]", "fetch_addr[4]"]
reason = "the byte offset within a 32-byte fetch block, which the predictor does not use: it looks up the block number fetch_addr[47:5]"

[[mode]]
name = "func"
sdc = ["constraints/mvp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request", "u_config.acknowledge"]
reason = "configuration handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shadow"]
reason = "the shadow is held while a copy is pending and is copied on the synchronized request"

# scan ports in functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
