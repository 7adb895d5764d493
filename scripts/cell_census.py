#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict, deque

from layout_views import Layout, read_lef

# Classes of the final database. Each instance must match exactly one of them, by its name as the flow
# gives it and its master. Synthesized cells keep the names of the netlist: _<n>_ for gates, the RTL path
# for registers and the kit cells that the RTL places.
SYNTHESIZED = r"^(_\d+_|u_core\..*)$"
KIT_SEQUENTIAL = r"^sg13g2_(s?df|dl)"
NOT_LOGIC = r"^sg13g2_(s?df|dl|tie|s?lgcp|fill|decap|antenna|IOPad|Corner|Filler)"
CLASSES = [
    ("logic", "synthesized gates", SYNTHESIZED, r"^sg13g2_", NOT_LOGIC),
    ("scan_flops", "flops with scan", SYNTHESIZED, r"^sg13g2_sdf", None),
    ("plain_flops", "flops without scan", SYNTHESIZED, r"^sg13g2_df", None),
    ("lockup", "scan lockup latches", r"^scan_lockup_\d+_\d+$", r"^sg13g2_dl", None),
    ("clock_gates", "clock gates", SYNTHESIZED, r"^sg13g2_s?lgcp_", None),
    ("trunk", "clock trunk", r"^clock_(trunk_(entry|centre|in_\d+|[ns][ew]_\d+)|tap_[ns][ew]|balance_[ns][ew]_\d+)$",
     r"^sg13g2_buf_", None),
    ("tree", "clock tree buffers", r"^clkbuf_", r"^sg13g2_(buf|inv)_", None),
    ("memory_clock", "memory clock buffers", r"^sram_clock_", r"^sg13g2_buf_", None),
    ("hold", "hold buffers", r"^hold\d+$", r"^sg13g2_(buf|dlygate)", None),
    ("repair_buffers", "repair buffers", r"^(rebuffer|load_slew|max_cap|fanout)\d+$", r"^sg13g2_(buf|inv|dlygate)", None),
    ("repair_gates", "remapped gates", r"^remap\d+$", r"^sg13g2_", NOT_LOGIC),
    ("spares", "spare cells", r"^spare_(\d+_\d+|extra_\d+)_(flop|nand|nor|mux|inv_\d+|buf_\d+|tie_high|tie_low_\d+)$",
     r"^sg13g2_", None),
    ("ties", "tie cells", r"^(?!spare_)", r"^sg13g2_tie(hi|lo)$", None),
    ("antenna", "antenna diodes", r"^ANTENNA_\d+$", r"^sg13g2_antenna", None),
    ("taps", "tap and end cells", r"^(TAP|PHY)_", r"^sg13g2_", None),
    ("pads", "pad cells", r"^u_pad_[nesw]\d\d_\w+\.u_cell$", r"^sg13g2_IOPad", None),
    ("bond_pads", "bond pads", r"^IO_BOND_u_pad_", r"^bondpad_", None),
    ("pad_ring", "pad ring fillers and corners", r"^IO_(FILL_IO_(NORTH|EAST|SOUTH|WEST)_\d+_\d+|CORNER_\w+_INST)$",
     r"^sg13g2_(Filler\d+|Corner)$", None),
    ("macros", "memories", SYNTHESIZED, r"^RM_IHPSG13_", None),
    ("decap", "decap", r".", r"^sg13g2_decap_", None),
    ("fill", "fill", r".", r"^sg13g2_fill_", None),
]
PLACED_EXCLUDED = {"pads", "bond_pads", "pad_ring", "macros", "decap", "fill"}

# Units of the synthesized netlist, by the RTL path of an instance or of the net that it drives.
UNITS = [
    ("range merge", r"^u_core\.g_lane\[\d\]\.u_lane\.u_range_merge\."),
    ("short window", r"^u_core\.g_lane\[\d\]\.u_lane\.u_short_window\."),
    ("long window", r"^u_core\.g_lane\[\d\]\.u_lane\.u_long_window\."),
    ("cascade", r"^u_core\.g_lane\[\d\]\.u_lane\.u_cascade\."),
    ("threshold", r"^u_core\.g_lane\[\d\]\.u_lane\.u_threshold\."),
    ("compare", r"^u_core\.g_lane\[\d\]\.u_lane\.u_compare\."),
    ("lane ports and diagnostic reads", r"^u_core\.g_lane\[\d\]\.u_lane\."),
    ("capture", r"^u_core\.u_capture_[ab]\."),
    ("FIFOs", r"^u_core\.u_fifo_[ab]\."),
    ("slot timer", r"^u_core\.u_slot_timer\."),
    ("register file", r"^u_core\.u_regfile\."),
    ("SPI", r"^u_core\.u_spi\."),
    ("memory BIST", r"^u_core\.u_mbist\."),
    ("permit", r"^u_core\.u_permit\."),
    ("resets, test clock muxes and gates",
     r"^u_core\.u_(\w+_reset_sync|\w+_clock_mux|scan_enable_gate|scan_out_gate_\d)\."),
    ("memories", r"^u_core\.u_(hist|thr|casc)\[\d\]\.u_sram\.u_macro$"),
    ("pads", r"^u_pad_[nesw]\d\d_\w+\.u_cell$"),
]
SOURCE_UNITS = {"memories", "pads"}


class Failure(Exception):
    pass


def read_pins(paths):
    # macro: pin name to direction
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            # bus bits by the bus name, as the netlist connects them
            pins[name] = {re.sub(r"\[\d+\]$", "", pin): direction for pin, direction in re.findall(
                r"^\s*PIN\s+(\S+)\s*\n.*?^\s*DIRECTION\s+(\w+)\s*;", body, re.S | re.M)}
    return pins


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^\s*module\s+\S+\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise Failure(f"{path}: no module")
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in statement.findall(body.group(1)):
        if master in {"input", "output", "wire", "inout", "assign"}:
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            pins[pin] = [net.lstrip("\\") for net in re.findall(r"\\\S+|[^\s{},]+", nets)]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


def classify(name, master):
    found = []
    for key, _, name_rule, master_rule, master_barred in CLASSES:
        if (re.search(name_rule, name) and re.search(master_rule, master)
                and not (master_barred and re.search(master_barred, master))):
            found.append(key)
    return found


def unit_of(path):
    for unit, rule in UNITS:
        if re.search(rule, path):
            return unit
    return None


def database_census(layout, views):
    counts = defaultdict(int)
    areas = defaultdict(float)
    members = []
    unknown = []
    for name, (master, _) in sorted(layout.components.items()):
        if master not in views:
            raise Failure(f"no LEF for {master} ({name})")
        found = classify(name, master)
        if len(found) != 1:
            unknown.append(f"{name} ({master}) in {' and '.join(found) if found else 'no class'}")
            continue
        counts[found[0]] += 1
        areas[found[0]] += views[master][0] * views[master][1]
        members.append((name, master, found[0]))
    if unknown:
        raise Failure(f"{len(unknown)} instances not in exactly one class, such as {'; '.join(unknown[:3])}")
    return counts, areas, members


def unit_census(cells, pins, views):
    for master, _ in cells.values():
        if master not in pins or master not in views:
            raise Failure(f"no LEF for {master}")
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            direction = pins[master].get(pin)
            if direction is None:
                raise Failure(f"{name}: {master} has no pin {pin}")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = name
                elif direction == "INPUT":
                    loads[net].append(name)

    # a named cell by its path, a gate by the named net it drives
    unit = {}
    for name, (master, connections) in cells.items():
        found = unit_of(name)
        if found is None and re.match(r"^_\d+_$", name):
            for pin, nets in connections.items():
                if pins[master].get(pin) == "OUTPUT":
                    found = next((unit_of(net) for net in nets if unit_of(net)), None)
        if found is None and not re.match(r"^_\d+_$", name):
            raise Failure(f"{name} ({master}) belongs to no unit")
        if found is not None:
            unit[name] = found

    # The rest go with the nearest unit that they feed, and cells that feed only pads or memories
    # with the nearest unit that feeds them.
    def spread(inward):
        queue = deque(sorted(name for name in unit if unit[name] not in SOURCE_UNITS))
        while queue:
            name = queue.popleft()
            master, connections = cells[name]
            for pin, nets in connections.items():
                direction = pins[master].get(pin)
                for net in nets:
                    if inward and direction == "INPUT":
                        neighbours = [drivers[net]] if net in drivers else []
                    elif not inward and direction == "OUTPUT":
                        neighbours = loads[net]
                    else:
                        continue
                    for neighbour in neighbours:
                        if neighbour not in unit:
                            unit[neighbour] = unit[name]
                            queue.append(neighbour)

    spread(inward=True)
    spread(inward=False)
    left = sorted(name for name in cells if name not in unit)
    if left:
        raise Failure(f"{len(left)} gates reach no unit, such as {', '.join(left[:3])}")

    table = defaultdict(lambda: [0, 0, 0.0])
    for name, (master, _) in cells.items():
        row = table[unit[name]]
        row[0] += 1
        if re.search(KIT_SEQUENTIAL, master):
            row[1] += 1
        row[2] += views[master][0] * views[master][1]
    return table


def growth_table(cells, members, views, placed, placed_area):
    def area(master):
        return views[master][0] * views[master][1]

    standard = {name: master for name, (master, _) in cells.items()
                if not re.match(r"^(sg13g2_IOPad|RM_IHPSG13_)", master)}
    in_database = {name: (master, key) for name, master, key in members}
    missing = [name for name in standard if name not in in_database]
    if any(re.search(KIT_SEQUENTIAL, standard[name]) or not re.match(r"^_\d+_$", name) for name in missing):
        raise Failure("a register or a named cell of the netlist is missing from the database")
    scan = sum(area(in_database[name][0]) - area(master) for name, master in standard.items()
               if name in in_database and re.search(KIT_SEQUENTIAL, master))
    resized = sum(area(in_database[name][0]) - area(master) for name, master in standard.items()
                  if name in in_database and not re.search(KIT_SEQUENTIAL, master))
    removed = defaultdict(int)
    for name in missing:
        removed[re.match(r"^sg13g2_(buf|inv|)", standard[name]).group(1) or "gate"] += 1
    rows = [["synthesized standard cells", len(standard), sum(area(master) for master in standard.values())],
            ["flops replaced by their scan twins", 0, scan],
            ["gates resized by repair", 0, resized],
            [f"removed by repair ({removed['buf']:,} buffers, {removed['inv']:,} inverters, "
             f"{removed['gate']:,} gates)", -len(missing), -sum(area(standard[name]) for name in missing)]]
    added = defaultdict(lambda: [0, 0.0])
    for name, master, key in members:
        if key not in PLACED_EXCLUDED and name not in standard:
            added[key][0] += 1
            added[key][1] += area(master)
    titles = {key: title for key, title, *_ in CLASSES}
    for key, _, *_ in CLASSES:
        if key in added:
            rows.append([f"{titles[key]} added", *added[key]])
    count = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    if count != placed or abs(total - placed_area) > 1:
        raise Failure(f"the growth from the netlist adds up to {count} cells and {total:.0f} um2, "
                      f"not {placed} and {placed_area:.0f}")
    table = [[rows[0][0], f"{rows[0][1]:,}", f"{rows[0][2]:,.0f}"]]
    table += [[title, f"{count:+,}" if count else "0", f"{value:+,.0f}"] for title, count, value in rows[1:]]
    table.append(["**placed standard cells**", f"**{placed:,}**", f"**{placed_area:,.0f}**"])
    return table


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        views = read_lef(args.lef)
        pins = read_pins(args.lef)
        layout = Layout(args.def_file)
        counts, areas, members = database_census(layout, views)
        cells = read_netlist(args.netlist)
        units = unit_census(cells, pins, views)
        placed = sum(count for key, count in counts.items() if key not in PLACED_EXCLUDED)
        placed_area = sum(area for key, area in areas.items() if key not in PLACED_EXCLUDED)
        growth = growth_table(cells, members, views, placed, placed_area)
    except (OSError, ValueError, AttributeError, Failure) as error:
        print(f"census: FAIL, {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "classes.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "master", "class"])
        writer.writerows(members)

    rows = []
    for key, title, *_ in CLASSES:
        if key in PLACED_EXCLUDED:
            continue
        rows.append([title, f"{counts[key]:,}", f"{areas[key]:,.0f}"])
    rows.append(["**placed standard cells**", f"**{placed:,}**", f"**{placed_area:,.0f}**"])
    for key, title, *_ in CLASSES:
        if key in PLACED_EXCLUDED:
            rows.append([title, f"{counts[key]:,}", f"{areas[key]:,.0f}"])
    database = list_table("Final database", ["Class", "Cells", "Area (um2)"], rows)

    standard = {unit: row for unit, row in units.items() if unit not in SOURCE_UNITS}
    rows = []
    for unit, _ in UNITS:
        if unit in standard:
            count, flops, area = standard[unit]
            rows.append([unit, f"{count:,}", f"{flops:,}", f"{count - flops:,}", f"{area:,.0f}"])
    total = [sum(row[index] for row in standard.values()) for index in range(3)]
    rows.append(["**standard cells**", f"**{total[0]:,}**", f"**{total[1]:,}**", f"**{total[0] - total[1]:,}**",
                 f"**{total[2]:,.0f}**"])
    for unit in sorted(SOURCE_UNITS):
        count, _, area = units[unit]
        rows.append([unit, f"{count:,}", "", "", f"{area:,.0f}"])
    by_unit = list_table("Synthesized netlist by unit",
                         ["Unit (both lanes where there are two)", "Cells", "Flops", "Other cells", "Area (um2)"], rows)

    summary = (f"synthesized {len(cells):,} cells ({total[0]:,} standard cells, {total[1]:,} flops); "
               f"placed {placed:,} standard cells")
    growth = list_table("From the netlist to the final database", ["Step", "Cells", "Area (um2)"], growth)
    with open(os.path.join(args.out, "census.rst"), "w") as out:
        out.write(f"{database}\n{growth}\n{by_unit}")
    print(f"census: {summary}; tables in {os.path.join(args.out, 'census.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
