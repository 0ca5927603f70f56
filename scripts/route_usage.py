#!/usr/bin/env python3
"""Horizontal track use in the top's main channel, and nets routed far round.

Reads a routed DEF (as `make wire-rc` or write_def writes it). It prints, for
each 7.2 um routing-cell row between --y0 and --y1, the share of the Metal3
and Metal5 tracks that the routed wires fill (a 0.42 um pitch, 17 tracks to a
row), and it lists the nets whose routed length exceeds 2.5 times the
half-perimeter of their pins plus 300 um, with the wire that this adds.

    python3 scripts/route_usage.py --def ROUTED.def [--y0 345.6 --y1 547.2]

Pin positions are the instances' origins, so the half-perimeter is that of
the cells, good to a few microns. It fails on a DEF without components or
nets.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_rc_fit import parse_def  # noqa: E402

CELL = 7.2
TRACKS = 17


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--y0", type=float, default=345.6)
    parser.add_argument("--y1", type=float, default=547.2)
    parser.add_argument("--list", type=int, default=10, help="nets to list")
    args = parser.parse_args()

    text = open(args.def_file).read()
    if "\nCOMPONENTS" not in text or "\nNETS " not in text:
        sys.exit("route_usage: no COMPONENTS or NETS in " + args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = int(die.group(3)) / units

    where = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for m in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        where[m.group(1).replace("\\", "")] = (int(m.group(2)) / units, int(m.group(3)) / units)
    section = text[text.index("\nNETS "):text.index("END NETS")]
    use = collections.defaultdict(float)
    pins = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        head = block.split("+", 1)[0]
        pins[name] = [where[i.replace("\\", "")] for i, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                      if i.replace("\\", "") in where]
        at = block.find("+ ROUTED")
        if at < 0:
            continue
        for segment in re.split(r"\bNEW\b", block[at + 8:]):
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|\(\s*[-\d\s]+\)|([A-Za-z_][\w.\[\]]*)",
                                segment)
            layer = None
            px = py = None
            for x, y, word in tokens:
                if word:
                    layer = layer or word
                    continue
                if not x:
                    continue
                nx = px if x == "*" else int(x)
                ny = py if y == "*" else int(y)
                if px is not None and layer in ("Metal3", "Metal5") and ny == py and nx != px:
                    lo, hi = sorted((px / units, nx / units))
                    row = int((ny / units) // CELL)
                    column = int(lo // CELL)
                    while column * CELL < hi:
                        use[(layer, row)] += min(hi, (column + 1) * CELL) - max(lo, column * CELL)
                        column += 1
                px, py = nx, ny

    capacity = TRACKS * width
    print(f"horizontal track use, {args.def_file}")
    print("   row y (um)   Metal3   Metal5")
    totals = {"Metal3": 0.0, "Metal5": 0.0}
    rows = 0
    for row in range(int(args.y0 // CELL), int(args.y1 // CELL)):
        m3 = use[("Metal3", row)] / capacity
        m5 = use[("Metal5", row)] / capacity
        totals["Metal3"] += m3
        totals["Metal5"] += m5
        rows += 1
        print(f"   {row * CELL:9.1f}   {m3:6.2f}   {m5:6.2f}")
    print(f"   mean        {totals['Metal3'] / rows:6.2f}   {totals['Metal5'] / rows:6.2f}")

    routes = parse_def(args.def_file)
    far = []
    for name, (lengths, _, _) in routes.items():
        points = pins.get(name, [])
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        length = sum(lengths.values())
        if length > 2.5 * span + 300:
            far.append((length - span, name, span, length, len(points)))
    far.sort(reverse=True)
    total = sum(sum(l.values()) for l, _, _ in routes.values())
    extra = sum(f[0] for f in far)
    print(f"nets routed far round: {len(far)}, {extra / 1000:.0f} mm of wire over their half-perimeter "
          f"({100 * extra / total:.1f}% of {total / 1000:.0f} mm)")
    for extra_um, name, span, length, count in far[:args.list]:
        print(f"   {name}: {count} pins, half-perimeter {span:.0f} um, routed {length:.0f} um")


if __name__ == "__main__":
    main()
