#!/usr/bin/env python3
"""Netlist probes of the mux switching testbench, as Verilog assigns."""

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import find, instance_blocks  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mux_probes.py NETLIST OUTPUT.svh")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    blocks = list(instance_blocks(text))
    lines = []

    # Registers are found by the names that synthesis keeps in their instance names, and the mux
    # cells by their own instance names, which the flow keeps. Each name must match exactly one
    # instance.

    def cell_pin(target, instance, pin):
        block = find(blocks, instance)
        lines.append(f"assign {target} = dut.\\{block[0]} .{pin};")

    def register(target, name):
        block = find(blocks, name)
        body = text[block[1]:block[2]]
        if re.search(r"\.QN\s*\(", body):
            lines.append(f"assign {target} = !dut.\\{block[0]} .QN;")
        elif re.search(r"\.Q\s*\(", body):
            lines.append(f"assign {target} = dut.\\{block[0]} .Q;")
        else:
            sys.exit(f"mux_probes: {block[0]} has neither Q nor QN")

    for pair, mux in enumerate(("u_mux_a", "u_mux_b")):
        cell_pin(f"mux_out[{pair}]", f"{mux}.u_out", "Y")
        cell_pin(f"gate10_out[{pair}]", f"{mux}.u_gate10", "GCLK")
        cell_pin(f"gate1_out[{pair}]", f"{mux}.u_gate1", "GCLK")
        register(f"rate_1g[{pair}]", f"u_ring.cfg_rate_1g[{pair}]")

    for lane in range(4):
        register(f"lane_en[{lane}]", f"u_ring.cfg_lane_en[{lane}]")
        register(f"lane_active[{lane}]", f"u_lane{lane}.active")
        register(f"lane_was_active[{lane}]", f"u_lane{lane}.was_active")
        for bit in range(4):
            register(f"lane_settle[{4 * lane + bit}]", f"u_lane{lane}.u_sync_corr.settle[{bit}]")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
