#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

from liberty_supplies import read_pad_library

PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")


def read_model(path):
    # library name, voltages, conditions and each signal pin's supplies, from the model's text
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library:
        raise ValueError(f"{path}: no library group")
    model = {
        "name": library.group(1),
        "voltages": {name: float(value) for name, value in
                     re.findall(r"voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-\d.]+)\s*\)", text)},
        "nominal": {key: float(value) for key, value in
                    re.findall(r"^\s*nom_(temperature|voltage)\s*:\s*([-\d.]+)", text, re.M)},
        "conditions": {},
        "pins": {},
    }
    default = re.search(r"default_operating_conditions\s*:\s*\"?(\w+)\"?", text)
    for name, body in re.findall(r"operating_conditions\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        model["conditions"][name] = {key: float(value) for key, value in
                                     re.findall(r"(process|temperature|voltage)\s*:\s*([-\d.]+)", body)}
    model["default"] = default.group(1) if default else None
    pin = None
    for line in text.splitlines():
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            model["pins"][pin] = {}
            continue
        supply = re.match(r"\s*related_(power|ground)_pin\s*:\s*\"?(\w+)\"?", line)
        if supply and pin:
            model["pins"][pin][supply.group(1)] = supply.group(2)
    return model


def read_report(path):
    # signal pins with their directions, and the arcs between pins, as the timer lists them
    pins = {}
    arcs = set()
    found = False
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^ (\S+) (input|output|inout|internal)\b", line)
        if match:
            pins[match.group(1)] = match.group(2)
        match = re.match(r"^ (\S+) -> (\S+)$", line)
        if match and index + 1 < len(lines):
            arcs.add((match.group(1), match.group(2), lines[index + 1].strip()))
        found |= line == "conditions found"
    return pins, arcs, found


def check_model(args, corner, path, pad_path):
    failures = []
    model = read_model(path)
    pads = read_pad_library(pad_path)
    kit = pads["voltages"]
    conditions = re.sub(r"^sg13g2_io_", "", pads["name"])
    report = os.path.abspath(os.path.join(args.work, f"{corner}.txt"))
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, MODEL_LIB=os.path.abspath(path), MODEL_LIBRARY=model["name"],
                       MODEL_CONDITIONS=conditions, MODEL_REPORT=report)
    log_path = os.path.join(args.work, f"{corner}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.runner) + [os.path.abspath(args.script)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(report):
        return [f"{corner}: the timer could not read the model (exit {status}, log {log_path})"], set()
    errors = [line for line in open(log_path) if re.search(r"\b(ERROR|Error)\b", line)]
    if errors:
        failures.append(f"{corner}: the timer reports {errors[0].strip()}")
    pins, arcs, found = read_report(report)

    # supplies and conditions against the pad library of the corner
    supplies = {name: model["voltages"].get(name) for name in ("IOVDD", "VDD")}
    if supplies["VDD"] is None or abs(supplies["VDD"] - kit["vdd"]) > 1e-6:
        failures.append(f"{corner}: VDD at {supplies['VDD']} V, the pad library's core supply is {kit['vdd']} V")
    if supplies["IOVDD"] is None or abs(supplies["IOVDD"] - kit["iovdd"]) > 1e-6:
        failures.append(f"{corner}: IOVDD at {supplies['IOVDD']} V, the pad library's I/O supply is "
                        f"{kit['iovdd']} V")
    if not found:
        failures.append(f"{corner}: no operating conditions {conditions} that the timer can set")
    elif model["default"] != conditions:
        failures.append(f"{corner}: the default operating conditions are {model['default']}, not {conditions}")
    else:
        for key, value in pads["conditions"].items():
            if abs(model["conditions"][conditions].get(key, float("nan")) - value) > 1e-6:
                failures.append(f"{corner}: operating {key} {model['conditions'][conditions].get(key)}, "
                                f"the pad library's is {value}")
    if abs(model["nominal"].get("temperature", float("nan")) - pads["conditions"]["temperature"]) > 1e-6:
        failures.append(f"{corner}: nominal temperature {model['nominal'].get('temperature')}, the corner's is "
                        f"{pads['conditions']['temperature']}")

    # every signal pin is a pad, on the I/O supply
    unrelated = []
    elsewhere = []
    for pin in sorted(pins):
        related = model["pins"].get(pin, {})
        power, ground = related.get("power"), related.get("ground")
        if power is None or ground is None:
            unrelated.append(pin)
        elif model["voltages"].get(power) != kit["iovdd"] or model["voltages"].get(ground) != 0.0:
            elsewhere.append(f"{pin} ({power}, {ground})")
    if unrelated:
        failures.append(f"{corner}: {len(unrelated)} pins without related_power_pin or related_ground_pin "
                        f"({', '.join(unrelated[:4])})")
    if elsewhere:
        failures.append(f"{corner}: {len(elsewhere)} pins related to other supplies than the I/O supply "
                        f"({', '.join(elsewhere[:4])})")

    # arcs
    timed = {name for arc in arcs for name in arc[:2]}
    untimed = [pin for pin in sorted(pins) if pin not in timed
               and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.untimed)]
    if untimed:
        failures.append(f"{corner}: {len(untimed)} pins without an arc ({', '.join(untimed[:4])})")
    if not failures:
        print(f"{corner}: {len(pins)} pins, {len(arcs)} arcs, IOVDD {supplies['IOVDD']:.2f} V, "
              f"VDD {supplies['VDD']:.2f} V, conditions {conditions}")
    return failures, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True, help="command that runs a timing script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "PADS"),
                        help="a corner, its timing model and the kit's pad library of that corner")
    parser.add_argument("--untimed", nargs="*", default=[], help="pins that may have no arc in the model")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    failures = []
    arc_sets = {}
    for corner, path, pads in args.model:
        try:
            found, arc_sets[corner] = check_model(args, corner, path, pads)
        except (OSError, ValueError, AttributeError, KeyError) as error:
            found = [f"{corner}: {error}"]
        failures += found
    reference = next(iter(arc_sets.values()), set())
    for corner, arcs in arc_sets.items():
        if arcs and reference and arcs != reference:
            failures.append(f"{corner}: {len(arcs ^ reference)} arcs differ from the {args.model[0][0]} model's")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check-liberty: FAIL, {len(failures)} faults in {len(args.model)} models")
        return 1
    print(f"check-liberty: PASS, {len(args.model)} models read back with the I/O supply of their corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
