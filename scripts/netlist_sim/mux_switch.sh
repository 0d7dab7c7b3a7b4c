#!/usr/bin/env bash
# Glitch-free mux switching in a zero-delay netlist simulation (Icarus).
set -euo pipefail

netlist=$(realpath -m "${1:?usage: mux_switch.sh NETLIST [OUT_DIR] [PLUSARGS...]}")
out=$(realpath -m "${2:-build/netsim/mux_switch}")
shift $(($# < 2 ? $# : 2))

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."

fail() {
  echo "mux_switch: FAIL: $*"
  exit 1
}

source scripts/netlist_sim/icarus.sh

# A log left by an earlier run must not stand for this one: the bad-input
# targets read run.log after this script has failed.
rm -f "$out/run.log" "$out/probes.svh"
start=$(date +%s)
mkdir -p "$out"
[ -f "$netlist" ] || fail "no netlist $netlist"
python3 scripts/netlist_sim/mux_probes.py "$netlist" "$out/probes.svh" || fail "probes not found in $netlist"
icarus_build tests/mux_switch/brx_mux_switch_tb.sv "$netlist" "$out" -s brx_mux_switch_tb -I "$out"
built=$(date +%s)
echo "mux_switch: built in $((built - start)) s"

status=0
timeout 1800 vvp -n "$out/sim.vvp" "$@" >"$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)
grep -v 'finish called' "$out/run.log" || true
echo "mux_switch: ran in $((done_at - built)) s"

[ "$status" -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -c '^MUX_SWITCH PASS$' "$out/run.log")" -eq 1 ] || fail "switching test failed on $netlist"
echo "mux_switch: PASS on $netlist"
