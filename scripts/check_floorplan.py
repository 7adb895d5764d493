#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# floorplan targets
EDGE_PADS = {"w": 20, "s": 20, "n": 15, "e": 14}
PAD_MARGIN_UM = (375.0, 400.0)
HALO_UM = 40.0
CHANNEL_LIMIT_UM = 200.0
MAX_UTILIZATION = 0.53
PLANNED_CHAIN = 4000
CHAIN_BALANCE = 0.05
SPARE_REACH_UM = 200.0
# the kit's TM2.bR: TopMetal2 lines over 5 um wide keep 5 um where they run side by side for over 50 um
TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0
SPARE_ROLES = {"flop", "nand", "nor", "mux", "inv", "buf"}
CHAINS = 2
ALLOWED_ORIENTS = {"N", "FS", "FN", "S"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MACROS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "hist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "thr",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "casc",
}
# instance: (quadrant, orientation)
PLAN = {
    ("hist", 0): ("nw", "N"), ("hist", 1): ("nw", "N"), ("hist", 2): ("nw", "FS"),
    ("hist", 3): ("se", "N"), ("hist", 4): ("se", "N"), ("hist", 5): ("se", "FS"),
    ("thr", 0): ("ne", "N"), ("thr", 1): ("ne", "FS"),
    ("casc", 0): ("sw", "N"), ("casc", 1): ("sw", "FS"),
}
# macros whose pin edges face each other across the logic they serve
FACING = [
    (("hist", 0), ("hist", 2)), (("hist", 1), ("hist", 2)),
    (("hist", 3), ("hist", 5)), (("hist", 4), ("hist", 5)),
    (("thr", 0), ("thr", 1)), (("casc", 0), ("casc", 1)),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macros["site " + name] = {"size": (float(size.group(1)), float(size.group(2))), "class": "SITE", "pins": {}}
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
                    if layer_match:
                        layer = layer_match.group(1)
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if rect:
                        rects.append((layer, tuple(float(v) for v in rect.groups())))
                pins[pin] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "wire_layers": set(),
              "top2": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                           text, re.M):
        site, x, y, count, step = row.groups()
        design["rows"].append((site, int(x), int(y), int(count), int(step)))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][head.group(1)] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "xy": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if head:
                design["pins"][head.group(1)] = head.group(2)

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if rect:
                    design["blockages"].append((tuple(int(v) for v in rect.groups()), "SOFT" in entry))

    # pad nets are special nets; only the signal nets' wiring counts for the routing layers
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind}\s+\d+\s*;(.*?)^END {kind}", text, re.S | re.M)
        if not section:
            continue
        for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            design["nets"][name] = [(inst, pin) for inst, pin in connections if not inst.lstrip("-").isdigit()]
            if kind == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                    design["wire_layers"].add(layer)
            else:
                for width, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW)\s+TopMetal2\s+(\d+)(?:\s+\+\s+\S+\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                        r"\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                    x1, y1, half = int(x1), int(y1), int(width) / 2
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    if y1 == y2:
                        design["top2"].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                    else:
                        design["top2"].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return design


def transform_box(xy, orient, size):
    """Bounding box of an instance in DEF units from its origin, orientation and size."""
    x, y = xy
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def pin_side(orient, lef_side):
    """Side of the placed instance that a LEF side (bottom, top, left, right) ends on."""
    flip = {
        "N": {}, "FS": {"bottom": "top", "top": "bottom"}, "FN": {"left": "right", "right": "left"},
        "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    }
    side = flip.get(orient, {}).get(lef_side, lef_side)
    return {"bottom": "south", "top": "north", "left": "west", "right": "east"}[side]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    args = parser.parse_args()

    report = Report()
    lefs = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lefs})
    report.check("masters", not unknown, f"{len(components)} instances" + (f", no LEF for {unknown[:5]}" if unknown else ""))
    boxes = {}
    for name, comp in components.items():
        if comp["xy"] is not None and comp["master"] in lefs:
            w, h = lefs[comp["master"]]["size"]
            boxes[name] = transform_box(comp["xy"], comp["orient"], (round(w * dbu), round(h * dbu)))

    # die and core
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    report.check("rows", bool(rows), f"{len(rows)} rows")
    if not rows:
        return finish(report)
    extents = []
    for site, x, y, count, step in rows:
        width, height = lefs.get("site " + site, {"size": (0.0, 0.0)})["size"]
        extents.append((x, y, x + count * max(step, round(width * dbu)), y + round(height * dbu)))
    core = (min(e[0] for e in extents), min(e[1] for e in extents),
            max(e[2] for e in extents), max(e[3] for e in extents))
    die_w, die_h = (x1 - x0) / dbu, (y1 - y0) / dbu
    report.check("die", abs(die_w - die_h) <= 1.0, f"{die_w:.2f} x {die_h:.2f} um, square within 1 um")
    margins = [(core[0] - x0) / dbu, (core[1] - y0) / dbu, (x1 - core[2]) / dbu, (y1 - core[3]) / dbu]
    report.check("core margin", all(PAD_MARGIN_UM[0] <= m <= PAD_MARGIN_UM[1] for m in margins),
                 "seal ring, bond pad, pad and ring band " + ", ".join(f"{m:.1f}" for m in margins) + " um")

    # pads
    pads = {name: c for name, c in components.items() if c["master"].startswith("sg13g2_IOPad")}
    by_edge = defaultdict(list)
    misnamed = []
    for name, comp in pads.items():
        match = re.search(r"u_pad_([nesw])(\d+)", name)
        if not match:
            misnamed.append(name)
            continue
        by_edge[match.group(1)].append((int(match.group(2)), name))
    report.check("pad names", not misnamed and len(pads) == sum(EDGE_PADS.values()),
                 f"{len(pads)} pads, {len(misnamed)} without edge and position")
    for edge, count in EDGE_PADS.items():
        entries = sorted(by_edge[edge])
        problems = []
        if len(entries) != count:
            problems.append(f"{len(entries)} pads, the plan has {count}")
        positions = []
        for index, name in entries:
            box = boxes.get(name)
            if box is None:
                problems.append(f"{name} unplaced")
                continue
            side = ("w" if box[2] <= core[0] else "e" if box[0] >= core[2] else
                    "s" if box[3] <= core[1] else "n" if box[1] >= core[3] else "core")
            if side != edge:
                problems.append(f"{name} on side {side}")
            positions.append((box[0], box[1], box[2], box[3], name))
        along = 1 if edge in "we" else 0
        ordered = [p[4] for p in sorted(positions, key=lambda p: p[along], reverse=(edge == "e"))]
        if ordered != [name for _, name in entries if name in boxes]:
            problems.append("order differs from the plan")
        spans = sorted((p[along], p[along + 2]) for p in positions)
        gaps = [b[0] - a[1] for a, b in zip(spans, spans[1:])]
        if gaps and min(gaps) < dbu:
            problems.append(f"pads abut or overlap (gap {min(gaps) / dbu:.1f} um)")
        bonds = 0
        for _, _, _, _, name in positions:
            bond = boxes.get(f"IO_BOND_{name}")
            pad_box = boxes[name]
            outside = bond is not None and (
                (edge == "w" and bond[2] <= pad_box[0]) or (edge == "e" and bond[0] >= pad_box[2]) or
                (edge == "s" and bond[3] <= pad_box[1]) or (edge == "n" and bond[1] >= pad_box[3]))
            bonds += outside
        if bonds != len(positions):
            problems.append(f"{len(positions) - bonds} pads without a bond pad outside them")
        report.check(f"pads {edge}", not problems,
                     "; ".join(problems) if problems else f"{count} pads in order, each with its bond pad")

    # macros: orientation, quadrant, pin side
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    macros = {}
    for name, comp in components.items():
        group = MACROS.get(comp["master"])
        if group is None:
            continue
        index = re.search(rf"u_{group}\D{{0,3}}(\d+)", name.replace("\\", ""))
        if index:
            macros[(group, int(index.group(1)))] = name
    report.check("macro count", set(macros) == set(PLAN), f"{len(macros)} of {len(PLAN)} macros found by name")
    sides = {}
    for key, (quadrant, orient) in sorted(PLAN.items()):
        name = macros.get(key)
        label = f"u_{key[0]}[{key[1]}]"
        if name is None or name not in boxes:
            report.check(f"macro {label}", False, "missing or unplaced")
            continue
        comp = components[name]
        box = boxes[name]
        mx, my = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        found = ("n" if my > centre[1] else "s") + ("e" if mx > centre[0] else "w")
        lef = lefs[comp["master"]]
        width, height = lef["size"]
        edges = set()
        for pin in lef["pins"].values():
            if pin["use"] != "SIGNAL":
                continue
            for _, (a, b, c, d) in pin["rects"]:
                edges.add("bottom" if b <= 0.01 else "top" if d >= height - 0.01 else
                          "left" if a <= 0.01 else "right" if c >= width - 0.01 else "inside")
        side = pin_side(comp["orient"], edges.pop()) if len(edges) == 1 else None
        sides[key] = side
        problems = []
        if comp["orient"] not in ALLOWED_ORIENTS:
            problems.append(f"orientation {comp['orient']} turns the supply pins")
        elif comp["orient"] != orient:
            problems.append(f"orientation {comp['orient']}, planned {orient}")
        if found != quadrant:
            problems.append(f"in quadrant {found}, planned {quadrant}")
        if comp["status"] not in ("FIXED", "FIRM", "COVER", "PLACED"):
            problems.append("not placed")
        if side is None:
            problems.append("signal pins on more than one edge")
        report.check(f"macro {label}", not problems,
                     "; ".join(problems) if problems else f"{comp['orient']} in {quadrant}, pins face {side}")

    # each pin edge faces open core towards its partner
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    for first, second in FACING:
        if first not in macros or second not in macros or sides.get(first) is None or sides.get(second) is None:
            report.check(f"facing u_{first[0]}[{first[1]}] u_{second[0]}[{second[1]}]", False, "macro missing")
            continue
        a, b = boxes[macros[first]], boxes[macros[second]]
        toward = ("north" if b[1] >= a[3] else "south" if b[3] <= a[1] else
                  "east" if b[0] >= a[2] else "west" if b[2] <= a[0] else "overlap")
        ok = sides[first] == toward and sides[second] == opposite.get(toward)
        report.check(f"facing u_{first[0]}[{first[1]}] u_{second[0]}[{second[1]}]", ok,
                     f"pins {sides[first]} and {sides[second]}, partner lies {toward}")

    # halos and channels
    macro_boxes = [boxes[name] for name in macros.values() if name in boxes]
    halo = round(HALO_UM * dbu)
    intruders = []
    for name, comp in components.items():
        lef = lefs.get(comp["master"])
        if lef is None or not lef["class"].startswith("CORE") or name not in boxes:
            continue
        cell = boxes[name]
        for box in macro_boxes:
            if overlap(cell, (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)):
                intruders.append(name)
                break
    report.check("halos", not intruders,
                 f"{len(intruders)} standard cells within {HALO_UM:.0f} um of a macro" +
                 (f", such as {intruders[0]}" if intruders else ""))

    limit = round(CHANNEL_LIMIT_UM * dbu)
    edges = [("edge", (core[0] - 1, core[1], core[0], core[3])), ("edge", (core[2], core[1], core[2] + 1, core[3])),
             ("edge", (core[0], core[1] - 1, core[2], core[1])), ("edge", (core[0], core[3], core[2], core[3] + 1))]
    obstacles = edges + [("macro", box) for box in macro_boxes]
    channels = []
    for kind_a, a in obstacles:
        for kind_b, b in obstacles:
            if a == b or (kind_a == "edge" and kind_b == "edge"):
                continue
            halo_a = halo if kind_a == "macro" else 0
            halo_b = halo if kind_b == "macro" else 0
            low, high, width = max(a[1], b[1]), min(a[3], b[3]), b[0] - a[2]
            if high > low and halo_a + halo_b < width < limit:
                channels.append((a[2] + halo_a, low, b[0] - halo_b, high))
            low, high, width = max(a[0], b[0]), min(a[2], b[2]), b[1] - a[3]
            if high > low and halo_a + halo_b < width < limit:
                channels.append((low, a[3] + halo_a, high, b[1] - halo_b))
    soft = [box for box, is_soft in design["blockages"] if is_soft]
    open_channels = [c for c in channels
                     if not any(s[0] <= c[0] + dbu and s[1] <= c[1] + dbu and s[2] >= c[2] - dbu and s[3] >= c[3] - dbu
                                for s in soft)]
    report.check("channels", not open_channels,
                 f"{len(channels)} narrow channels, {len(soft)} soft blockages, {len(open_channels)} channels open")

    # utilization: cells other than fill and decap, plus macros, over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    macro_area = 0.0
    for name, comp in components.items():
        lef = lefs.get(comp["master"])
        if lef is None:
            continue
        area = lef["size"][0] * lef["size"][1]
        if lef["class"] == "BLOCK":
            macro_area += area
        elif lef["class"].startswith("CORE") and lef["class"] != "CORE SPACER" and \
                not re.search(r"_(fill|decap)_", comp["master"]):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", utilization <= MAX_UTILIZATION,
                 f"{100 * utilization:.1f} % ({cell_area / 1e6:.3f} mm2 of cells, {macro_area / 1e6:.3f} mm2 of "
                 f"macros, core {core_area / 1e6:.3f} mm2), at most {100 * MAX_UTILIZATION:.0f} % before the tree")

    # spare groups within reach of every standard cell
    groups = defaultdict(list)
    for name, comp in components.items():
        match = re.match(r"(spare_\w+?)_(flop|nand|nor|mux|inv|buf)(?:_\d+)?$", name)
        if match and name in boxes:
            groups[match.group(1)].append((match.group(2), boxes[name]))
    centres = []
    incomplete = []
    for group, cells in groups.items():
        if {role for role, _ in cells} != SPARE_ROLES:
            incomplete.append(group)
        centres.append((sum((b[0] + b[2]) / 2 for _, b in cells) / len(cells),
                        sum((b[1] + b[3]) / 2 for _, b in cells) / len(cells)))
    reach = SPARE_REACH_UM * dbu
    farthest = 0.0
    far_cell = None
    for name, comp in components.items():
        lef = lefs.get(comp["master"])
        if lef is None or not lef["class"].startswith("CORE") or name not in boxes or name.startswith("spare_"):
            continue
        box = boxes[name]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if nearest > farthest:
            farthest, far_cell = nearest, name
    report.check("spares", bool(centres) and not incomplete and farthest <= reach,
                 f"{len(centres)} groups, {len(incomplete)} incomplete, farthest cell {farthest / dbu:.0f} um "
                 f"from a group ({far_cell}), at most {SPARE_REACH_UM:.0f} um")

    # TopMetal2 supply wires
    shapes = design["top2"]
    wide = TM2_WIDE_UM * dbu
    close = []
    for index, a in enumerate(shapes):
        for b in shapes[index + 1:]:
            if min(a[2] - a[0], a[3] - a[1]) <= wide and min(b[2] - b[0], b[3] - b[1]) <= wide:
                continue
            gap_x, gap_y = max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3])
            run_x, run_y = -gap_x, -gap_y
            if (0 < gap_x < TM2_SPACE_UM * dbu and run_y > TM2_RUN_UM * dbu) or \
                    (0 < gap_y < TM2_SPACE_UM * dbu and run_x > TM2_RUN_UM * dbu):
                close.append((a, b))
    report.check("TopMetal2 spacing", not close,
                 f"{len(shapes)} TopMetal2 supply wires, {len(close)} pairs over {TM2_WIDE_UM:.0f} um wide closer than "
                 f"{TM2_SPACE_UM:.0f} um for over {TM2_RUN_UM:.0f} um" +
                 (f", such as at ({close[0][0][0] / dbu:.1f}, {close[0][0][1] / dbu:.1f})" if close else ""))

    # scan chains
    check_chains(report, design, lefs)

    # routing layers
    order = SIGNAL_LAYERS
    settings_ok = args.min_layer in order and args.max_layer in order and \
        order.index(args.min_layer) <= order.index(args.max_layer)
    report.check("routing layers", settings_ok and design["wire_layers"] <= set(order),
                 f"flow routes on {args.min_layer} to {args.max_layer}; signal wires on "
                 f"{', '.join(sorted(design['wire_layers'])) or 'no layer yet'}")
    return finish(report)


def check_chains(report, design, lefs):
    components = design["components"]
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins_of[inst][pin] = net
            direction_out = pin in ("Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO", "GCLK")
            if not direction_out:
                loads[net].append((inst, pin))
    drivers = {}
    for inst, pins in pins_of.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "p2c", "L_HI", "L_LO", "GCLK"):
                drivers[net] = (inst, pin)

    def master(inst):
        return components.get(inst, {}).get("master", "")

    def domain(inst):
        net = pins_of[inst].get("CLK") or pins_of[inst].get("GATE_N")
        inversions = 0
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                break
            cell = master(driver[0])
            if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                inversions += cell.startswith("sg13g2_inv")
                net = pins_of[driver[0]].get("A")
            elif re.match(r"sg13g2_s?lgcp_\d+$", cell):
                net = pins_of[driver[0]].get("CLK")
            else:
                break
        return (net, inversions % 2)

    def pad_net(port, core_pin):
        outer = design["pins"].get(port)
        for inst, pin in design["nets"].get(outer, []):
            if master(inst).startswith("sg13g2_IOPad"):
                return pins_of[inst].get(core_pin)
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        name = f"scan chain {chain}"
        net = pad_net(f"scan_in[{chain}]", "p2c")
        out_net = pad_net(f"scan_out[{chain}]", "c2p")
        gate = drivers.get(out_net, (None, None))[0]
        if net is None or gate is None:
            report.check(name, False, "no scan_in pad net or no scan_out gate")
            continue
        flops = []
        lockups = 0
        previous = None
        problem = None
        starts = [(net, 0)]
        while problem is None:
            # repairs may put buffers or inverter pairs between a flop and the next one
            frontier, sinks, visited = list(starts), [], set()
            while frontier:
                current, parity = frontier.pop()
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    cell = master(inst)
                    if pin == "SCD" or (pin == "D" and cell.startswith("sg13g2_dllrq")) or inst == gate:
                        sinks.append((inst, pin, parity))
                    elif re.match(r"sg13g2_(buf|inv)_\d+$", cell) and pin == "A":
                        following = pins_of[inst].get("X") or pins_of[inst].get("Y")
                        if following and following not in visited:
                            frontier.append((following, parity ^ cell.startswith("sg13g2_inv")))
            if len(sinks) != 1:
                problem = f"{len(sinks)} scan sinks after {len(flops)} flops"
                break
            inst, pin, parity = sinks[0]
            if parity:
                problem = f"the chain is inverted in front of {inst}"
                break
            if inst == gate:
                break
            if master(inst).startswith("sg13g2_dllrq"):
                lockups += 1
                previous = ("lockup", previous[1] if previous else None)
            else:
                if inst in seen:
                    problem = f"{inst} is in a chain twice"
                    break
                # A falling-edge flop may hand over to a rising-edge one directly, half a cycle ahead,
                # and a latch there would add a shift cycle. A rising-edge flop never feeds a falling
                # one, and a change between two domains of one edge needs a lockup latch.
                here = domain(inst)
                if previous is not None and previous[1] is not None and here != previous[1]:
                    falling_to_rising = previous[1][1] == 1 and here[1] == 0
                    if previous[1][1] == 0 and here[1] == 1:
                        problem = f"{inst} takes a falling edge behind a rising-edge flop"
                        break
                    if previous[0] == "flop" and not falling_to_rising:
                        problem = f"{inst} changes clock domain with no lockup latch"
                        break
                    if previous[0] == "lockup" and falling_to_rising:
                        problem = f"a lockup latch in front of {inst} follows a falling-edge flop"
                        break
                if pins_of[inst].get("SCE") is None:
                    problem = f"{inst} has no scan enable"
                    break
                seen.add(inst)
                flops.append(inst)
                previous = ("flop", here)
            starts = [(pins_of[inst][out], flip) for out, flip in (("Q", 0), ("Q_N", 1)) if out in pins_of[inst]]
            if not starts:
                problem = f"{inst} drives no net"
        if problem is None and flops and "meta" in flops[-1]:
            problem = f"ends on the synchronizer stage {flops[-1]}"
        lengths.append(len(flops))
        report.check(name, problem is None,
                     problem or f"{len(flops)} flops from scan_in[{chain}] to scan_out[{chain}], {lockups} lockup latches")
    missing = scan_flops - seen
    report.check("scan coverage", not missing and bool(scan_flops),
                 f"{len(seen)} of {len(scan_flops)} scan flops in {CHAINS} chains" +
                 (f", such as {sorted(missing)[0]} outside them" if missing else ""))
    if len(lengths) == CHAINS and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("scan balance", spread <= CHAIN_BALANCE,
                     f"chains of {' and '.join(str(n) for n in lengths)} flops differ by {100 * spread:.1f} %" +
                     (f"; note: the plan expected at most {PLANNED_CHAIN} a chain" if max(lengths) > PLANNED_CHAIN else ""))


def finish(report):
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
