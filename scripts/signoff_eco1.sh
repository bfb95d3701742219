#!/bin/bash
# Sign-off of the builds with engineering change 1

cd "$(dirname "$0")/.."
mkdir -p build/release
results=build/release/eco1_steps.txt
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

# Check that make signoff left the changed layouts and views
for layout in build/flow_slice/orfs/results/asap7/mqa_slice/{base,late,1ghz}_eco1/6_final.def \
  build/flow_top/results/asap7/cordoba_mqa/{base,late,1ghz}_eco1/6_final.def build/flow_top/views_{base,late,1ghz}_eco1/cordoba_mqa.lef; do
  test -s "$layout" || { echo "missing $layout: run make signoff first"; exit 1; }
done

# Slices of both outlines and the grade, then the tops on them
step slice_base_eco1_signoff signoff run signoff/mqa_slice_eco1.toml -D outline=base -j 6 --out build/signoff/mqa_slice_eco1_base &
step slice_late_eco1_signoff signoff run signoff/mqa_slice_eco1.toml -D outline=late -j 6 --out build/signoff/mqa_slice_eco1_late &
step slice_1ghz_eco1_signoff signoff run signoff/mqa_slice_1ghz_eco1.toml -j 6 --out build/signoff/mqa_slice_1ghz_eco1 &
wait
step top_base_eco1_signoff signoff run signoff/cordoba_mqa_eco1.toml -D outline=base -j 6 --out build/signoff/cordoba_mqa_eco1_base &
step top_late_eco1_signoff signoff run signoff/cordoba_mqa_eco1.toml -D outline=late -j 6 --out build/signoff/cordoba_mqa_eco1_late &
step top_1ghz_eco1_signoff signoff run signoff/cordoba_mqa_1ghz_eco1.toml -j 6 --out build/signoff/cordoba_mqa_1ghz_eco1 &
wait

# Own checks on the changed layouts
step eco1_pin_table make eco1-pin-table
for outline in base late 1ghz; do
  step top_${outline}_eco1_flat make top-eco1-flat TOP_OUTLINE=$outline
  step eco1_checks_$outline make eco1-checks CHECK_OUTLINE=$outline
  step eco1_floorplan_$outline make eco1-floorplan-check SLICE_OUTLINE=$outline
done
step eco1_ir_total make eco1-ir-total

failures=$(awk '$2 == "FAIL" { print $1 }' "$results" | tr '\n' ' ')
passed=$(grep -c " PASS$" "$results")
failed=$(grep -c " FAIL$" "$results")
echo "failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
