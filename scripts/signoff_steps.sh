#!/bin/bash
# Full rebuild and sign-off of release 1.4

cd "$(dirname "$0")/.."
mkdir -p build/release
results=build/release/steps.txt
rm -f "$results"

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log=build/release/$name.log
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "$name PASS" >> "$results"
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    echo "$name FAIL" >> "$results"
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF " "$log" | sed "s/^/$name: /" || true
}

# Slice of one outline from its synthesized netlist to GDS and its views
slice_outline() {
  local outline=$1 suffix=${1/base/}
  suffix=${suffix:+_$suffix}
  if [ "$outline" = base ]; then
    step slice_flow make slice-ci
  else
    step slice${suffix}_flow make slice-place slice-place-check SLICE_OUTLINE=late
  fi
  step slice${suffix}_layout make slice-layout SLICE_OUTLINE=$outline
  step slice${suffix}_views make slice-views SLICE_OUTLINE=$outline
}

# Top of one outline to GDS on the routed slice's views, flat timing and views
top_outline() {
  local outline=$1 suffix=${1/base/}
  suffix=${suffix:+_$suffix}
  step top${suffix}_place make top-place TOP_OUTLINE=$outline
  step top${suffix}_check make top-check TOP_OUTLINE=$outline
  step top${suffix}_layout make top-layout TOP_OUTLINE=$outline
  step flat_timing$suffix make flat-timing FLAT_MODES="func shift" TOP_OUTLINE=$outline
  step flat_budgets$suffix make flat-budgets TOP_OUTLINE=$outline
  step top${suffix}_views make top-views TOP_OUTLINE=$outline
}

# Slice of the 1 GHz grade, from its own netlist through the post-route ECO
slice_grade() {
  step slice_1ghz_synth make slice-synth SLICE_OUTLINE=1ghz
  step slice_1ghz_flow make slice-place slice-place-check SLICE_OUTLINE=1ghz
  step slice_1ghz_layout make slice-layout SLICE_OUTLINE=1ghz
  step slice_1ghz_eco make slice-eco SLICE_OUTLINE=1ghz
  step slice_1ghz_views make slice-views SLICE_OUTLINE=1ghz
}

# Top of the 1 GHz grade on the grade's slice, through the post-route ECO
top_grade() {
  step top_1ghz_place make top-place TOP_OUTLINE=1ghz
  step top_1ghz_check make top-check TOP_OUTLINE=1ghz
  step top_1ghz_layout make top-layout TOP_OUTLINE=1ghz
  step top_1ghz_eco make top-eco TOP_OUTLINE=1ghz
  step top_1ghz_hold_classes make top-hold-classes TOP_OUTLINE=1ghz
  step flat_timing_1ghz make flat-timing FLAT_MODES="func shift" TOP_OUTLINE=1ghz
  step flat_budgets_1ghz make flat-budgets TOP_OUTLINE=1ghz
  step top_1ghz_views make top-views TOP_OUTLINE=1ghz
}

# Sign-off run of one level and outline
# SIGNOFF_RECORD_SLICE=--record or SIGNOFF_RECORD_TOP=--record in the environment records that level's figures in
# runs/signoff.csv, for first whole runs.
signoff_slice() {
  local outline=$1
  local run=(signoff/mqa_slice_eco2.toml -D outline=$outline --out build/signoff/mqa_slice_eco2_$outline)
  if [ "$outline" = 1ghz ]; then
    run=(signoff/mqa_slice_1ghz_eco2.toml --out build/signoff/mqa_slice_1ghz_eco2)
  fi
  step slice_${outline}_signoff signoff run "${run[@]}" -j 6 $SIGNOFF_RECORD_SLICE
}

signoff_top() {
  local outline=$1
  local run=(signoff/cordoba_mqa_eco2.toml -D outline=$outline --out build/signoff/cordoba_mqa_eco2_$outline)
  if [ "$outline" = 1ghz ]; then
    run=(signoff/cordoba_mqa_1ghz_eco2.toml --out build/signoff/cordoba_mqa_1ghz_eco2)
  fi
  step top_${outline}_signoff signoff run "${run[@]}" -j 6 $SIGNOFF_RECORD_TOP
}

# Both outlines and the grade side by side, each level after the one below it
# The released outlines share the slice's synthesis, so it runs first.
step eco2_sources make eco2-sources
step slice_synth make slice-synth
slice_outline base > build/release/outline_base.out 2>&1 &
slice_outline late > build/release/outline_late.out 2>&1 &
slice_grade > build/release/outline_1ghz.out 2>&1 &
wait
top_outline base >> build/release/outline_base.out 2>&1 &
top_outline late >> build/release/outline_late.out 2>&1 &
top_grade >> build/release/outline_1ghz.out 2>&1 &
wait
cat build/release/outline_base.out build/release/outline_late.out build/release/outline_1ghz.out

# Sign-off of the three slices side by side, then of the three tops
for outline in base late 1ghz; do
  signoff_slice $outline > build/release/signoff_slice_$outline.out 2>&1 &
done
wait
for outline in base late 1ghz; do
  signoff_top $outline > build/release/signoff_top_$outline.out 2>&1 &
done
wait
cat build/release/signoff_{slice,top}_{base,late,1ghz}.out

# Own checks
step pin_table make pin-table
step four_state_reset make eco2-four-state-reset
step bench_seeds make eco2-bench-seeds
step bench_before make eco2-bench-before
for outline in base late 1ghz; do
  step own_checks_$outline make eco2-checks CHECK_OUTLINE=$outline
  step floorplan_$outline make eco2-floorplan-check SLICE_OUTLINE=$outline
done
step late_eq make late-eq
step checks_bad make checks-bad
step ir_total make eco2-ir-total

failures=$(awk '$2 == "FAIL" { print $1 }' "$results" | tr '\n' ' ')
passed=$(grep -c " PASS$" "$results")
failed=$(grep -c " FAIL$" "$results")
echo "failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
