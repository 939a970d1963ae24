#!/usr/bin/env bash
# Lookup protocol model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_DIR:-"$root/build/model"}
threads=4
limit=300
failures=0

mkdir -p "$out"

# Check the tools
for tool in rumur gcc timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool is not installed"
    exit 1
  fi
done

# Build one verifier and run it, leaving its log in the build folder
verify() {
  local name=$1
  local deadlock=$2
  local threads=$3
  local start=$SECONDS

  echo "....  $name: generating and compiling"
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
      "$out/$name.m" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur failed, see $out/$name.rumur.log"
    return 125
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL  $name: gcc failed, see $out/$name.gcc.log"
    return 125
  fi

  echo "....  $name: checking (limit $limit s, $threads threads)"
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  elapsed=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name: no result within $limit s"
    return 125
  fi
  summary=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | sed 's/^[[:space:]]*//; s/\.$//')
  return "$status"
}

# Check a model that must pass
passes() {
  local name=$1
  local deadlock=$2
  verify "$name" "$deadlock" "$threads"
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS  $name: $summary, ${elapsed} s in all"
  else
    [ "$status" -eq 125 ] || echo "FAIL  $name: $(grep -m1 -A2 'error trace for\|violated' "$out/$name.log" | tr -s '\n\t ' ' ')"
    failures=$((failures + 1))
  fi
}

# Run a model as written
clean() {
  local name=$1
  local deadlock=$2
  cp "$root/model/$name.m" "$out/$name.m"
  passes "$name" "$deadlock"
}

# Run a copy with other closing rules, which must still pass
variant() {
  local name=$1
  local model=$2
  local deadlock=$3
  shift 3

  sed "$@" "$root/model/$model.m" > "$out/$name.m"
  if cmp -s "$root/model/$model.m" "$out/$name.m"; then
    echo "FAIL  $name: the edit matched nothing"
    failures=$((failures + 1))
    return
  fi
  passes "$name" "$deadlock"
}

# Run a copy with a seeded bug, which must fail with the expected error
seeded() {
  local name=$1
  local model=$2
  local deadlock=$3
  local expected=$4
  shift 4

  sed "$@" "$root/model/$model.m" > "$out/$name.m"
  if cmp -s "$root/model/$model.m" "$out/$name.m"; then
    echo "FAIL  $name: the seeding edit matched nothing"
    failures=$((failures + 1))
    return
  fi

  # Search one thread wide, so that the counterexample is the same at every run
  verify "$name" "$deadlock" 1
  local status=$?
  if [ "$status" -eq 1 ] && grep -qF "$expected" "$out/$name.log"; then
    echo "XFAIL $name: $expected, found after $summary, ${elapsed} s in all"
    grep -E '^(Startstate|Rule) ' "$out/$name.log" | sed 's/^/      /'
  else
    [ "$status" -eq 125 ] || echo "FAIL  $name: did not fail with \"$expected\" (exit $status)"
    failures=$((failures + 1))
  fi
}

# Slot life cycle by messages
clean slot_lifecycle stuck

# Count one pin per lookup, lowered by released references
one_pin=(
  -e 's/window_pin : 0..WINDOW_DEPTH;/window_pin : 0..15;/'
  -e '/^procedure lower_window_pin/,/^end;/{/assert\|:=/d}'
  -e '/^procedure raise_triangle_pin/,/^end;/{/:=/d}'
  -e '/^procedure release_pin/,/^end;/s/triangle_pin/window_pin/g'
  -e '/^invariant "slot named by a window entry/,/;$/d'
)
seeded slot_lifecycle_one_pin_leak slot_lifecycle stuck "deadlock" "${one_pin[@]}"

# Check the same count for ownership alone, without the leak's deadlock
seeded slot_lifecycle_one_pin_reuse slot_lifecycle off \
  'invariant "window entry names a slot that holds its index" failed' \
  "${one_pin[@]}" -e '/^liveness/,$d'

# Raise the triangle pins when the triangle leaves on tri_, after its entries have retired
seeded slot_lifecycle_late_triangle_pin slot_lifecycle off \
  'invariant "slot named by a window entry or an unreleased triangle is not free" failed' \
  -e '/^rule "A1 forms a triangle"/,/^end;/{/pin_triangle(t);/d}' \
  -e '/^rule "A3 sends on tri_"/,/^end;/s/^\( *\)received_count := received_count + 1;/&\n\1pin_triangle(a3.triangle);/'

# Close the batch only when full, on the draw end, on a configuration, on assembly and at the end of input
seeded slot_lifecycle_no_full_set_close slot_lifecycle stuck "deadlock" \
  -e 's/assembly_waits_on_batch() | miss_waits_on_batch() | input_idle()/assembly_waits_on_batch() | input_idle()/'

# Close the batch on assembly only when the oldest entry waits on it
seeded slot_lifecycle_oldest_only slot_lifecycle stuck "deadlock" \
  -e 's/p < window_count & slots\[window\[p\]\.slot\]\.phase = Batched/p = 0 \& slots[window[p].slot].phase = Batched/'

# Drop the assembly and full-set closes, and let the idle count run through a stall
variant slot_lifecycle_idle_count slot_lifecycle stuck \
  -e 's/assembly_waits_on_batch() | miss_waits_on_batch() | input_idle()/input_idle() | (pending_valid \& !can_accept())/'

# Two-stage lookup pipeline
clean lookup_pipeline off

# Take a beat only with two places free whatever it carries, as the window's stop does
two_places=(-e 's/ + beat_lanes(first, second) <= WINDOW_DEPTH$/ + 2 <= WINDOW_DEPTH/')
variant lookup_pipeline_two_places lookup_pipeline off "${two_places[@]}"

# Leave the pair in L1 out of that count, so that a fifth entry raises a window pin past the depth
seeded lookup_pipeline_two_places_without_l1 lookup_pipeline off "out-of-range value into slots[s].window_pin" \
  "${two_places[@]}" -e 's/ + lanes_of(l1) + 2 <= WINDOW_DEPTH$/ + 2 <= WINDOW_DEPTH/'

# Keep an L1 hit on the way that L2 evicts
seeded lookup_pipeline_no_eviction_bypass lookup_pipeline off \
  "hit on a slot that does not hold its index" \
  -e '/Turn a hit on a way that L2 evicts/,/endfor;/{/p.hit\[lane\] := false;/d;/undefine p.way/d}'

# Let a miss take the way that the other lane of its pair hits
seeded lookup_pipeline_no_hit_mask lookup_pipeline off \
  "allocation of a pinned or awaiting slot" \
  -e '/mask\[l2.way\[other\]\] := true;/d'

# Give the second miss of one index its own way
seeded lookup_pipeline_no_share lookup_pipeline off \
  "miss on an index that its set holds" \
  -e 's/if lane = 1 & l2.valid\[0\] & l2.index\[0\] = l2.index\[1\] then/if false then/'

# Let the L2 tag write win over the configuration clear
seeded lookup_pipeline_write_over_clear lookup_pipeline off \
  'invariant "a valid tag is the slot'"'"'s own index" failed' \
  -e 's/slots\[s\].valid := !clearing;/slots[s].valid := true;/'

# Clear the valid bits when the configuration reaches L2
seeded lookup_pipeline_late_clear lookup_pipeline off \
  "hit on a slot that does not hold its index" \
  -e 's/clearing := l1.kind = Configuration;/clearing := l2.kind = Configuration;/'

# Report
if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
