include = "signoff/mvp_table.limits.toml"
name = "mvp_table-eco"
design = "designs/mvp_table_eco.json"

[files]
synth = "build/eco/synth/mvp_table/mvp_table.v"
def = "build/eco/pnr/mvp_table/6_final.def"
gds = "build/eco/pnr/mvp_table/6_final.gds"

# The queue adds about a third to the cells, so the partition is placed and routed again inside its
# frozen floorplan and grid rather than patched cell by cell (runs/r17_request_queue.rst).
[frozen]
start = "build/pnr/mvp_table/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 keeps the partition's pins, pin order and outline, so the top and its pins stay as frozen"

# RELEASE 1.1 TARGETS
[[goal]]
figure = "train_drop_ratio"
value = "bench_train_drops / bench_train_requests"
max = 0.05

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
min = 9
max = 9

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# used by the rest of the top's RTL, which the bench runs around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the partition alone, for its sweep and reset behaviour that the top's bench never shows
[[extra_bench]]
top = "mvp_table_tb"
files = ["tb/mvp_table_tb.sv"]
plusargs = ["+test=partition"]

[[mode]]
name = "func"
sdc = ["constraints/mvp_table.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvp_table.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# PORT BUDGETS, derived in doc/plan.rst from the top's stages and wires
[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pt_*"
modes = ["func"]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
