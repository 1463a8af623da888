#!/usr/bin/env bash
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$source_dir/../.." && pwd)
build_dir=${MODEL_BUILD_DIR:-$root/build/model}
threads=4
time_limit=300

# TOOLS
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (install the rumur package and a C compiler)" >&2
    exit 1
  fi
done
mkdir -p "$build_dir" || exit 1
summary=$build_dir/summary.txt
: > "$summary"
failures=0

# ONE CASE
# Each edit replaces one constant line of the model, and the case expects
# either a clean run or a failure whose message contains the given text.
run_case() {
  local name=$1 model=$2 expect=$3
  shift 3
  local dir=$build_dir/$name
  local source=$dir/$model.m
  local result states seconds status

  rm -rf "$dir" && mkdir -p "$dir" || return 1
  cp "$source_dir/$model.m" "$source"
  for edit in "$@"; do
    local before=$(md5sum < "$source")
    sed -i "$edit" "$source"
    if [ "$(md5sum < "$source")" = "$before" ]; then
      result="edit '$edit' matched nothing"
      printf '%-32s %-22s FAIL  %s\n' "$name" "$model" "$result" | tee -a "$summary"
      failures=$((failures + 1))
      return
    fi
  done

  if ! rumur --threads "$threads" --output "$dir/$model.c" "$source" > "$dir/rumur.log" 2>&1; then
    result="rumur failed, see $dir/rumur.log"
  elif ! cc -O2 -mcx16 -o "$dir/$model" "$dir/$model.c" -lpthread > "$dir/cc.log" 2>&1; then
    result="cc failed, see $dir/cc.log"
  else
    timeout "$time_limit" "$dir/$model" > "$dir/run.log" 2>&1
    status=$?
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* in \([0-9]*\)s\.$/\1 states in \2 s/p' "$dir/run.log")
    if [ "$status" -eq 124 ]; then
      result="timed out after $time_limit s"
    elif [ -z "$states" ]; then
      result="no state count in $dir/run.log (exit $status)"
    elif [ "$expect" = pass ]; then
      if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/run.log"; then
        printf '%-32s %-22s ok    %s\n' "$name" "$model" "$states" | tee -a "$summary"
        return
      fi
      result="expected no error, got: $(grep -m1 -E 'failed|not hit|deadlock' "$dir/run.log")"
    else
      if [ "$status" -ne 0 ] && grep -q -F "$expect" "$dir/run.log"; then
        printf '%-32s %-22s ok    %s, counterexample: %s\n' "$name" "$model" "$states" "$expect" | tee -a "$summary"
        return
      fi
      result="expected '$expect', got: $(grep -m1 -E 'failed|not hit|deadlock|No error' "$dir/run.log")"
    fi
  fi
  printf '%-32s %-22s FAIL  %s\n' "$name" "$model" "$result" | tee -a "$summary"
  failures=$((failures + 1))
}

off() {
  echo "s/^  $1: true;/  $1: false;/"
}

reach() {
  echo "s/^  REACH: 0;/  REACH: $1;/"
}

# CHUNK PROTOCOL
model=chunk_protocol
run_case protocol $model pass
run_case protocol_no_quarantine $model "beat from another use lands" "$(off QUARANTINE_ON)"
run_case protocol_no_cooling $model "beat from another use lands" "$(off COOLING_ON)"
run_case protocol_no_duplicate_drop $model "chunk closes without one landing" "$(off DUPLICATE_DROP_ON)"
run_case protocol_no_reframe $model "beat lands at the wrong position" "$(off REFRAME_ON)"
run_case protocol_no_epoch $model pass "$(off EPOCH_ON)"
run_case protocol_no_generation $model pass "$(off GENERATION_ON)"
run_case protocol_no_epoch_quarantine $model "beat from another use lands" \
  "$(off EPOCH_ON)" "$(off QUARANTINE_ON)"
run_case protocol_no_generation_cooling $model "beat from another use lands" \
  "$(off GENERATION_ON)" "$(off COOLING_ON)"
for target in 1 2 3 4 5; do
  run_case protocol_reach_$target $model "reachability target" "$(reach $target)"
done

# ACCUMULATOR PIPELINE
model=accumulator_pipeline
run_case pipeline $model pass
run_case pipeline_no_hold_forward $model "update lost or repeated" "$(off HOLD_FORWARD_ON)"
run_case pipeline_close_at_last_pick $model "egress read before the last write" "$(off CLOSE_AFTER_WRITE)"
run_case pipeline_no_skip $model "update lost or repeated" "$(off SKIP_ON)"

# RESULT
if [ "$failures" -ne 0 ]; then
  echo "model: $failures case(s) failed, see $summary" >&2
  exit 1
fi
echo "model: all cases as expected"
