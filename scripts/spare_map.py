#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from check_spares import spare_use
from layout_views import Layout, read_lef

SPARE = re.compile(r"^(spare_(?:\d+_\d+|extra_\d+))_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description="writes the spare cells of a placed DEF as a table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="ECO that made the DEF, for the cells that it uses")
    parser.add_argument("--earlier", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of an earlier ECO, oldest first")
    args = parser.parse_args()

    views = read_lef(args.lef)
    layout = Layout(args.def_file)

    # each used cell is named after the earliest ECO that already uses it
    earlier = []
    for entry in args.earlier:
        label, _, path = entry.partition("=")
        if not label or not path:
            sys.exit(f"spare map: --earlier '{entry}' is not NAME=DEF")
        earlier.append((label, spare_use(path, Layout(path), args.lef) or {}))
    used = spare_use(args.def_file, layout, args.lef) or {}
    used_by = {}
    for name in used:
        used_by[name] = next((label for label, cells in earlier if name in cells), args.label)
        if used_by[name] is None:
            sys.exit(f"spare map: {name} is used in {args.def_file}, but no --label names its ECO")

    rows = []
    for name, (master, place) in sorted(layout.components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        if place is None:
            sys.exit(f"spare map: {name} is not placed")
        box = layout.box(name, views)
        rows.append([match.group(1), match.group(2), name, master,
                     f"{box[0] / layout.dbu:.2f}", f"{box[1] / layout.dbu:.2f}", place[2], used_by.get(name, "")])
    if not rows:
        sys.exit("spare map: the layout holds no spare cells")
    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["group", "role", "instance", "master", "x_um", "y_um", "orientation", "used_by"])
        writer.writerows(rows)
    print(f"spare map: {len({row[0] for row in rows})} groups, {len(rows)} cells, {len(used_by)} of them used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
