# Icarus build of a testbench around a netlist, with the kit's zero-delay cell models.
# Sourced by the netlist simulation scripts.

kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same
# functions, so a copy of the netlist names every cell by its RVT twin.
icarus_build() {
  local testbench=$1 netlist=$2 out=$3
  shift 3

  [ -f "$netlist" ] || fail "no netlist $netlist"
  command -v iverilog >/dev/null || fail "iverilog not found"
  mkdir -p "$out"

  local models=()
  local group
  for group in AO INVBUF OA SEQ SIMPLE; do
    local found
    found=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$found" ] || fail "no kit model file for $group in $kit_models"
    models+=("$found")
  done
  models+=("$kit_models/empty.v" rtl/macros/*.v)

  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" >"$out/netlist_rvt.v"
  local missing
  missing=$(scripts/netlist_sim/cell_types.sh "$out/netlist_rvt.v" "${models[@]}")
  [ -z "$missing" ] || fail "cells without a model: $(echo $missing)"

  # the kit models' edge-sensitive ifnone paths draw one "sorry" each; timing is not used
  if ! iverilog -g2012 -o "$out/sim.vvp" "$@" "$testbench" "$out/netlist_rvt.v" "${models[@]}" \
      >"$out/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/build.log" | tail -20
    fail "iverilog failed, see $out/build.log"
  fi
}
