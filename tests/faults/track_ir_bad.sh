#!/usr/bin/env bash
# Track and IR report against bad inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the report on one set of inputs, the sign-off run being a folder with report.json and ir/
run_report() {
  python3 scripts/track_ir_report.py --straps "$1" --layers "$2" --signoff "$3/report.json" \
    --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out "$work/out.txt" > "$work/check.log" 2>&1
}

# Run the report on one bad input and expect it to fail with the given words
expect_failure() {
  local name=$1
  local words=$5
  echo "track_ir_bad: running scripts/track_ir_report.py on $name"
  run_report "$2" "$3" "$4"
  local status=$?
  sed 's/^/    /' "$work/check.log"
  if [ "$status" = 0 ]; then
    echo "track_ir_bad: the report passed $name"
    failed=1
  elif ! grep -qF "$words" "$work/check.log"; then
    echo "track_ir_bad: the report did not print '$words'"
    failed=1
  fi
}

# Write good strap and layer reports and a good sign-off run
cat > "$work/straps.txt" <<'REPORT'
M6  straps   22  tracks  1443  blocked    152.1 track lengths  share 10.54%  limit 15.00%  pass
M7  straps  144  tracks  7214  blocked   1584.0 track lengths  share 21.96%  limit 25.00%  pass
REPORT
cat > "$work/layers.txt" <<'REPORT'
M1  vertical   tracks  12825  grid  15.14%  macros  30.41%  signals  54.45%
M2  horizontal tracks   2393  grid   8.12%  macros  30.45%  signals  61.42%
M3  vertical   tracks  12825  grid   0.25%  macros  30.41%  signals  69.34%
M4  horizontal tracks   1924  grid  19.25%  macros  11.51%  signals  69.24%
M5  vertical   tracks   9619  grid  10.15%  macros   0.00%  signals  89.85%
M6  horizontal tracks   1443  grid  10.69%  macros   0.00%  signals  89.31%
M7  vertical   tracks   7214  grid  24.40%  macros   0.00%  signals  75.60%
REPORT
mkdir -p "$work/good/ir"
cat > "$work/good/report.json" <<'REPORT'
{"figures": {"power_mw": 40.0, "macro_power_mw": 29.0, "leakage_power_mw": 0.5, "clock_power_mw": 6.0,
 "ir_drop_pct": 1.2, "ir_drop_mv": 8.4},
 "checks": {"power": {"status": "pass"}, "ir": {"status": "pass", "items": [
  {"name": "drop/VDD", "status": "pass", "text": "1.1 % (at most 2.5), 7.7 mV at u_first (10.0, 20.0)"},
  {"name": "drop/VSS", "status": "pass", "text": "1.2 % (at most 2.5), 8.4 mV at u_second (30.0, 40.0)"}]}}}
REPORT
for net in VDD VSS; do
  printf 'Net              : %s\nTotal power      : 4.00e-02 W\n' $net > "$work/good/ir/$net.log"
done

# Check that the good inputs pass
echo "track_ir_bad: running scripts/track_ir_report.py on good inputs"
if ! run_report "$work/straps.txt" "$work/layers.txt" "$work/good"; then
  sed 's/^/    /' "$work/check.log"
  echo "track_ir_bad: FAIL: the report failed on good inputs"
  exit 1
fi

# Break each input in turn
sed 's/share 10.54%/share ten%/' "$work/straps.txt" > "$work/straps_unparsed.txt"
expect_failure "an unparsed strap line" "$work/straps_unparsed.txt" "$work/layers.txt" "$work/good" "unparsed line"
head -1 "$work/straps.txt" > "$work/straps_short.txt"
expect_failure "a strap report without M7" "$work/straps_short.txt" "$work/layers.txt" "$work/good" \
  "M6 and M7 exactly once"
sed 's/grid   0.25%/grid  n\/a/' "$work/layers.txt" > "$work/layers_unparsed.txt"
expect_failure "an unparsed layer line" "$work/straps.txt" "$work/layers_unparsed.txt" "$work/good" "unparsed line"
grep -v '^M3 ' "$work/layers.txt" > "$work/layers_short.txt"
expect_failure "a layer report without M3" "$work/straps.txt" "$work/layers_short.txt" "$work/good" \
  "must give M1, M2, M3"
for case in no_vss high_vss; do
  cp -r "$work/good" "$work/$case"
done
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]["items"][1]
json.dump(report, open(sys.argv[2], "w"))' "$work/good/report.json" "$work/no_vss/report.json"
expect_failure "a sign-off report without the VSS drop" "$work/straps.txt" "$work/layers.txt" "$work/no_vss" \
  "has no IR item drop/VSS"
sed 's/1.2 % (at most 2.5)/3.1 % (at most 2.5)/; s/"ir_drop_pct": 1.2/"ir_drop_pct": 3.1/' "$work/good/report.json" \
  > "$work/high_vss/report.json"
expect_failure "a VSS drop over the limit" "$work/straps.txt" "$work/layers.txt" "$work/high_vss" "track_ir_report: FAIL"

if [ "$failed" != 0 ]; then
  echo "track_ir_bad: FAIL: the report did not fail as it must on every bad input"
  exit 1
fi
echo "track_ir_bad: PASS: the report passed the good inputs and failed on all six bad inputs"
