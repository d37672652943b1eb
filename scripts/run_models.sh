#!/usr/bin/env bash
# Murphi model checks
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
build=$root/build/murphi
time_limit=300

# Each fault must be caught with this message.
faults=(
  "shadow_messages 1 mirror equals shadow when the ring is empty"
  "shadow_messages 2 event record before the start sync"
  "dedup_pipeline 1 undefined read data reaches the hit decision"
  "dedup_pipeline 2 undefined read data reaches the hit decision"
  "dedup_pipeline 3 hit decision equals the reference compare"
)

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (apt package rumur for the checker)"
    exit 1
  fi
done

mkdir -p "$build"
failed=0

# Generate, compile and run one checker. Sets status and log for the caller.
check() {
  local source=$1
  local name=$2
  local threads=$3
  log=$build/$name.log

  echo "[$name] generating checker"
  rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
    --output "$build/$name.c" "$source"

  echo "[$name] compiling"
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  echo "[$name] running, log in $log"
  set +e
  timeout "$time_limit" "$build/$name" 2>&1 \
    | tee "$log" \
    | awk '/states explored/ && ++seen % 50 == 0 { sub(/^[ \t]+/, ""); print "[" name "] " $0; fflush() }' name="$name"
  status=${PIPESTATUS[0]}
  set -e

  grep -E "^[[:space:]]*[0-9]+ states, " "$log" | sed "s/^[[:space:]]*/[$name] /" || true
}

# Check the models as written
for source in "$models"/*.m; do
  name=$(basename "$source" .m)
  check "$source" "$name" 2

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $time_limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL: $name found an error (exit $status)"
    grep -A2 "error trace for" "$log" || true
    failed=1
  else
    echo "PASS: $name"
  fi
done

# Check that each fault is found
for entry in "${faults[@]}"; do
  read -r name fault message <<< "$entry"
  variant=${name}_fault$fault
  source=$build/$variant.m

  sed "s/^  FAULT: 0;$/  FAULT: $fault;/" "$models/$name.m" > "$source"
  if ! grep -q "^  FAULT: $fault;$" "$source"; then
    echo "FAIL: $name has no FAULT constant to switch"
    failed=1
    continue
  fi

  # Run on one thread, so the search is breadth first and the trace is the shortest.
  check "$source" "$variant" 1

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $variant ran past $time_limit s"
    failed=1
  elif [ "$status" -ne 0 ] && grep -qF "$message" "$log"; then
    echo "PASS: $variant fails as expected: $message"
  else
    echo "FAIL: $variant was not caught with \"$message\" (exit $status)"
    grep -A2 "error trace for" "$log" || true
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model checks FAILED"
  exit 1
fi
echo "model checks passed"
