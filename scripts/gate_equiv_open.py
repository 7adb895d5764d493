#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from gate_equiv import patched_copy, stale_files
from test_mode_exit import release_copy

GATE_CELL = "sg13g2_slgcp_1"
HELD_PORTS = ("test_enable", "scan_en")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBRARY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

# flop types and the type that adds an enable
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
           "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$dffsre": "$dffsre"}


def read_units(path):
    units = {}
    order = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "unit" and len(words) >= 4:
            options = dict(word.split("=", 1) for word in words[2:] if "=" in word)
            files = [word for word in words[2:] if "=" not in word]
            if "depth" not in options or not options["depth"].isdigit() or int(options["depth"]) < 1:
                raise ValueError(f"{where}: a unit needs depth=N, N at least 1")
            units[words[1]] = {"unit": words[1], "depth": int(options["depth"]), "files": files,
                               "shared": [f for f in options.get("shared", "").split(",") if f],
                               "unmatched": []}
            order.append(words[1])
        elif words[0] == "unmatched" and len(words) >= 4:
            if words[1] not in units:
                raise ValueError(f"{where}: {words[1]} is not listed above")
            units[words[1]]["unmatched"].append((words[2], " ".join(words[3:])))
        else:
            raise ValueError(f"{where}: expected 'unit NAME depth=N FILES' or 'unmatched NAME WIRE REASON'")
    return [units[name] for name in order]


def elaborate(unit, sources, json_path, log_path):
    top, *parameters = unit["unit"].split(":")
    words = " ".join(f"-G {parameter}" for parameter in parameters)
    script = "\n".join([
        f"read_liberty -lib {CELL_LIBRARY}",
        f"read_slang {' '.join(sources)} --top {top} {words}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {json_path}",
    ])
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"elaboration failed, see {log_path}")
    return json.load(open(json_path)), top


def parameter(value):
    return format(value, "032b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 2 + max([bit for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)], default=1)

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def cell(self, kind, name, inputs, parameters=None):
        output = self.bit()
        self.cells[name] = {
            "hide_name": 1, "type": kind,
            "parameters": {key: parameter(value) for key, value in (parameters or {}).items()},
            "attributes": {},
            "port_directions": dict({port: "input" for port in inputs}, Y="output"),
            "connections": dict({port: [bit] for port, bit in inputs.items()}, Y=[output]),
        }
        return output

    def tie(self, ports):
        # a held port leaves the port list and reads as 0 wherever it was used
        held = {}
        for port in ports:
            if port in self.module["ports"] and self.module["ports"][port]["direction"] == "input":
                held.update({bit: "0" for bit in self.module["ports"].pop(port)["bits"]})
        for cell in self.cells.values():
            for name, bits in cell["connections"].items():
                cell["connections"][name] = [held.get(bit, bit) for bit in bits]
        for net in self.module["netnames"].values():
            net["bits"] = [held.get(bit, bit) for bit in net["bits"]]


def gates_as_enables(module):
    # Every flop on the GCLK of a clock gate moves to the gate's CLK and takes its GATE as an enable.
    # The gate's test enable is taken as 0. A gate clocked by another gate adds its enable to that one's.
    netlist = Netlist(module)
    cells = netlist.cells
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    by_clock = {cell["connections"]["GCLK"][0]: name for name, cell in gates.items()}

    def root(bit, seen=()):
        if bit not in by_clock:
            return bit, []
        name = by_clock[bit]
        if name in seen:
            raise RuntimeError(f"clock gates in a loop at {name}")
        clock, enables = root(cells[name]["connections"]["CLK"][0], seen + (name,))
        return clock, enables + [cells[name]["connections"]["GATE"][0]]

    moved = 0
    unreset = sum(int(cell["parameters"]["WIDTH"], 2) for cell in cells.values() if cell["type"] in ("$dff", "$dffe"))
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            continue
        for port, bits in list(cell["connections"].items()):
            if not set(bits) & set(by_clock):
                continue
            if cell["type"] not in ENABLED or port != "CLK":
                raise RuntimeError(f"gated clock reaches {name} ({cell['type']}) at {port}")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise RuntimeError(f"{name} takes a gated clock on its falling edge")
            clock, enables = root(bits[0])
            if "EN" in cell["connections"]:
                enable = cell["connections"]["EN"][0]
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    enable = netlist.cell("$not", f"$ungate$not${name}", {"A": enable}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
                enables = enables + [enable]
            enable = enables[0]
            for index, other in enumerate(enables[1:]):
                enable = netlist.cell("$and", f"$ungate$and{index}${name}", {"A": enable, "B": other},
                                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            cell["type"] = ENABLED[cell["type"]]
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            cell["parameters"]["EN_POLARITY"] = parameter(1)
            moved += int(cell["parameters"]["WIDTH"], 2)
    for name in gates:
        del cells[name]
    return len(gates), moved, unreset


def side(unit, root, label, work, current_root):
    sources = [os.path.join(current_root if path in unit["shared"] else root, path) for path in unit["files"]]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        raise RuntimeError(f"{label}: no file {', '.join(missing)}")
    design, top = elaborate(unit, sources, os.path.join(work, f"{label}.json"), os.path.join(work, f"{label}_read.log"))
    module = design["modules"][top]
    gates, flops, unreset = gates_as_enables(module)
    held = [port for port in HELD_PORTS if port in module["ports"]]
    Netlist(module).tie(held)
    boxes = {name: design["modules"][name] for name in {cell["type"] for cell in module["cells"].values()}
             if name in design["modules"]}
    return module, boxes, gates, flops, unreset, held


def wire_names(module):
    return {re.sub(r"\[\d+\]$", "", name) for name in module["netnames"]}


def unchecked_outputs(path):
    # every output bit of the pair must be the output of a matched point
    module = json.load(open(path))["modules"]["equiv"]
    compared = {bit for cell in module["cells"].values() if cell["type"] == "$equiv" for bit in cell["connections"]["Y"]}
    return [f"{name}[{index}]" for name, port in module["ports"].items() if port["direction"] == "output"
            for index, bit in enumerate(port["bits"]) if bit not in compared]


def prove(unit, release, current, work, budget):
    folder = os.path.join(work, unit["unit"].replace(":", "_").replace("=", ""))
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "proof.log")
    start = time.monotonic()
    facts = {"gates": "-", "log": os.path.relpath(log_path), "unproven": None}
    try:
        gold, gold_boxes, gold_gates, gold_flops, gold_unreset, gold_held = side(unit, release, "release", folder, current)
        gate, gate_boxes, gate_gates, gate_flops, gate_unreset, gate_held = side(unit, current, "rtl", folder, current)
    except (RuntimeError, KeyError) as error:
        return "error", str(error), time.monotonic() - start, facts
    facts["gates"] = f"{gold_gates}/{gate_gates}"
    facts["flops"] = f"{gold_flops}/{gate_flops}"
    facts["unreset"] = f"{gold_unreset}/{gate_unreset}"
    for name in set(gold_boxes) & set(gate_boxes):
        if gold_boxes[name].get("ports") != gate_boxes[name].get("ports"):
            return "error", f"box {name} has other ports in the release", time.monotonic() - start, facts
    if set(gold["ports"]) != set(gate["ports"]):
        odd = sorted(set(gold["ports"]) ^ set(gate["ports"]))
        return "error", f"ports differ: {', '.join(odd)}", time.monotonic() - start, facts

    # a wire left out of the matching must exist, and no output may be left out
    names = wire_names(gold) | wire_names(gate)
    stale = [wire for wire, _ in unit["unmatched"] if wire not in names]
    outputs = [wire for wire, _ in unit["unmatched"] if wire in gold["ports"]]
    if stale or outputs:
        problem = f"no wire {', '.join(stale)}" if stale else f"output {', '.join(outputs)} left out"
        return "error", problem, time.monotonic() - start, facts

    pair = os.path.join(folder, "pair.json")
    json.dump({"modules": dict(gold_boxes, **gate_boxes, gold=gold, gate=gate)}, open(pair, "w"))
    blacklist = os.path.join(folder, "unmatched.txt")
    with open(blacklist, "w") as text:
        text.writelines(f"{wire}\n" for wire, _ in unit["unmatched"])
    depth = unit["depth"]
    script = "\n".join([
        f"read_json {pair}",
        f"equiv_make -blacklist {blacklist} gold gate equiv",
        "hierarchy -top equiv",
        f"write_json {os.path.join(folder, 'equiv.json')}",
        "async2sync",
        # A cell that equiv_simple proves no longer ties the release's net to the RTL's, so the
        # induction would lose that equality. The induction runs first, on every cell.
        f"equiv_induct -seq {depth}",
        f"equiv_simple -seq {depth}",
        "tee -o " + os.path.join(folder, "status.txt") + " equiv_status",
        "equiv_status -assert",
    ])
    with open(log_path, "w") as log:
        log.write(f"release {release}, held low: {', '.join(gold_held) or '-'}; rtl, held low: {', '.join(gate_held) or '-'}\n")
        log.flush()
        try:
            status = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=budget).returncode
        except subprocess.TimeoutExpired:
            return "undecided", f"no answer within {budget} s", time.monotonic() - start, facts
    seconds = time.monotonic() - start
    text = open(log_path).read()
    proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not proven:
        return "error", "no equivalence status", seconds, facts
    facts["proven"], facts["unproven"] = int(proven.group(1)), int(proven.group(2))
    unchecked = unchecked_outputs(os.path.join(folder, "equiv.json"))
    if unchecked:
        return "error", f"outputs without a matched point: {', '.join(unchecked[:6])}", seconds, facts
    if facts["unproven"] == 0 and facts["proven"] > 0 and status == 0 and "Equivalence successfully proven!" in text:
        return "proved", "", seconds, facts
    if facts["unproven"] > 0:
        points = sorted({re.sub(r"_gold$", "", line.split()[3].lstrip("\\")) for line in text.splitlines()
                         if line.strip().startswith("Unproven $equiv")})
        return "unproven", ", ".join(points[:6]) + (" and more" if len(points) > 6 else ""), seconds, facts
    return "error", f"yosys exit {status}", seconds, facts


def main():
    parser = argparse.ArgumentParser(description="units against a release by induction, clock gates as enables")
    parser.add_argument("--design", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--release-patch", required=True)
    parser.add_argument("--bad-patch", action="append", default=[], help="a patch whose units must fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="seconds for one proof")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    files = json.load(open(args.design))["files"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        units = read_units(args.units)
    except ValueError as error:
        print(f"gate-equiv-open: FAIL, {error}")
        return 1
    if not units or not args.bad_patch:
        print("gate-equiv-open: FAIL, no unit or no bad patch")
        return 1
    for unit in units:
        for wire, reason in unit["unmatched"]:
            print(f"gate-equiv-open: {unit['unit']}: {wire} left out of the matching: {reason}")

    release, patch_log = patched_copy(root, files, args.release_patch, work, "release_rtl")
    if release is None:
        print(f"gate-equiv-open: FAIL, {args.release_patch} does not apply\n{patch_log}")
        return 1
    stale = stale_files(release, files, args.release_patch)
    if stale:
        print("\n".join(f"gate-equiv-open: {problem}" for problem in stale))
        print(f"gate-equiv-open: FAIL, {args.release_patch} does not give the release")
        return 1

    runs = [(unit, root, "RTL", os.path.join(work, "units")) for unit in units]
    rows = []
    good = True
    for patch in args.bad_patch:
        touched = set(re.findall(r"^\+\+\+ [^/\s]+/(\S+)", open(patch).read(), re.M))
        bad, patch_log = release_copy(root, files, patch, work, "bad_" + os.path.basename(patch).split(".")[0])
        bad_units = [unit for unit in units if touched & (set(unit["files"]) - set(unit["shared"]))]
        if bad is None or not bad_units:
            problem = "does not apply" if bad is None else "changes no listed unit"
            rows.append(("-", os.path.basename(patch), "-", "-", "-", f"FAIL {problem}", "-", patch_log.strip()))
            good = False
            continue
        runs += [(unit, bad, os.path.basename(patch), os.path.join(work, "bad", os.path.basename(patch).split(".")[0]))
                 for unit in bad_units]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: prove(run[0], release, run[1], run[3], args.budget), runs))

    for (unit, _, label, _), (outcome, detail, seconds, facts) in zip(runs, results):
        depth = f"induction, depth {unit['depth']}"
        if label == "RTL":
            passed = outcome == "proved"
            verdict = {"proved": "PASS proved equal", "unproven": f"FAIL {facts['unproven']} points unproven",
                       "undecided": "FAIL undecided"}.get(outcome, "FAIL not run")
        else:
            passed = outcome == "unproven"
            verdict = "PASS differs, as it must" if passed else f"FAIL not shown to differ ({outcome})"
        good &= passed
        note = f" ({detail})" if detail else ""
        rows.append((unit["unit"], label, facts["gates"], facts.get("unreset", "-"), depth, verdict + note,
                     f"{seconds:.0f} s", facts["log"]))

    # equiv_induct proves a step, not a run from power-up
    print("gate-equiv-open: a proof of depth N shows that once every matched point has agreed for N cycles, "
          "as after a reset that sets every register, the two never part")
    header = ("unit", "RTL", "gates", "no reset", "proof", "result", "time", "log")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("gate-equiv-open: " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"gate-equiv-open: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
