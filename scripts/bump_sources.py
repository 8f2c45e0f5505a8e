#!/usr/bin/env python3
"""Print the [power] sources of signoff/dsk_top.toml: the top's supply bumps as points on M9."""

import sys

# BUMP PLAN, um
# Each net has a bump every 43.2 um in x and y; the VSS grid is offset by half a pitch both
# ways. A bump centre lies on the centre line of an M9 strap of its net, which the top's grid
# draws at 4.24 + 5.4k um (VDD) and 1.54 + 5.4k um (VSS). A pad is 16 um square and stays
# 8 um inside the die: the west column ends at x = 120.2 um above the foot, at y = 158.8 um.
PITCH = 43.2
PAD = 16.0
DIE_HEIGHT = 635.04
DIE_WIDTH = 199.98
NOTCH_X = 120.2
NOTCH_Y = 158.8

# Five points 4 um apart along the strap under each pad: the pad feeds the strap over its
# whole length, not at one point.
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)

# Where the grid's M9 straps of each net begin and end in y, in the top's 6_final.odb.
# A pad point beyond a strap's end lies on no wire, and sign-off's ir check stops on it: the
# top VDD pad's last point, at y = 634.4 um, stood past the VDD straps' end at 631.49 um.
STRAP_SPAN = {"VDD": (3.39, 631.49), "VSS": (0.69, 634.19)}

COLUMNS = {"VDD": 9.64, "VSS": 28.54}
FIRST_ROW = {"VDD": 21.6, "VSS": 43.2}


def inside(x, y):
    half = PAD / 2
    if x - half < 0 or y - half < 0 or y + half > DIE_HEIGHT or x + half > DIE_WIDTH:
        return False
    if y + half > NOTCH_Y and x + half > NOTCH_X:
        return False
    return True


def bumps(net):
    found = []
    x = COLUMNS[net]
    while x < DIE_WIDTH:
        y = FIRST_ROW[net]
        while y < DIE_HEIGHT:
            if inside(x, y):
                found.append((round(x, 2), round(y, 2)))
            y += PITCH
        x += PITCH
    return found


def main():
    for net in ("VDD", "VSS"):
        sites = bumps(net)
        if not sites:
            sys.exit(f"no bump fits for {net}")
        print(f"# {net}: {len(sites)} bumps")
        print(f"sources.{net} = [")
        low, high = STRAP_SPAN[net]
        for x, y in sites:
            on_strap = [y + dy for dy in PAD_POINTS if low <= y + dy <= high]
            points = ", ".join(f'["M9", {x:.2f}, {point:.2f}]' for point in on_strap)
            print(f"    {points},")
        print("]")


if __name__ == "__main__":
    main()
