#!/usr/bin/env python3
"""Usage: flow/drc_regions.py REPORT...

Counts the markers of detailed-route DRC reports (the router's -output_drc
format, and the per-pass reports of -drc_report_iter_step) in the line
buffer's two channels and elsewhere, and names the five 10 um tiles with the
most. A channel lies between a bank's two macros (a0's floorplan, which both
revisions share), from the macros' lower edge to the die's upper edge. A
marker counts where its box's centre lies. Used for runs b0-06 and b0-07.
A report line that names a box but does not parse stops the count.
"""
import collections
import re
import sys

CHANNELS = {"ch0": (70.29, 90.19, 90.29, 141.48), "ch1": (163.61, 90.19, 183.61, 141.48)}
BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def count(path):
    regions = collections.Counter()
    tiles = collections.Counter()
    total = 0
    with open(path) as report:
        for line in report:
            if "bbox" not in line:
                continue
            match = BOX.search(line)
            if not match:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            total += 1
            name = next((n for n, (a, b, c, d) in CHANNELS.items() if a <= x <= c and b <= y <= d), "elsewhere")
            regions[name] += 1
            tiles[(int(x // 10) * 10, int(y // 10) * 10)] += 1
    top = ", ".join(f"({x},{y}) {n}" for (x, y), n in tiles.most_common(5))
    return f"{path}: {total} markers; ch0 {regions['ch0']}, ch1 {regions['ch1']}, elsewhere {regions['elsewhere']}; top tiles {top or 'none'}"


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        print(count(path))
