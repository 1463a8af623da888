#!/usr/bin/env bash
# Usage: check.sh TARGET... [-- TARGET...]...
# Each group runs its targets in order; the groups run side by side.
set -u
mkdir -p build/check

run_group() {
  local name=$1
  shift
  local passed=0 failed=0 target start
  for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "build/check/$target.log" 2>&1; then
      passed=$((passed + 1))
      echo "PASS $target ($(( $(date +%s) - start )) s)"
    else
      failed=$((failed + 1))
      echo "FAIL $target ($(( $(date +%s) - start )) s)"
      tail -n 30 "build/check/$target.log" | sed 's/^/    /'
    fi
  done
  echo "$passed $failed" > "build/check/group$name.count"
}

# GROUPS
groups=0
targets=()
pids=()
for word in "$@" --; do
  if [ "$word" = "--" ]; then
    if [ ${#targets[@]} -gt 0 ]; then
      groups=$((groups + 1))
      rm -f "build/check/group$groups.count"
      run_group "$groups" "${targets[@]}" &
      pids+=($!)
    fi
    targets=()
  else
    targets+=("$word")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# SUMMARY
passed=0
failed=0
for group in $(seq 1 "$groups"); do
  if [ ! -f "build/check/group$group.count" ]; then
    echo "group $group left no count"
    failed=$((failed + 1))
    continue
  fi
  read -r group_passed group_failed < "build/check/group$group.count"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
