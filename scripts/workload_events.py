#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import tomllib

from sim_run import simulate

LEVELS = 9
LINE = re.compile(r"^EVENT (\w+) (\S+) (\S+) (\S+)$")


def parse(log):
    events = []
    for line in log.splitlines():
        if line.startswith("EVENT"):
            match = LINE.match(line)
            if not match:
                raise ValueError(f"unparsed event line: {line!r}")
            name, lane, time, extra = match.groups()
            events.append(dict(name=name, lane=None if lane == "-" else int(lane), time=float(time), extra=extra))
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}
    return events, figures


def first(events, name, lane, after):
    for event in events:
        if event["name"] == name and event["lane"] == lane and event["time"] >= after:
            return event
    return None


def overlaps(a_from, a_to, b_from, b_to):
    return a_from <= b_to and b_from <= a_to


# in each lane the cache reload must overlap both the level-9 write-back and the staging pass after
# it, and the power window must hold everything from the energy write's frame to the last staging pass
def judge(events, figures, log):
    problems = []
    rows = []
    if not re.search(r"^BENCH PASS$", log, re.M) or not re.search(r"^0 errors in run workload$", log, re.M):
        problems.append("the workload run did not pass")
    window = (figures.get("power_from_ns"), figures.get("power_to_ns"))
    if None in window:
        problems.append("the run printed no power window")
        return problems, rows
    for lane in range(2):
        ends = [event for event in events if event["name"] == "block_end" and event["lane"] == lane
                and event["extra"].split(":")[1] == "1" * LEVELS]
        if len(ends) != 1:
            problems.append(f"lane {lane}: {len(ends)} level-9 block ends, expected 1")
            continue
        pop = ends[0]
        writeback = (first(events, "writeback_start", lane, pop["time"]), first(events, "writeback_done", lane, pop["time"]))
        if None in writeback:
            problems.append(f"lane {lane}: the level-9 block end has no write-back")
            continue
        stage_start = first(events, "stage_start", lane, writeback[1]["time"])
        stage_done = stage_start and first(events, "stage_done", lane, stage_start["time"])
        if stage_done is None:
            problems.append(f"lane {lane}: no staging pass follows the level-9 write-back")
            continue
        loads = [event for event in events if event["name"] == "energy_load" and event["lane"] == lane]
        reloads = [(start, first(events, "reload_done", lane, start["time"]))
                   for start in events if start["name"] == "reload_start" and start["lane"] == lane]
        hits = [(start, done) for start, done in reloads if done is not None
                and overlaps(start["time"], done["time"], writeback[0]["time"], writeback[1]["time"])
                and overlaps(start["time"], done["time"], stage_start["time"], stage_done["time"])]
        if not hits:
            near = min(reloads, key=lambda pair: abs(pair[0]["time"] - pop["time"]), default=None)
            where = f"; the nearest starts at {near[0]['time']:.1f} ns" if near else ""
            problems.append(f"lane {lane}: no cache reload overlaps both the level-9 write-back "
                            f"({writeback[0]['time']:.1f} to {writeback[1]['time']:.1f} ns) and its staging pass "
                            f"({stage_start['time']:.1f} to {stage_done['time']:.1f} ns){where}")
            continue
        reload_start, reload_done = hits[0]
        load = [event for event in loads if event["time"] <= reload_start["time"]][-1]
        frame = [event for event in events if event["name"] == "frame_start" and event["time"] <= load["time"]][-1]
        # the staging passes that the block end and the reload call: each next one starts before the
        # one ahead of it is done, or within a slot of that
        starts = [event for event in events if event["name"] == "stage_start" and event["lane"] == lane
                  and event["time"] > stage_start["time"]]
        last = stage_done
        for again in starts:
            if again["time"] > last["time"] + 30.0:
                break
            done = first(events, "stage_done", lane, last["time"] + 1.0)
            if done is None:
                problems.append(f"lane {lane}: the staging pass from {again['time']:.1f} ns never ends")
                break
            last = done
        rows += [(lane, "energy write, SPI frame start", frame["time"]),
                 (lane, f"energy {load['extra']} reaches the core clock", load["time"]),
                 (lane, f"level-9 block end pops (slot count {pop['extra'].split(':')[0]})", pop["time"]),
                 (lane, "write-back of nine levels", writeback[0]["time"], writeback[1]["time"]),
                 (lane, "threshold cache reload, 18 words", reload_start["time"], reload_done["time"]),
                 (lane, "staging pass after the write-back", stage_start["time"], stage_done["time"])]
        if last is not stage_done:
            rows.append((lane, "staging pass after the reload", last["time"] - (stage_done["time"] - stage_start["time"]),
                         last["time"]))
        if not window[0] <= frame["time"] or not last["time"] <= window[1]:
            problems.append(f"lane {lane}: the power window {window[0]:.0f} to {window[1]:.0f} ns does not hold "
                            f"the events from {frame['time']:.1f} to {last['time']:.1f} ns")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description="events of the heaviest draw in the workload run")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the bench's memory models")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and memory models")
    parser.add_argument("--probe", required=True, help="the wrapper that holds the testbench")
    parser.add_argument("--script", help="a workload script to run in place of the committed one")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    design = json.load(open(args.design))
    bench = design["bench"]
    replaced = {}
    for macro in tomllib.load(open(args.signoff, "rb")).get("macro", []):
        if macro.get("model"):
            replaced[macro["name"]] = macro["model"]
    own = sorted({path for paths in replaced.values() for path in paths})
    models = [path for path in args.models if os.path.splitext(os.path.basename(path))[0] not in replaced]
    sources = [os.path.join(root, path) for path in design["files"] + own + bench["files"]] + [args.probe]
    includes = [os.path.join(root, path) for path in bench.get("inc", [])]

    # the bench reads its cases from tests/cases below the folder that it runs in
    shutil.rmtree(args.work, ignore_errors=True)
    cases = os.path.join(args.work, "tests", "cases")
    os.makedirs(cases)
    for suffix in ("stream", "script", "trace"):
        shutil.copy(os.path.join(root, "tests", "cases", f"workload_{suffix}.hex"), cases)
    if args.script:
        shutil.copy(args.script, os.path.join(cases, "workload_script.hex"))

    period = design["clocks"][0]["period_ns"]
    status, log, log_path = simulate(f"{args.simulator} +test=workload +period_ns={period}", args.work, sources,
                                     models, includes=includes, name="workload_events", timeout=600)
    problems = []
    if status is None:
        problems.append("the simulation ran out of time")
    elif status != 0:
        problems.append(f"the simulation exited with {status}")
    try:
        events, figures = parse(log)
    except ValueError as error:
        events, figures = [], {}
        problems.append(str(error))
    more, rows = judge(events, figures, log)
    problems += more
    if "power_from_ns" in figures and "power_to_ns" in figures:
        print(f"workload-events: power window {figures['power_from_ns']:.0f} to {figures['power_to_ns']:.0f} ns")
    for row in rows:
        span = f"{row[2]:.1f} ns" if len(row) == 3 else f"{row[2]:.1f} to {row[3]:.1f} ns"
        print(f"workload-events: lane {row[0]}: {row[1]}: {span}")
    for problem in problems:
        print(f"workload-events: {problem}")
    print(f"workload-events: {'FAIL' if problems else 'PASS'} ({log_path})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
