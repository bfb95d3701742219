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

# Slice from RTL to GDS and its views, in both outlines
step slice_flow make slice-ci
step slice_layout make slice-layout
step slice_views make slice-views
step slice_signoff signoff run signoff/mqa_slice.toml -j 8 --out build/signoff/mqa_slice_base
step slice_late_flow make slice-place slice-place-check SLICE_OUTLINE=late
step slice_late_layout make slice-layout SLICE_OUTLINE=late
step slice_late_views make slice-views SLICE_OUTLINE=late
step slice_late_signoff signoff run signoff/mqa_slice.toml -D outline=late -j 8 --out build/signoff/mqa_slice_late

# Top to GDS on the routed slice's views, then flat timing, in both outlines
step top_place make top-place
step top_check make top-check
step top_layout make top-layout
step flat_timing make flat-timing FLAT_MODES="func shift"
step flat_budgets make flat-budgets
step top_views make top-views
step top_signoff signoff run signoff/cordoba_mqa.toml -j 4 --out build/signoff/cordoba_mqa_base
step top_late_place make top-place TOP_OUTLINE=late
step top_late_check make top-check TOP_OUTLINE=late
step top_late_layout make top-layout TOP_OUTLINE=late
step flat_timing_late make flat-timing FLAT_MODES="func shift" TOP_OUTLINE=late
step flat_budgets_late make flat-budgets TOP_OUTLINE=late
step top_late_views make top-views TOP_OUTLINE=late
step pin_table make pin-table
step top_late_signoff signoff run signoff/cordoba_mqa.toml -D outline=late -j 4 --out build/signoff/cordoba_mqa_late

# Own checks on the routed layouts of both outlines
step own_checks make project-checks
step own_checks_late make project-checks CHECK_OUTLINE=late
step late_eq make late-eq
step ir_total make ir-total

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
