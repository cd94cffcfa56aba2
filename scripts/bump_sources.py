#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py -- supply feed points on M9 at the bump pitch
# ==============================================================================

import argparse
import re
import sys


def straps(def_text, net, layer):
    """Centre x and y extent of every vertical strap of a net on a layer."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        sys.exit("bump_sources: the DEF has no SPECIALNETS section")
    found = []
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        if block.split()[0] != net:
            continue
        pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            found.append((int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return found


def points(rail_straps, pitch, pad, step, x_offset, y_offset, die_width, die_height):
    """Points on every strap under each bump's pad, a step apart along it."""
    result = []
    x = x_offset
    while x < die_width:
        y = y_offset
        while y < die_height:
            under = [s for s in rail_straps if abs(s[0] - x) <= pad / 2 and s[1] <= y <= s[2]]
            if not under:
                candidates = [s for s in rail_straps if s[1] <= y <= s[2]]
                under = [min(candidates, key=lambda s: abs(s[0] - x))] if candidates else []
            for strap in under:
                count = int(pad // step)
                for k in range(count + 1):
                    along = y - pad / 2 + k * step if count else y
                    if strap[1] <= along <= strap[2]:
                        result.append((strap[0], round(along, 3)))
            y += pitch
        x += pitch
    return sorted(set(result))


def main():
    parser = argparse.ArgumentParser(description="Feed points for the sign-off IR-drop check")
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one rail, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=0.0, help="bump pad size, um; 0 gives one point")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the points under a pad, um")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die_width = (int(die.group(3)) - int(die.group(1))) / units
    die_height = (int(die.group(4)) - int(die.group(2))) / units

    pitch = arguments.pitch
    lines = [f"# Written by scripts/bump_sources.py from {arguments.def_file}, pitch {pitch:g} um, "
             f"pad {arguments.pad:g} um, points {arguments.step:g} um apart"]
    for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
        rail = straps(text, net, arguments.layer)
        if not rail:
            sys.exit(f"bump_sources: no {arguments.layer} straps of {net}")
        sites = points(rail, pitch, arguments.pad, arguments.step, offset, offset, die_width, die_height)
        if not sites:
            sys.exit(f"bump_sources: no bump site of {net} lies on a strap")
        entries = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in sites)
        lines.append(f"sources.{net} = [{entries}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
