#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
mkdir -p build/ci

# Report the free space, since a full disk fails the sign-off runs midway
# The sign-off groups below hold about 3 GB at their peak.
free_kb=$(df -Pk build/ci | awk 'NR == 2 {print $4}')
echo "=== free space in build/ci: $((free_kb / 1048576)) GB"
passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF " "$log" || true
}

# Start a step in the background, and collect the started steps in start order
started=()
step_background() {
  local name=$1
  shift
  started+=("$name")
  ( step "$name" "$@" > build/ci/$name.step 2>&1; echo $? > build/ci/$name.status ) &
}
collect() {
  wait
  local name
  for name in "${started[@]}"; do
    cat build/ci/$name.step
    if [ "$(cat build/ci/$name.status)" -eq 0 ] && grep -q "^=== $name: PASS" build/ci/$name.step; then
      passed=$((passed + 1))

      # Drop a passed run's compiled benches, keeping its report
      find build/ci/signoff_$name -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  started=()
}

# Sign-off groups that need only the sources, coverage from RTL freeze on, four at a time
# The step function counts a step's result itself, so a step run in the background is counted by collect alone.
step eco2_sources make eco2-sources
bench_step() {
  step_background "$1" signoff run "signoff/$2.toml" --only lock,design,bench,mutants,coverage --out "build/ci/signoff_$1"
}
bench_step slice_bench mqa_slice_eco2
bench_step top_bench cordoba_mqa_eco2
bench_step slice_1ghz_bench mqa_slice_1ghz_eco2
bench_step top_1ghz_bench cordoba_mqa_1ghz_eco2
collect

# Bench at more seeds and from random start states
step bench_seeds make eco2-bench-seeds
step bench_before make eco2-bench-before

# Slice through placement, with its checks and equivalence
step slice_flow make slice-ci
step slice_early signoff run signoff/mqa_slice_eco2.toml --early build/flow_slice/orfs/results/asap7/mqa_slice/base/3_place.def \
  --out build/ci/signoff_slice_early
step slice_floorplan openroad -python scripts/check_floorplan.py build/flow_slice/orfs/results/asap7/mqa_slice/base/3_place.def flow/mqa_slice/config.mk

# Top on the placed slice's views
step slice_views make slice-views SLICE_VIEW_STAGE=3_place
step top_synth make top-synth
step top_early signoff run signoff/cordoba_mqa_eco2.toml --early build/flow_top/synth_base/cordoba_mqa.v --out build/ci/signoff_top_early

# The 1 GHz grade of the base outline, in the same groups
step slice_1ghz_flow make slice-ci SLICE_OUTLINE=1ghz
step slice_1ghz_early signoff run signoff/mqa_slice_1ghz_eco2.toml --early build/flow_slice/orfs/results/asap7/mqa_slice/1ghz/3_place.def \
  --out build/ci/signoff_slice_1ghz_early
step slice_1ghz_floorplan openroad -python scripts/check_floorplan.py build/flow_slice/orfs/results/asap7/mqa_slice/1ghz/3_place.def \
  flow/mqa_slice/config_1ghz.mk
step slice_1ghz_views make slice-views SLICE_VIEW_STAGE=3_place SLICE_OUTLINE=1ghz
step top_1ghz_synth make top-synth TOP_OUTLINE=1ghz
step top_1ghz_early signoff run signoff/cordoba_mqa_1ghz_eco2.toml --early build/flow_top/synth_1ghz/cordoba_mqa.v \
  --out build/ci/signoff_top_1ghz_early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
