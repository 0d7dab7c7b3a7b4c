"""Clock study (not a check): compare two clock_sinks.tcl outputs (A, then B)
per clock: sink counts over thresholds in A, the leaves with the latest sinks
and B minus A per sink (for example extracted against estimated)."""
import collections
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 6:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            rows[fields[0]] = (fields[1], float(fields[2]), fields[3])
    return rows


a, b = load(sys.argv[1]), load(sys.argv[2])
for clock in sys.argv[3:]:
    pins = [k for k, v in a.items() if v[0] == clock]
    if not pins:
        raise SystemExit(f"no sink of {clock} in {sys.argv[1]}")
    values = [a[k][1] for k in pins]
    print(f"== {clock}: {len(pins)} sinks, {min(values):.1f} to {max(values):.1f} ps")
    for threshold in (350, 370, 390, 410):
        print(f"  over {threshold} ps: {sum(v > threshold for v in values)}")
    leaves = collections.defaultdict(list)
    for k in pins:
        leaves[a[k][2]].append(k)
    rows = sorted(((max(a[k][1] for k in ks), max(b[k][1] for k in ks if k in b), leaf, len(ks))
                   for leaf, ks in leaves.items()), reverse=True)
    for latest_a, latest_b, leaf, count in rows[:12]:
        print(f"  {latest_a:7.1f} {latest_b:7.1f} {latest_b - latest_a:+6.1f}  {leaf} ({count} sinks)")
    deltas = sorted(b[k][1] - a[k][1] for k in pins if k in b)
    print(f"  B minus A: median {deltas[len(deltas) // 2]:.1f}, 90% {deltas[int(len(deltas) * 0.9)]:.1f}, "
          f"min {deltas[0]:.1f}, max {deltas[-1]:.1f} ps")
