#!/usr/bin/env bash
# usage: run.sh NETLIST CHAINS OUT
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS OUT" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
jobs=4

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: missing $file" >&2
    exit 1
  fi
done
if ! command -v verilator >/dev/null; then
  echo "scan shift: verilator not found" >&2
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/models"
out=$(realpath "$out")

# The kit ships RVT models only, and the other threshold voltages differ in
# timing alone, so each gets a renamed copy.
kit_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
  kit_files+=("$file")
done
models=()
for vt in R L SL; do
  for file in "${kit_files[@]}"; do
    name=$(basename "$file" .v)
    sed -e '/^module SDFHx[1-4]_ASAP7_75t_R /,/^endmodule/d' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/models/${name}_$vt.v"
    models+=("$out/models/${name}_$vt.v")
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$here/scan_flops.v" > "$out/models/scan_flops_$vt.v"
  models+=("$out/models/scan_flops_$vt.v")
done

build_failed() {
  grep -m 20 '%Error' "$1" >&2 || tail -20 "$1" >&2
  echo "scan shift: build failed, see $1" >&2
  exit 1
}

verilate=(verilator --binary -j "$jobs" --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -CFLAGS -O1)

# scan flop models against the kit's
seq=$(ls "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v)
sed -e 's/^module SDFH/module kit_SDFH/' "$seq" > "$out/models/kit_seq.v"
"${verilate[@]}" --top-module scan_flop_check_tb --Mdir "$out/flop_check" -o flop_check \
  "$here/scan_flop_check_tb.sv" "$here/scan_flops.v" "$out/models/kit_seq.v" \
  "$(ls "$kit"/asap7sc7p5t_INVBUF_RVT_TT_*.v)" > "$out/flop_check_build.log" 2>&1 \
  || build_failed "$out/flop_check_build.log"
"$out/flop_check/flop_check" | tee "$out/flop_check.log"

# shift through every chain of the netlist
"${verilate[@]}" --top-module scan_shift_tb --Mdir "$out/shift" -o shift \
  "$here/scan_shift_tb.sv" "$netlist" "${models[@]}" "$root"/rtl/macros/*.v \
  > "$out/shift_build.log" 2>&1 || build_failed "$out/shift_build.log"
"$out/shift/shift" +chains="$chains" | tee "$out/shift.log"
