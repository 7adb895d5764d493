#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from gate_equiv import stale_files
from sim_run import simulate
from test_mode_exit import release_copy

SUFFIX = "_r11"
RESULT = re.compile(r"^gate-cosim scenario (\S+): (.*)$", re.M)

# the files of each unit, in compile order; the package is shared by both releases
UNITS = {
    "fifo": ["rtl/blm_pkg.sv", "rtl/blm_sync.sv", "rtl/blm_clock_gate.sv", "rtl/blm_async_fifo.sv"],
    "lane": ["rtl/blm_pkg.sv", "rtl/blm_clock_gate.sv", "rtl/blm_range_merge.sv", "rtl/blm_short_window.sv",
             "rtl/blm_long_window.sv", "rtl/blm_cascade.sv", "rtl/blm_threshold.sv", "rtl/blm_compare.sv",
             "rtl/blm_lane.sv", "rtl/blm_sram_1p512x32.sv", "rtl/blm_sram_1p512x64.sv", "rtl/blm_sram_2p256x32.sv"],
}
PACKAGE = "rtl/blm_pkg.sv"


def rename_modules(copy, files):
    # every module of the copy gets the suffix, in its declaration and in every instance
    names = set()
    for path in files:
        names |= set(re.findall(r"^\s*module\s+(\w+)", open(os.path.join(copy, path)).read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path in files:
        target = os.path.join(copy, path)
        text = open(target).read()
        open(target, "w").write(pattern.sub(lambda match: match.group(1) + SUFFIX, text))
    return names


def judge(label, status, log, log_path, expect_pass, seconds):
    results = RESULT.findall(log)
    for scenario, text in results:
        print(f"gate-cosim: {label}: {scenario}: {text}")
    mismatch = re.search(r"^.*mismatch.*$", log, re.M | re.I)
    passed = re.search(r"^GATE COSIM PASS$", log, re.M) is not None
    if status is None:
        print(f"gate-cosim: {label}: FAIL, the run ran out of time (log {log_path})")
        return False
    if expect_pass:
        if status == 0 and passed and not mismatch:
            print(f"gate-cosim: {label}: PASS, {len(results)} scenarios match release 1.1 ({seconds:.0f} s)")
            return True
        reason = mismatch.group(0).strip() if mismatch else "the bench did not pass"
        print(f"gate-cosim: {label}: FAIL, {reason} (log {log_path})")
        return False
    # the broken enable must end the run on a mismatch, not on a build error or a time-out
    if status != 0 and mismatch and not passed:
        print(f"gate-cosim: {label}: PASS, fails as it must: {mismatch.group(0).strip()} ({seconds:.0f} s)")
        return True
    print(f"gate-cosim: {label}: FAIL, the broken enable was not shown to differ (log {log_path})")
    return False


def main():
    parser = argparse.ArgumentParser(description="units of the RTL against release 1.1's, side by side")
    parser.add_argument("--design", required=True, help="design.json, for the RTL files")
    parser.add_argument("--release-patch", required=True, help="patch that turns the RTL into release 1.1's")
    parser.add_argument("--wrong-patch", required=True, help="patch that breaks a gate enable of the lane")
    parser.add_argument("--fifo-bench", required=True)
    parser.add_argument("--lane-bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit cell and memory models")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    files = json.load(open(args.design))["files"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # release 1.1, checked against the file sums in the patch, then renamed
    release, patch_log = release_copy(root, files, args.release_patch, work, "release_1_1_rtl")
    if release is None:
        print(f"gate-cosim: FAIL, {args.release_patch} does not apply\n{patch_log}")
        return 1
    stale = stale_files(release, files, args.release_patch)
    if stale:
        print("\n".join(f"gate-cosim: {problem}" for problem in stale))
        print(f"gate-cosim: FAIL, {args.release_patch} does not give release 1.1")
        return 1
    renamed = sorted({path for unit in UNITS.values() for path in unit if path != PACKAGE})
    rename_modules(release, renamed)

    wrong, patch_log = release_copy(root, files, args.wrong_patch, work, "wrong_rtl")
    if wrong is None:
        print(f"gate-cosim: FAIL, {args.wrong_patch} does not apply\n{patch_log}")
        return 1

    def sources(tree, unit):
        return [os.path.join(tree, path) for path in UNITS[unit]]

    def old(unit):
        return [os.path.join(release, path) for path in UNITS[unit] if path != PACKAGE]

    runs = [
        ("fifo", "FIFO, 2.0 against 1.1", sources(root, "fifo") + old("fifo"), args.fifo_bench,
         "gate_cosim_fifo_tb", True),
        ("lane", "lane, 2.0 against 1.1", sources(root, "lane") + old("lane"), args.lane_bench,
         "gate_cosim_lane_tb", True),
        ("lane_wrong", f"lane, {os.path.basename(args.wrong_patch)} against 1.1",
         sources(wrong, "lane") + old("lane"), args.lane_bench, "gate_cosim_lane_tb", False),
    ]

    def start(run):
        name, _, rtl, bench, top, _ = run
        began = time.monotonic()
        simulator = f"{args.simulator} --top {top} --seed {args.seed} +seed={args.seed}"
        result = simulate(simulator, os.path.join(work, name), rtl + [bench], args.models, name=name,
                          timeout=args.timeout)
        return result + (time.monotonic() - began,)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(start, runs))
    good = True
    for run, (status, log, log_path, seconds) in zip(runs, results):
        good &= judge(run[1], status, log, os.path.relpath(log_path), run[5], seconds)
    print(f"gate-cosim: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
