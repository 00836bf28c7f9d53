include = "signoff/scc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/scc/synth/scc.v"
def = "build/scc/place/scc.def"

[[mode]]
name = "func"
sdc = ["constraints/scc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scc_shift.sdc"]

# memories: the kit ships no usable model for these, and its others OR writes together
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"
