#!/bin/bash
# Full rebuild and sign-off

cd "$(dirname "$0")/.."
mkdir -p build/release
passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log=build/release/$name.log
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
  grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF " "$log" || true
}

# Slice from RTL to GDS and its views
step slice_flow make slice-ci
step slice_layout make slice-layout
step slice_views make slice-views
step slice_signoff signoff run signoff/mqa_slice.toml -j 8

# Top to GDS on the routed slice's views, then flat timing
step top_place make top-place
step top_check make top-check
step top_layout make top-layout
step flat_timing make flat-timing FLAT_MODES="func shift"
step top_signoff signoff run signoff/cordoba_mqa.toml -j 4

# Own checks
step own_checks make project-checks
step ir_total make ir-total

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
