#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Netlist

GROUP = re.compile(r"^\s*(cell|pin)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")


def read_pad_library(path):
    # supply voltages, the operating conditions, and the supplies of each pad cell's pins
    text = open(path).read()
    library = {
        "name": re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M).group(1),
        "voltages": {name.lower(): float(value) for name, value in
                     re.findall(r"voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-\d.]+)\s*\)", text)},
        "pins": {},
    }
    conditions = re.search(r"operating_conditions\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S)
    if not conditions:
        raise ValueError(f"{path}: no operating conditions")
    library["conditions"] = {key: float(value) for key, value in
                             re.findall(r"(process|temperature|voltage)\s*:\s*([-\d.]+)", conditions.group(2))}
    cell = pin = None
    for line in text.splitlines():
        match = GROUP.match(line)
        if match and match.group(1) == "cell":
            cell, pin = match.group(2), None
        elif match:
            pin = match.group(2)
        elif cell and pin:
            supply = re.match(r"\s*related_(power|ground)_pin\s*:\s*\"?(\w+)\"?", line)
            if supply:
                library["pins"].setdefault((cell, pin), {})[supply.group(1)] = supply.group(2)
    return library


def port_supplies(netlist_path, pad_library, ports):
    # each port takes the supplies of the pad pin that it is bonded to
    netlist = Netlist(netlist_path)
    supplies = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            supply = pad_library["pins"].get((netlist.cells[name], pin))
            if net in ports and supply:
                if net in supplies and supplies[net] != supply:
                    raise ValueError(f"port {net} meets pads of different supplies")
                supplies[net] = supply
    missing = sorted(set(ports) - set(supplies))
    if missing:
        raise ValueError(f"no pad pin with a supply at port(s) {', '.join(missing[:5])}")
    return supplies


def main():
    parser = argparse.ArgumentParser(description="gives a timing model the supplies and conditions of the kit's "
                                                 "pad library at its corner")
    parser.add_argument("--model", required=True)
    parser.add_argument("--pad-liberty", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist, which bonds each port to a pad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pads = read_pad_library(args.pad_liberty)
        lines = open(args.model).read().splitlines()
        ports = [match.group(1) for match in (re.match(r"\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                                              for line in lines) if match]
        supplies = port_supplies(args.netlist, pads, ports)
    except (OSError, ValueError, AttributeError) as error:
        print(f"liberty supplies: {error}")
        return 1

    # the model names its supply pins as the kit's in upper case
    voltages = pads["voltages"]
    conditions = pads["conditions"]
    condition_name = re.sub(r"^sg13g2_io_", "", pads["name"])
    output = []
    mapped = set()
    for line in lines:
        voltage = re.match(r"(\s*)voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-\d.]+)\s*\)\s*;", line)
        if voltage:
            indent, name, value = voltage.groups()
            if name.lower() not in voltages:
                print(f"liberty supplies: the pad library has no voltage for {name}")
                return 1
            if name.lower() == "vdd" and abs(float(value) - voltages["vdd"]) > 1e-6:
                print(f"liberty supplies: the model's VDD of {value} V is not the pad library's {voltages['vdd']} V")
                return 1
            output.append(f'{indent}voltage_map("{name}", {voltages[name.lower()]:.2f});')
            mapped.add(name.lower())
            continue
        if mapped and not re.match(r"\s*voltage_map", line) and "conditions" not in mapped:
            indent = re.match(r"\s*", output[-1]).group(0)
            output.append(f"{indent}operating_conditions({condition_name}) {{")
            for key in ("process", "temperature", "voltage"):
                output.append(f"{indent}  {key} : {conditions[key]:g};")
            output.append(f"{indent}}}")
            output.append(f"{indent}default_operating_conditions : {condition_name};")
            mapped.add("conditions")
        output.append(line)
        pin = re.match(r"(\s*)pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
        if pin and pin.group(2) in supplies:
            indent = pin.group(1) + "  "
            output.append(f'{indent}related_power_pin : "{supplies[pin.group(2)]["power"].upper()}";')
            output.append(f'{indent}related_ground_pin : "{supplies[pin.group(2)]["ground"].upper()}";')
    if "conditions" not in mapped:
        print("liberty supplies: the model has no voltage map")
        return 1
    with open(args.out, "w") as model:
        model.write("\n".join(output) + "\n")
    print(f"liberty supplies: {len(supplies)} pins on the pads' supplies, IOVDD {voltages['iovdd']:.2f} V, "
          f"conditions {condition_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
