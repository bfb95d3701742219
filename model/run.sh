#!/usr/bin/env bash
# Murphi model checks

set -euo pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build=$(cd "$model_dir/.." && pwd)/build/model
limit_seconds=300

usage() {
  echo "usage: $0 [--faults]"
  echo "  --faults  also check that each planted fault is caught"
}

with_faults=false
for argument in "$@"; do
  case $argument in
    --faults) with_faults=true ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

# Check the tools
for tool in rumur gcc perl timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur and gcc come from apt-get install rumur gcc)" >&2
    exit 1
  fi
done
mkdir -p "$build"
echo "model: $(rumur --version 2>&1 | head -n 1), output in $build"

# Generate, compile and run one model, setting verdict, states and first_error
check_model() {
  local name=$1 source=$2
  local log=$build/$name.log

  echo "model: $name: generating and compiling"
  rumur --threads 1 --pack-state off --output "$build/$name.c" "$source"
  gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  echo "model: $name: checking (limit ${limit_seconds} s)"
  local status=0
  local start=$SECONDS
  timeout "$limit_seconds" "$build/$name" >"$log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))

  states=$(sed -n 's/^[[:space:]]*\([0-9]\+\) states, .*/\1/p' "$log" | tail -n 1)
  first_error=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
  if [[ $status -eq 124 ]]; then
    verdict="TIMEOUT"
  elif [[ $status -eq 0 ]] && grep -q "No error found" "$log"; then
    verdict="PASS"
  elif [[ -n $first_error ]]; then
    verdict="FAIL"
  else
    verdict="FAIL"
    first_error=$(grep -m 1 -i "error\|not hit\|violated" "$log" || true)
  fi
  echo "model: $name: $verdict, ${states:-unknown} states, ${elapsed} s"
}

# Copy a model with one text replaced
plant_fault() {
  local source=$1 copy=$2 from=$3 to=$4
  FROM=$from TO=$to perl -0777 -pe '
    BEGIN { $from = $ENV{FROM}; $to = $ENV{TO}; $count = 0 }
    $count += s/\Q$from\E/$to/;
    END { exit($count == 1 ? 0 : 3) }
  ' "$source" >"$copy"
}

failures=0

# Check both models
for name in mqa_slot_pipeline mqa_messages; do
  check_model "$name" "$model_dir/$name.m"
  if [[ $verdict != PASS ]]; then
    echo "model: $name: ${first_error:-see $build/$name.log}" >&2
    failures=$((failures + 1))
  fi
done

# Plant one fault in a copy and expect its message
check_fault() {
  local model=$1 fault_name=$2 from=$3 to=$4 expected=$5
  local copy=$build/${model}__${fault_name}.m

  echo "model: planting $fault_name in $model"
  if ! plant_fault "$model_dir/$model.m" "$copy" "$from" "$to"; then
    echo "model: $fault_name: text to replace not found once in $model.m" >&2
    failures=$((failures + 1))
    return
  fi
  check_model "${model}__${fault_name}" "$copy"
  if [[ $verdict == FAIL && $first_error == *"$expected"* ]]; then
    echo "model: $fault_name: caught: $first_error"
  else
    echo "model: $fault_name: NOT caught as expected ($verdict: ${first_error:-no error})" >&2
    failures=$((failures + 1))
  fi
}

if $with_faults; then
  check_fault mqa_slot_pipeline no_forwarding \
    '        word := buffer[k].newest;' \
    '        word := word;' \
    'read an old version'
  check_fault mqa_slot_pipeline no_refill_bypass \
    '          if q.count = 1 then
            cover "push and pop at depth one" true;' \
    '          if false then
            cover "push and pop at depth one" true;' \
    'head refilled from an empty macro word'
  check_fault mqa_slot_pipeline no_clear_bypass \
    'seen_pending := pending[entry.slot] & !(clearing & pop.slot = entry.slot);' \
    'seen_pending := pending[entry.slot];' \
    'owed exactly while the slot is pending'
  check_fault mqa_slot_pipeline forward_oldest \
    '  for k: 0..BUFFER_WORDS-1 do
    if k < buffer_count then
      if buffer[k].slot = slot then
        word := buffer[k].newest;' \
    '  for k := BUFFER_WORDS-1 to 0 by -1 do
    if k < buffer_count then
      if buffer[k].slot = slot then
        word := buffer[k].newest;' \
    'read an old version'
  check_fault mqa_slot_pipeline no_reject_turn \
    '  if stale & queue[0].count > 0 & !reject_waiting then' \
    '  if stale & queue[0].count > 0 then' \
    'reject held more than three cycles'
  check_fault mqa_messages update_during_replay \
    '      link_up & !replaying & credit > 0 & s.buffer.count > 0' \
    '      link_up & credit > 0 & s.buffer.count > 0' \
    'new update sent before the replay finished'
  check_fault mqa_messages credit_kept_over_reset \
    '==>
begin
  ResetCore();
end;' \
    '==>
var kept: 0..EGRESS_CREDITS;
begin
  kept := credit;
  ResetCore();
  credit := kept;
end;' \
    'egress credit'
  check_fault mqa_messages ring_not_restarted \
    '      in_ring := distance < sent;' \
    '      in_ring := distance < RING_WORDS;' \
    'replay window differs from the words sent'
  check_fault mqa_messages engine_not_flushed \
    '  in_reset & engine_words = 0 & engine_returns = 0' \
    '  in_reset' \
    'egress credit'
fi

if [[ $failures -gt 0 ]]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
