#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys


def clock_slew_limit(sdc_files, clock):
    limit = None
    for path in sdc_files:
        text = re.sub(r"\\\n", " ", open(path).read())
        for line in text.splitlines():
            line = line.split("#")[0]
            if not re.match(r"\s*set_max_transition\b", line) or "-clock_path" not in line:
                continue
            if clock not in line and "all_clocks" not in line:
                continue
            value = re.search(r"\s(\d+(?:\.\d*)?|\.\d+)(?=\s|$)", line)
            if not value:
                raise ValueError(f"{path}: no value in '{line.strip()}'")
            limit = float(value.group(1)) if limit is None else min(limit, float(value.group(1)))
    return limit


def run_corner(args, spefs, corner, libs, mode, sdc):
    label = f"{corner}_{mode}"
    result_path = os.path.abspath(os.path.join(args.work, f"{label}.txt"))
    sinks_path = os.path.abspath(os.path.join(args.work, f"{label}_sinks.txt"))
    for path in (result_path, sinks_path):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, CLOCK_LIBS=libs, CLOCK_DB=args.db or "", CLOCK_DEF=args.def_file or "",
                       CLOCK_LEFS=" ".join(args.lef), CLOCK_SDC=sdc, CLOCK_RC_TCL=args.rc,
                       CLOCK_SPEF=spefs.get(corner, ""),
                       CLOCK_PORT=args.port, CLOCK_NAME=args.clock, CLOCK_RESULT=result_path,
                       CLOCK_SINKS=sinks_path)
    log_path = os.path.join(args.work, f"{label}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.runner) + [os.path.abspath(args.script)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(result_path):
        return f"the timing run failed (exit {status}, log {log_path})"
    result = {}
    for line in open(result_path):
        key, *values = line.split()
        result[key] = values
    if int(result["sinks"][0]) == 0 or "insertion_max" not in result:
        return f"no register or memory clock pin found on {args.clock}"
    result["memories"] = {line.split("/")[0] for line in open(sinks_path)
                          if re.search(args.memory_pins, line.split()[0])}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True, help="command that runs a timing script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its SDC files, separated by spaces")
    parser.add_argument("--skew-modes", nargs="*", help="modes whose insertion and skew are judged; the first "
                                                        "mode when not given")
    parser.add_argument("--db", help="database after the clock tree stage")
    parser.add_argument("--def", dest="def_file", help="DEF in place of a database, with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance for estimates")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"),
                        help="parasitics of the routed design at a corner; estimates where none is given")
    parser.add_argument("--clock", default="clk", help="clock name in the SDC")
    parser.add_argument("--port", default="clk", help="port of the clock pad")
    parser.add_argument("--memories", type=int, default=10, help="memories whose clock pins are sinks")
    parser.add_argument("--memory-pins", default=r"/[AB]_(BIST_)?CLK$", help="pattern of memory clock pins")
    parser.add_argument("--insertion", type=float, default=3.5, help="largest insertion delay, ns")
    parser.add_argument("--skew", type=float, default=0.6, help="largest skew, ns")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    skew_modes = args.skew_modes or [args.mode[0][0]]
    spefs = {}
    for corner, path in args.spef:
        if corner not in {name for name, _ in args.corner}:
            print(f"check-clock: FAIL, parasitics given for an unknown corner {corner}")
            return 1
        if not os.path.isfile(path):
            print(f"check-clock: FAIL, no parasitics file {path}")
            return 1
        spefs[corner] = os.path.abspath(path)
    failures = []
    figures = []
    limits = {}
    for mode, sdc in args.mode:
        try:
            limits[mode] = clock_slew_limit(sdc.split(), args.clock)
        except (OSError, ValueError) as error:
            print(f"check-clock: FAIL, {error}")
            return 1
    for corner, libs in args.corner:
        for mode, sdc in args.mode:
            label = f"{corner} {mode}"
            result = run_corner(args, spefs, corner, libs, mode, sdc)
            if isinstance(result, str):
                failures.append(f"{label}: {result}")
                continue
            insertion = float(result["insertion_max"][0])
            skew = insertion - float(result["insertion_min"][0])
            slew = float(result["slew_max"][0])
            print(f"{label}: {result['sinks'][0]} sinks ({len(result['memories'])} memories) behind "
                  f"{result['tree_cells'][0]} tree cells, insertion {insertion:.3f} ns at {result['insertion_max'][1]}, "
                  f"earliest {float(result['insertion_min'][0]):.3f} ns at {result['insertion_min'][1]}, skew "
                  f"{skew:.3f} ns, clock-path slew up to {slew:.3f} ns at {result['slew_max'][1]}")
            limit = limits[mode]
            if limit is not None and slew > limit:
                failures.append(f"{label}: clock-path slew {slew:.3f} ns over the SDC's {limit} ns")
            if mode not in skew_modes:
                figures.append(f"{label} -/-/{slew:.2f}")
                continue
            figures.append(f"{label} {insertion:.2f}/{skew:.2f}/{slew:.2f}")
            if len(result["memories"]) != args.memories:
                failures.append(f"{label}: clock pins of {len(result['memories'])} memories found, "
                                f"{args.memories} expected")
            if int(result["unclocked"][0]):
                failures.append(f"{label}: {result['unclocked'][0]} sinks without a clock arrival")
            if insertion > args.insertion:
                failures.append(f"{label}: insertion {insertion:.3f} ns over {args.insertion} ns")
            if skew > args.skew:
                failures.append(f"{label}: skew {skew:.3f} ns over {args.skew} ns")

    slew_limits = ", ".join(f"{mode} {limit} ns" for mode, limit in limits.items() if limit is not None)
    parasitics = ", ".join(f"{corner} {'extracted' if corner in spefs else 'estimated'}"
                           for corner, _ in args.corner)
    summary = (f"insertion/skew/slew in ns: {', '.join(figures)}; parasitics {parasitics}; limits {args.insertion} ns insertion and "
               f"{args.skew} ns skew in {' and '.join(skew_modes)}, clock-path slew "
               f"{slew_limits or 'not limited by the SDC'}")
    if failures:
        print(f"check-clock: FAIL, {'; '.join(failures)}; {summary}")
        return 1
    print(f"check-clock: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
