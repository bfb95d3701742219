#!/bin/bash
# Sign-off of the released builds

cd "$(dirname "$0")/.."
mkdir -p build/release
results=build/release/released_steps.txt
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

# Check that make signoff left the released layouts and views
for layout in build/flow_slice/orfs/results/asap7/mqa_slice/{base,late,1ghz_eco}/6_final.def \
  build/flow_top/results/asap7/cordoba_mqa/{base,late,1ghz_eco}/6_final.def build/flow_top/views_{base,late,1ghz}/cordoba_mqa.lef; do
  test -s "$layout" || { echo "missing $layout: run make signoff first"; exit 1; }
done

# Slices of both outlines and the grade, then the tops on them
step slice_signoff signoff run signoff/mqa_slice.toml -D outline=base -j 6 --out build/signoff/mqa_slice_base &
step slice_late_signoff signoff run signoff/mqa_slice.toml -D outline=late -j 6 --out build/signoff/mqa_slice_late &
step slice_1ghz_signoff signoff run signoff/mqa_slice_1ghz.toml -j 6 --out build/signoff/mqa_slice_1ghz &
wait
step top_signoff signoff run signoff/cordoba_mqa.toml -D outline=base -j 6 --out build/signoff/cordoba_mqa_base &
step top_late_signoff signoff run signoff/cordoba_mqa.toml -D outline=late -j 6 --out build/signoff/cordoba_mqa_late &
step top_1ghz_signoff signoff run signoff/cordoba_mqa_1ghz.toml -j 6 --out build/signoff/cordoba_mqa_1ghz &
wait

# Own checks on the released layouts
step pin_table make pin-table
step own_checks make project-checks
step own_checks_late make project-checks CHECK_OUTLINE=late
step own_checks_1ghz make project-checks CHECK_OUTLINE=1ghz
step late_eq make late-eq
step ir_total make ir-total

failures=$(awk '$2 == "FAIL" { print $1 }' "$results" | tr '\n' ' ')
passed=$(grep -c " PASS$" "$results")
failed=$(grep -c " FAIL$" "$results")
echo "failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
