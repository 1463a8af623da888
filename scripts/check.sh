#!/usr/bin/env bash
set -u
mkdir -p build/check
passed=0
failed=0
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
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
