#!/usr/bin/env python3
"""Prints the [power] table of signoff/enc_top.toml, the bumps' feed points."""

import re
import sys

# Bump pads of 16 um on a 50 um grid, VDD and VSS alternating along each row
# and column
PAD = 16.0
PITCH = 50.0
COLUMNS = 25
ROWS = 4
FIRST_X = 18.0
FIRST_Y = 20.04

# Points along each strap under a pad
ALONG = (-6.0, 0.0, 6.0)


def m9_straps(settings):
    text = open(settings).read()
    match = re.search(r"set m9_strap \{([^}]*)\}", text)
    if not match:
        sys.exit(f"{settings}: no m9_strap")
    values = match.group(1).split()
    strap = dict(zip(values[0::2], map(float, values[1::2])))
    return strap


def main():
    settings = sys.argv[1] if len(sys.argv) > 1 else "flow/enc_top/settings.tcl"
    strap = m9_straps(settings)
    # pdngen starts each pair with VSS at the offset, VDD one width and
    # spacing further on.
    first = {"VSS": strap["offset"], "VDD": strap["offset"] + strap["width"] + strap["spacing"]}
    half = strap["width"] / 2

    points = {"VDD": [], "VSS": []}
    for row in range(ROWS):
        for column in range(COLUMNS):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = FIRST_X + column * PITCH
            y = FIRST_Y + row * PITCH
            straps = []
            centre = first[net]
            while centre + half <= x + PAD / 2:
                if centre - half >= x - PAD / 2:
                    straps.append(centre)
                centre += strap["pitch"]
            if not straps:
                sys.exit(f"no {net} strap lies under the bump at ({x}, {y})")
            points[net].append([(s, y + a) for s in straps for a in ALONG])

    print("# Printed by flow/enc_top/bumps.py from the M9 straps in flow/enc_top/settings.tcl.")
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for bump in points[net]:
            print("  " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in bump))
        print("]")


if __name__ == "__main__":
    main()
