#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIBRARY_CHECK = re.compile(r"^library (setup|hold|recovery|removal) time$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")


class Failure(Exception):
    pass


class Path:
    def __init__(self, text):
        self.start = re.match(r"(\S+)", text).group(1)
        self.end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
        self.group = re.search(r"^Path Group: (\S+)", text, re.M).group(1)
        self.kind = re.search(r"^Path Type: (\S+)", text, re.M).group(1)
        self.slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", text, re.M).group(1))
        self.check = None
        rows = []
        for line in text.splitlines():
            tokens = line.split()
            numbers = []
            while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
                numbers.append(float(tokens.pop(0)))
            if not numbers:
                continue
            if tokens and tokens[0] in ("^", "v"):
                tokens.pop(0)
            rows.append((numbers, " ".join(tokens)))
        arrival = next(index for index, (_, text) in enumerate(rows) if text == "data arrival time")
        required = next(index for index, (_, text) in enumerate(rows) if text == "data required time")
        self.launch = self.clock_side(rows[:arrival], self.start)
        self.capture = self.clock_side(rows[arrival + 1:required], self.end.split("/")[0])
        self.arrival = rows[arrival][0][-1]
        self.required = rows[required][0][-1]

        # data path: the first cell after the clock pin launches, the rest is logic and wire
        data = rows[self.launch["pin"] + 1:arrival]
        cells = [(numbers[-2], text) for numbers, text in data if len(numbers) >= 4]
        self.wire = sum(numbers[-2] for numbers, _ in data if len(numbers) == 3)
        self.launch_delay, self.launch_cell = cells[0] if cells else (0.0, "")
        self.pad = sum(delay for delay, text in cells[1:] if "(sg13g2_IOPad" in text)
        self.logic = sum(delay for delay, text in cells[1:] if "(sg13g2_IOPad" not in text)
        self.uncertainty = 0.0
        for numbers, text in rows[arrival + 1:required]:
            match = LIBRARY_CHECK.match(text)
            if match:
                self.check = (match.group(1), numbers[-2])
            elif text == "output external delay":
                self.check = ("output delay", numbers[-2])
            elif text == "clock uncertainty":
                self.uncertainty = numbers[-2]

    @staticmethod
    def clock_side(rows, instance):
        # The clock edge, then the clock network up to the register's clock pin or an external delay.
        # A path under set_max_delay -ignore_clock_latency has neither edge nor clock pin.
        edge = next((numbers[-1] for numbers, text in rows if EDGE.match(text)), 0.0)
        network = edge
        for index, (numbers, text) in enumerate(rows):
            name = text.split(" ")[0]
            if text in ("input external delay", "output external delay"):
                return {"latency": network - edge, "pin": index}
            if name.startswith(instance + "/") or name == instance:
                return {"latency": numbers[-1] - edge, "pin": index}
            if EDGE.match(text) or text == "clock source latency" or text.startswith("clock network delay"):
                network = numbers[-1]
        return {"latency": 0.0, "pin": -1}

    def summary(self):
        # setup is spent on the data path and on a launch clock later than the capture clock, hold on
        # the opposite skew and on the endpoint's hold time
        skew = self.launch["latency"] - self.capture["latency"]
        launch = "SRAM access" if "RM_IHPSG13" in self.launch_cell else \
            "input port" if "(in)" in self.launch_cell else "clock to output"
        parts = {launch: self.launch_delay, "logic": self.logic, "pad": self.pad, "wire": self.wire}
        if self.kind == "max":
            costs = dict(parts, **{"clock skew": skew})
        else:
            costs = {"clock skew": -skew, "hold time": self.check[1] if self.check else 0.0}
        dominant = max(costs, key=costs.get)
        data = ", ".join(f"{name} {value:.3f}" for name, value in parts.items() if value)
        check = ""
        if self.check:
            value = -self.check[1] if self.check[0] in ("setup", "recovery") else self.check[1]
            check = f", {self.check[0]} {value:.3f}"
        return (f"slack {self.slack:+.3f} ns ({self.group})\n"
                f"  start {self.start}\n  end   {self.end}\n"
                f"  launch clock {self.launch['latency']:.3f}, capture clock {self.capture['latency']:.3f}, "
                f"skew {skew:+.3f}; {data}{check}\n"
                f"  dominated by {dominant}")


def distinct(paths):
    # the worst path of each pair of start and end registers, bits of one bus taken as one
    chosen = {}
    for path in sorted(paths, key=lambda path: path.slack):
        key = tuple(re.sub(r"\[\d+\]|\$_\w+$", "", name) for name in (path.start, path.end))
        chosen.setdefault(key, path)
    return list(chosen.values())


def read_paths(path):
    text = open(path).read()
    return [Path(block) for block in text.split("Startpoint: ")[1:]]


def run_session(args, session):
    label, mode, corner, check, ports, unit = session
    through = " ".join(args.through)
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, PATHS_LIBS=" ".join(args.libs[corner]), PATHS_LEFS=" ".join(args.lef),
                       PATHS_DEF=os.path.abspath(args.def_file),
                       PATHS_SPEF=os.path.abspath(os.path.join(args.parasitics, f"{args.corner_names[corner]}.spef")),
                       PATHS_SDC=" ".join(os.path.abspath(path) for path in args.sdc[mode]), PATHS_CHECK=check,
                       PATHS_COUNT=str(20 * args.count), PATHS_PORTS=ports, PATHS_UNIT=unit, PATHS_THROUGH=through,
                       PATHS_OUT=work)
    log_path = os.path.join(work, "sta.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.runner) + [os.path.abspath(args.script)], stdout=log,
                                stderr=subprocess.STDOUT, cwd=args.root, env=environment).returncode
    if status != 0:
        raise Failure(f"{label}: the timer ended with {status} (log {log_path})")
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--parasitics", required=True, help="the sign-off's parasitics folder, CORNER.spef")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("ROLE", "NAME", "LIBS"),
                        help="slow or fast, the sign-off's corner name and its Liberty files")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--ports", default="", help="output ports whose clock-to-pad is reported")
    parser.add_argument("--bist-unit", default="", help="cells of the memory BIST")
    parser.add_argument("--through", dest="through_table", default=None, help="a table of nets (eco_nets.py), each reported with the worst "
                        "path through it")
    parser.add_argument("--runner", required=True, help="OpenROAD command, to which the script is added")
    parser.add_argument("--script", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    args.root = os.getcwd()
    args.through = []
    if args.through_table:
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(args.through_table)][1:]
        except OSError as error:
            print(f"path-report: FAIL, {error}")
            return 1
        # nets that the ECO added or reconnected; the others keep their connections
        args.through = [row[1].replace("\\", "") for row in rows
                        if row[0] == "NETS" and row[2] in ("added", "connection")]
        if not args.through:
            print(f"path-report: FAIL, no added or reconnected net in {args.through_table}")
            return 1
    args.libs = {role: libs.split() for role, _, libs in args.corner}
    args.corner_names = {role: name for role, name, _ in args.corner}
    args.sdc = {mode: sdc.split() for mode, sdc in args.mode}
    sessions = [("func_slow", "func", "slow", "setup", args.ports, ""),
                ("bist_slow", "bist", "slow", "setup", "", args.bist_unit),
                ("func_fast", "func", "fast", "hold", "", ""),
                ("scan_fast", "scan", "fast", "hold", "", "")]
    # an ECO's nets in test mode, where its own change may act
    if args.through:
        sessions.append(("scan_slow", "scan", "slow", "setup", "", ""))
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda session: run_session(args, session), sessions))
        sections = []
        for label, mode, corner, check, ports, unit in sessions:
            reports = [(f"worst {check} paths, {mode} mode, {args.corner_names[corner]}", f"{check}.rpt")]
            if ports:
                reports.append((f"clock-to-pad at the output pads, {mode} mode, {args.corner_names[corner]}",
                                "ports.rpt"))
            if unit:
                reports.append((f"worst setup paths from the memory BIST, {mode} mode", "from_unit.rpt"))
                reports.append((f"worst setup paths into the memory BIST, {mode} mode", "to_unit.rpt"))
            for title, name in reports:
                paths = read_paths(os.path.join(args.work, label, name))
                if not paths:
                    raise Failure(f"{label}/{name}: no paths")
                lines = [title]
                for path in distinct(paths)[:args.count]:
                    lines.append(path.summary())
                    if path.check and path.check[0] == "output delay":
                        lines.append(f"  clock-to-pad {path.arrival:.3f} ns against "
                                     f"{path.required - path.uncertainty:.3f} ns")
                sections.append("\n".join(lines))
            if args.through:
                lines = [f"worst {check} path through each net of the ECO, {mode} mode, {args.corner_names[corner]}"]
                text = open(os.path.join(args.work, label, "through.rpt")).read()
                blocks = text.split("Through: ")[1:]
                if [block.split("\n", 1)[0] for block in blocks] != args.through:
                    raise Failure(f"{label}/through.rpt: not one report for each net")
                for block in blocks:
                    net, body = block.split("\n", 1)
                    paths = [Path(part) for part in body.split("Startpoint: ")[1:]]
                    lines.append(f"net {net}: " + (paths[0].summary() if paths else "no constrained path"))
                sections.append("\n".join(lines))
    except (OSError, ValueError, AttributeError, StopIteration, Failure) as error:
        print(f"path-report: FAIL, {error}")
        return 1
    with open(os.path.join(args.work, "paths.txt"), "w") as out:
        out.write("\n\n".join(sections) + "\n")
    print(f"path-report: {len(sections)} reports in {os.path.join(args.work, 'paths.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
