#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

for step_line in "$@"; do
  eval "step $step_line"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
