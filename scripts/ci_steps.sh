#!/usr/bin/env bash
# Runs the CI steps in lanes side by side and ends with a count.
# Arguments are steps ("name command ..."); a lone "--" starts the next lane.
# Steps of one lane run in turn, and a lane goes on after a failed step.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start
  start=$(date +%s)
  echo "== $name started: $*"
  if "$@" > "$log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "build/ci/$name.status"
    echo "== $name passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "build/ci/$name.status"
    {
      echo "== $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
      tail -n 25 "$log" | sed 's/^/   | /'
    } > "build/ci/$name.failure"
    echo "== $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

run_lane() {
  local step_line
  for step_line in "$@"; do
    eval "step $step_line"
  done
}

# Lanes
lanes=()
current=()
names=()
for argument in "$@"; do
  if [ "$argument" = "--" ]; then
    lanes+=("$(declare -p current)")
    current=()
  else
    current+=("$argument")
    names+=("${argument%% *}")
  fi
done
lanes+=("$(declare -p current)")

start=$(date +%s)
pids=()
for lane in "${lanes[@]}"; do
  eval "$lane"
  run_lane "${current[@]}" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Count
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  if [ ! -f "build/ci/$name.status" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name left no status"
  elif grep -q '^passed' "build/ci/$name.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    cat "build/ci/$name.failure"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
