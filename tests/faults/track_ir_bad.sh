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

# Copy the good strap report and sign-off report of tests/cases
cp tests/cases/track_ir_straps.txt "$work/straps.txt"
cp tests/cases/track_ir_signoff.json "$work/report.json"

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
