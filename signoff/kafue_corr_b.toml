include = "signoff/kafue_corr.limits.toml"
design = "design_b.json"
related_clocks = [["clk", "axil_clk"]]

# The patched RTL lies in the build folder, which design_b.json takes from
# the environment (BUILD_B), since a design file has no [vars].
[vars]
build = "build/kafue_corr_b"
base = "build/kafue_corr/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kafue_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kafue_corr_shift.sdc"]

# The respin rewires spares where they stand, so nothing is excepted: an
# except entry that matches no change fails the check.
[frozen]
start = "$base"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]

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

# the main bench's tests that the B stepping leaves unchanged
[[extra_bench]]
top = "kafue_corr_tb"
files = ["tb/kafue_corr_tb.sv"]
plusargs = ["+test=registers", "+test=coarsest"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["cost_data[61]", "cost_data[62]", "cost_data[63]", "s_axil_bresp", "s_axil_rresp",
         "s_axil_rdata[13]", "s_axil_rdata[14]", "s_axil_rdata[15]",
         "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "interface, Streams and Register map: cost beat bits 63:61 are 0, both responses are always OKAY, and the register map leaves read data bits 15:13 and 31:28 reading 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "interface, Register map: only address bits 11:2 are decoded, and no register field lies in write data bits 15:13 or 31:28"
