# Vertex cache functional ECO vcache_eco1
name = "vcache_eco1"
include = "signoff/vcache.limits.toml"

# The patched copy that make eco-source writes
design = "build/eco1/design.json"

# About 70,000 cells after routing, so every tool gets three times its default time
patience = 3

# Build folders of the frozen design and of the ECO, which -D points at other runs
[vars]
flow = "build/flow"
eco = "build/eco1/flow"

[files]
synth = "build/eco1/synth/vcache.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The frozen routed database, of which the ECO keeps the ports, pins, outline, clock tree and every placed cell
# The cells that drove the window's old stop compare are removed, since the patch leaves them without a load.
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_102255_", "_102256_", "_102257_"]
reason = "the three cells of the frozen window_space compare drive nothing once the register takes the ECO's logic, so the ECO removes them"

# Looked-up entries ahead of a blocked assembly once the window stops the input, 95 or 96 at WINDOW_DEPTH 96
[[goal]]
figure = "bench_min_lookahead"
min = 95

# Size of the change, from the patch planned on the frozen database before the first ECO run
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# Hold margin that the block gives a top that times it flat (specification, Timing budget)
[[goal]]
figure = "hold_slack_ns"
min = 0.006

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
# The Liberty here is the kit's without its power, since signoff adds the specification's analysis power
# of each macro to the Liberty's own.
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/lef/fakeram_256x128.lef"
lib = { typical = "build/platform/analysis/fakeram_256x128.lib" }
model = ["build/eco1/src/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/analysis/fakeregfile_128x64.lib" }
model = ["build/eco1/src/models/fakeregfile_128x64.sv"]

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
sources.VDD = [["M7", 458.232, 0.000], ["M7", 458.232, 92.340], ["M7", 452.472, 0.000], ["M7", 452.472, 92.340], ["M7", 446.712, 0.000], ["M7", 446.712, 92.340], ["M7", 440.952, 0.000], ["M7", 440.952, 92.340], ["M7", 435.192, 0.000], ["M7", 435.192, 92.340], ["M7", 429.432, 0.000], ["M7", 429.432, 92.340], ["M7", 423.672, 0.000], ["M7", 423.672, 92.340], ["M7", 417.912, 0.000], ["M7", 417.912, 92.340], ["M7", 412.152, 0.000], ["M7", 412.152, 92.340], ["M7", 406.392, 0.000], ["M7", 406.392, 92.340], ["M7", 400.632, 0.000], ["M7", 400.632, 92.340], ["M7", 394.872, 0.000], ["M7", 394.872, 92.340], ["M7", 389.112, 0.000], ["M7", 389.112, 92.340], ["M7", 383.352, 0.000], ["M7", 383.352, 92.340], ["M7", 377.592, 0.000], ["M7", 377.592, 92.340], ["M7", 371.832, 0.000], ["M7", 371.832, 92.340], ["M7", 366.072, 0.000], ["M7", 366.072, 92.340], ["M7", 360.312, 0.000], ["M7", 360.312, 92.340], ["M7", 354.552, 0.000], ["M7", 354.552, 92.340], ["M7", 348.792, 0.000], ["M7", 348.792, 92.340], ["M7", 343.032, 0.000], ["M7", 343.032, 92.340], ["M7", 337.272, 0.000], ["M7", 337.272, 92.340], ["M7", 331.512, 0.000], ["M7", 331.512, 92.340], ["M7", 325.752, 0.000], ["M7", 325.752, 92.340], ["M7", 319.992, 0.000], ["M7", 319.992, 92.340], ["M7", 314.232, 0.000], ["M7", 314.232, 92.340], ["M7", 308.472, 0.000], ["M7", 308.472, 92.340], ["M7", 302.712, 0.000], ["M7", 302.712, 92.340], ["M7", 296.952, 0.000], ["M7", 296.952, 92.340], ["M7", 291.192, 0.000], ["M7", 291.192, 92.340], ["M7", 285.432, 0.000], ["M7", 285.432, 92.340], ["M7", 279.672, 0.000], ["M7", 279.672, 92.340], ["M7", 273.912, 0.000], ["M7", 273.912, 92.340], ["M7", 268.152, 0.000], ["M7", 268.152, 92.340], ["M7", 262.392, 0.000], ["M7", 262.392, 92.340], ["M7", 256.632, 0.000], ["M7", 256.632, 92.340], ["M7", 250.872, 0.000], ["M7", 250.872, 92.340], ["M7", 245.112, 0.000], ["M7", 245.112, 92.340], ["M7", 239.352, 0.000], ["M7", 239.352, 92.340], ["M7", 233.592, 0.000], ["M7", 233.592, 92.340], ["M7", 227.832, 0.000], ["M7", 227.832, 92.340], ["M7", 222.072, 0.000], ["M7", 222.072, 92.340], ["M7", 216.312, 0.000], ["M7", 216.312, 92.340], ["M7", 210.552, 0.000], ["M7", 210.552, 92.340], ["M7", 204.792, 0.000], ["M7", 204.792, 92.340], ["M7", 199.032, 0.000], ["M7", 199.032, 92.340], ["M7", 193.272, 0.000], ["M7", 193.272, 92.340], ["M7", 187.512, 0.000], ["M7", 187.512, 92.340], ["M7", 181.752, 0.000], ["M7", 181.752, 92.340], ["M7", 175.992, 0.000], ["M7", 175.992, 92.340], ["M7", 170.232, 0.000], ["M7", 170.232, 92.340], ["M7", 164.472, 0.000], ["M7", 164.472, 92.340], ["M7", 158.712, 0.000], ["M7", 158.712, 92.340], ["M7", 152.952, 0.000], ["M7", 152.952, 92.340], ["M7", 147.192, 0.000], ["M7", 147.192, 92.340], ["M7", 141.432, 0.000], ["M7", 141.432, 92.340], ["M7", 135.672, 0.000], ["M7", 135.672, 92.340], ["M7", 129.912, 0.000], ["M7", 129.912, 92.340], ["M7", 124.152, 0.000], ["M7", 124.152, 92.340], ["M7", 118.392, 0.000], ["M7", 118.392, 92.340], ["M7", 112.632, 0.000], ["M7", 112.632, 92.340], ["M7", 106.872, 0.000], ["M7", 106.872, 92.340], ["M7", 101.112, 0.000], ["M7", 101.112, 92.340], ["M7", 95.352, 0.000], ["M7", 95.352, 92.340], ["M7", 89.592, 0.000], ["M7", 89.592, 92.340], ["M7", 83.832, 0.000], ["M7", 83.832, 92.340], ["M7", 78.072, 0.000], ["M7", 78.072, 92.340], ["M7", 72.312, 0.000], ["M7", 72.312, 92.340], ["M7", 66.552, 0.000], ["M7", 66.552, 92.340], ["M7", 60.792, 0.000], ["M7", 60.792, 92.340], ["M7", 55.032, 0.000], ["M7", 55.032, 92.340], ["M7", 49.272, 0.000], ["M7", 49.272, 92.340], ["M7", 43.512, 0.000], ["M7", 43.512, 92.340], ["M7", 37.752, 0.000], ["M7", 37.752, 92.340], ["M7", 31.992, 0.000], ["M7", 31.992, 92.340], ["M7", 26.232, 0.000], ["M7", 26.232, 92.340], ["M7", 20.472, 0.000], ["M7", 20.472, 92.340], ["M7", 14.712, 0.000], ["M7", 14.712, 92.340], ["M7", 8.952, 0.000], ["M7", 8.952, 92.340], ["M7", 3.192, 0.000], ["M7", 3.192, 92.340]]
sources.VSS = [["M7", 457.560, 0.000], ["M7", 457.560, 92.340], ["M7", 451.800, 0.000], ["M7", 451.800, 92.340], ["M7", 446.040, 0.000], ["M7", 446.040, 92.340], ["M7", 440.280, 0.000], ["M7", 440.280, 92.340], ["M7", 434.520, 0.000], ["M7", 434.520, 92.340], ["M7", 428.760, 0.000], ["M7", 428.760, 92.340], ["M7", 423.000, 0.000], ["M7", 423.000, 92.340], ["M7", 417.240, 0.000], ["M7", 417.240, 92.340], ["M7", 411.480, 0.000], ["M7", 411.480, 92.340], ["M7", 405.720, 0.000], ["M7", 405.720, 92.340], ["M7", 399.960, 0.000], ["M7", 399.960, 92.340], ["M7", 394.200, 0.000], ["M7", 394.200, 92.340], ["M7", 388.440, 0.000], ["M7", 388.440, 92.340], ["M7", 382.680, 0.000], ["M7", 382.680, 92.340], ["M7", 376.920, 0.000], ["M7", 376.920, 92.340], ["M7", 371.160, 0.000], ["M7", 371.160, 92.340], ["M7", 365.400, 0.000], ["M7", 365.400, 92.340], ["M7", 359.640, 0.000], ["M7", 359.640, 92.340], ["M7", 353.880, 0.000], ["M7", 353.880, 92.340], ["M7", 348.120, 0.000], ["M7", 348.120, 92.340], ["M7", 342.360, 0.000], ["M7", 342.360, 92.340], ["M7", 336.600, 0.000], ["M7", 336.600, 92.340], ["M7", 330.840, 0.000], ["M7", 330.840, 92.340], ["M7", 325.080, 0.000], ["M7", 325.080, 92.340], ["M7", 319.320, 0.000], ["M7", 319.320, 92.340], ["M7", 313.560, 0.000], ["M7", 313.560, 92.340], ["M7", 307.800, 0.000], ["M7", 307.800, 92.340], ["M7", 302.040, 0.000], ["M7", 302.040, 92.340], ["M7", 296.280, 0.000], ["M7", 296.280, 92.340], ["M7", 290.520, 0.000], ["M7", 290.520, 92.340], ["M7", 284.760, 0.000], ["M7", 284.760, 92.340], ["M7", 279.000, 0.000], ["M7", 279.000, 92.340], ["M7", 273.240, 0.000], ["M7", 273.240, 92.340], ["M7", 267.480, 0.000], ["M7", 267.480, 92.340], ["M7", 261.720, 0.000], ["M7", 261.720, 92.340], ["M7", 255.960, 0.000], ["M7", 255.960, 92.340], ["M7", 250.200, 0.000], ["M7", 250.200, 92.340], ["M7", 244.440, 0.000], ["M7", 244.440, 92.340], ["M7", 238.680, 0.000], ["M7", 238.680, 92.340], ["M7", 232.920, 0.000], ["M7", 232.920, 92.340], ["M7", 227.160, 0.000], ["M7", 227.160, 92.340], ["M7", 221.400, 0.000], ["M7", 221.400, 92.340], ["M7", 215.640, 0.000], ["M7", 215.640, 92.340], ["M7", 209.880, 0.000], ["M7", 209.880, 92.340], ["M7", 204.120, 0.000], ["M7", 204.120, 92.340], ["M7", 198.360, 0.000], ["M7", 198.360, 92.340], ["M7", 192.600, 0.000], ["M7", 192.600, 92.340], ["M7", 186.840, 0.000], ["M7", 186.840, 92.340], ["M7", 181.080, 0.000], ["M7", 181.080, 92.340], ["M7", 175.320, 0.000], ["M7", 175.320, 92.340], ["M7", 169.560, 0.000], ["M7", 169.560, 92.340], ["M7", 163.800, 0.000], ["M7", 163.800, 92.340], ["M7", 158.040, 0.000], ["M7", 158.040, 92.340], ["M7", 152.280, 0.000], ["M7", 152.280, 92.340], ["M7", 146.520, 0.000], ["M7", 146.520, 92.340], ["M7", 140.760, 0.000], ["M7", 140.760, 92.340], ["M7", 135.000, 0.000], ["M7", 135.000, 92.340], ["M7", 129.240, 0.000], ["M7", 129.240, 92.340], ["M7", 123.480, 0.000], ["M7", 123.480, 92.340], ["M7", 117.720, 0.000], ["M7", 117.720, 92.340], ["M7", 111.960, 0.000], ["M7", 111.960, 92.340], ["M7", 106.200, 0.000], ["M7", 106.200, 92.340], ["M7", 100.440, 0.000], ["M7", 100.440, 92.340], ["M7", 94.680, 0.000], ["M7", 94.680, 92.340], ["M7", 88.920, 0.000], ["M7", 88.920, 92.340], ["M7", 83.160, 0.000], ["M7", 83.160, 92.340], ["M7", 77.400, 0.000], ["M7", 77.400, 92.340], ["M7", 71.640, 0.000], ["M7", 71.640, 92.340], ["M7", 65.880, 0.000], ["M7", 65.880, 92.340], ["M7", 60.120, 0.000], ["M7", 60.120, 92.340], ["M7", 54.360, 0.000], ["M7", 54.360, 92.340], ["M7", 48.600, 0.000], ["M7", 48.600, 92.340], ["M7", 42.840, 0.000], ["M7", 42.840, 92.340], ["M7", 37.080, 0.000], ["M7", 37.080, 92.340], ["M7", 31.320, 0.000], ["M7", 31.320, 92.340], ["M7", 25.560, 0.000], ["M7", 25.560, 92.340], ["M7", 19.800, 0.000], ["M7", 19.800, 92.340], ["M7", 14.040, 0.000], ["M7", 14.040, 92.340], ["M7", 8.280, 0.000], ["M7", 8.280, 92.340], ["M7", 2.520, 0.000], ["M7", 2.520, 92.340]]

# Own checks on their bad inputs
# The patch planner stops where the new netlist holds a register that the routed block lacks, since the ECO may add
# none.
[[fault]]
name = "eco_patch_register_added"
build = '''sed -i '/^endmodule/i\  DFFHQNx1_ASAP7_75t_L planted_register (.CLK(clk), .D(idx_valid), .QN());' build/eco1/synth/vcache.v'''
command = "python3 scripts/eco_patch.py --routed build/flow/6_final.v --new build/eco1/synth/vcache.v --inserted 'scan_out*' --liberty 'build/platform/lib/*SS*.lib' 'build/platform/lib/fake*.lib' --out build/eco1/patch_fault.tcl"
says = "registers of the new netlist are not in the routed one"
# A project copy past 3 GB holds only the built files that a fault names, so the planner's Liberty is named here.
needs = ["build/flow/6_final.v", "build/eco1/synth/vcache.v",
  "build/platform/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "build/platform/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "build/platform/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/platform/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/platform/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/platform/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/platform/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "build/platform/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib"]
release = true
