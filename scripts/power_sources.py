#!/usr/bin/env python3
# ==============================================================================
# power_sources.py : bump feed points on the met5 straps
# ==============================================================================

import re
import sys

BUMP_PITCH = 190.4
FIRST_BUMP = 95.2
BEGIN_MARK = "# power sources: begin"
END_MARK = "# power sources: end"


def read_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (\S+) \)", line)
            if found and net in straps:
                x0, y, x1, y1 = found.groups()
                if y1 not in ("*", y):
                    sys.exit(f"power_sources: met5 strap of {net} is not horizontal: {line.strip()}")
                straps[net].append((int(x0) / units, int(x1) / units, int(y) / units))
    if units is None:
        sys.exit("power_sources: no UNITS line in the DEF")
    for name, found_straps in straps.items():
        if not found_straps:
            sys.exit(f"power_sources: no met5 straps of {name} in the DEF")
    return straps


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not found:
        sys.exit("power_sources: no DIEAREA in the DEF")
    x0, y0, x1, y1 = (int(value) / units for value in found.groups())
    return x1 - x0, y1 - y0


# Bumps alternate VDD and VSS by column. Each stands on the strap of its net
# nearest to its grid row.
def bumps(straps, width, height):
    sources = {"VDD": [], "VSS": []}
    column = 0
    x = FIRST_BUMP
    while x < width:
        net = "VDD" if column % 2 == 0 else "VSS"
        y = FIRST_BUMP
        while y < height:
            under = [strap for strap in straps[net] if strap[0] <= x <= strap[1]]
            if under:
                nearest = min(under, key=lambda strap: abs(strap[2] - y))
                if abs(nearest[2] - y) <= BUMP_PITCH / 2:
                    sources[net].append((round(x, 2), round(nearest[2], 2)))
            y += BUMP_PITCH
        x += BUMP_PITCH
        column += 1
    return sources


def toml_block(sources):
    lines = [BEGIN_MARK + " (written by scripts/power_sources.py from the grid's DEF)"]
    for net, points in sources.items():
        entries = [f'["met5", {x}, {y}]' for x, y in points]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            tail = "," if start + 4 < len(entries) else ""
            lines.append("    " + ", ".join(entries[start:start + 4]) + tail)
        lines.append("]")
        lines.append("")
    lines[-1] = END_MARK
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py GRID.def CONFIG.toml")
    def_path, config_path = sys.argv[1:]
    width, height = die_size(def_path)
    sources = bumps(read_straps(def_path), width, height)
    with open(config_path) as handle:
        config = handle.read()
    start = config.find(BEGIN_MARK)
    end = config.find(END_MARK)
    if start < 0 or end < start:
        sys.exit(f"power_sources: no '{BEGIN_MARK}' ... '{END_MARK}' block in {config_path}")
    config = config[:start] + toml_block(sources) + config[end + len(END_MARK):]
    with open(config_path, "w") as handle:
        handle.write(config)
    print(f"power_sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS bumps on a {width:.1f} x {height:.1f} um die")


if __name__ == "__main__":
    main()
