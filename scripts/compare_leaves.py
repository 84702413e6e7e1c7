#!/usr/bin/env python3
"""Compare the clock arrivals of two databases, buffer by buffer.

A reading aid, not a check. BASE and FINAL are files written by
scripts/leaf_arrivals.tcl for the base revision and for the final revision.
It groups the base's leaf buffers (clkbuf_leaf_*) by whether the final
revision hangs a new buffer (clock_eco_*) on the same input net, gives the
mean and the largest change of arrival in each group, and lists the leaves
that moved most and the latest buffers of the final revision.

    python3 scripts/compare_leaves.py BASE.tsv FINAL.tsv
"""
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, read {len(fields)}")
            name, time, parent, loads, x, y = fields
            rows[name] = (float(time), parent, int(loads), float(x), float(y))
    if not rows:
        sys.exit(f"{path}: no buffers")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, final = load(sys.argv[1]), load(sys.argv[2])
    new = [name for name in final if name.startswith("clock_eco_")]
    parents = {}
    for name in new:
        parents.setdefault(final[name][1], []).append(name)
    print(f"new buffers {len(new)} on {len(parents)} nets")
    moved = []
    for name, row in final.items():
        if name.startswith("clkbuf_leaf") and name in base:
            moved.append((row[0] - base[name][0], name, row[1]))
    for label, shared in (("on a net with a new buffer", True), ("elsewhere", False)):
        deltas = [d for d, _, parent in moved if (parent in parents) == shared]
        if not deltas:
            sys.exit(f"no base leaf {label}")
        print(f"base leaves {label}: {len(deltas)}, mean {statistics.mean(deltas):+.3f} ns, "
              f"largest {max(deltas):+.3f} ns, {sum(d > 0.1 for d in deltas)} over +0.1 ns")
    print("leaves that moved most:")
    for delta, name, parent in sorted(moved, reverse=True)[:8]:
        print(f"  {delta:+.3f} ns  {name}  on {parent}  new there: {', '.join(parents.get(parent, [])) or '-'}")
    print("latest buffers of the final revision:")
    for name, row in sorted(final.items(), key=lambda item: -item[1][0])[:8]:
        print(f"  {row[0]:.3f} ns  {name}  on {row[1]}")


if __name__ == "__main__":
    main()
