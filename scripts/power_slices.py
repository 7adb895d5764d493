#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor

from cell_census import CLASSES, UNITS, classify, list_table, read_netlist, read_pins, unit_of
from layout_views import Layout

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
GROUP_TITLES = {"Sequential": "registers", "Combinational": "combinational logic", "Clock": "clock network",
                "Macro": "memories", "Pad": "pads"}
CLOCK_CLASSES = {"trunk", "tree", "memory_clock"}
PAD_CLASSES = {"pads", "bond_pads", "pad_ring"}
PHYSICAL_CLASSES = {"decap", "fill", "antenna", "taps"}
REGISTER_CLASSES = {"scan_flops", "plain_flops", "lockup"}
MEMORY_TYPES = [("channel memories (6)", r"\.u_hist\["), ("threshold memories (2)", r"\.u_thr\["),
                ("cascade memories (2)", r"\.u_casc\[")]


class Failure(Exception):
    pass


def run(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def bench_files(root, design, macro_models):
    # the RTL packages that the bench imports, the sign-off's memory models, then the bench
    bench = design["bench"]
    packages = [path for path in design["files"]
                if re.search(r"^\s*package\s+\w+\s*;", open(os.path.join(root, path)).read(), re.M)]
    return [os.path.join(root, path) for path in packages + macro_models + bench["files"]], \
        [os.path.join(root, path) for path in bench.get("inc", [])]


def macro_models(config):
    # memories that the sign-off simulates with the project's own models instead of the kit's
    models = {}
    for macro in tomllib.load(open(config, "rb")).get("macro", []):
        if macro.get("model"):
            models[macro["name"]] = macro["model"]
    return models


def power_window(config, figures):
    # the sign-off's window: a time in ns, or the name of a figure that the workload run prints
    settings = tomllib.load(open(config, "rb")).get("power", {})
    window = []
    for key in ("from_ns", "to_ns"):
        value = settings.get(key)
        if isinstance(value, (int, float)):
            window.append(float(value))
        elif isinstance(value, str) and value in figures:
            window.append(figures[value])
        else:
            raise Failure(f"no power window: [power] {key} is {value!r} in {config}")
    return tuple(window)


def simulate(args, label, from_ns, to_ns):
    saif = os.path.join(args.work, f"{label}.saif")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.work, "sim.f")] + shlex.split(args.plusargs)
    command += shlex.split(args.activity.format(saif=saif, from_ps=round(from_ns * 1000)))
    if to_ns is not None:
        command += shlex.split(args.until.format(to_ps=round(to_ns * 1000)))
    log_path = os.path.join(args.work, f"{label}.log")
    status = run(command, log_path, args.root, args.timeout)

    # A run cut at its end time exits 1 without a message, so such a run must show no error and must
    # have counted over the slice. Counting starts at the first event after the start, so a quiet
    # stretch there may be left out.
    failed = status not in (0, 1) if to_ns is not None else status != 0
    if not failed and os.path.exists(saif):
        log = open(log_path).read()
        duration = re.search(r"^\(DURATION (\d+)\)", open(saif).read(4096), re.M)
        failed = re.search(r"^(error|bench fail)|: error:", log, re.M | re.I) or not duration or \
            (to_ns is not None and not 0 <= round((to_ns - from_ns) * 1000) - int(duration.group(1)) < 1000000)
    if failed or not os.path.exists(saif):
        raise Failure(f"simulation {label} ended with {status} (log {log_path})")
    return saif


def read_saif(path, scope):
    # net name to toggle count and share of time at 1, in the instance at scope
    nets = {}
    duration = None
    stack = []
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE"):
            stack.append(text.split()[1])
        elif text in ("(NET", "(PORT", "(SAIFILE"):
            stack.append(None)
        elif text == ")":
            stack.pop()
        else:
            match = entry.match(text)
            if match and [name for name in stack if name] == scope:
                name = match.group(1).replace("\\", "")
                low, high, unknown, count = (int(value) for value in match.groups()[1:])
                nets[name] = (count, high / (low + high + unknown) if low + high + unknown else 0.0)
    if duration is None or not nets:
        raise Failure(f"{path}: no duration or no nets under {'/'.join(scope)}")
    return duration, nets


def write_activity(saif, scope, path, length_ps=None):
    duration, nets = read_saif(saif, scope)
    duration = length_ps or duration
    with open(path, "w") as out:
        out.write(f"#duration_ps\t{duration}\n")
        for name, (count, duty) in sorted(nets.items()):
            out.write(f"{name}\t{count}\t{duty:.6f}\n")
    return duration


def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in GROUPS + ["Total"] and len(fields) >= 5:
            groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
    if set(groups) != set(GROUPS + ["Total"]):
        raise Failure(f"{path}: no power groups")
    return groups


def read_instances(path):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[\d.]+e[-+]\d+$", fields[3]):
            power[fields[4].replace("\\", "")] = float(fields[3]) * 1e3
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def attribute_units(netlist, pins, classes):
    # A named cell goes with its unit by its path, a gate by the named net that it drives. The rest go
    # with the nearest unit that they feed, through gates and repair buffers, and cells that feed
    # only pads or memories with the nearest unit that feeds them.
    spreading = {name for name, key in classes.items()
                 if key not in CLOCK_CLASSES | PAD_CLASSES | PHYSICAL_CLASSES | {"spares", "macros"}}
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in netlist.items():
        for pin, nets in connections.items():
            for net in nets:
                if pins.get(master, {}).get(pin) == "OUTPUT":
                    drivers[net] = name
                elif pins.get(master, {}).get(pin) == "INPUT":
                    loads[net].append(name)
    unit = {}
    for name in spreading:
        found = unit_of(name)
        if found is None and name in netlist:
            master, connections = netlist[name]
            for pin, nets in connections.items():
                if pins.get(master, {}).get(pin) == "OUTPUT":
                    found = next((unit_of(net) for net in nets if unit_of(net)), None)
        if found is not None:
            unit[name] = found

    def spread(inward):
        queue = deque(sorted(unit))
        while queue:
            name = queue.popleft()
            master, connections = netlist.get(name, (None, {}))
            for pin, nets in connections.items():
                direction = pins.get(master, {}).get(pin)
                for net in nets:
                    if inward and direction == "INPUT":
                        neighbours = [drivers[net]] if net in drivers else []
                    elif not inward and direction == "OUTPUT":
                        neighbours = loads[net]
                    else:
                        continue
                    for neighbour in neighbours:
                        if neighbour in spreading and neighbour not in unit:
                            unit[neighbour] = unit[name]
                            queue.append(neighbour)

    spread(inward=True)
    spread(inward=False)
    return unit


def unit_rows(power, classes, unit):
    rows = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, value in power.items():
        key = classes.get(name)
        if key in CLOCK_CLASSES:
            row, column = "clock trunk, tree and memory clock buffers", 2
        elif key == "macros":
            row = next(title for title, rule in MEMORY_TYPES if re.search(rule, name))
            column = 2
        elif key in PAD_CLASSES:
            row, column = "pads", 2
        elif key == "spares":
            row, column = "spare cells", 2
        elif key in PHYSICAL_CLASSES or key is None:
            row, column = "decap, fill and diodes", 2
        else:
            row = unit.get(name, "not reached (ties at memory and pad pins)")
            column = 0 if key in REGISTER_CLASSES else 1 if key == "clock_gates" else 2
        rows[row][column] += value
    order = [title for title, _ in UNITS if title not in ("memories", "pads")]
    order += ["clock trunk, tree and memory clock buffers"] + [title for title, _ in MEMORY_TYPES]
    order += ["pads", "spare cells", "decap, fill and diodes", "not reached (ties at memory and pad pins)"]
    return [(title, rows[title]) for title in order if title in rows]


def slice_edges(start, end, first, step, setup_slices):
    edges = [start + (first - start) * index / setup_slices for index in range(setup_slices)]
    edge = first
    while edge < end:
        edges.append(edge)
        edge += step
    # a last slice shorter than half a step joins the one before
    if len(edges) > setup_slices + 1 and end - edges[-1] < step / 2:
        edges.pop()
    return list(zip(edges, edges[1:] + [end]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--signoff", required=True, help="the sign-off configuration, for its memory models")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="the sign-off's parasitics at the power corner")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the workload's mode")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and memory models")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--activity", required=True, help="simulator options that write {saif} from {from_ps}")
    parser.add_argument("--until", required=True, help="simulator options that end the run at {to_ps}")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--runner", required=True, help="OpenROAD command, to which the script is added")
    parser.add_argument("--script", required=True)
    parser.add_argument("--slice-ns", type=float, default=10000.0)
    parser.add_argument("--setup-slices", type=int, default=3)
    parser.add_argument("--fine-ns", type=float, default=0.0, help="fine slices across the sign-off window")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--design-power-mw", type=float, default=150.0, help="the grid's design value")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    args.root = os.path.dirname(os.path.abspath(args.design))
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    try:
        design = json.load(open(args.design))
        replaced = macro_models(args.signoff)
        own = sorted({path for paths in replaced.values() for path in paths})
        sources, includes = bench_files(args.root, design, own)
        models = [path for path in args.models if os.path.basename(path)[:-2] not in replaced]
        with open(os.path.join(args.work, "sim.f"), "w") as out:
            out.writelines(f"+incdir+{path}\n" for path in includes)
            out.writelines(f"-v {os.path.abspath(path)}\n" for path in models)
            out.writelines(f"{path}\n" for path in [os.path.abspath(args.netlist)] + sources)
        scope = [design["bench"]["top"], "dut"]
        period = design["clocks"][0]["period_ns"]
        args.plusargs += f" +period_ns={period}"

        # the whole run, which also gives the sign-off window and the run's end
        saif = simulate(args, "whole", 0.0, None)
        log = open(os.path.join(args.work, "whole.log")).read()
        if not re.search(r"^BENCH PASS$", log, re.M):
            raise Failure("the workload run does not pass on the final netlist")
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}
        window = power_window(args.signoff, figures)
        end = write_activity(saif, scope, os.path.join(args.work, "whole.tsv")) / 1000.0

        # fine slices from just before the stream that the workload marks, coarse ones before it
        anchor = min(window[0], figures.get("power_from_ns", window[0]))
        first = (anchor // args.slice_ns - 2) * args.slice_ns
        slices = slice_edges(0.0, end, first, args.slice_ns, args.setup_slices)
        runs = [("window", *window)] + [(f"slice{index:02d}", *edges) for index, edges in enumerate(slices)]
        fine = []
        if args.fine_ns > 0:
            edge = window[0]
            while edge < window[1] - args.fine_ns / 2:
                fine.append((f"fine{len(fine):02d}", edge, min(edge + args.fine_ns, window[1])))
                edge += args.fine_ns
        runs += fine
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            saifs = list(pool.map(lambda entry: simulate(args, *entry), runs))
        for (label, start, stop), path in zip(runs, saifs):
            write_activity(path, scope, os.path.join(args.work, f"{label}.tsv"), round((stop - start) * 1000))

        labels = ["whole"] + [label for label, *_ in runs]
        environment = dict(os.environ, POWER_LIBS=" ".join(args.libs), POWER_LEFS=" ".join(args.lef),
                           POWER_DEF=os.path.abspath(args.def_file), POWER_SPEF=os.path.abspath(args.spef),
                           POWER_SDC=" ".join(os.path.abspath(path) for path in args.sdc),
                           POWER_CLOCK=design["clocks"][0]["port"], POWER_OUT=args.work, POWER_DETAIL="window",
                           POWER_SLICES=" ".join(f"{label} {os.path.join(args.work, label + '.tsv')}"
                                                 for label in labels))
        log_path = os.path.join(args.work, "power.log")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.runner) + [os.path.abspath(args.script)], stdout=log,
                                    stderr=subprocess.STDOUT, cwd=args.root, env=environment).returncode
        if status != 0:
            raise Failure(f"power analysis ended with {status} (log {log_path})")
        annotation = {}
        for line in open(os.path.join(args.work, "annotation.tsv")).readlines()[1:]:
            label, annotated, nets, _ = line.split("\t")
            annotation[label] = (int(annotated), int(nets))
        groups = {label: read_groups(os.path.join(args.work, f"groups_{label}.rpt")) for label in labels}

        # window power by class and by unit
        power = read_instances(os.path.join(args.work, "instances_window.rpt"))
        layout = Layout(args.def_file)
        classes = {}
        for name, (master, _) in layout.components.items():
            found = classify(name, master)
            classes[name] = found[0] if len(found) == 1 else None
        netlist = read_netlist(args.netlist)
        unit = attribute_units(netlist, read_pins(args.lef), classes)
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"power-report: FAIL, {error}")
        return 1

    def mw(value):
        return f"{value:.2f}"

    total = groups["window"]["Total"][3]
    rows = [[GROUP_TITLES[group], *(mw(value) for value in groups["window"][group]),
             f"{100 * groups['window'][group][3] / total:.1f}"] for group in GROUPS]
    rows.append(["**total**", *(f"**{mw(value)}**" for value in groups["window"]["Total"]), "**100.0**"])
    window_table = list_table(f"Power in the sign-off window, {window[0] / 1000:.1f} to {window[1] / 1000:.1f} us (mW)",
                              ["Group", "Internal", "Switching", "Leakage", "Total", "Share (%)"], rows)

    rows = [[GROUP_TITLES[group], mw(groups["whole"][group][3]), mw(groups["window"][group][3])] for group in GROUPS]
    rows.append(["**total**", f"**{mw(groups['whole']['Total'][3])}**", f"**{mw(total)}**"])
    span_table = list_table(f"Whole run (0 to {end / 1000:.1f} us) against the sign-off window (mW)",
                            ["Group", "Whole run", "Window"], rows)

    titles = {key: title for key, title, *_ in CLASSES}
    by_class = defaultdict(lambda: [0, 0.0])
    for name, value in power.items():
        key = classes.get(name)
        by_class[key][0] += 1
        by_class[key][1] += value
    rows = [[titles[key], f"{by_class[key][0]:,}", f"{by_class[key][1]:.3f}"] for key, *_ in CLASSES
            if key in by_class]
    if None in by_class:
        rows.append(["not in the database", f"{by_class[None][0]:,}", f"{by_class[None][1]:.3f}"])
    rows.append(["**all instances**", f"**{len(power):,}**", f"**{sum(power.values()):.3f}**"])
    class_table = list_table("Power in the sign-off window by class of the final database (mW)",
                             ["Class", "Cells", "Power"], rows)

    rows = []
    for title, (flops, gates, other) in unit_rows(power, classes, unit):
        rows.append([title, f"{flops:.2f}" if flops else "", f"{gates:.2f}" if gates else "", f"{other:.2f}",
                     f"{flops + gates + other:.2f}"])
    rows.append(["**all instances**", "", "", "", f"**{sum(power.values()):.2f}**"])
    unit_table = list_table("Power in the sign-off window by unit, both lanes where there are two (mW)",
                            ["Unit", "Flops", "Clock gates", "Other cells", "Total"], rows)

    rows = []
    coarse = [entry for entry in runs[1:] if not entry[0].startswith("fine")]
    peak = max((label for label, *_ in coarse), key=lambda label: groups[label]["Total"][3])
    for label, start, stop in coarse:
        inside = "inside" if start >= window[0] and stop <= window[1] else \
            "partly" if start < window[1] and stop > window[0] else ""
        values = groups[label]
        rows.append([f"{start / 1000:.1f} to {stop / 1000:.1f}", *(mw(values[group][3]) for group in GROUPS[:4]),
                     f"**{mw(values['Total'][3])}**" if label == peak else mw(values["Total"][3]), inside])
    slice_table = list_table("Workload power over the whole run in slices (mW)",
                             ["Slice (us)", "Registers", "Combinational", "Clock", "Memories", "Total",
                              "Sign-off window"], rows)

    fine_table = ""
    fine_peak = None
    if fine:
        fine_peak = max((label for label, *_ in fine), key=lambda label: groups[label]["Total"][3])
        rows = []
        for label, start, stop in fine:
            values = groups[label]
            rows.append([f"{start / 1000:.1f} to {stop / 1000:.1f}", *(mw(values[group][3]) for group in GROUPS[:4]),
                         f"**{mw(values['Total'][3])}**" if label == fine_peak else mw(values["Total"][3]),
                         f"{100 * (values['Total'][3] / total - 1):+.1f}"])
        fine_table = list_table(f"The sign-off window in {args.fine_ns / 1000:g} us slices (mW)",
                                ["Slice (us)", "Registers", "Combinational", "Clock", "Memories", "Total",
                                 "On the window (%)"], rows) + "\n"

    peak_start, peak_stop = next((start, stop) for label, start, stop in runs if label == peak)
    held = peak_start >= window[0] and peak_stop <= window[1]
    peak_power = groups[peak]["Total"][3]
    lines = [f"sign-off window {window[0]:.0f} to {window[1]:.0f} ns: {total:.2f} mW",
             f"whole run 0 to {end:.0f} ns: {groups['whole']['Total'][3]:.2f} mW",
             f"peak slice {peak_start:.0f} to {peak_stop:.0f} ns: {peak_power:.2f} mW, "
             f"{'inside' if held else 'outside'} the window, {100 * (peak_power / total - 1):+.1f} % on the window",
             f"1.25 times the peak slice: {1.25 * peak_power:.1f} mW, {100 * 1.25 * peak_power / args.design_power_mw:.0f} % "
             f"of the grid's design value of {args.design_power_mw:.0f} mW"]
    if fine_peak:
        fine_start, fine_stop = next((start, stop) for label, start, stop in fine if label == fine_peak)
        fine_power = groups[fine_peak]["Total"][3]
        lines.append(f"highest {args.fine_ns / 1000:g} us slice {fine_start:.0f} to {fine_stop:.0f} ns: {fine_power:.2f} mW, "
                     f"{100 * (fine_power / total - 1):+.1f} % on the window")
    worst = min(annotation.values(), key=lambda entry: entry[0] / entry[1])
    lines.append(f"nets annotated from the simulation: at least {worst[0]:,} of {worst[1]:,}")
    with open(os.path.join(args.work, "power.rst"), "w") as out:
        out.write("\n".join(f"- {line}" for line in lines) + "\n\n")
        out.write(f"{window_table}\n{span_table}\n{class_table}\n{unit_table}\n{slice_table}\n{fine_table}")
    with open(os.path.join(args.work, "slices.tsv"), "w") as out:
        out.write("label\tfrom_ns\tto_ns\t" + "\t".join(GROUPS) + "\ttotal_mw\n")
        for label, start, stop in [("whole", 0.0, end)] + runs:
            out.write(f"{label}\t{start:.0f}\t{stop:.0f}\t"
                      + "\t".join(f"{groups[label][group][3]:.4f}" for group in GROUPS + ["Total"]) + "\n")
    print(f"power-report: {'; '.join(lines[:3] + lines[4:5] if fine_peak else lines[:3])}; "
          f"tables in {os.path.join(args.work, 'power.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
