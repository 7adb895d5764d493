#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from sim_run import simulate
from test_mode_exit import config_macros, release_copy

CASES = 3
OUTCOME = re.compile(r"^answer order: read (\d) edges after the answer: (.+?) \((.*)\)$", re.M)
ERROR = re.compile(r"\berror\b", re.I)


def judge(label, status, log, log_path, expect_pass):
    outcomes = OUTCOME.findall(log)
    for edges, outcome, detail in outcomes:
        print(f"spi-answer-order: {label}: read {edges} edges after the answer: {outcome} ({detail})")
    lines = log.splitlines()
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and status == 0
    errors = [line.strip() for line in lines if ERROR.search(line)]
    own = [line for line in errors if "answer order:" in line]
    problems = []
    if status is None:
        problems.append("the simulation ran out of time")
    if len(outcomes) != CASES:
        problems.append(f"{len(outcomes)} of {CASES} cases reported")
    if expect_pass:
        if not passed:
            problems.append("the bench does not pass")
        third = [outcome for edges, outcome, _ in outcomes if edges == "3"]
        verdict = f"the bench passes; read at the 3rd edge: {third[0] if third else 'not reported'}"
    else:
        # release 2.2's condition must fail on the answer-order messages alone, not on a build error
        if passed:
            problems.append("the bench passes")
        if not own:
            problems.append("no answer-order error")
        if len(own) != len(errors):
            problems.append(f"{len(errors) - len(own)} other errors")
        for line in own:
            print(f"spi-answer-order: {label}: error: {line[line.index('answer order:'):]}")
        verdict = f"{len(own)} answer-order errors, as expected"
    if problems:
        print(f"spi-answer-order: {label}: FAIL, {'; '.join(problems)} (log {log_path})")
        return False
    print(f"spi-answer-order: {label}: PASS, {verdict}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the bench")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the bench's memory models")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and memory models")
    parser.add_argument("--late-patch", required=True, help="patch that delays the request's answer by one edge")
    parser.add_argument("--release-patch", required=True, help="patch that restores release 2.2's cancel condition")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    design = json.load(open(args.design))
    bench = design["bench"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # the bench's own memory models stand in for the kit's
    replaced = {}
    for macro in config_macros(root, args.signoff):
        if macro.get("model"):
            replaced[macro["name"]] = macro["model"]
    own = sorted({path for paths in replaced.values() for path in paths})
    models = [path for path in args.models if os.path.splitext(os.path.basename(path))[0] not in replaced]
    others = [os.path.join(root, path) for path in own + bench["files"]]
    includes = [os.path.join(root, path) for path in bench.get("inc", [])]

    # the late answer alone, and with release 2.2's condition on top of it
    both = os.path.join(work, "late_and_release_2_2.patch")
    with open(both, "w") as out:
        for patch in (args.late_patch, args.release_patch):
            out.write(open(patch).read())
    copies = {}
    for label, patch, name in (("late answer", args.late_patch, "late_rtl"),
                               ("late answer, release 2.2", both, "late_release_2_2_rtl")):
        copy, patch_log = release_copy(root, design["files"], patch, work, name)
        if copy is None:
            print(f"spi-answer-order: {label}: FAIL, {patch} does not apply\n{patch_log}")
            return 1
        copies[label] = copy

    period = design["clocks"][0]["period_ns"]
    simulator = f"{args.simulator} +test=spi +period_ns={period}"
    with ThreadPoolExecutor(max_workers=len(copies)) as pool:
        futures = {
            label: pool.submit(simulate, simulator, os.path.join(work, os.path.basename(copy)[:-4]),
                               [os.path.join(copy, path) for path in design["files"]] + others, models,
                               includes=includes, name="spi", timeout=900)
            for label, copy in copies.items()
        }
    good = judge("late answer", *futures["late answer"].result(), expect_pass=True)
    bad = judge("late answer, release 2.2", *futures["late answer, release 2.2"].result(), expect_pass=False)
    if good and bad:
        print("spi-answer-order: PASS")
        return 0
    print("spi-answer-order: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
