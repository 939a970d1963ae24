# Vertex cache sign-off
include = "signoff/vcache.limits.toml"
design = "design.json"

# About 70,000 cells after routing, so every tool gets three times its default time
patience = 3

[files]
synth = "build/synth/vcache.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vcache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcache_shift.sdc"]

# Seven-layer platform, written by platform/make_platform.py
[platform]
lef = [
    "build/platform/lef/asap7_tech_m7.lef",
    "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "build/platform/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/platform/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# SRAM macros, with the kit's typical Liberty and the project's own models
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/lef/fakeram_256x128.lef"
lib = { typical = "build/platform/lib/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into 16 chains by location"

# Reserved bits of the launch beat
[[allow]]
what = "constant_output"
names = ["launch_data[39]", "launch_data[52]", "launch_data[53]", "launch_data[54]", "launch_data[55]", "launch_data[56]", "launch_data[57]", "launch_data[58]", "launch_data[59]", "launch_data[60]", "launch_data[61]", "launch_data[62]", "launch_data[63]"]
reason = "the interface fixes bit 39 and bits 63:52 of launch_data at zero"

# Chip supply feed points
# The chip feeds M7 at both long edges: every M7 strap end on the north and south die edges, in um, as the
# power grid stage writes them to build/flow/reports/power_sources.txt.
[power]
sources.VDD = [["M7", 457.752, 0.000], ["M7", 457.752, 92.340], ["M7", 451.352, 0.000], ["M7", 451.352, 92.340], ["M7", 444.952, 0.000], ["M7", 444.952, 92.340], ["M7", 438.552, 0.000], ["M7", 438.552, 92.340], ["M7", 432.152, 0.000], ["M7", 432.152, 92.340], ["M7", 425.752, 0.000], ["M7", 425.752, 92.340], ["M7", 419.352, 0.000], ["M7", 419.352, 92.340], ["M7", 412.952, 0.000], ["M7", 412.952, 92.340], ["M7", 406.552, 0.000], ["M7", 406.552, 92.340], ["M7", 400.152, 0.000], ["M7", 400.152, 92.340], ["M7", 393.752, 0.000], ["M7", 393.752, 92.340], ["M7", 387.352, 0.000], ["M7", 387.352, 92.340], ["M7", 380.952, 0.000], ["M7", 380.952, 92.340], ["M7", 374.552, 0.000], ["M7", 374.552, 92.340], ["M7", 368.152, 0.000], ["M7", 368.152, 92.340], ["M7", 361.752, 0.000], ["M7", 361.752, 92.340], ["M7", 355.352, 0.000], ["M7", 355.352, 92.340], ["M7", 348.952, 0.000], ["M7", 348.952, 92.340], ["M7", 342.552, 0.000], ["M7", 342.552, 92.340], ["M7", 336.152, 0.000], ["M7", 336.152, 92.340], ["M7", 329.752, 0.000], ["M7", 329.752, 92.340], ["M7", 323.352, 0.000], ["M7", 323.352, 92.340], ["M7", 316.952, 0.000], ["M7", 316.952, 92.340], ["M7", 310.552, 0.000], ["M7", 310.552, 92.340], ["M7", 304.152, 0.000], ["M7", 304.152, 92.340], ["M7", 297.752, 0.000], ["M7", 297.752, 92.340], ["M7", 291.352, 0.000], ["M7", 291.352, 92.340], ["M7", 284.952, 0.000], ["M7", 284.952, 92.340], ["M7", 278.552, 0.000], ["M7", 278.552, 92.340], ["M7", 272.152, 0.000], ["M7", 272.152, 92.340], ["M7", 265.752, 0.000], ["M7", 265.752, 92.340], ["M7", 259.352, 0.000], ["M7", 259.352, 92.340], ["M7", 252.952, 0.000], ["M7", 252.952, 92.340], ["M7", 246.552, 0.000], ["M7", 246.552, 92.340], ["M7", 240.152, 0.000], ["M7", 240.152, 92.340], ["M7", 233.752, 0.000], ["M7", 233.752, 92.340], ["M7", 227.352, 0.000], ["M7", 227.352, 92.340], ["M7", 220.952, 0.000], ["M7", 220.952, 92.340], ["M7", 214.552, 0.000], ["M7", 214.552, 92.340], ["M7", 208.152, 0.000], ["M7", 208.152, 92.340], ["M7", 201.752, 0.000], ["M7", 201.752, 92.340], ["M7", 195.352, 0.000], ["M7", 195.352, 92.340], ["M7", 188.952, 0.000], ["M7", 188.952, 92.340], ["M7", 182.552, 0.000], ["M7", 182.552, 92.340], ["M7", 176.152, 0.000], ["M7", 176.152, 92.340], ["M7", 169.752, 0.000], ["M7", 169.752, 92.340], ["M7", 163.352, 0.000], ["M7", 163.352, 92.340], ["M7", 156.952, 0.000], ["M7", 156.952, 92.340], ["M7", 150.552, 0.000], ["M7", 150.552, 92.340], ["M7", 144.152, 0.000], ["M7", 144.152, 92.340], ["M7", 137.752, 0.000], ["M7", 137.752, 92.340], ["M7", 131.352, 0.000], ["M7", 131.352, 92.340], ["M7", 124.952, 0.000], ["M7", 124.952, 92.340], ["M7", 118.552, 0.000], ["M7", 118.552, 92.340], ["M7", 112.152, 0.000], ["M7", 112.152, 92.340], ["M7", 105.752, 0.000], ["M7", 105.752, 92.340], ["M7", 99.352, 0.000], ["M7", 99.352, 92.340], ["M7", 92.952, 0.000], ["M7", 92.952, 92.340], ["M7", 86.552, 0.000], ["M7", 86.552, 92.340], ["M7", 80.152, 0.000], ["M7", 80.152, 92.340], ["M7", 73.752, 0.000], ["M7", 73.752, 92.340], ["M7", 67.352, 0.000], ["M7", 67.352, 92.340], ["M7", 60.952, 0.000], ["M7", 60.952, 92.340], ["M7", 54.552, 0.000], ["M7", 54.552, 92.340], ["M7", 48.152, 0.000], ["M7", 48.152, 92.340], ["M7", 41.752, 0.000], ["M7", 41.752, 92.340], ["M7", 35.352, 0.000], ["M7", 35.352, 92.340], ["M7", 28.952, 0.000], ["M7", 28.952, 92.340], ["M7", 22.552, 0.000], ["M7", 22.552, 92.340], ["M7", 16.152, 0.000], ["M7", 16.152, 92.340], ["M7", 9.752, 0.000], ["M7", 9.752, 92.340], ["M7", 3.352, 0.000], ["M7", 3.352, 92.340]]
sources.VSS = [["M7", 457.080, 0.000], ["M7", 457.080, 92.340], ["M7", 450.680, 0.000], ["M7", 450.680, 92.340], ["M7", 444.280, 0.000], ["M7", 444.280, 92.340], ["M7", 437.880, 0.000], ["M7", 437.880, 92.340], ["M7", 431.480, 0.000], ["M7", 431.480, 92.340], ["M7", 425.080, 0.000], ["M7", 425.080, 92.340], ["M7", 418.680, 0.000], ["M7", 418.680, 92.340], ["M7", 412.280, 0.000], ["M7", 412.280, 92.340], ["M7", 405.880, 0.000], ["M7", 405.880, 92.340], ["M7", 399.480, 0.000], ["M7", 399.480, 92.340], ["M7", 393.080, 0.000], ["M7", 393.080, 92.340], ["M7", 386.680, 0.000], ["M7", 386.680, 92.340], ["M7", 380.280, 0.000], ["M7", 380.280, 92.340], ["M7", 373.880, 0.000], ["M7", 373.880, 92.340], ["M7", 367.480, 0.000], ["M7", 367.480, 92.340], ["M7", 361.080, 0.000], ["M7", 361.080, 92.340], ["M7", 354.680, 0.000], ["M7", 354.680, 92.340], ["M7", 348.280, 0.000], ["M7", 348.280, 92.340], ["M7", 341.880, 0.000], ["M7", 341.880, 92.340], ["M7", 335.480, 0.000], ["M7", 335.480, 92.340], ["M7", 329.080, 0.000], ["M7", 329.080, 92.340], ["M7", 322.680, 0.000], ["M7", 322.680, 92.340], ["M7", 316.280, 0.000], ["M7", 316.280, 92.340], ["M7", 309.880, 0.000], ["M7", 309.880, 92.340], ["M7", 303.480, 0.000], ["M7", 303.480, 92.340], ["M7", 297.080, 0.000], ["M7", 297.080, 92.340], ["M7", 290.680, 0.000], ["M7", 290.680, 92.340], ["M7", 284.280, 0.000], ["M7", 284.280, 92.340], ["M7", 277.880, 0.000], ["M7", 277.880, 92.340], ["M7", 271.480, 0.000], ["M7", 271.480, 92.340], ["M7", 265.080, 0.000], ["M7", 265.080, 92.340], ["M7", 258.680, 0.000], ["M7", 258.680, 92.340], ["M7", 252.280, 0.000], ["M7", 252.280, 92.340], ["M7", 245.880, 0.000], ["M7", 245.880, 92.340], ["M7", 239.480, 0.000], ["M7", 239.480, 92.340], ["M7", 233.080, 0.000], ["M7", 233.080, 92.340], ["M7", 226.680, 0.000], ["M7", 226.680, 92.340], ["M7", 220.280, 0.000], ["M7", 220.280, 92.340], ["M7", 213.880, 0.000], ["M7", 213.880, 92.340], ["M7", 207.480, 0.000], ["M7", 207.480, 92.340], ["M7", 201.080, 0.000], ["M7", 201.080, 92.340], ["M7", 194.680, 0.000], ["M7", 194.680, 92.340], ["M7", 188.280, 0.000], ["M7", 188.280, 92.340], ["M7", 181.880, 0.000], ["M7", 181.880, 92.340], ["M7", 175.480, 0.000], ["M7", 175.480, 92.340], ["M7", 169.080, 0.000], ["M7", 169.080, 92.340], ["M7", 162.680, 0.000], ["M7", 162.680, 92.340], ["M7", 156.280, 0.000], ["M7", 156.280, 92.340], ["M7", 149.880, 0.000], ["M7", 149.880, 92.340], ["M7", 143.480, 0.000], ["M7", 143.480, 92.340], ["M7", 137.080, 0.000], ["M7", 137.080, 92.340], ["M7", 130.680, 0.000], ["M7", 130.680, 92.340], ["M7", 124.280, 0.000], ["M7", 124.280, 92.340], ["M7", 117.880, 0.000], ["M7", 117.880, 92.340], ["M7", 111.480, 0.000], ["M7", 111.480, 92.340], ["M7", 105.080, 0.000], ["M7", 105.080, 92.340], ["M7", 98.680, 0.000], ["M7", 98.680, 92.340], ["M7", 92.280, 0.000], ["M7", 92.280, 92.340], ["M7", 85.880, 0.000], ["M7", 85.880, 92.340], ["M7", 79.480, 0.000], ["M7", 79.480, 92.340], ["M7", 73.080, 0.000], ["M7", 73.080, 92.340], ["M7", 66.680, 0.000], ["M7", 66.680, 92.340], ["M7", 60.280, 0.000], ["M7", 60.280, 92.340], ["M7", 53.880, 0.000], ["M7", 53.880, 92.340], ["M7", 47.480, 0.000], ["M7", 47.480, 92.340], ["M7", 41.080, 0.000], ["M7", 41.080, 92.340], ["M7", 34.680, 0.000], ["M7", 34.680, 92.340], ["M7", 28.280, 0.000], ["M7", 28.280, 92.340], ["M7", 21.880, 0.000], ["M7", 21.880, 92.340], ["M7", 15.480, 0.000], ["M7", 15.480, 92.340], ["M7", 9.080, 0.000], ["M7", 9.080, 92.340], ["M7", 2.680, 0.000], ["M7", 2.680, 92.340]]
