#!/usr/bin/env bash
# Run each make target in turn, keep going past a failure, and close with a count
passed=0
failed=0
failures=""
for target in "$@"; do
  echo "=== $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target: passed"
  else
    failed=$((failed + 1))
    failures="$failures $target"
    echo "=== $target: FAILED"
  fi
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
