#!/bin/sh
# Build and run the Murphi models of the allocator handshakes and the table pipelines.
# Usage: run.sh [build directory]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

status=0

# name, expected result, constant prefix, model
check() {
  name=$1
  expect=$2
  cat "$here/$3" "$here/$4" > "$build/$name.m"
  # one thread gives the shortest counterexample, and the same one on every run
  jobs=$threads
  if [ "$expect" = fail ]; then
    jobs=1
  fi
  if ! rumur --threads "$jobs" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier"
    status=1
    return
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: the verifier does not compile"
    status=1
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    status=1
  elif grep -q 'No error found' "$build/$name.log"; then
    result=pass
  elif grep -q 'error(s) found' "$build/$name.log"; then
    result=fail
  else
    echo "FAIL $name: verifier ended without a result (exit $code)"
    status=1
    return
  fi
  if [ "$code" -eq 124 ]; then
    return
  fi
  reason=$(grep -m1 -E 'failed|read of undefined|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')
  if [ "$result" = "$expect" ]; then
    echo "ok   $name: $result as expected, $states states, $seconds s ${reason:+($reason)}"
  else
    echo "FAIL $name: $result, expected $expect, $states states, $seconds s ${reason:+($reason)}"
    status=1
  fi
}

check report_flow pass rule_s5.m report_flow.m
check grant_flow pass rule_s5.m grant_flow.m
check report_flow_plan_rule fail rule_plan.m report_flow.m
check grant_flow_plan_rule fail rule_plan.m grant_flow.m
check llid_pipeline pass held_update.m llid_pipeline.m
check queue_pipeline pass held_update.m queue_pipeline.m
check llid_pipeline_no_held_update fail held_no_update.m llid_pipeline.m
check queue_pipeline_no_held_update fail held_no_update.m queue_pipeline.m

exit $status
