#!/usr/bin/env python3
"""List the spare cells of a final DEF for hand-off, and measure them.

The list gives each spare cell's instance, master, place and orientation. The report gives the
count and area by master, and for each master the largest distance from a point of the core to
the nearest spare of that master, sampled every micron. It also gives the spare flops' clock pin
load from the slow Liberty, and, from the sign-off's power of each instance, their power.
"""
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_def(path, prefix, memory_prefix="fakeram"):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        sys.exit(f"{path}: no rows")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    memories = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \S+)*? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orientation in pattern.findall(components):
        if name.startswith(prefix):
            cells.append((name, master, int(x) / units, int(y) / units, orientation))
        if master.startswith(memory_prefix):
            memories.append((master, int(x) / units, int(y) / units))
    return units, rows, cells, memories


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"MACRO (\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def clock_capacitance(liberty, master):
    opener = gzip.open if str(liberty).endswith(".gz") else open
    with opener(liberty, "rt") as stream:
        text = stream.read()
    start = text.find(f"cell ({master})")
    if start < 0:
        sys.exit(f"{liberty}: no cell {master}")
    pin = text.find("pin (CLK)", start)
    found = re.search(r"capacitance : ([\d.]+)", text[pin:pin + 2000])
    if pin < 0 or not found:
        sys.exit(f"{liberty}: no CLK capacitance for {master}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--list", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", help="slow Liberty of the spare flops")
    parser.add_argument("--power", help="the sign-off's power of each instance")
    arguments = parser.parse_args()

    units, rows, cells, memories = read_def(arguments.def_file, arguments.prefix)
    if not cells:
        sys.exit(f"{arguments.def_file}: no cell named {arguments.prefix}*")
    sizes = read_sizes(arguments.lef)
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")

    # HAND-OFF LIST
    with open(arguments.list, "w") as stream:
        stream.write(f"# spare cells of {Path(arguments.def_file).name}: instance, cell, lower-left x and y (um), orientation\n")
        for name, master, x, y, orientation in sorted(cells):
            stream.write(f"{name:28s} {master:24s} {x:9.3f} {y:9.3f} {orientation}\n")

    # COUNT AND AREA
    lines = []
    by_master = defaultdict(list)
    for name, master, x, y, _ in cells:
        width, height = sizes[master]
        by_master[master].append((x + width / 2, y + height / 2))
    groups = len({name.split("_")[1] for name, *_ in cells})
    area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in cells)
    lines.append(f"spare cells {len(cells)} in {groups} groups, {area:.2f} um2")

    # REACH
    row_height = 0.27
    core = (min(x for x, *_ in rows) / units, min(y for _, y, *_ in rows) / units,
            max(x + count * step for x, _, count, step in rows) / units, max(y for _, y, *_ in rows) / units + row_height)
    points = [(core[0] + i, core[1] + j) for i in range(int(core[2] - core[0]) + 1) for j in range(int(core[3] - core[1]) + 1)]
    lines.append(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, sampled every micron")
    boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for master, x, y in memories]
    outside = [(px, py) for px, py in points if not any(x0 <= px <= x1 and y0 <= py <= y1 for x0, y0, x1, y1 in boxes)]
    lines.append(f"{len(points)} core points, {len(outside)} of them outside the {len(boxes)} memories")
    lines.append("farthest point from the nearest spare of each cell (um, Manhattan):")
    lines.append(f"{'cell':24s} {'count':>5s} {'area um2':>9s} {'any point':>10s} {'off memories':>13s}")
    for master in sorted(by_master):
        places = by_master[master]
        width, height = sizes[master]
        reach = [max(min(abs(px - x) + abs(py - y) for x, y in places) for px, py in group) for group in (points, outside)]
        lines.append(f"{master:24s} {len(places):5d} {len(places) * width * height:9.2f} {reach[0]:10.1f} {reach[1]:13.1f}")

    # CLOCK LOAD
    flops = [name for name, master, *_ in cells if master.startswith("DFF")]
    if arguments.liberty and flops:
        flop_master = next(master for name, master, *_ in cells if master.startswith("DFF"))
        capacitance = clock_capacitance(arguments.liberty, flop_master)
        lines.append(f"clock load {len(flops)} flop clock pins, {capacitance:.3f} fF each at SS, {len(flops) * capacitance:.1f} fF")

    # POWER
    if arguments.power:
        names = {name for name, *_ in cells}
        totals = defaultdict(float)
        seen = 0
        with open(arguments.power) as stream:
            header = stream.readline().split()
            for line in stream:
                fields = dict(zip(header, line.split()))
                if fields["instance"] in names:
                    seen += 1
                    for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                        totals[key] += float(fields[key])
        if seen != len(names):
            sys.exit(f"{arguments.power}: {len(names) - seen} spare cells have no power")
        lines.append("power at the workload, TT: " + ", ".join(
            f"{key[:-2]} {1e6 * value:.2f} uW" for key, value in totals.items()))

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
