#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Supply feed points of the top under its flip-chip bumps
# ============================================================================
#
# The top is fed from bumps on a 25 um checkerboard, centred on the die, with
# no bump centre nearer than one pitch to a die edge. The bump at column i
# and row j carries VDD where i + j is even and VSS otherwise. Each bump is
# modelled by feed points on the M9 straps of its rail that lie under its
# 16 um pad, 6 um apart along each strap.
#
# The script reads the die and the M9 straps from a DEF of the top and
# writes the [power] sources between the two marker lines of the sign-off
# configuration. With --check it writes nothing and fails where the
# configuration differs from what the DEF gives.
#
#   bump_sources.py DEF TOML [--check]

import re
import sys

PITCH = 25.0
PAD = 16.0
FEED_STEP = 6.0
STRAP_LAYER = "M9"
BEGIN = "# begin bump sources: written by scripts/bump_sources.py, do not edit"
END = "# end bump sources"


def fail(message):
    print(f"FAIL bump_sources: {message}")
    sys.exit(1)


def read_def(path):
    """Die size in um and the x of each full-height M9 strap by net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        fail(f"{path} has no UNITS, DIEAREA or SPECIALNETS")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu

    straps = {}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        found = set()
        pattern = (r"(?:ROUTED|NEW) " + STRAP_LAYER +
                   r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
        for match in re.finditer(pattern, block):
            wide, ax, ay, bx, by = match.groups()
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            # Straps across the die only: vertical, over half its height
            if ax == bx and abs(int(by) - int(ay)) > (y1 - y0) / 2:
                found.add(round(int(ax) / dbu, 3))
        if found:
            straps[net] = sorted(found)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            fail(f"{path} has no {STRAP_LAYER} straps across the die on {net}")
    return width, height, straps


def centred(length):
    """Bump centres along one side, centred, one pitch clear of each edge."""
    count = int((length - 2 * PITCH) / PITCH) + 1
    start = (length - (count - 1) * PITCH) / 2
    return [start + index * PITCH for index in range(count)]


def sources(width, height, straps):
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(centred(height)):
        for column, x in enumerate(centred(width)):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = [s for s in straps[net] if abs(s - x) <= PAD / 2]
            if not under:
                fail(f"no {net} strap under the bump at {x:.3f} {y:.3f}")
            for strap in under:
                for step in (-1, 0, 1):
                    points[net].append((strap, y + step * FEED_STEP))
    return points


def block_text(width, height, points):
    lines = [BEGIN,
             f"# die {width:.3f} x {height:.3f} um, "
             f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points[net]:
            row.append(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]')
            if len(row) == 6:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    check = "--check" in sys.argv[1:]
    if len(args) != 2:
        fail("usage: bump_sources.py DEF TOML [--check]")
    def_path, toml_path = args
    width, height, straps = read_def(def_path)
    block = block_text(width, height, sources(width, height, straps))

    try:
        text = open(toml_path).read()
    except OSError as error:
        fail(f"cannot read {toml_path}: {error}")
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        fail(f"{toml_path} has no marker lines of the bump sources")
    stop = text.index("\n", stop) + 1
    if check:
        if text[start:stop] != block:
            fail(f"the sources in {toml_path} do not match the die of {def_path} "
                 f"({width:.3f} x {height:.3f} um): run make bump-sources")
        print(f"PASS bump_sources: {toml_path} matches the die of {def_path} ({width:.3f} x {height:.3f} um)")
        return
    with open(toml_path, "w") as channel:
        channel.write(text[:start] + block + text[stop:])
    print(f"bump sources written for a die of {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
