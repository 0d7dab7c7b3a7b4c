"""Timing summary per mode and corner from a sign-off run's timing folder.

Usage: python3 scripts/timing_summary.py OUT/timing RUN

OUT/timing/MODE/CORNER/sta.tsv is the timing dump of `signoff run`. Each
'slack' row names a check (max or min), its slack in ns and its endpoint; an
endpoint counts once, with its worst slack, over register, SRAM, output,
recovery and removal checks. The script prints the list-table that
doc/integration.rst carries under "Timing per mode and corner" (slack in ps)
and fails if a mode or corner has no dump or no slack rows.
"""
import os
import sys

MODES = ("func_10g", "func_1g", "shift")
CORNERS = ("SS", "TT", "FF")


def summary(path):
    worst = {"max": {}, "min": {}}
    with open(path) as dump:
        for line in dump:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] not in worst:
                raise SystemExit(f"{path}: unparsed slack row: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            table = worst[fields[1]]
            if endpoint not in table or slack < table[endpoint]:
                table[endpoint] = slack
    result = {}
    for check, table in worst.items():
        if not table:
            raise SystemExit(f"{path}: no {check} slack rows")
        values = list(table.values())
        failing = [value for value in values if value < 0]
        result[check] = (min(values), sum(failing), len(failing), len(values))
    return result


def cell(value):
    return f"{value:+,.1f}" if value else "0"


def main(folder, run):
    print(f".. list-table:: Sign-off timing, run {run}")
    print("   :header-rows: 1")
    print()
    for heading in ("Mode", "Corner", "Setup WNS", "Setup TNS",
                    "Setup endpoints, violating of timed", "Hold WNS", "Hold TNS",
                    "Hold endpoints, violating of timed"):
        print(f"   {'*' if heading == 'Mode' else ' '} - {heading}")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                raise SystemExit(f"{path}: missing")
            figures = summary(path)
            setup, hold = figures["max"], figures["min"]
            print(f"   * - {mode}")
            print(f"     - {corner}")
            print(f"     - {setup[0]:+,.1f}")
            print(f"     - {cell(setup[1])}")
            print(f"     - {setup[2]:,} of {setup[3]:,}")
            print(f"     - {hold[0]:+,.1f}")
            print(f"     - {cell(hold[1])}")
            print(f"     - {hold[2]:,} of {hold[3]:,}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
