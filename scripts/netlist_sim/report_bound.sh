#!/usr/bin/env bash
# REPORT latency of the workload run on a netlist, with Verilator and zero-delay cells from Liberty.
set -euo pipefail

netlist=$(realpath -m "${1:?usage: report_bound.sh NETLIST [OUT_DIR]}")
out=$(realpath -m "${2:-build/netsim/report_bound}")
threads=${NETSIM_THREADS:-4}
starts=${NETSIM_STARTS:-rand:1 rand:2 rand:3 ones}
limit=26

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

fail() {
  echo "report_bound: FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
command -v verilator >/dev/null || fail "verilator not found"
command -v yosys >/dev/null || fail "yosys not found"
mkdir -p "$out"

# bench and workload run from the design description
top=$(jq -r '.bench.top' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)
workload=$(jq -r '.bench.plusargs[] | select(test("test=workload"))' design.json | head -1)
[ -n "$workload" ] || fail "design.json has no +test=workload run"

# cell and macro models
"$here/liberty_cells.sh" "$out/cells.v"
models=("$out/cells.v" "$here/icg_cells.v" rtl/macros/*.v)

# Taps, fillers and decaps have no function and no Liberty model, so they get empty modules.
: >"$out/physical_cells.v"
for cell in $("$here/cell_types.sh" "$netlist" "${models[@]}" | grep -E '^(TAPCELL|FILLER|DECAP)'); do
  echo "module $cell; endmodule" >>"$out/physical_cells.v"
done
models+=("$out/physical_cells.v")
missing=$("$here/cell_types.sh" "$netlist" "${models[@]}")
[ -z "$missing" ] || fail "cells without a model: $(echo $missing)"

# build
echo "report_bound: building $top on $netlist with $threads threads"
build_start=$(date +%s)
rm -rf "$out/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale "$timescale" --x-assign unique --x-initial unique \
    --build-jobs "$threads" --verilate-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "$top" --Mdir "$out/obj" -o "V$top" \
    "${bench_files[@]}" "$netlist" "${models[@]}" >"$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "build failed, see $out/build.log"
fi
build_end=$(date +%s)
echo "report_bound: build took $((build_end - build_start)) s"

# Each start state runs once, as in gate simulation: random (rand:SEED) or all ones (ones).
# The figure is the worst of the runs.
worst=""
failures=0
for start in $starts; do
  case "$start" in
    rand:*) init="+verilator+rand+reset+2 +verilator+seed+${start#rand:}" ;;
    ones) init="+verilator+rand+reset+1" ;;
    *) fail "unknown start $start" ;;
  esac
  log="$out/run_${start/:/_}.log"

  run_start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 1800 "$out/obj/V$top" $workload $init +period_ns=$period >"$log" 2>&1 || true
  run_end=$(date +%s)
  echo "report_bound: $start: run took $((run_end - run_start)) s"
  grep -E '^FIGURE|BENCH|watchdog' "$log" | sed "s/^/report_bound: $start: /" || true

  figure=$(sed -n 's/^FIGURE report_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ -z "$figure" ]; then
    echo "report_bound: FAIL: $start: no FIGURE report_cycles in $log"
    failures=$((failures + 1))
    continue
  fi
  if [ "$figure" -gt "$limit" ]; then
    echo "report_bound: FAIL: $start: report_cycles $figure above $limit"
    failures=$((failures + 1))
  fi
  if [ "$last" != "BENCH PASS" ]; then
    echo "report_bound: FAIL: $start: the run did not end in BENCH PASS (last line: $last)"
    failures=$((failures + 1))
  fi
  if [ -z "$worst" ] || [ "$figure" -gt "$worst" ]; then
    worst=$figure
  fi
done

echo "FIGURE report_cycles ${worst:-missing}"
[ "$failures" -eq 0 ] || fail "$failures failed items on $netlist"
echo "report_bound: PASS: report_cycles $worst (limit $limit) on $netlist"
