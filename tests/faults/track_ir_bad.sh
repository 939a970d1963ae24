#!/usr/bin/env bash
# Track and IR report against bad inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the report on one set of inputs, the sign-off run being a folder with report.json
run_report() {
  python3 scripts/track_ir_report.py --straps "$1" --layers "$2" --signoff "$3/report.json" \
    --limits signoff/vcache.limits.toml --run T1 --commit 0000000 --out "$work/out.txt" "${@:4}" > "$work/check.log" 2>&1
}

# Run the report on one bad input and expect it to fail with the given words
expect_failure() {
  local name=$1
  local words=$5
  echo "track_ir_bad: running scripts/track_ir_report.py on $name"
  run_report "$2" "$3" "$4" "${@:6}"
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

# Copy the good strap and layer reports and sign-off run of tests/cases
cp tests/cases/track_ir_straps.txt "$work/straps.txt"
cp tests/cases/track_ir_layers.txt "$work/layers.txt"
cp -r tests/cases/track_ir_signoff "$work/good"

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

# Scale the macros' power as a speed grade does
scaled=(--scaled-macro-mw fakeram_256x128=3.11 --scaled-macro-mw fakeregfile_128x64=1.22)
echo "track_ir_bad: running scripts/track_ir_report.py on good inputs with the macros' power scaled"
if ! run_report "$work/straps.txt" "$work/layers.txt" "$work/good" "${scaled[@]}"; then
  sed 's/^/    /' "$work/check.log"
  echo "track_ir_bad: FAIL: the report failed on good inputs with the macros' power scaled"
  exit 1
fi
expect_failure "a macro that the limits lack" "$work/straps.txt" "$work/layers.txt" "$work/good" \
  "is not in the [power] macro_mw table" --scaled-macro-mw fakeram_256x128=3.11 --scaled-macro-mw fakeregfile_128x32=1.22
expect_failure "a macro scaled below the specification's power" "$work/straps.txt" "$work/layers.txt" "$work/good" \
  "below the specification" --scaled-macro-mw fakeram_256x128=2.5
cp -r "$work/good" "$work/near_vss"
sed 's/1.2 % (at most 2.5), 8.4 mV/2.3 % (at most 2.5), 16.1 mV/; s/"ir_drop_pct": 1.2, "ir_drop_mv": 8.4/"ir_drop_pct": 2.3, "ir_drop_mv": 16.1/' \
  "$work/good/report.json" > "$work/near_vss/report.json"
expect_failure "a VSS drop within the limit that the scaled macros take over it" "$work/straps.txt" "$work/layers.txt" \
  "$work/near_vss" "at the scaled macro power is over the 2.5% limit" "${scaled[@]}"

# Take the drop at the scaled macro power from signoff's own run of a configuration with that power
cp -r tests/cases/track_ir_scaled "$work/scaled"
exact=("${scaled[@]}" --scaled-signoff "$work/scaled/report.json")
echo "track_ir_bad: running scripts/track_ir_report.py on good inputs with signoff's drop at the scaled power"
if ! run_report "$work/straps.txt" "$work/layers.txt" "$work/good" "${exact[@]}"; then
  sed 's/^/    /' "$work/check.log"
  echo "track_ir_bad: FAIL: the report failed on good inputs with signoff's drop at the scaled power"
  exit 1
fi
for case in scaled_high scaled_other; do
  cp -r "$work/scaled" "$work/$case"
done
sed 's/1.3 % (at most 2.5), 9.1 mV/2.6 % (at most 2.5), 18.2 mV/; s/"ir_drop_pct": 1.3, "ir_drop_mv": 9.1/"ir_drop_pct": 2.6, "ir_drop_mv": 18.2/' \
  "$work/scaled/report.json" > "$work/scaled_high/report.json"
expect_failure "a VSS drop over the limit in signoff's run at the scaled power" "$work/straps.txt" "$work/layers.txt" \
  "$work/good" "VSS drop 2.60% at the scaled macro power is over the 2.5% limit" "${scaled[@]}" \
  --scaled-signoff "$work/scaled_high/report.json"
sed 's/"0*1"/"'"$(printf '%064d' 2)"'"/' "$work/scaled/report.json" > "$work/scaled_other/report.json"
expect_failure "a run at the scaled power on another database" "$work/straps.txt" "$work/layers.txt" "$work/good" \
  "did not read the same database" "${scaled[@]}" --scaled-signoff "$work/scaled_other/report.json"
expect_failure "the grade's own run given as the one at the scaled power" "$work/straps.txt" "$work/layers.txt" \
  "$work/good" "is a run of vcache_1ghz itself" "${scaled[@]}" --scaled-signoff "$work/good/report.json"
expect_failure "a run at the scaled power without the scaled figures" "$work/straps.txt" "$work/layers.txt" \
  "$work/good" "needs the --scaled-macro-mw figures" --scaled-signoff "$work/scaled/report.json"

if [ "$failed" != 0 ]; then
  echo "track_ir_bad: FAIL: the report did not fail as it must on every bad input"
  exit 1
fi
echo "track_ir_bad: PASS: the report passed the good inputs and failed on all thirteen bad inputs"
