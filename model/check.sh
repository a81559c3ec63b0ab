#!/bin/bash
# Model check run

set -u

if [ $# -lt 3 ]; then
  echo "usage: check.sh RUN MODEL pass|EXPECTED_ERROR [CONSTANT=value ...]"
  exit 2
fi

run=$1
model=$2
expect=$3
shift 3

build=${BUILD:?}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

# Apply this run's constants
cp "$here/$model.m" "$build/$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $name: .*;/  $name: $value;/" "$build/$run.m"
  if ! grep -q "^  $name: $value;" "$build/$run.m"; then
    echo "model: $run: FAIL, $model.m has no constant $name"
    exit 1
  fi
done
if [ $# -gt 0 ]; then
  echo "model: $run: $model.m with $*"
else
  echo "model: $run: $model.m"
fi

# Generate and compile the verifier
${RUMUR:-rumur} --quiet --threads "$threads" --colour off \
  --output "$build/$run.c" "$build/$run.m" || exit 1
${CC:-gcc} -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread || exit 1

# Check
echo "model: $run: checking with $threads threads, log in $build/$run.log"
start=$(date +%s)
timeout "$time_limit" "$build/$run" > "$build/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]+[0-9]+ states' "$build/$run.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "model: $run: FAIL, no answer within $time_limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$run.log"; then
    echo "model: $run: PASS, $states in $seconds s"
    exit 0
  fi
  echo "model: $run: FAIL after $seconds s"
  sed -n '/error trace for the error/,/^Startstate/p' "$build/$run.log" | head -4
  exit 1
fi

if [ $status -ne 0 ] && grep -q "$expect" "$build/$run.log"; then
  echo "model: $run: counterexample reproduced ($expect), $states in $seconds s"
  exit 0
fi
echo "model: $run: FAIL, no counterexample for '$expect' after $seconds s"
exit 1
