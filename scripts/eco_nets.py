#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(path, section):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            text = line.strip()
            if text.startswith("- ") and name is None:
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = " ".join(lines)
                name = None
    if not inside:
        sys.exit(f"eco nets: no {section} section in {path}")
    if name is not None:
        sys.exit(f"eco nets: net {name} in {path} does not end")
    return nets


def split(statement):
    head, _, wiring = statement.partition(" + ")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    for section in ("NETS", "SPECIALNETS"):
        frozen = read_nets(args.frozen, section)
        eco = read_nets(args.eco, section)
        for name in sorted(set(frozen) | set(eco)):
            if name not in frozen or name not in eco:
                rows.append((section, name, "added" if name in eco else "removed", ""))
                continue
            if frozen[name] == eco[name]:
                continue
            frozen_pins, frozen_wiring = split(frozen[name])
            eco_pins, eco_wiring = split(eco[name])
            if frozen_pins != eco_pins:
                gained = sorted(set(eco_pins) - set(frozen_pins))
                lost = sorted(set(frozen_pins) - set(eco_pins))
                change = "; ".join(
                    [f"+{inst}/{pin}" for inst, pin in gained] + [f"-{inst}/{pin}" for inst, pin in lost])
                rows.append((section, name, "connection", change))
            elif frozen_wiring != eco_wiring:
                pins = " ".join(f"{inst}/{pin}" for inst, pin in eco_pins[:6])
                rows.append((section, name, "wiring only", pins))

    with open(args.report, "w") as out:
        out.write("section\tnet\tchange\tpins\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"eco nets: {len(rows)} nets differ ({summary or 'none'}); see {args.report}")
    for row in rows:
        if row[2] == "wiring only":
            print(f"eco nets: {row[1]} ({row[0].lower()}): {row[2]}, pins {row[3]}")


if __name__ == "__main__":
    main()
