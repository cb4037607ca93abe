include = "signoff/kafue_corr.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/kafue_corr/1_synth.v"
odb = "build/kafue_corr/6_final.odb"
gds = "build/kafue_corr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kafue_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kafue_corr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
