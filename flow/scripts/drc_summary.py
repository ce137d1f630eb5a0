#!/usr/bin/env python3
"""Summary of a detailed router's marker report: counts by type and layer,
and the busiest squares of the die.

Usage: drc_summary.py REPORT [--square UM] [--top N]

A report line that this script can't read stops it with an error, so a
summary never leaves markers out silently.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
OTHER = re.compile(r"^\s*(srcs:|congestion information:|comment:|$)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=100.0)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    markers = []
    kind = None
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BBOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{args.report}:{number}: box without a violation type")
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if not OTHER.match(line):
                sys.exit(f"{args.report}:{number}: unread line: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{args.report}: the last violation has no box")

    print(f"markers {len(markers)}")
    by_kind = collections.Counter((k, layer) for k, layer, _, _ in markers)
    for (k, layer), count in by_kind.most_common():
        print(f"  {count:6d}  {k:32s} {layer}")
    squares = collections.Counter(
        (int(x // args.square), int(y // args.square)) for _, _, x, y in markers)
    print(f"busiest {args.square:g} um squares (lower-left corner in um)")
    for (i, j), count in squares.most_common(args.top):
        kinds = collections.Counter(
            k for k, _, x, y in markers
            if int(x // args.square) == i and int(y // args.square) == j)
        detail = ", ".join(f"{k} {n}" for k, n in kinds.most_common(3))
        print(f"  {count:6d}  ({i * args.square:7.0f}, {j * args.square:7.0f})  {detail}")


if __name__ == "__main__":
    main()
