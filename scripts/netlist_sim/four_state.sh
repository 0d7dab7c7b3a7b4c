#!/usr/bin/env bash
# Four-state reset simulation of a netlist in Icarus: no output unknown after reset.
set -euo pipefail

netlist=$(realpath -m "${1:?usage: four_state.sh NETLIST [OUT_DIR]}")
out=$(realpath -m "${2:-build/netsim/four_state}")

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

source scripts/netlist_sim/icarus.sh

# A log left by an earlier run must not stand for this one: the bad-input
# targets read run.log after this script has failed.
rm -f "$out/run.log"
start=$(date +%s)
icarus_build tests/four_state/brx_four_state_tb.sv "$netlist" "$out" -s brx_four_state_tb
built=$(date +%s)
echo "four_state: built in $((built - start)) s"

status=0
timeout 900 vvp -n "$out/sim.vvp" >"$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)
grep -v '^VCD\|finish called' "$out/run.log" || true
echo "four_state: ran in $((done_at - built)) s"

[ "$status" -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -c '^FOUR_STATE PASS$' "$out/run.log")" -eq 1 ] || fail "outputs unknown after reset on $netlist"
echo "four_state: PASS on $netlist"
