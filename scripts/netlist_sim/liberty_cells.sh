#!/usr/bin/env bash
# Simulation models of the ASAP7 cells from their TT Liberty (functions only, no delays).
set -euo pipefail

out=${1:?usage: liberty_cells.sh OUTPUT.v}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in RVT LVT SLVT; do
    found=$(ls "$libs"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    if [ -z "$found" ]; then
      echo "liberty_cells: no TT library for $group $vt in $libs" >&2
      exit 1
    fi
    files+=("$found")
  done
done

script=""
for file in "${files[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "$script write_verilog -noattr $out"
