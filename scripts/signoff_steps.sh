#!/bin/bash
# Full rebuild, and sign-off of the spare builds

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

# Slice of one outline from its synthesized netlist to GDS, its views and its sign-off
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

# Top of one outline to GDS on the routed slice's views, flat timing, views and sign-off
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

# Engineering change 1 on the released slice of one outline, and its views
slice_eco1() {
  local outline=$1
  step slice_${outline}_eco1 make slice-eco1-change slice-eco1-timing SLICE_OUTLINE=$outline
  step slice_${outline}_eco1_views make slice-eco1-views SLICE_OUTLINE=$outline
}

# The released top of one outline on the changed slice, and its views
top_eco1() {
  local outline=$1
  step top_${outline}_eco1 make top-eco1 TOP_OUTLINE=$outline
  step top_${outline}_eco1_views make top-eco1-views TOP_OUTLINE=$outline
}

# Spare islands on the changed slice of one outline, its views and its sign-off
slice_spare() {
  local outline=$1
  local run=(signoff/mqa_slice_spare.toml -D outline=$outline --out build/signoff/mqa_slice_spare_$outline)
  if [ "$outline" = 1ghz ]; then
    run=(signoff/mqa_slice_1ghz_spare.toml --out build/signoff/mqa_slice_1ghz_spare)
  fi
  step slice_${outline}_spare make slice-spare SLICE_OUTLINE=$outline
  step slice_${outline}_spare_views make slice-spare-views SLICE_OUTLINE=$outline
  step slice_${outline}_spare_signoff signoff run "${run[@]}" -j 6 $SIGNOFF_RECORD_SLICE
}

# Spare islands on the changed top of one outline, merged with the spare slice, flat timing, views and sign-off
top_spare() {
  local outline=$1
  local run=(signoff/cordoba_mqa_spare.toml -D outline=$outline --out build/signoff/cordoba_mqa_spare_$outline)
  if [ "$outline" = 1ghz ]; then
    run=(signoff/cordoba_mqa_1ghz_spare.toml --out build/signoff/cordoba_mqa_1ghz_spare)
  fi
  step top_${outline}_spare make top-spare TOP_OUTLINE=$outline
  step top_${outline}_spare_flat make top-spare-flat TOP_OUTLINE=$outline
  step top_${outline}_spare_views make top-spare-views TOP_OUTLINE=$outline
  step top_${outline}_spare_signoff signoff run "${run[@]}" -j 6 $SIGNOFF_RECORD_TOP
}

# Both outlines and the grade side by side, each level after the one below it
# The released outlines share the slice's synthesis, so it runs first.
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

# Engineering change 1 on the three released builds, side by side, after the patched sources and the syntheses
# that they share
step eco1_sources make eco1-sources
step eco1_synth make eco1-slice-synth eco1-cone
step eco1_synth_1ghz make eco1-slice-synth SLICE_OUTLINE=1ghz
for outline in base late 1ghz; do
  { slice_eco1 $outline; top_eco1 $outline; } > build/release/eco1_$outline.out 2>&1 &
done
wait
cat build/release/eco1_base.out build/release/eco1_late.out build/release/eco1_1ghz.out

# Spare islands on the three changed builds, side by side, with their sign-off runs
# SIGNOFF_RECORD_SLICE=--record or SIGNOFF_RECORD_TOP=--record in the environment records that level's figures in
# runs/signoff.csv, for first whole runs.
for outline in base late 1ghz; do
  { slice_spare $outline; top_spare $outline; } > build/release/spare_$outline.out 2>&1 &
done
wait
cat build/release/spare_base.out build/release/spare_late.out build/release/spare_1ghz.out

# Own checks of the spare builds, whose function is that of engineering change 1
step spare_pin_table make spare-pin-table
step four_state_reset make eco1-four-state-reset
step bench_seeds make eco1-bench-seeds
for outline in base late 1ghz; do
  step spare_checks_$outline make spare-checks CHECK_OUTLINE=$outline
  step spare_floorplan_$outline make spare-floorplan-check SLICE_OUTLINE=$outline
  step spare_reach_$outline make spare-reach SLICE_OUTLINE=$outline
done
step spare_reach_bad make spare-reach-bad
step spare_checks_bad make spare-checks-bad
step spare_images make spare-images
step spare_ir_total make spare-ir-total

failures=$(awk '$2 == "FAIL" { print $1 }' "$results" | tr '\n' ' ')
passed=$(grep -c " PASS$" "$results")
failed=$(grep -c " FAIL$" "$results")
echo "failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
