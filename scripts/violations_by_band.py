#!/usr/bin/env python3
"""Count the violations of a router or congestion report by band of the die and by layer.

    violations_by_band.py REPORT BANDS

BANDS lists the bands as NAME:Y_LOW:Y_HIGH or NAME:Y_LOW:Y_HIGH:X_LOW:X_HIGH in um,
comma-separated, for example "top logic:180:376:470:775,south strip:0:36,channel:170:180". A
violation counts in the first band that holds the lower left corner of its box. The script stops with an error on a line that it cannot
read, on a box that falls in no band and on a report without violations.
"""

import collections
import re
import sys

BOX = re.compile(
    r"^\s*bbox = \(\s*(-?[\d.]+), (-?[\d.]+)\s*\) - \(\s*(-?[\d.]+), (-?[\d.]+)\s*\) on Layer (\S+)\s*$")
KNOWN = ("violation type:", "srcs:", "comment:")


def read_bands(text):
    bands = []
    for item in text.split(","):
        fields = item.split(":")
        if len(fields) == 3:
            fields += ["-inf", "inf"]
        if len(fields) != 5:
            sys.exit(f"band {item!r}: give NAME:Y_LOW:Y_HIGH or NAME:Y_LOW:Y_HIGH:X_LOW:X_HIGH")
        bands.append((fields[0].strip(), *[float(value) for value in fields[1:]]))
    return bands


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    bands = read_bands(sys.argv[2])
    counts = collections.defaultdict(collections.Counter)
    layers = set()
    total = 0
    with open(sys.argv[1]) as report:
        for number, line in enumerate(report, 1):
            match = BOX.match(line)
            if match:
                x = float(match.group(1))
                y = float(match.group(2))
                layer = match.group(5)
                band = next((name for name, low, high, west, east in bands
                             if low <= y < high and west <= x < east), None)
                if band is None:
                    sys.exit(f"{sys.argv[1]}:{number}: ({x}, {y}) um lies in no band")
                counts[band][layer] += 1
                layers.add(layer)
                total += 1
            elif not line.strip() or line.strip().startswith(KNOWN):
                continue
            else:
                sys.exit(f"{sys.argv[1]}:{number}: unread line: {line.rstrip()}")
    if total == 0:
        sys.exit(f"{sys.argv[1]}: no violations read")
    layers = sorted(layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    print(f"{'band':<24}{'all':>9} " + " ".join(f"{layer:>8}" for layer in layers))
    for name, *_ in bands:
        row = counts[name]
        print(f"{name:<24}{sum(row.values()):>9} " + " ".join(f"{row[layer]:>8}" for layer in layers))
    print(f"{'total':<24}{total:>9}")


if __name__ == "__main__":
    main()
