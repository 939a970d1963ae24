#!/usr/bin/env bash
# Track and IR summary against bad inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the summary on one bad input and expect it to fail with the given words
expect_failure() {
  local name=$1
  local straps=$2
  local report=$3
  local words=$4
  echo "track_ir_bad: running scripts/track_ir_report.py on $name"
  python3 scripts/track_ir_report.py --straps "$straps" --signoff "$report" \
    --limits signoff/vcache.limits.toml --out "$work/out.txt" > "$work/check.log" 2>&1
  local status=$?
  sed 's/^/    /' "$work/check.log"
  if [ "$status" = 0 ]; then
    echo "track_ir_bad: the summary passed $name"
    failed=1
  elif ! grep -qF "$words" "$work/check.log"; then
    echo "track_ir_bad: the summary did not print '$words'"
    failed=1
  fi
}

# Write a good strap report and a good sign-off report
cat > "$work/straps.txt" <<'REPORT'
M6  straps   22  tracks  1443  blocked    152.1 track lengths  share 10.54%  limit 15.00%  pass
M7  straps  144  tracks  7214  blocked   1584.0 track lengths  share 21.96%  limit 25.00%  pass
REPORT
cat > "$work/report.json" <<'REPORT'
{"figures": {"power_mw": 40.0, "macro_power_mw": 29.0, "leakage_power_mw": 0.5, "clock_power_mw": 6.0,
 "ir_drop_pct": 1.2, "ir_drop_mv": 8.4}, "checks": {"power": {"status": "pass"}, "ir": {"status": "pass"}}}
REPORT

# Break each input in turn
sed 's/share 10.54%/share ten%/' "$work/straps.txt" > "$work/straps_unparsed.txt"
expect_failure "an unparsed strap line" "$work/straps_unparsed.txt" "$work/report.json" "unparsed line"
head -1 "$work/straps.txt" > "$work/straps_short.txt"
expect_failure "a report without M7" "$work/straps_short.txt" "$work/report.json" "M6 and M7 exactly once"
sed 's/"ir_drop_pct": 1.2, //' "$work/report.json" > "$work/report_no_ir.json"
expect_failure "a sign-off report without the IR figure" "$work/straps.txt" "$work/report_no_ir.json" "has no figure ir_drop_pct"
sed 's/"ir_drop_pct": 1.2/"ir_drop_pct": 3.1/' "$work/report.json" > "$work/report_high_ir.json"
expect_failure "a drop over the limit" "$work/straps.txt" "$work/report_high_ir.json" "track_ir_report: FAIL"

if [ "$failed" != 0 ]; then
    echo "track_ir_bad: FAIL: the summary did not fail as it must on every bad input"
    exit 1
fi
echo "track_ir_bad: PASS: the summary failed on all four bad inputs"
