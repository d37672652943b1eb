#!/usr/bin/env bash
# Run make steps and count them

# Run each step to the end, so one failure hides no other
steps=("$@")
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "=== ${step}"
  start=$(date +%s)
  if make --no-print-directory ${step}; then
    passed=$((passed + 1))
    echo "=== ${step}: pass, $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("${step}")
    echo "=== ${step}: FAIL, $(( $(date +%s) - start )) s"
  fi
done

# Report the steps that failed
for step in "${failures[@]}"; do
  echo "failed: ${step}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
