#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

from sim_run import simulate

SEQUENCES = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the bench")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the bench's memory models")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and memory models")
    parser.add_argument("--cases", required=True, help="folder whose includes replace the bench's")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    design = json.load(open(args.design))
    bench = design["bench"]

    # the bench's own memory models stand in for the kit's
    replaced = {}
    for macro in tomllib.load(open(args.signoff, "rb")).get("macro", []):
        if macro.get("model"):
            replaced[macro["name"]] = macro["model"]
    own = sorted({path for paths in replaced.values() for path in paths})
    models = [path for path in args.models if os.path.splitext(os.path.basename(path))[0] not in replaced]
    sources = [os.path.join(root, path) for path in design["files"] + own + bench["files"]]
    includes = [args.cases] + [os.path.join(root, path) for path in bench.get("inc", [])]

    period = design["clocks"][0]["period_ns"]
    simulator = f"{args.simulator} +test=test_mode +period_ns={period}"
    status, log, log_path = simulate(simulator, args.work, sources, models, includes=includes,
                                     name="test_mode_exit", timeout=900)

    results = re.findall(r"^test_mode_exit (.+): (written|lost) \((.*)\)$", log, re.M)
    for name, outcome, detail in results:
        print(f"test-mode-exit: {name}: {outcome} ({detail})")
    lost = [name for name, outcome, _ in results if outcome != "written"]
    problems = []
    if status is None:
        problems.append("the simulation ran out of time")
    if len(results) != SEQUENCES:
        problems.append(f"{len(results)} of {SEQUENCES} sequences reported")
    if not re.search(r"^BENCH PASS$", log, re.M):
        problems.append("the bench does not pass")
    if lost:
        problems.append(f"{len(lost)} of {SEQUENCES} writes lost")
    if problems:
        print(f"test-mode-exit: FAIL, {'; '.join(problems)} (log {log_path})")
        return 1
    print(f"test-mode-exit: PASS, {SEQUENCES} ways back from test mode, every write read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
