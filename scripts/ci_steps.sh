#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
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

# Sign-off groups that need only the sources, coverage from RTL freeze on
step slice_bench signoff run signoff/mqa_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_slice_bench
step top_bench signoff run signoff/cordoba_mqa.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_bench
step slice_1ghz_bench signoff run signoff/mqa_slice_1ghz.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_slice_1ghz_bench
step top_1ghz_bench signoff run signoff/cordoba_mqa_1ghz.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_1ghz_bench

# Bench at more seeds and from random start states
step bench_seeds make bench-seeds

# Slice through placement, with its checks and equivalence
step slice_flow make slice-ci
step slice_early signoff run signoff/mqa_slice.toml --early build/flow_slice/orfs/results/asap7/mqa_slice/base/3_place.def --out build/ci/signoff_slice_early
step slice_floorplan openroad -python scripts/check_floorplan.py build/flow_slice/orfs/results/asap7/mqa_slice/base/3_place.def flow/mqa_slice/config.mk

# Top on the placed slice's views
step slice_views make slice-views SLICE_VIEW_STAGE=3_place
step top_synth make top-synth
step top_early signoff run signoff/cordoba_mqa.toml --early build/flow_top/synth_base/cordoba_mqa.v --out build/ci/signoff_top_early

# The 1 GHz grade of the base outline, in the same groups
step slice_1ghz_flow make slice-ci SLICE_OUTLINE=1ghz
step slice_1ghz_early signoff run signoff/mqa_slice_1ghz.toml --early build/flow_slice/orfs/results/asap7/mqa_slice/1ghz/3_place.def \
  --out build/ci/signoff_slice_1ghz_early
step slice_1ghz_floorplan openroad -python scripts/check_floorplan.py build/flow_slice/orfs/results/asap7/mqa_slice/1ghz/3_place.def \
  flow/mqa_slice/config_1ghz.mk
step slice_1ghz_views make slice-views SLICE_VIEW_STAGE=3_place SLICE_OUTLINE=1ghz
step top_1ghz_synth make top-synth TOP_OUTLINE=1ghz
step top_1ghz_early signoff run signoff/cordoba_mqa_1ghz.toml --early build/flow_top/synth_1ghz/cordoba_mqa.v \
  --out build/ci/signoff_top_1ghz_early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
