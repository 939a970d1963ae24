# Vertex cache sign-off
include = "signoff/vcache.limits.toml"
design = "design.json"

# About 70,000 cells after routing, so every tool gets three times its default time
patience = 3

# Build folders, which -D flow=FOLDER points at another layout run
[vars]
flow = "build/flow"

[files]
synth = "build/synth/vcache.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Hold margin that the block gives a top that times it flat (specification, Timing budget)
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Looked-up entries ahead of a blocked assembly once the window stops the input, 95 or 96 at WINDOW_DEPTH 96
[[goal]]
figure = "bench_min_lookahead"
min = 95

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
# Each fault plants the bad input of one demonstration of tests/faults or the Makefile in signoff's copy of the
# project and runs the check unchanged. OpenROAD runs on one thread here, since signoff runs the faults side by side.

# Platform check
[[fault]]
name = "platform_changed_rule"
patch = "tests/faults/platform_changed_rule.patch"
command = "python3 platform/make_platform.py build/platform && python3 platform/check_platform.py build/platform"
says = "CHANGED technology LEF LAYER M4"
release = true

# Floorplan check
[[fault]]
name = "floorplan_utilization_target"
build = "echo 'set utilization_target 0.60' >> flow/settings.tcl"
command = "openroad -no_init -no_splash -threads 1 -exit -db build/flow/2_pdn.odb scripts/check_floorplan.tcl"
says = "check floorplan: FAIL settings_utilization"
needs = ["build/flow/2_pdn.odb"]
release = true

[[fault]]
name = "floorplan_bank_turned"
build = "BAD_ODB=build/flow/2_pdn_bad.odb openroad -no_init -no_splash -threads 1 -exit -db build/flow/2_pdn.odb scripts/bad_floorplan.tcl && mv build/flow/2_pdn_bad.odb build/flow/2_pdn.odb"
command = "openroad -no_init -no_splash -threads 1 -exit -db build/flow/2_pdn.odb scripts/check_floorplan.tcl"
says = "check floorplan: FAIL bank_orientation"
needs = ["build/flow/2_pdn.odb"]
release = true

[[fault]]
name = "floorplan_netlist_grown"
build = "BAD_ODB=build/flow/2_pdn_bad.odb openroad -no_init -no_splash -threads 1 -exit -db build/flow/2_pdn.odb scripts/bad_utilization.tcl && mv build/flow/2_pdn_bad.odb build/flow/2_pdn.odb"
command = "openroad -no_init -no_splash -threads 1 -exit -db build/flow/2_pdn.odb scripts/check_floorplan.tcl"
says = "check floorplan: FAIL utilization"
needs = ["build/flow/2_pdn.odb"]
release = true

# Strap track check
[[fault]]
name = "straps_dense"
build = "mkdir -p build/straps_bad && cp build/flow/2_taps.odb build/straps_bad/ && FLOW_DIR=build/straps_bad FLOW_OVERRIDES=tests/faults/dense_straps.tcl PLATFORM_TCL=build/platform/platform.tcl NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit flow/pdn.tcl > build/straps_bad/2_pdn.log && mv build/straps_bad/2_pdn.odb build/flow/2_pdn.odb"
command = "openroad -no_init -no_splash -threads 1 -exit -db build/flow/2_pdn.odb scripts/strap_tracks.tcl"
says = "1 layers over their limit"
needs = ["build/flow/2_pdn.odb", "build/flow/2_taps.odb"]
release = true

# Constraint checks of the flow
[[fault]]
name = "flow_unmatched_constraint"
build = "echo 'set_false_path -from [get_ports no_such_port]' >> constraints/vcache_func.sdc"
command = "FLOW_DIR=build/flow_sdc SDC_FILE=constraints/vcache_func.sdc SYNTH_DIR=build/synth PLATFORM_TCL=build/platform/platform.tcl NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit flow/floorplan.tcl"
says = "the first: [WARNING STA-0366] port 'no_such_port' not found"
needs = ["build/synth/vcache.v"]
release = true

[[fault]]
name = "flow_unconstrained_outputs"
build = "sed -i '/launch_outputs$/d' constraints/vcache_func.sdc"
command = "FLOW_DIR=build/flow_sdc SDC_FILE=constraints/vcache_func.sdc SYNTH_DIR=build/synth PLATFORM_TCL=build/platform/platform.tcl NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit flow/floorplan.tcl"
says = "check_setup found problems"
needs = ["build/synth/vcache.v"]
release = true

# Flavour mix check
[[fault]]
name = "vt_mix_slvt_over"
build = '''awk '/_ASAP7_75t_L / && ++cells % 5 < 2 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' build/synth/vcache.v > build/synth/slvt.v && mv build/synth/slvt.v build/synth/vcache.v'''
command = "python3 scripts/check_vt_mix.py build/synth/vcache.v"
says = "check_vt_mix: FAIL: SLVT 40.0%"
needs = ["build/synth/vcache.v"]
release = true

[[fault]]
name = "vt_mix_unparsed_verilog"
build = '''sed -i -E '0,/^(  [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ [^ ]+) \($/s//\1/' build/synth/vcache.v'''
command = "python3 scripts/check_vt_mix.py build/synth/vcache.v"
says = "has no connection list"
needs = ["build/synth/vcache.v"]
release = true

[[fault]]
name = "vt_mix_unparsed_def"
build = '''sed -i -E '0,/^(    - [^ ]+) [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ \+/s//\1 +/' build/flow/6_final.def'''
command = "python3 scripts/check_vt_mix.py build/flow/6_final.def"
says = "unparsed component"
needs = ["build/flow/6_final.def"]
release = true

# Four-state reset check
[[fault]]
name = "xprop_unreset_output"
build = '''sed -i -e 's/\.Y(idx_ready)/.Y()/' -e '/^endmodule/i\  DFFHQNx1_ASAP7_75t_L planted_ready (.CLK(clk), .D(idx_ready), .QN(idx_ready));' build/synth/vcache.v'''
command = "scripts/xprop_reset.sh build/synth/vcache.v"
says = "xprop: FAIL: idx_ready unknown"
needs = ["build/synth/vcache.v"]
release = true

# Scan shift check
[[fault]]
name = "scan_broken_chain"
build = '''sed -i 's/^    \.SI(stage_a_qn));$/    .SI());/' tests/cases/scan_two_chains.v'''
command = "scripts/scan_shift.sh tests/cases/scan_two_chains.v --chains 2"
says = "chain 0 is broken: flop stage_b has no SI connection"
release = true

[[fault]]
name = "scan_enable_stuck"
build = '''sed -i "/SDFHx1_ASAP7_75t_L stage_e /,/\.SE(/s/\.SE(scan_en)/.SE(1'b0)/" tests/cases/scan_two_chains.v'''
command = "scripts/scan_shift.sh tests/cases/scan_two_chains.v --chains 2"
says = "scan: chain 1: FAIL"
release = true

[[fault]]
name = "scan_wrong_length"
build = "sed -i 's/^chain 0: 3 flops/chain 0: 4 flops/' tests/cases/scan_two_chains_report.txt"
command = "scripts/scan_shift.sh tests/cases/scan_two_chains.v --chains 2 --report tests/cases/scan_two_chains_report.txt"
says = "chain 0: the report gives 4 flops, the netlist 3"
release = true

# Track and IR report
[[fault]]
name = "track_ir_unparsed_straps"
build = "sed -i 's/share 10.54%/share ten%/' tests/cases/track_ir_straps.txt"
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out build/track_ir_case.txt"
says = "unparsed line"
release = true

[[fault]]
name = "track_ir_no_m7"
build = "sed -i '/^M7 /d' tests/cases/track_ir_straps.txt"
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out build/track_ir_case.txt"
says = "must give M6 and M7 exactly once each"
release = true

[[fault]]
name = "track_ir_unparsed_layers"
build = "sed -i 's/grid   0.25%/grid  n\\/a/' tests/cases/track_ir_layers.txt"
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out build/track_ir_case.txt"
says = "unparsed line"
release = true

[[fault]]
name = "track_ir_no_m3"
build = "sed -i '/^M3 /d' tests/cases/track_ir_layers.txt"
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out build/track_ir_case.txt"
says = "must give M1, M2, M3"
release = true

[[fault]]
name = "track_ir_no_vss_drop"
build = '''python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]["items"][1]; json.dump(report, open(sys.argv[1], "w"))' tests/cases/track_ir_signoff/report.json'''
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out build/track_ir_case.txt"
says = "has no IR item drop/VSS"
release = true

[[fault]]
name = "track_ir_vss_over_limit"
build = '''sed -i 's/1.2 % (at most 2.5)/3.1 % (at most 2.5)/; s/"ir_drop_pct": 1.2/"ir_drop_pct": 3.1/' tests/cases/track_ir_signoff/report.json'''
command = "python3 scripts/track_ir_report.py --straps tests/cases/track_ir_straps.txt --layers tests/cases/track_ir_layers.txt --signoff tests/cases/track_ir_signoff/report.json --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out build/track_ir_case.txt"
says = "track_ir_report: FAIL, written to"
release = true

# Pin order comparison
# Make is told (-o) to take the floorplan database and the platform as built, so that the comparison reads the
# stage's pin orders instead of rerunning the stage in signoff's copy.
[[fault]]
name = "pin_order_swapped"
build = '''awk 'NR == 4 { held = $0; next } NR == 5 { printf "%-20s %s\n", $1, substr(held, 22); split(held, first); printf "%-20s %s\n", first[1], substr($0, 22); next } { print }' handoff/pin_order_west.txt > build/pin_order_west.txt && mv build/pin_order_west.txt handoff/pin_order_west.txt'''
command = "make -o build/flow/2_floorplan.odb -o build/platform/platform.mk check-pin-orders"
says = "check-pin-orders: FAIL: west edge differs"
needs = ["build/flow/reports/pin_order_west.txt", "build/flow/reports/pin_order_north.txt", "build/flow/reports/pin_order_south.txt", "build/flow/reports/pin_order_east.txt"]
release = true

# Clock insertion delay
# Both bad inputs stop the script before it reads the routed block. A clean copy passes only with the routed block
# and three SPEF files, so these are listed although the faults never read them. The faults take the hand-off views'
# SPEF files: signoff copies only report.json out of a sign-off run's folder, so the sign-off run's own SPEF files,
# the script's default, never reach the copy.
[[fault]]
name = "clock_insertion_wrong_corner"
build = "sed -i -e 's/foreach corner,SS TT FF,/foreach corner,SSG TT FF,/' -e 's/^CLOCK_SPEF_SS ?=/CLOCK_SPEF_SSG ?=/' Makefile"
command = "make -o build/flow/6_final.odb -o build/platform/platform.mk clock-insertion NUM_THREADS=1 CLOCK_SPEF_SS=build/views/vcache_ss.spef CLOCK_SPEF_TT=build/views/vcache_tt.spef CLOCK_SPEF_FF=build/views/vcache_ff.spef"
says = "corner 'SSG' is not SS, TT or FF"
needs = ["build/flow/6_final.odb", "build/views/vcache_ss.spef", "build/views/vcache_tt.spef", "build/views/vcache_ff.spef"]
release = true

[[fault]]
name = "clock_insertion_other_design"
build = "sed -i '0,/^[*]DESIGN \"vcache\"$/s//*DESIGN \"fetch_unit\"/' build/views/vcache_ss.spef"
command = "make -o build/flow/6_final.odb -o build/platform/platform.mk clock-insertion NUM_THREADS=1 CLOCK_SPEF_SS=build/views/vcache_ss.spef CLOCK_SPEF_TT=build/views/vcache_tt.spef CLOCK_SPEF_FF=build/views/vcache_ff.spef"
says = "is a SPEF of 'fetch_unit', not of vcache"
needs = ["build/flow/6_final.odb", "build/views/vcache_ss.spef", "build/views/vcache_tt.spef", "build/views/vcache_ff.spef"]
release = true

# Generated files committed for the neighbours: each edge's pin order equals the one that the floorplan stage writes
[[rebuilt]]
committed = "handoff/pin_order_*.txt"
built = "build/flow/reports/pin_order_*.txt"
