include = "signoff/mvp_table.limits.toml"
design = "designs/mvp_table.json"

[files]
synth = "build/synth/mvp_table/mvp_table.v"
def = "build/pnr/mvp_table/final.def"
gds = "build/pnr/mvp_table/final.gds"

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
