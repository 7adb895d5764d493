#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from layout_views import Layout, read_lef

SPARE = re.compile(r"^(spare_(?:\d+_\d+|extra_\d+))_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description="writes the spare cells of a placed DEF as a table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = read_lef(args.lef)
    layout = Layout(args.def_file)
    rows = []
    for name, (master, place) in sorted(layout.components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        if place is None:
            sys.exit(f"spare map: {name} is not placed")
        box = layout.box(name, views)
        rows.append([match.group(1), match.group(2), name, master,
                     f"{box[0] / layout.dbu:.2f}", f"{box[1] / layout.dbu:.2f}", place[2]])
    if not rows:
        sys.exit("spare map: the layout holds no spare cells")
    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["group", "role", "instance", "master", "x_um", "y_um", "orientation"])
        writer.writerows(rows)
    print(f"spare map: {len({row[0] for row in rows})} groups, {len(rows)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
