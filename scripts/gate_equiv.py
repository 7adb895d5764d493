#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from test_mode_exit import release_copy

SUM = re.compile(r"^# ([0-9a-f]{64})  (\S+)$", re.M)


def patched_copy(root, files, patch, work, name):
    # a patch without a hunk leaves the copy as it is, which patch itself refuses
    if re.search(r"^\+\+\+ ", open(patch).read(), re.M):
        return release_copy(root, files, patch, work, name)
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(root, path), os.path.join(copy, path))
    return copy, ""


def stale_files(copy, files, patch):
    # the release's files as the patch's first lines give them, against the patched copy
    sums = {path: digest for digest, path in SUM.findall(open(patch).read())}
    if not sums:
        return ["no file sums in the patch"]
    stale = []
    for path in files:
        target = os.path.join(copy, path)
        if path not in sums:
            if os.path.exists(target):
                stale.append(f"{path} is no file of the release")
            continue
        if not os.path.exists(target):
            stale.append(f"{path} is missing")
        elif hashlib.sha256(open(target, "rb").read()).hexdigest() != sums[path]:
            stale.append(f"{path} differs from the release")
    return stale


def read_units(path):
    units = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            raise ValueError(f"{path}:{number}: a unit, its clocks and its files are needed")
        # reset=PORT:VALUE asks for a proof from that reset, for a unit whose gate enable is narrower than
        # the old load condition in states that no run from reset reaches
        # hold=PORT:VALUE holds an input, such as a reset that also opens the unit's gates: the gates are
        # then compared in operation, and the reset alone by the four-state reset check
        resets = [word[len("reset="):] for word in words[2:] if word.startswith("reset=")]
        holds = [word[len("hold="):] for word in words[2:] if word.startswith("hold=")]
        files = [word for word in words[2:] if not word.startswith(("reset=", "hold="))]
        units.append({"unit": words[0], "clocks": words[1], "files": files, "resets": resets, "holds": holds})
    return units


def prove(prover, unit, release, work, cwd, environment):
    # exit 0 proves, 1 differs, anything else is no answer
    os.makedirs(work, exist_ok=True)
    folder = os.path.join(work, unit["unit"].replace(":", "_").replace("=", ""))
    log_path = folder + ".log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        resets = ", ".join(reset.replace(":", ": ") for reset in unit.get("resets", []))
        status = subprocess.run(prover + [unit["unit"], unit["clocks"], release, folder] + unit["files"], cwd=cwd,
                                stdout=log, stderr=subprocess.STDOUT,
                                env=dict(environment, GATE_EQUIV_RESET=resets,
                                         GATE_EQUIV_HOLD=",".join(hold.replace(":", ": ") for hold in
                                                                  unit.get("holds", [])))).returncode
    seconds = time.monotonic() - start
    text = open(log_path).read()
    gates = re.search(r"(\d+) clock gates in the netlist", text)
    return status, seconds, gates.group(1) if gates else "-", os.path.relpath(log_path)


def main():
    parser = argparse.ArgumentParser(description="units of the RTL against a release, clock gates as enables")
    parser.add_argument("--design", required=True, help="design.json, for the RTL files")
    parser.add_argument("--units", required=True, help="list of units: module, clocks, files")
    parser.add_argument("--release-patch", required=True, help="patch that turns the RTL into the release's")
    parser.add_argument("--bad-patch", required=True, help="patch that changes a gate's enable; its units must differ")
    parser.add_argument("--prover", required=True, help="command that proves one unit against the release")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="seconds for one proof")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    files = json.load(open(args.design))["files"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    prover = shlex.split(args.prover)
    prover[0] = os.path.join(root, prover[0]) if os.path.exists(os.path.join(root, prover[0])) else prover[0]
    environment = dict(os.environ, EQUIV_THREADS=str(args.threads), GATE_EQUIV_BUDGET_S=str(args.budget))
    try:
        units = read_units(args.units)
    except ValueError as error:
        print(f"gate-equiv: FAIL, {error}")
        return 1
    if not units:
        print(f"gate-equiv: FAIL, {args.units} lists no unit")
        return 1

    release, patch_log = patched_copy(root, files, args.release_patch, work, "release_rtl")
    if release is None:
        print(f"gate-equiv: FAIL, {args.release_patch} does not apply\n{patch_log}")
        return 1
    stale = stale_files(release, files, args.release_patch)
    if stale:
        for problem in stale:
            print(f"gate-equiv: {problem}")
        print(f"gate-equiv: FAIL, {args.release_patch} does not give the release: regenerate it")
        return 1

    rows = []
    good = True
    for unit in units:
        status, seconds, gates, log_path = prove(prover, unit, release, os.path.join(work, "units"), root, environment)
        verdict = {0: "PASS proved equal"}.get(status, "FAIL differs" if status == 1 else "FAIL undecided or not run")
        good &= status == 0
        rows.append((unit["unit"], "RTL", gates, verdict, f"{seconds:.0f} s", log_path))

    # the bad case: every unit whose files the patch changes must differ
    touched = set(re.findall(r"^\+\+\+ [^/\s]+/(\S+)", open(args.bad_patch).read(), re.M))
    bad_units = [unit for unit in units if touched & set(unit["files"])]
    bad, patch_log = release_copy(root, files, args.bad_patch, work, "bad_rtl")
    if bad is None or not bad_units:
        problem = "does not apply" if bad is None else "changes no listed unit"
        rows.append(("-", os.path.basename(args.bad_patch), "-", f"FAIL {problem}", "-", patch_log.strip()))
        good = False
    for unit in bad_units if bad is not None else []:
        status, seconds, gates, log_path = prove(prover, unit, release, os.path.join(work, "bad"), bad, environment)
        verdict = "PASS differs, as it must" if status == 1 else "FAIL not shown to differ"
        good &= status == 1
        rows.append((unit["unit"], os.path.basename(args.bad_patch), gates, verdict, f"{seconds:.0f} s", log_path))

    header = ("unit", "RTL", "gates", "result", "time", "log")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("gate-equiv: " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"gate-equiv: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
