"""Lists the markers of a KLayout DRC run by rule: count, layer and the first few boxes.

    python3 scripts/drc_markers.py build/signoff_extra_drc/drc [--boxes 3]

Reads every .lyrdb file in the folder, or the files given. A rule with no marker is not listed.
"""
import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# abbreviations in the kit's rule names, longest first where one begins another
LAYERS = {
    "TM1Fil": "TopMetal1:filler", "TM2Fil": "TopMetal2:filler", "TM1": "TopMetal1", "TM2": "TopMetal2",
    "TV1": "TopVia1", "TV2": "TopVia2", "M1Fil": "Metal1:filler", "M2Fil": "Metal2:filler",
    "M3Fil": "Metal3:filler", "M4Fil": "Metal4:filler", "M5Fil": "Metal5:filler", "M1": "Metal1",
    "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5", "V1": "Via1", "V2": "Via2",
    "V3": "Via3", "V4": "Via4", "AFil": "Activ:filler", "GFil": "GatPoly:filler", "Act": "Activ",
    "Gat": "GatPoly", "CntB": "ContBar", "Cnt": "Cont", "NW": "NWell", "PWB": "PWell:block",
    "NBLB": "nBuLay:block", "NBL": "nBuLay", "pSD": "pSD", "nSDB": "nSD:block", "EXT": "EXTBlock",
    "Sal": "SalBlock", "TGO": "ThickGateOx", "Pad": "Passiv and dfpad", "Padc": "Passiv and dfpad",
    "Seal": "EdgeSeal", "LU": "Activ (latch-up)", "MIM": "MIM", "LBE": "LBE",
}
LAYER_NAMES = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Metal1", "Metal2", "Metal3", "Metal4",
               "Metal5", "Via1", "Via2", "Via3", "Via4", "Activ", "GatPoly", "Cont", "NWell", "pSD",
               "EdgeSeal", "Passiv")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def layer_of(rule, description):
    parts = re.split(r"[._]", rule)
    for part in reversed(parts):
        if part in LAYERS:
            return LAYERS[part]
    for name in LAYER_NAMES:
        if name in rule or name in description:
            return name
    return "-"


def bounding_box(value):
    numbers = [float(number) for number in NUMBER.findall(value.split(":", 1)[-1])]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read(path, rules):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"drc markers: {path} is no marker database: {error}")
    if root.tag != "report-database":
        sys.exit(f"drc markers: {path} is no marker database ({root.tag})")
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name", "")
        descriptions[name] = " ".join(category.findtext("description", "").split())
    for item in root.iter("item"):
        name = item.findtext("category", "").strip("'")
        entry = rules.setdefault(name, {"count": 0, "boxes": [], "files": set(),
                                        "description": descriptions.get(name, "")})
        entry["count"] += int(item.findtext("multiplicity", "1") or 1)
        entry["files"].add(path.stem)
        for value in item.iter("value"):
            box = bounding_box(value.text or "")
            if box:
                entry["boxes"].append(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", type=pathlib.Path, help="a run's drc folder or .lyrdb files")
    parser.add_argument("--boxes", type=int, default=3, help="boxes to list for each rule")
    args = parser.parse_args()

    files = []
    for path in args.paths:
        files += sorted(path.glob("*.lyrdb")) if path.is_dir() else [path]
    missing = [path for path in files if not path.is_file()]
    if not files or missing:
        sys.exit(f"drc markers: no marker database in {' '.join(map(str, missing or args.paths))}")

    rules = collections.OrderedDict()
    for path in files:
        read(path, rules)

    total = sum(entry["count"] for entry in rules.values())
    print(f"drc markers: {total} in {len(rules)} rules, from {', '.join(path.name for path in files)}")
    for name, entry in sorted(rules.items(), key=lambda pair: (-pair[1]["count"], pair[0])):
        layer = layer_of(name, entry["description"])
        print(f"{name:24} {entry['count']:8d}  {layer:20} {'/'.join(sorted(entry['files']))}")
        if entry["description"]:
            print(f"    {entry['description']}")
        for x0, y0, x1, y1 in entry["boxes"][:args.boxes]:
            print(f"    ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f}) um")


if __name__ == "__main__":
    main()
