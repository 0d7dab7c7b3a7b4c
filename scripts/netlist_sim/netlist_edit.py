#!/usr/bin/env python3
"""Copy of a flat netlist with input pins of named instances reconnected, for bad inputs."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def instance_blocks(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "assign"):
            continue
        end = text.index(");", match.end())
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        yield name, match.start(), end + 2


def find(blocks, prefix, text=None, pin=None):
    """The one instance named by prefix, and where text and pin are given,
    the one that has the pin. Synthesis names a register after its signal
    with a $ suffix, and the flow names the tie cells that it adds beside a
    register after the register, so a prefix can match more than one
    instance; with a pin, only those that have it count."""
    hits = [b for b in blocks if b[0] == prefix or b[0].startswith(prefix + "$")]
    if not hits:
        hits = [b for b in blocks if b[0].startswith(prefix)]
    if len(hits) > 1 and text is not None and pin is not None:
        hits = [b for b in hits if re.search(r"\.%s\s*\(" % re.escape(pin), text[b[1]:b[2]])]
    if len(hits) != 1:
        names = ", ".join(b[0] for b in hits[:5]) or "none"
        sys.exit(f"netlist_edit: {prefix} matches {len(hits)} instances ({names})")
    return hits[0]


def pin_net(text, block, pin):
    body = text[block[1]:block[2]]
    match = re.search(r"\.%s\s*\(\s*(.*?)\s*\)\s*[,)]" % re.escape(pin), body, re.S)
    if not match:
        sys.exit(f"netlist_edit: {block[0]} has no pin {pin}")
    net = match.group(1)
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--connect", nargs=3, action="append", default=[],
                        metavar=("INSTANCE", "PIN", "EXPRESSION"),
                        help="drive the pin with the expression, in which {INSTANCE:PIN} is the net "
                             "on that pin; an instance is named by the start of its name")
    parser.add_argument("--delay", nargs=2, action="append", default=[],
                        metavar=("INSTANCE", "PIN"),
                        help="put one more flip-flop, on the instance's CLK net, in front of the pin")
    parser.add_argument("--stages", type=int, default=1,
                        help="flip-flops that each --delay puts in front of its pin (default 1)")
    args = parser.parse_args()
    if args.stages < 1:
        parser.error("--stages must be at least 1")
    if not args.connect and not args.delay:
        parser.error("nothing to change")

    with open(args.netlist) as handle:
        text = handle.read()
    blocks = list(instance_blocks(text))

    added = []
    connect = list(args.connect)
    for index, (instance, pin) in enumerate(args.delay):
        block = find(blocks, instance, text, pin)
        clock = pin_net(text, block, "CLK")
        source = pin_net(text, block, pin)
        for stage in range(args.stages):
            name = f"netsim_delay_{index}" + (f"_{stage}" if args.stages > 1 else "")
            added.append(f"  wire {name}_qn;\n"
                         f"  DFFHQNx1_ASAP7_75t_R {name} (\n"
                         f"    .CLK({clock}),\n"
                         f"    .D({source}),\n"
                         f"    .QN({name}_qn)\n"
                         f"  );\n")
            source = f"~{name}_qn"
        connect.append((instance, pin, source))

    edits = []
    for instance, pin, expression in connect:
        block = find(blocks, instance, text, pin)
        resolved = re.sub(r"\{([^}:]+):([^}]+)\}",
                          lambda m: pin_net(text, find(blocks, m.group(1), text, m.group(2)), m.group(2)),
                          expression)
        body = text[block[1]:block[2]]
        pattern = re.compile(r"(\.%s\s*\()\s*(.*?)\s*(\)\s*[,)])" % re.escape(pin), re.S)
        if not pattern.search(body):
            sys.exit(f"netlist_edit: {block[0]} has no pin {pin}")
        old = pin_net(text, block, pin)
        body = pattern.sub(lambda m: m.group(1) + resolved + m.group(3), body, count=1)
        edits.append((block, body))
        print(f"netlist_edit: {block[0]}.{pin}: {old.strip()} -> {resolved.strip()}")

    for block, body in sorted(edits, key=lambda e: e[0][1], reverse=True):
        text = text[:block[1]] + body + text[block[2]:]
    if added:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(added) + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
