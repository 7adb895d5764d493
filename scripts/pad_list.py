#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from layout_views import Layout, read_lef

PAD = re.compile(r"^u_pad_([nesw])(\d\d)_(\w+)\.u_cell$")
EDGES = {"w": "west", "n": "north", "e": "east", "s": "south"}
KINDS = {
    "sg13g2_IOPadIn": ("input", ""),
    "sg13g2_IOPadVdd": ("core supply", ""),
    "sg13g2_IOPadVss": ("core ground", ""),
    "sg13g2_IOPadIOVdd": ("I/O supply", ""),
    "sg13g2_IOPadIOVss": ("I/O ground", ""),
}


class Failure(Exception):
    pass


def pad_kind(master):
    if master in KINDS:
        return KINDS[master]
    output = re.match(r"^sg13g2_IOPadOut(\d+)mA$", master)
    if output:
        return ("output", f"{output.group(1)} mA")
    raise Failure(f"no direction known for the pad cell {master}")


def read_ports(path):
    # port of every bond pad, and the direction and placed location of every signal port
    text = open(path).read()
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not head:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        places = [(int(x), int(y)) for x, y in re.findall(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        pins[head.group(1).replace("\\", "")] = (direction.group(1) if direction else "", places)
    bonded = {}
    for section in re.findall(r"^(?:SPECIAL)?NETS\s+\d+\s*;(.*?)^END (?:SPECIAL)?NETS", text, re.S | re.M):
        for entry in section.split(";"):
            port = re.search(r"\(\s*PIN\s+(\S+)\s*\)", entry)
            if not port:
                continue
            for bond in re.findall(r"\(\s*(IO_BOND_\S+)\s+pad\s*\)", entry):
                bonded[bond.replace("\\", "")] = port.group(1).replace("\\", "")
    return pins, bonded


# a simple table, one line a pad, which reads better than a list table at this length
def simple_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def pad_rows(layout, views, pins, bonded):
    die = layout.die
    rows = []
    for name, (master, place) in layout.components.items():
        match = PAD.match(name)
        if not match:
            continue
        edge, position, _ = match.groups()
        bond = f"IO_BOND_{name}"
        if bond not in layout.components:
            raise Failure(f"{name} has no bond pad")
        box = layout.box(bond, views)
        if box is None:
            raise Failure(f"{bond} is not placed")
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((x - die[0], "w"), (die[2] - x, "e"), (y - die[1], "s"), (die[3] - y, "n"))[1]
        if nearest != edge:
            raise Failure(f"{name} is named for the {EDGES[edge]} edge but sits on the {EDGES[nearest]} edge")
        port = bonded.get(bond)
        if port is None:
            raise Failure(f"{bond} is bonded to no port")
        direction, drive = pad_kind(master)
        port_direction, places = pins.get(port, ("", []))
        if direction in ("input", "output") and port_direction.lower() != direction:
            raise Failure(f"{name}: a {master} on port {port}, which the layout gives as {port_direction or 'no'} port")
        if not any(abs(px - x) <= layout.dbu and abs(py - y) <= layout.dbu for px, py in places):
            raise Failure(f"{port} has no pin on the bond pad of {name}")
        # clockwise from the south-west corner
        along = {"w": y, "n": x, "e": -y, "s": -x}[edge]
        rows.append(("wnes".index(edge), along, edge, int(position), name, port, master, direction, drive, x, y))
    if not rows:
        raise Failure("the layout holds no pads")
    rows.sort()
    # names count from the south or west end, and on the east edge from the north end
    for edge in EDGES:
        positions = [row[3] for row in rows if row[2] == edge]
        if positions != sorted(positions, reverse=edge == "s"):
            raise Failure(f"the pads of the {EDGES[edge]} edge are not placed in the order of their names")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        views = read_lef(args.lef)
        layout = Layout(args.def_file)
        pins, bonded = read_ports(args.def_file)
        rows = pad_rows(layout, views, pins, bonded)
    except (OSError, ValueError, AttributeError, KeyError, Failure) as error:
        print(f"pad list: FAIL, {error}")
        return 1

    scale = layout.dbu
    table = []
    for number, (_, _, edge, position, name, port, master, direction, drive, x, y) in enumerate(rows, 1):
        table.append([str(number), f"{edge.upper()}{position:02d}", f"``{port}``", master, direction, drive,
                      f"{x / scale:.1f}", f"{y / scale:.1f}"])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pads.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["number", "position", "port", "pad_cell", "direction", "drive", "x_um", "y_um"])
        writer.writerows([[cell.strip("`") for cell in row] for row in table])
    with open(os.path.join(args.out, "pads.rst"), "w") as out:
        out.write(simple_table(["No.", "Place", "Pin", "Pad cell", "Direction", "Drive", "x (um)", "y (um)"],
                               table))
    print(f"pad list: {len(rows)} pads round a die of {(layout.die[2] - layout.die[0]) / scale:.0f} x "
          f"{(layout.die[3] - layout.die[1]) / scale:.0f} um, in {os.path.join(args.out, 'pads.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
