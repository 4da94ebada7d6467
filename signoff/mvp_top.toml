include = "signoff/mvp_top.limits.toml"
design = "designs/mvp_top.json"
# Eight times every tool's time-out. The timing audits at SS search paths from each port in turn, in
# two passes over 1,255 ports, and on release 1.1's routed top both passes took 3 h 21 min (shift)
# and 4 h 3 min (functional) beside other runs; at twice the time-out they ended in the second pass.
# On release 1.2's routed top they took 2 h 56 min (shift) and 3 h 45 min (functional) in run r24,
# and 2 h 45 min and 3 h 10 min in run r25, within a whole run of 3 h 43 min at four jobs.
patience = 8

# -D pnr=FOLDER judges a layout built with make's PNR_DIR=FOLDER
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/mvp_top/mvp_top.v"
def = "$pnr/mvp_top/6_final.def"
gds = "$pnr/mvp_top/6_final.gds"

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
lef = "$pnr/mvp_table/abstract/mvp_table.lef"
gds = "$pnr/mvp_table/6_final.gds"
lib = { slow = "$pnr/mvp_table/abstract/mvp_table_SS.lib", typical = "$pnr/mvp_table/abstract/mvp_table_TT.lib", fast = "$pnr/mvp_table/abstract/mvp_table_FF.lib" }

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
