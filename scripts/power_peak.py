#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a sign-off configuration whose power window is the highest fine slice")
    parser.add_argument("--signoff", required=True, help="the sign-off configuration")
    parser.add_argument("--slices", required=True, help="slices.tsv of make power-report")
    parser.add_argument("--out", required=True, help="the configuration to write")
    args = parser.parse_args()

    fine = []
    for line in open(args.slices).readlines()[1:]:
        fields = line.rstrip("\n").split("\t")
        if fields[0].startswith("fine"):
            fine.append((float(fields[-1]), int(fields[1]), int(fields[2])))
    if not fine:
        print(f"power-peak: FAIL, no fine slices in {args.slices} (run make power-report with POWER_FINE_NS)")
        return 1
    power, start, stop = max(fine)
    text = open(args.signoff).read()
    section = re.search(r"^\[power\]\n(?:[^\[\n].*\n|\n)*", text, re.M)
    if not section:
        print(f"power-peak: FAIL, no [power] section in {args.signoff}")
        return 1
    body = section.group(0)
    changed = re.sub(r"^from_ns = .*$", f"from_ns = {start}", body, count=1, flags=re.M)
    changed = re.sub(r"^to_ns = .*$", f"to_ns = {stop}", changed, count=1, flags=re.M)
    if changed.count(f"from_ns = {start}\n") != 1 or changed.count(f"to_ns = {stop}\n") != 1:
        print(f"power-peak: FAIL, the [power] section of {args.signoff} has no from_ns and to_ns lines")
        return 1
    header = (f"# written by scripts/power_peak.py from {args.signoff}: the power window is the highest "
              f"fine slice of make power-report, {start} to {stop} ns ({power:.2f} mW there)\n")
    with open(args.out, "w") as out:
        out.write(header + text[:section.start()] + changed + text[section.end():])
    print(f"power-peak: window {start} to {stop} ns ({power:.2f} mW in the report) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
