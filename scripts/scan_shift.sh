#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh NETLIST [--chains N] [--report CHAIN_REPORT]"
netlist="${1:-}"
chains=16
report=""
shift || true
while [[ $# -gt 0 ]]; do
  case "$1" in
    --chains) chains="$2"; shift 2 ;;
    --report) report="$2"; shift 2 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
build="${CHECKS_DIR:-build/checks}/scan/$(basename "${netlist%.v}")"

# Stop with a verdict of failure
fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# Check the tools and inputs
[[ -n "$netlist" ]] || { echo "$usage"; fail "no netlist given"; }
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f "$netlist" ]] || fail "no netlist $netlist"
[[ -z "$report" || -f "$report" ]] || fail "no chain report $report"
[[ -d "$kit" ]] || fail "no ASAP7 cell models in $kit"
mkdir -p "$build"
echo "scan_shift: shifting $chains chains of $netlist in $build"

# Write the kit's cell models in all three flavours
# The kit ships Verilog for its RVT cells alone, and the LVT and SLVT cells have the same function, so each
# module is copied under the other flavours' names. Primitives that several files define are kept once.
cells="$build/asap7_cells.v"
kit_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit/empty.v")
awk '/^primitive / { keep = !($2 in seen); seen[$2] = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
  "${kit_files[@]}" > "$cells"
for flavour in R L SL; do
  awk '/^primitive / { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "${kit_files[@]}" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" >> "$cells"
done

# Give each edge-triggered flop 10 ps from clock to output
# The models have no delays, so a clock edge reaches each flop after as many simulation steps as its clock path has
# cells. A flop five or more cell models deeper in the clock tree than its predecessor on the chain, such as one on
# a leaf behind a clock gate and a split leaf buffer, then took its predecessor's new value in the same edge and the
# chain read one flop short. Hold on the shift paths is judged by sign-off's timing in shift mode, not here.
awk '/^module / { flop = ($2 ~ /^(DFF|SDF)/) }
     flop && /^[ \t]*buf \((Q|QN), int_fwire_IQN?\);/ { sub(/buf \(/, "buf #(0.01) ("); delayed++ }
     { print }
     END { print delayed > "/dev/stderr" }' "$cells" > "$cells.delayed" 2> "$build/delayed_flops.txt" \
  || fail "could not give the flop models a delay"
mv "$cells.delayed" "$cells"
delayed=$(cat "$build/delayed_flops.txt")
flop_models=$(grep -cE '^module (DFF|SDF)' "$cells")
[[ "$flop_models" -gt 0 && "$delayed" == "$flop_models" ]] \
  || fail "${delayed:-no} outputs of $flop_models flop models were given a delay in $cells"
echo "scan_shift: $delayed flop model outputs given 10 ps from clock to output"

# Give the physical-only cells that the kit has no model for an empty module
for cell in $(grep -ohE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u); do
  grep -q "^module $cell\b" "$cells" || echo "module $cell; endmodule" >> "$cells"
done
echo "scan_shift: $(grep -c '^module' "$cells") kit cell models in $cells"

# Trace the chains and write the testbench
models=(models/*.sv)
report_option=()
[[ -n "$report" ]] && report_option=(--report "$report")
python3 tb/vcache_scan_tb.py "$netlist" --models "$cells" "${models[@]}" --chains "$chains" "${report_option[@]}" \
  --output "$build/vcache_scan_tb.sv"
trace_status=$?
[[ $trace_status -le 1 ]] || fail "the netlist could not be traced"

# Build
echo "scan_shift: compiling $build/vcache_scan_tb.sv with the netlist, ${models[*]} and the cell models"
if ! iverilog -g2012 -o "$build/scan.vvp" -s vcache_scan_tb "$build/vcache_scan_tb.sv" "$netlist" "${models[@]}" \
    "$cells" > "$build/compile.log" 2>&1; then
  grep -E ": error: " "$build/compile.log" | sort -u | head -20
  fail "Icarus could not compile the netlist, see $build/compile.log"
fi

# Run
echo "scan_shift: running, log in $build/run.log"
timeout 1800 vvp -n "$build/scan.vvp" > "$build/run.log" 2>&1
status=$?
grep -E '^scan: ' "$build/run.log"
[[ $status -eq 0 ]] || fail "the simulation ended with exit $status"
grep -q '^scan: PASS' "$build/run.log" || fail "a chain did not shift as expected ($netlist)"
[[ $trace_status -eq 0 ]] || fail "the trace found faults in the chains ($netlist)"
echo "scan_shift: PASS: $chains chains of $netlist shift their patterns"
