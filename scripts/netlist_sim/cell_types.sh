#!/usr/bin/env bash
# Cell types that a netlist instantiates and that none of the given model files defines.
set -euo pipefail

netlist=${1:?usage: cell_types.sh NETLIST MODEL.v...}
shift

used=$(sed -nE 's/^[[:space:]]*([A-Za-z_][A-Za-z0-9_]*)[[:space:]]+(\\[^[:space:]]+|[A-Za-z_][A-Za-z0-9_$]*)[[:space:]]*\(.*/\1/p' "$netlist" \
  | grep -v '^module$' | sort -u)
defined=$(cat "$@" | sed -nE 's/^[[:space:]]*(module|`BRX_ICG\()[[:space:]]*([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)

comm -23 <(echo "$used") <(echo "$defined")
