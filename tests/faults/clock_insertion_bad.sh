#!/usr/bin/env bash
# Clock insertion script against bad inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
platform=${PLATFORM_TCL:-build/platform/platform.tcl}
database=${FLOW_DIR:-build/flow}/2_pdn.odb
failed=0

# Check the inputs that every case shares
for file in "$platform" "$database"; do
  if [ ! -f "$file" ]; then
    echo "clock_insertion_bad: FAIL: $file is missing"
    exit 1
  fi
done

# Run the script on one bad input and expect it to fail with the given words
expect_failure() {
  local name=$1
  local corner=$2
  local spef=$3
  local words=$4
  echo "clock_insertion_bad: running scripts/clock_insertion.tcl on $name"
  CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_DB=$database CLOCK_REPORT=$work/report.txt PLATFORM_TCL=$platform \
    SDC_FILE=constraints/vcache_func.sdc openroad -no_init -no_splash -threads 1 -exit scripts/clock_insertion.tcl \
    > "$work/check.log" 2>&1
  local status=$?
  grep -v -e '^\[INFO ODB' -e 'STA-1212' "$work/check.log" | sed 's/^/    /'
  if [ "$status" = 0 ]; then
    echo "clock_insertion_bad: the script passed $name"
    failed=1
  elif ! grep -qF "$words" "$work/check.log"; then
    echo "clock_insertion_bad: the script did not print '$words'"
    failed=1
  fi
}

# Write a SPEF of another design and one of this design with a net that it lacks
write_spef() {
  cat > "$1" <<SPEF
*SPEF "ieee 1481-1999"
*DESIGN "$2"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
$3 I

*D_NET $3 0.001
*CONN
*P $3 I
*CAP
1 $3 0.001
*END
SPEF
}
write_spef "$work/other_design.spef" fetch_unit fetch_valid
write_spef "$work/foreign_net.spef" vcache no_such_port

# Break the corner and each SPEF in turn
expect_failure "a corner that the flow lacks" SSG "$work/other_design.spef" "corner 'SSG' is not SS, TT or FF"
expect_failure "a missing SPEF" TT "$work/missing.spef" "CLOCK_SPEF file $work/missing.spef is missing"
expect_failure "a SPEF of another design" FF "$work/other_design.spef" "is a SPEF of 'fetch_unit', not of vcache"
expect_failure "a SPEF with a net that the block lacks" SS "$work/foreign_net.spef" "read_spef warned"

if [ "$failed" != 0 ]; then
  echo "clock_insertion_bad: FAIL: the script did not fail as it must on every bad input"
  exit 1
fi
echo "clock_insertion_bad: PASS: the script failed on all four bad inputs"
