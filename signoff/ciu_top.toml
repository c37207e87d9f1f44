include = ["signoff/ciu_top.limits.toml", "signoff/ciu_top.power.toml"]
design = "design.json"
patience = 4

# the flow's build folder; a private build is judged with -D build=FOLDER
[vars]
build = "build"
tile_report = "build/signoff/ciu_tile/report.json"

[files]
synth = "$build/ciu_top/1_synth.v"
odb = "$build/ciu_top/6_final.odb"
gds = "$build/ciu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ciu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "ciu_tile"
report = "$tile_report"
lef = "$build/ciu_tile/views/ciu_tile.lef"
gds = "$build/ciu_tile/6_final.gds"
lib = { slow = "$build/ciu_tile/views/ciu_tile_slow.lib", fast = "$build/ciu_tile/views/ciu_tile_fast.lib", typical = "$build/ciu_tile/views/ciu_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"

# The AXI4-Lite registers hold 10 bits at most, so the upper write data and
# its strobes are not stored (interface specification, Registers: bits not listed ignore writes)
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are at most 10 bits wide; writes to the upper bytes have no effect"

# The slave answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR, whose low bit is 0"
