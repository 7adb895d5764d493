#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import textwrap
from collections import defaultdict

EDGES = {"rise": "rising", "fall": "falling"}


def run_session(args, corner, libs, spef, mode, sdc, port_clocks):
    label = f"{corner}_{mode}"
    result_path = os.path.abspath(os.path.join(args.work, f"{label}.txt"))
    if os.path.exists(result_path):
        os.remove(result_path)
    environment = dict(os.environ, INSERTION_LIBS=libs, INSERTION_DB=args.db or "", INSERTION_DEF=args.def_file or "",
                       INSERTION_LEFS=" ".join(args.lef), INSERTION_SDC=sdc, INSERTION_SPEF=spef,
                       INSERTION_RC_TCL=args.rc, INSERTION_PORT_CLOCKS=" ".join(port_clocks),
                       INSERTION_RESULT=result_path)
    log_path = os.path.join(args.work, f"{label}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.runner) + [os.path.abspath(args.script)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(result_path):
        raise RuntimeError(f"{corner} {mode}: the timing run failed (exit {status}, log {log_path})")
    sinks = defaultdict(list)
    ports = defaultdict(list)
    clocks = {}
    for line in open(result_path):
        kind, *fields = line.split()
        if kind == "sink":
            clock, edge, sink, pad, insertion, pin = fields
            sinks[(clock, edge, sink)].append((float(insertion), float(pad), pin))
        elif kind == "input":
            port, delay, clock, slack = fields
            ports[("input", clock, delay)].append((float(slack), port))
        elif kind == "output":
            port, delay, clock, value, _ = fields
            ports[("output", clock, delay)].append((float(value), port))
        elif kind == "clock":
            clocks[fields[0]] = int(fields[2])
        elif kind == "unclocked":
            raise RuntimeError(f"{corner} {mode}: {fields[1]} has no arrival of {fields[0]}")
    empty = [clock for clock, count in clocks.items() if count == 0]
    if not clocks or empty:
        raise RuntimeError(f"{corner} {mode}: {', '.join(empty) or 'no clock'} reaches no register or memory")
    return sinks, ports


# fe_a_data[0] to fe_a_data[17] as fe_a_data[17:0]
def pin_list(ports):
    bits = defaultdict(list)
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        bits[match.group(1) if match else port].append(int(match.group(2)) if match else None)
    names = []
    for base, indices in bits.items():
        if None in indices:
            names.append(f"``{base}``")
        else:
            names.append(f"``{base}[{max(indices)}:{min(indices)}]``" if len(indices) > 1 else f"``{base}[{indices[0]}]``")
    return ", ".join(sorted(names))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines += textwrap.wrap(cell, 79, initial_indent=f"   {'*' if index == 0 else ' '} - ",
                                   subsequent_indent="       ", break_on_hyphens=False) or ["     -"]
    return "\n".join(lines) + "\n"


def span(low, high):
    return f"{low:.2f}" if f"{low:.2f}" == f"{high:.2f}" else f"{low:.2f} to {high:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True, help="command that runs a timing script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "SPEF"),
                        help="a corner, its Liberty files separated by spaces, and its parasitics or '' for "
                             "estimates")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--port-clocks", nargs="*", default=[],
                        help="clocks of the first mode that the constraints define at a pin, moved to their port")
    parser.add_argument("--db", help="final database")
    parser.add_argument("--def", dest="def_file", help="DEF in place of a database, with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance for estimates")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    insertion = {}
    timing = {}
    sources = []
    try:
        for corner, libs, spef in args.corner:
            if spef and not os.path.exists(spef):
                raise RuntimeError(f"{corner}: no parasitics {spef}")
            sources.append(f"{corner} {os.path.basename(spef) if spef else 'estimated from the placement'}")
            for index, (mode, sdc) in enumerate(args.mode):
                sinks, ports = run_session(args, corner, libs, spef, mode, sdc,
                                           args.port_clocks if index == 0 else [])
                for key, entries in sinks.items():
                    insertion[((mode,) + key, corner)] = (len(entries), min(entries), max(entries))
                for key, entries in ports.items():
                    timing[((mode,) + key, corner)] = entries
    except RuntimeError as error:
        print(f"clock insertion: FAIL, {error}")
        return 1

    corners = [corner for corner, _, _ in args.corner]
    modes = [mode for mode, _ in args.mode]
    first_mode = modes[0]

    def clock_label(mode, clock):
        return f"``{clock}``" + ("" if mode == first_mode else f" ({mode})")

    # insertion from the clock pin to every register and memory clock pin
    rows = sorted({row for row, _ in insertion}, key=lambda row: (
        modes.index(row[0]), ["clk", "fe_a_clk", "fe_b_clk", "spi_sclk", "spi_cs_n"].index(row[1])
        if row[1] in ["clk", "fe_a_clk", "fe_b_clk", "spi_sclk", "spi_cs_n"] else 9, row[1], row[2] != "rise",
        row[3] != "register"))
    table = []
    records = []
    for row in rows:
        mode, clock, edge, sink = row
        if any((row, corner) not in insertion for corner in corners) or len(
                {insertion[(row, corner)][0] for corner in corners}) != 1:
            print(f"clock insertion: FAIL, {clock} in {mode} reaches different sinks at different corners")
            return 1
        count = insertion[(row, corners[0])][0]
        cells = [clock_label(mode, clock), f"{count:,} {sink} clock pin{'s' if count > 1 else ''}", EDGES[edge]]
        for corner in corners:
            _, earliest, latest = insertion[(row, corner)]
            cells.append(span(earliest[0], latest[0]))
            records.append(["insertion", mode, clock, f"{edge} {sink}", count, corner, f"{earliest[0]:.3f}",
                            f"{latest[0]:.3f}", f"pad {latest[1]:.3f}", earliest[2], latest[2]])
        table.append(cells)
    insertion_table = list_table("Clock insertion from the pin", ["Clock", "Sinks", "Edge at the pin"] +
                                 [f"{corner} (ns)" for corner in corners], table)

    # ports: worst slack of the inputs, delay of the outputs from their clock pin
    groups = sorted({(row[0], row[1], row[2]) for row, _ in timing},
                    key=lambda group: (modes.index(group[0]), group[1] != "input", group[2]))
    table = []
    for mode, kind, clock in groups:
        for delay in ("max", "min"):
            key = (mode, kind, clock, delay)
            if not any((key, corner) in timing for corner in corners):
                continue
            pins = {port for corner in corners for _, port in timing.get((key, corner), [])}
            if kind == "input":
                figure = {"max": "setup slack", "min": "hold slack"}[delay]
                if clock == "none":
                    figure = "slack to the synchronizers"
            else:
                figure = {"max": "latest output", "min": "earliest output"}[delay]
            cells = [pin_list(pins), "none" if clock == "none" else clock_label(mode, clock), figure]
            for corner in corners:
                entries = timing.get((key, corner), [])
                if not entries:
                    cells.append("")
                    continue
                values = [value for value, _ in entries]
                worst = (min(values) if kind == "input" else max(values) if delay == "max" else min(values))
                cells.append(f"{worst:.2f}")
                records.append(["port", mode, clock, f"{kind} {delay}", len(pins), corner, f"{worst:.3f}", "", "",
                                "", ""])
            table.append(cells)
    port_table = list_table("Port timing", ["Pins", "Clock", "Figure"] + [f"{corner} (ns)" for corner in corners],
                            table)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_insertion.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["table", "mode", "clock", "group", "count", "corner", "value_ns", "latest_ns", "pad_ns",
                         "earliest_pin", "latest_pin"])
        writer.writerows(records)
    with open(os.path.join(args.out, "clock_insertion.rst"), "w") as out:
        out.write(f"{insertion_table}\n{port_table}\nParasitics: {'; '.join(sources)}.\n")
    print(f"clock insertion: {len(rows)} sink groups and {len(table)} port figures at {len(corners)} corners, in "
          f"{os.path.join(args.out, 'clock_insertion.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
