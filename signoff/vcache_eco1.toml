# Vertex cache functional ECO vcache_eco1, function side
name = "vcache_eco1"
include = "signoff/vcache.limits.toml"

# The patched copy that make eco-source writes
design = "build/eco1/design.json"

# About 70,000 cells after routing, so every tool gets three times its default time
patience = 3

# Looked-up entries ahead of a blocked assembly at WINDOW_DEPTH 96, one fewer after an odd entry
[[goal]]
figure = "bench_min_lookahead"
min = 95

# SRAM macros, with the kit's typical Liberty and the copy's models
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
