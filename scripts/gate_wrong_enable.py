#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

from sim_run import simulate
from test_mode_exit import config_macros, release_copy

BENCH = re.compile(r"^# bench:(.*)$", re.M)


def judge(status, log, copy):
    # only a failed assertion that the simulator places in the copy's RTL counts
    rtl = os.path.join(copy, "rtl") + os.sep
    lines = log.splitlines()
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS"
    assertions = [line.strip() for line in lines if re.search(r"assert.*fail", line, re.I) and rtl in line]
    if status is None:
        return "FAIL the run timed out", assertions
    if assertions and status != 0:
        return "PASS fails on an assertion of the RTL", assertions
    if passed and status == 0:
        return "FAIL the run passes", assertions
    return "FAIL the run fails, but not on an assertion of the RTL", assertions


def bench(root, design, rtl, sources, models, includes, simulator, plusargs, folder, timeout):
    # as the sign-off's bench run: the run's plusargs, then the first clock's period, with the cases
    # below the folder that it runs in
    shutil.rmtree(folder, ignore_errors=True)
    for data in design["bench"].get("data", []):
        shutil.copytree(os.path.join(root, data), os.path.join(folder, data))
    period = design["clocks"][0]["period_ns"]
    return simulate(f"{simulator} {plusargs} +period_ns={period}", folder, rtl + sources, models, includes=includes,
                    name="bench", timeout=timeout)


def run(patch, root, design, sources, models, includes, simulator, work, timeout):
    name = os.path.splitext(os.path.basename(patch))[0]
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    header = BENCH.search(open(patch).read())
    if header is None or not header.group(1).split():
        return name, "-", "FAIL no '# bench:' line names a run", "", ""
    plusargs = " ".join(header.group(1).split())
    copy, patch_log = release_copy(root, design["files"], patch, folder, "src")
    if copy is None:
        return name, plusargs, "FAIL does not apply", patch_log.strip().splitlines()[-1], ""
    if all(filecmp.cmp(os.path.join(root, path), os.path.join(copy, path), shallow=False) for path in design["files"]):
        return name, plusargs, "FAIL changes no RTL file", "", ""
    rtl = [os.path.join(copy, path) for path in design["files"]]
    status, log, log_path = bench(root, design, rtl, sources, models, includes, simulator, plusargs,
                                  os.path.join(folder, "run"), timeout)
    verdict, assertions = judge(status, log, copy)
    first = assertions[0].replace(copy + os.sep, "") if assertions else ""
    return name, plusargs, verdict, first, os.path.relpath(log_path)


def baseline(plusargs, root, design, sources, models, includes, simulator, work, timeout):
    # the same run on the RTL itself, which must pass
    folder = os.path.join(work, "rtl", re.sub(r"[^\w=]+", "_", plusargs).strip("_"))
    rtl = [os.path.join(root, path) for path in design["files"]]
    status, log, log_path = bench(root, design, rtl, sources, models, includes, simulator, plusargs, folder, timeout)
    verdict, assertions = judge(status, log, root)
    if verdict == "FAIL the run passes":
        verdict = "PASS the run passes"
    elif verdict.startswith("PASS"):
        verdict = "FAIL fails on an assertion of the RTL"
    first = assertions[0].replace(root + os.sep, "") if assertions else ""
    return "(RTL)", plusargs, verdict, first, os.path.relpath(log_path)


def main():
    parser = argparse.ArgumentParser(description="the bench on each wrong-enable patch must fail on an assertion")
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the bench")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the bench's memory models")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and memory models")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--patches", nargs="*", default=[], help="patches, each with a '# bench: PLUSARGS' line")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one bench run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    design = json.load(open(args.design))
    bench = design["bench"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if not args.patches:
        print("gate-wrong-enable: FAIL, no patch to run")
        return 1

    # the bench's own memory models stand in for the kit's
    replaced = {}
    for macro in config_macros(root, args.signoff):
        if macro.get("model"):
            replaced[macro["name"]] = macro["model"]
    own = sorted({path for paths in replaced.values() for path in paths})
    models = [path for path in args.models if os.path.splitext(os.path.basename(path))[0] not in replaced]
    sources = [os.path.join(root, path) for path in own + bench["files"]]
    includes = [os.path.join(root, path) for path in bench.get("inc", [])]

    runs = sorted({" ".join(match.split()) for patch in args.patches for match in BENCH.findall(open(patch).read())[:1]
                   if match.split()})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(baseline, plusargs, root, design, sources, models, includes, args.simulator, work,
                               args.timeout) for plusargs in runs]
        futures += [pool.submit(run, os.path.abspath(patch), root, design, sources, models, includes, args.simulator,
                                work, args.timeout) for patch in args.patches]
    rows = [future.result() for future in futures]

    header = ("patch", "run", "result", "assertion", "log")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("gate-wrong-enable: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    good = all(row[2].startswith("PASS") for row in rows)
    print(f"gate-wrong-enable: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
