# Vertex cache speed grade vcache_1ghz
name = "vcache_1ghz"
include = "signoff/vcache.limits.toml"

# The design description that make grade-source writes: design.json with the clock at 1.0 ns
design = "build/1ghz/design.json"

# About 70,000 cells after routing, so every tool gets three times its default time
patience = 3

# Build folder of the grade, which -D points at another run
[vars]
flow = "build/1ghz/flow"

[files]
synth = "build/1ghz/synth/vcache.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The grade's clock (specification, Timing budget at 1.0 GHz); the limits' 1.111 ns is a longest period
[[goal]]
figure = "period_ns"
max = 1.000

# Hold margin that the block gives a top that times it flat (specification, Timing budget)
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Looked-up entries ahead of a blocked assembly once the window stops the input, 95 or 96 at WINDOW_DEPTH 96
[[goal]]
figure = "bench_min_lookahead"
min = 95

# Modes, with the grade's constraints: the 900 MHz ones with the functional clock at 1.000 ns
[[mode]]
name = "func"
sdc = ["constraints/1ghz/vcache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/vcache_shift.sdc"]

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
# The Liberty here is the kit's without its power, since signoff adds the specification's analysis power of each
# macro to the Liberty's own. That power is given at 900 MHz; the track and IR report estimates the drop with it
# scaled to 1.0 GHz.
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/lef/fakeram_256x128.lef"
lib = { typical = "build/platform/analysis/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/analysis/fakeregfile_128x64.lib" }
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
sources.VDD = [["M7", 458.232, 0.000], ["M7", 458.232, 92.340], ["M7", 452.472, 0.000], ["M7", 452.472, 92.340], ["M7", 446.712, 0.000], ["M7", 446.712, 92.340], ["M7", 440.952, 0.000], ["M7", 440.952, 92.340], ["M7", 435.192, 0.000], ["M7", 435.192, 92.340], ["M7", 429.432, 0.000], ["M7", 429.432, 92.340], ["M7", 423.672, 0.000], ["M7", 423.672, 92.340], ["M7", 417.912, 0.000], ["M7", 417.912, 92.340], ["M7", 412.152, 0.000], ["M7", 412.152, 92.340], ["M7", 406.392, 0.000], ["M7", 406.392, 92.340], ["M7", 400.632, 0.000], ["M7", 400.632, 92.340], ["M7", 394.872, 0.000], ["M7", 394.872, 92.340], ["M7", 389.112, 0.000], ["M7", 389.112, 92.340], ["M7", 383.352, 0.000], ["M7", 383.352, 92.340], ["M7", 377.592, 0.000], ["M7", 377.592, 92.340], ["M7", 371.832, 0.000], ["M7", 371.832, 92.340], ["M7", 366.072, 0.000], ["M7", 366.072, 92.340], ["M7", 360.312, 0.000], ["M7", 360.312, 92.340], ["M7", 354.552, 0.000], ["M7", 354.552, 92.340], ["M7", 348.792, 0.000], ["M7", 348.792, 92.340], ["M7", 343.032, 0.000], ["M7", 343.032, 92.340], ["M7", 337.272, 0.000], ["M7", 337.272, 92.340], ["M7", 331.512, 0.000], ["M7", 331.512, 92.340], ["M7", 325.752, 0.000], ["M7", 325.752, 92.340], ["M7", 319.992, 0.000], ["M7", 319.992, 92.340], ["M7", 314.232, 0.000], ["M7", 314.232, 92.340], ["M7", 308.472, 0.000], ["M7", 308.472, 92.340], ["M7", 302.712, 0.000], ["M7", 302.712, 92.340], ["M7", 296.952, 0.000], ["M7", 296.952, 92.340], ["M7", 291.192, 0.000], ["M7", 291.192, 92.340], ["M7", 285.432, 0.000], ["M7", 285.432, 92.340], ["M7", 279.672, 0.000], ["M7", 279.672, 92.340], ["M7", 273.912, 0.000], ["M7", 273.912, 92.340], ["M7", 268.152, 0.000], ["M7", 268.152, 92.340], ["M7", 262.392, 0.000], ["M7", 262.392, 92.340], ["M7", 256.632, 0.000], ["M7", 256.632, 92.340], ["M7", 250.872, 0.000], ["M7", 250.872, 92.340], ["M7", 245.112, 0.000], ["M7", 245.112, 92.340], ["M7", 239.352, 0.000], ["M7", 239.352, 92.340], ["M7", 233.592, 0.000], ["M7", 233.592, 92.340], ["M7", 227.832, 0.000], ["M7", 227.832, 92.340], ["M7", 222.072, 0.000], ["M7", 222.072, 92.340], ["M7", 216.312, 0.000], ["M7", 216.312, 92.340], ["M7", 210.552, 0.000], ["M7", 210.552, 92.340], ["M7", 204.792, 0.000], ["M7", 204.792, 92.340], ["M7", 199.032, 0.000], ["M7", 199.032, 92.340], ["M7", 193.272, 0.000], ["M7", 193.272, 92.340], ["M7", 187.512, 0.000], ["M7", 187.512, 92.340], ["M7", 181.752, 0.000], ["M7", 181.752, 92.340], ["M7", 175.992, 0.000], ["M7", 175.992, 92.340], ["M7", 170.232, 0.000], ["M7", 170.232, 92.340], ["M7", 164.472, 0.000], ["M7", 164.472, 92.340], ["M7", 158.712, 0.000], ["M7", 158.712, 92.340], ["M7", 152.952, 0.000], ["M7", 152.952, 92.340], ["M7", 147.192, 0.000], ["M7", 147.192, 92.340], ["M7", 141.432, 0.000], ["M7", 141.432, 92.340], ["M7", 135.672, 0.000], ["M7", 135.672, 92.340], ["M7", 129.912, 0.000], ["M7", 129.912, 92.340], ["M7", 124.152, 0.000], ["M7", 124.152, 92.340], ["M7", 118.392, 0.000], ["M7", 118.392, 92.340], ["M7", 112.632, 0.000], ["M7", 112.632, 92.340], ["M7", 106.872, 0.000], ["M7", 106.872, 92.340], ["M7", 101.112, 0.000], ["M7", 101.112, 92.340], ["M7", 95.352, 0.000], ["M7", 95.352, 92.340], ["M7", 89.592, 0.000], ["M7", 89.592, 92.340], ["M7", 83.832, 0.000], ["M7", 83.832, 92.340], ["M7", 78.072, 0.000], ["M7", 78.072, 92.340], ["M7", 72.312, 0.000], ["M7", 72.312, 92.340], ["M7", 66.552, 0.000], ["M7", 66.552, 92.340], ["M7", 60.792, 0.000], ["M7", 60.792, 92.340], ["M7", 55.032, 0.000], ["M7", 55.032, 92.340], ["M7", 49.272, 0.000], ["M7", 49.272, 92.340], ["M7", 43.512, 0.000], ["M7", 43.512, 92.340], ["M7", 37.752, 0.000], ["M7", 37.752, 92.340], ["M7", 31.992, 0.000], ["M7", 31.992, 92.340], ["M7", 26.232, 0.000], ["M7", 26.232, 92.340], ["M7", 20.472, 0.000], ["M7", 20.472, 92.340], ["M7", 14.712, 0.000], ["M7", 14.712, 92.340], ["M7", 8.952, 0.000], ["M7", 8.952, 92.340], ["M7", 3.192, 0.000], ["M7", 3.192, 92.340]]
sources.VSS = [["M7", 457.560, 0.000], ["M7", 457.560, 92.340], ["M7", 451.800, 0.000], ["M7", 451.800, 92.340], ["M7", 446.040, 0.000], ["M7", 446.040, 92.340], ["M7", 440.280, 0.000], ["M7", 440.280, 92.340], ["M7", 434.520, 0.000], ["M7", 434.520, 92.340], ["M7", 428.760, 0.000], ["M7", 428.760, 92.340], ["M7", 423.000, 0.000], ["M7", 423.000, 92.340], ["M7", 417.240, 0.000], ["M7", 417.240, 92.340], ["M7", 411.480, 0.000], ["M7", 411.480, 92.340], ["M7", 405.720, 0.000], ["M7", 405.720, 92.340], ["M7", 399.960, 0.000], ["M7", 399.960, 92.340], ["M7", 394.200, 0.000], ["M7", 394.200, 92.340], ["M7", 388.440, 0.000], ["M7", 388.440, 92.340], ["M7", 382.680, 0.000], ["M7", 382.680, 92.340], ["M7", 376.920, 0.000], ["M7", 376.920, 92.340], ["M7", 371.160, 0.000], ["M7", 371.160, 92.340], ["M7", 365.400, 0.000], ["M7", 365.400, 92.340], ["M7", 359.640, 0.000], ["M7", 359.640, 92.340], ["M7", 353.880, 0.000], ["M7", 353.880, 92.340], ["M7", 348.120, 0.000], ["M7", 348.120, 92.340], ["M7", 342.360, 0.000], ["M7", 342.360, 92.340], ["M7", 336.600, 0.000], ["M7", 336.600, 92.340], ["M7", 330.840, 0.000], ["M7", 330.840, 92.340], ["M7", 325.080, 0.000], ["M7", 325.080, 92.340], ["M7", 319.320, 0.000], ["M7", 319.320, 92.340], ["M7", 313.560, 0.000], ["M7", 313.560, 92.340], ["M7", 307.800, 0.000], ["M7", 307.800, 92.340], ["M7", 302.040, 0.000], ["M7", 302.040, 92.340], ["M7", 296.280, 0.000], ["M7", 296.280, 92.340], ["M7", 290.520, 0.000], ["M7", 290.520, 92.340], ["M7", 284.760, 0.000], ["M7", 284.760, 92.340], ["M7", 279.000, 0.000], ["M7", 279.000, 92.340], ["M7", 273.240, 0.000], ["M7", 273.240, 92.340], ["M7", 267.480, 0.000], ["M7", 267.480, 92.340], ["M7", 261.720, 0.000], ["M7", 261.720, 92.340], ["M7", 255.960, 0.000], ["M7", 255.960, 92.340], ["M7", 250.200, 0.000], ["M7", 250.200, 92.340], ["M7", 244.440, 0.000], ["M7", 244.440, 92.340], ["M7", 238.680, 0.000], ["M7", 238.680, 92.340], ["M7", 232.920, 0.000], ["M7", 232.920, 92.340], ["M7", 227.160, 0.000], ["M7", 227.160, 92.340], ["M7", 221.400, 0.000], ["M7", 221.400, 92.340], ["M7", 215.640, 0.000], ["M7", 215.640, 92.340], ["M7", 209.880, 0.000], ["M7", 209.880, 92.340], ["M7", 204.120, 0.000], ["M7", 204.120, 92.340], ["M7", 198.360, 0.000], ["M7", 198.360, 92.340], ["M7", 192.600, 0.000], ["M7", 192.600, 92.340], ["M7", 186.840, 0.000], ["M7", 186.840, 92.340], ["M7", 181.080, 0.000], ["M7", 181.080, 92.340], ["M7", 175.320, 0.000], ["M7", 175.320, 92.340], ["M7", 169.560, 0.000], ["M7", 169.560, 92.340], ["M7", 163.800, 0.000], ["M7", 163.800, 92.340], ["M7", 158.040, 0.000], ["M7", 158.040, 92.340], ["M7", 152.280, 0.000], ["M7", 152.280, 92.340], ["M7", 146.520, 0.000], ["M7", 146.520, 92.340], ["M7", 140.760, 0.000], ["M7", 140.760, 92.340], ["M7", 135.000, 0.000], ["M7", 135.000, 92.340], ["M7", 129.240, 0.000], ["M7", 129.240, 92.340], ["M7", 123.480, 0.000], ["M7", 123.480, 92.340], ["M7", 117.720, 0.000], ["M7", 117.720, 92.340], ["M7", 111.960, 0.000], ["M7", 111.960, 92.340], ["M7", 106.200, 0.000], ["M7", 106.200, 92.340], ["M7", 100.440, 0.000], ["M7", 100.440, 92.340], ["M7", 94.680, 0.000], ["M7", 94.680, 92.340], ["M7", 88.920, 0.000], ["M7", 88.920, 92.340], ["M7", 83.160, 0.000], ["M7", 83.160, 92.340], ["M7", 77.400, 0.000], ["M7", 77.400, 92.340], ["M7", 71.640, 0.000], ["M7", 71.640, 92.340], ["M7", 65.880, 0.000], ["M7", 65.880, 92.340], ["M7", 60.120, 0.000], ["M7", 60.120, 92.340], ["M7", 54.360, 0.000], ["M7", 54.360, 92.340], ["M7", 48.600, 0.000], ["M7", 48.600, 92.340], ["M7", 42.840, 0.000], ["M7", 42.840, 92.340], ["M7", 37.080, 0.000], ["M7", 37.080, 92.340], ["M7", 31.320, 0.000], ["M7", 31.320, 92.340], ["M7", 25.560, 0.000], ["M7", 25.560, 92.340], ["M7", 19.800, 0.000], ["M7", 19.800, 92.340], ["M7", 14.040, 0.000], ["M7", 14.040, 92.340], ["M7", 8.280, 0.000], ["M7", 8.280, 92.340], ["M7", 2.520, 0.000], ["M7", 2.520, 92.340]]

# Own checks on their bad inputs
# The grade's constraints may differ from the 900 MHz part's only in the functional period.
[[fault]]
name = "grade_sdc_budget_cut"
build = '''sed -i 's/^set_input_delay {\*}$outside -max 390 $west_inputs$/set_input_delay {*}$outside -max 350 $west_inputs/' constraints/1ghz/vcache_func.sdc'''
command = "make --no-print-directory check-grade-sdc"
says = "check-grade-sdc: FAIL: constraints/1ghz/vcache_func.sdc differs from the 900 MHz one in more than the period"
release = true

# Generated files committed for the neighbours: each edge's pin order equals the one that the grade's floorplan
# stage writes, since the grade drops into the same chip floorplan
[[rebuilt]]
committed = "handoff/pin_order_*.txt"
built = "build/1ghz/flow/reports/pin_order_*.txt"

# Track and IR report with the macro power scaled to 1.0 GHz
# The command must pass on a clean copy, so each build plants its bad input in a file that the command reads: a VSS
# drop that passes at the analysis power and not at the scaled one, and a limits table without the 128x64 macro.
[[fault]]
name = "track_ir_scaled_vss_over_limit"
build = '''sed -i 's/1.2 % (at most 2.5), 8.4 mV/2.3 % (at most 2.5), 16.1 mV/; s/"ir_drop_pct": 1.2, "ir_drop_mv": 8.4/"ir_drop_pct": 2.3, "ir_drop_mv": 16.1/' tests/cases/track_ir_signoff/report.json'''
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --scaled-macro-mw fakeram_256x128=3.11 --scaled-macro-mw fakeregfile_128x64=1.22 --out build/track_ir_case.txt"
says = "VSS drop bound 2.55% at the scaled macro power is over the 2.5% limit"
release = true

# The grade's figure: signoff's own IR check on the same database with the macros at the scaled power (make
# grade-checks runs it from a configuration that scripts/scaled_power_config.py writes), here a VSS drop over the limit
[[fault]]
name = "track_ir_scaled_run_over_limit"
build = '''sed -i 's/1.3 % (at most 2.5), 9.1 mV/2.6 % (at most 2.5), 18.2 mV/; s/"ir_drop_pct": 1.3, "ir_drop_mv": 9.1/"ir_drop_pct": 2.6, "ir_drop_mv": 18.2/' tests/cases/track_ir_scaled/report.json'''
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --scaled-macro-mw fakeram_256x128=3.11 --scaled-macro-mw fakeregfile_128x64=1.22 --scaled-signoff tests/cases/track_ir_scaled/report.json --out build/track_ir_case.txt"
says = "VSS drop 2.60% at the scaled macro power is over the 2.5% limit"
release = true
