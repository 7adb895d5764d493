#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

from sim_run import simulate

EXITS = 13
RESULT = re.compile(r"^test_mode_exit (.+): (written|lost) \((.*)\)$", re.M)


def config_macros(root, path):
    # the configuration's own macros and those of the files that it includes, whose paths start at the root
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    macros = list(config.get("macro", []))
    for name in [included] if isinstance(included, str) else included:
        macros += config_macros(root, os.path.join(root, name))
    return macros


def release_copy(root, files, patch, work, name="release_1_0_rtl"):
    # the RTL and whatever else the patch changes, patched in a folder of their own
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    touched = re.findall(r"^\+\+\+ [^/\s]+/(\S+)", open(patch).read(), re.M)
    for path in sorted(set(files) | set(touched)):
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(root, path), os.path.join(copy, path))
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch"], stdin=text, cwd=copy,
                                capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    return copy, ""


def judge(label, status, log, log_path, expect_pass):
    results = RESULT.findall(log)
    for name, outcome, detail in results:
        print(f"test-mode-exit: {label}: {name}: {outcome} ({detail})")
    lost = [name for name, outcome, _ in results if outcome != "written"]
    passed = re.search(r"^BENCH PASS$", log, re.M) is not None
    problems = []
    if status is None:
        problems.append("the simulation ran out of time")
    if len(results) != EXITS:
        problems.append(f"{len(results)} of {EXITS} exits reported")
    if expect_pass:
        if not passed:
            problems.append("the bench does not pass")
        if lost:
            problems.append(f"{len(lost)} of {EXITS} writes lost")
        verdict = f"every write of {EXITS} exits read back"
    else:
        # release 1.0 must run through every exit and fail on lost writes, not on a build error
        if passed:
            problems.append("the bench passes")
        if not lost:
            problems.append("no write lost")
        verdict = f"{len(lost)} of {EXITS} writes lost, as expected"
    if problems:
        print(f"test-mode-exit: {label}: FAIL, {'; '.join(problems)} (log {log_path})")
        return False
    print(f"test-mode-exit: {label}: PASS, {verdict}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the bench")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the bench's memory models")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and memory models")
    parser.add_argument("--release-patch", required=True, help="patch that turns the RTL into release 1.0's")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    design = json.load(open(args.design))
    bench = design["bench"]
    os.makedirs(args.work, exist_ok=True)

    # the bench's own memory models stand in for the kit's
    replaced = {}
    for macro in config_macros(root, args.signoff):
        if macro.get("model"):
            replaced[macro["name"]] = macro["model"]
    own = sorted({path for paths in replaced.values() for path in paths})
    models = [path for path in args.models if os.path.splitext(os.path.basename(path))[0] not in replaced]
    others = [os.path.join(root, path) for path in own + bench["files"]]
    includes = [os.path.join(root, path) for path in bench.get("inc", [])]

    copy, patch_log = release_copy(root, design["files"], args.release_patch, args.work)
    if copy is None:
        print(f"test-mode-exit: release 1.0: FAIL, {args.release_patch} does not apply\n{patch_log}")
        return 1

    period = design["clocks"][0]["period_ns"]
    simulator = f"{args.simulator} +test=test_mode_exit +period_ns={period}"
    runs = {
        "RTL": [os.path.join(root, path) for path in design["files"]],
        "release 1.0": [os.path.join(copy, path) for path in design["files"]],
    }
    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {
            label: pool.submit(simulate, simulator, os.path.join(args.work, "rtl" if label == "RTL" else "release_1_0"),
                               rtl + others, models, includes=includes, name="test_mode_exit", timeout=900)
            for label, rtl in runs.items()
        }
    good = judge("RTL", *futures["RTL"].result(), expect_pass=True)
    bad = judge("release 1.0", *futures["release 1.0"].result(), expect_pass=False)
    if good and bad:
        print("test-mode-exit: PASS")
        return 0
    print("test-mode-exit: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
