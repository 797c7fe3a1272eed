#!/usr/bin/env bash
# Waits for another CI lane's step to finish, then runs the command if that step passed.
# Usage: ci_after.sh STEP COMMAND...
set -u
step=$1
shift
while [ ! -f "build/ci/$step.status" ]; do
  sleep 5
done
if ! grep -q '^passed' "build/ci/$step.status"; then
  echo "step $step did not pass, so this one cannot run"
  exit 1
fi
exec "$@"
