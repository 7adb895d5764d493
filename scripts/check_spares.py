#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_views import Layout, read_lef

# Spare groups are named spare_<row>_<column>_<role> or spare_extra_<n>_<role> by the flow. A group
# counts only when it holds every role that an ECO may need and no ECO has used any of its cells.
SPARE = re.compile(r"^(spare_(?:\d+_\d+|extra_\d+))_(flop|nand|nor|mux|inv|buf)(?:_\d+)?$")
MEMBER = re.compile(r"^(spare_(?:\d+_\d+|extra_\d+))_(\w+)$")
ROLES = {"flop", "nand", "nor", "mux", "inv", "buf"}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_pins(paths, masters):
    # direction of each signal pin of the given masters
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if name not in masters:
                continue
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                pins[name][pin] = direction.group(1) if direction else "INOUT"
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise ValueError(f"no LEF pins for {missing[0]}")
    return pins


def read_spare_nets(path):
    # pins of each net that reaches a spare cell, or None for a DEF without nets
    text = open(path).read()
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return None
    nets = {}
    count = 0
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)((?:\s*\([^()]*\))*)", statement)
        if not head:
            raise ValueError(f"{path}: unreadable net statement '{statement.strip()[:60]}'")
        count += 1
        if "spare_" not in head.group(0):
            continue
        pins = []
        for connection in re.findall(r"\(([^()]*)\)", head.group(2)):
            fields = connection.split()
            if len(fields) < 2:
                raise ValueError(f"{path}: net {head.group(1)} has the connection '({connection})'")
            pins.append((fields[0].replace("\\", ""), fields[1]))
        nets[head.group(1).replace("\\", "")] = pins
    if count != int(section.group(1)):
        raise ValueError(f"{path}: {count} nets read, {section.group(1)} declared")
    return nets


def spare_use(path, layout, lefs):
    # Every spare input is tied by its own group and every output is left open, so a cell whose
    # output has a load or whose input hangs on anything else has been taken by an ECO. The flop's
    # clock pin is left out, because the flow puts it on the core clock from the start.
    nets = read_spare_nets(path)
    if nets is None:
        return None
    spares = {name: MEMBER.match(name) for name in layout.components if MEMBER.match(name)}
    pins = read_pins(lefs, {layout.components[name][0] for name in spares})
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    used = {}
    for name, match in spares.items():
        group, role = match.groups()
        reasons = []
        for pin, direction in sorted(pins[layout.components[name][0]].items()):
            net = net_of.get((name, pin))
            if net is None or (role == "flop" and pin == "CLK"):
                continue
            others = [connection for connection in nets[net] if connection != (name, pin)]
            if direction == "OUTPUT" and role.startswith("tie_"):
                outside = [cell for cell, _ in others if not cell.startswith(group + "_")]
                if outside:
                    reasons.append(f"{pin} ties {outside[0]}")
            elif direction == "OUTPUT" and others:
                reasons.append(f"{pin} drives {net}")
            elif direction == "INPUT" and others and not any(cell.startswith(group + "_tie_") for cell, _ in others):
                reasons.append(f"{pin} from {net}")
        if reasons:
            used[name] = reasons
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=200.0, help="largest Manhattan distance in um")
    parser.add_argument("--exclude", default=r"^sg13g2_(fill|decap)_", help="masters that need no spare")
    args = parser.parse_args()

    try:
        views = read_lef(args.lef)
        layout = Layout(args.def_file)
        used = spare_use(args.def_file, layout, args.lef)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check-spares: FAIL, {error}")
        return 1

    # groups that an ECO has taken
    used_groups = defaultdict(list)
    for name in (used or {}):
        used_groups[MEMBER.match(name).group(1)].append(name)
    for group in sorted(used_groups, key=natural):
        cells = ", ".join(f"{name} ({'; '.join(used[name])})" for name in sorted(used_groups[group], key=natural))
        print(f"check-spares: {group} used by an ECO, {cells}")

    # Group centres from the placed cells of each whole group. A used spare cell is logic now and
    # needs a group within reach like any other cell.
    exclude = re.compile(args.exclude)
    members = defaultdict(list)
    cells = []
    for name, (master, place) in layout.components.items():
        if master not in views:
            print(f"check-spares: FAIL, no LEF for {master}")
            return 1
        if not views[master][2].startswith("CORE") or exclude.search(master):
            continue
        box = layout.box(name, views)
        if box is None:
            print(f"check-spares: FAIL, {name} is not placed")
            return 1
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        match = SPARE.match(name)
        if match and match.group(1) not in used_groups:
            members[match.group(1)].append((match.group(2), centre))
        elif not name.startswith("spare_") or name in (used or {}):
            cells.append((name, centre))
    groups = []
    incomplete = []
    for group, entries in members.items():
        if {role for role, _ in entries} != ROLES:
            incomplete.append(group)
            continue
        groups.append((sum(c[0] for _, c in entries) / len(entries), sum(c[1] for _, c in entries) / len(entries)))
    if not groups or not cells:
        print(f"check-spares: FAIL, {len(groups)} whole spare groups and {len(cells)} standard cells found")
        return 1

    # nearest group of every cell, on a grid of buckets to keep the search short
    bucket = args.reach * layout.dbu
    grid = defaultdict(list)
    for x, y in groups:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    farthest = (0.0, None)
    beyond = 0
    for name, (x, y) in cells:
        column, row = int(x // bucket), int(y // bucket)
        near = [g for dx in (-1, 0, 1) for dy in (-1, 0, 1) for g in grid.get((column + dx, row + dy), [])]
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in near), default=float("inf"))
        if distance > bucket:
            distance = min(abs(x - gx) + abs(y - gy) for gx, gy in groups)
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > bucket:
            beyond += 1
    distance = farthest[0] / layout.dbu
    if used is None:
        taken = "the DEF holds no nets, so no spare cell is used"
    else:
        taken = f"{len(used_groups)} used by an ECO"
    figure = (f"{len(groups)} whole spare groups ({taken}), {len(cells)} standard cells, the farthest "
              f"({farthest[1]}) {distance:.1f} um from a group, Manhattan, at most {args.reach:.0f} um")
    if beyond:
        figure += f", {beyond} cells beyond reach"
    if incomplete:
        figure += f"; {len(incomplete)} incomplete groups not counted, such as {incomplete[0]}"
    if distance > args.reach:
        print(f"check-spares: FAIL, {figure}")
        return 1
    print(f"check-spares: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
