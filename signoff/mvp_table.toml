include = "signoff/mvp_table.limits.toml"
design = "designs/mvp_table.json"

[files]
synth = "build/synth/mvp_table/mvp_table.v"
def = "build/pnr/mvp_table/6_final.def"
gds = "build/pnr/mvp_table/6_final.gds"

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
