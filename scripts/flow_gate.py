#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PLATFORM = "ihp-sg13g2"

# flow steps in order, with the stage that each belongs to
STEPS = [
    ("2_1_floorplan", "floorplan"),
    ("2_2_floorplan_macro", "floorplan"),
    ("2_3_floorplan_tapcell", "floorplan"),
    ("2_4_floorplan_pdn", "floorplan"),
    ("3_1_place_gp_skip_io", "place"),
    ("3_2_place_iop", "place"),
    ("3_3_place_gp", "place"),
    ("3_4_place_resized", "place"),
    ("3_5_place_dp", "place"),
    ("4_1_cts", "cts"),
    ("5_1_grt", "grt"),
    ("5_2_route", "route"),
    ("5_3_fillcell", "route"),
    ("6_report", "finish"),
]
STAGE_NUMBER = {"floorplan": 2, "place": 3, "cts": 4, "grt": 5, "route": 5, "finish": 6}

# A log counts as left over from an earlier run when it is older than the
# step before it. Checkouts write files within a second, so only a larger
# gap counts.
STALE_SECONDS = 1.0

CHECKS = ("unconstrained", "unmatched", "macros", "supply", "unrouted", "drc", "setup", "hold")

UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(?:not found|does nothing)")
MACRO_FAULT = re.compile(r"\[ERROR (?:MPL|DPL)-\d+\]|Placement violations [1-9]|checks failed")
SUPPLY_FAULT = re.compile(r"\[ERROR (?:PDN|PSM)-\d+\]|\[WARNING PSM-\d+\] Unconnected|connectivity failed|supply \S+ failed")
SUPPLY_PASS = re.compile(r"All shapes on net (\S+) are connected")
UNROUTED = re.compile(r"unrouted nets", re.IGNORECASE)


class Gate:
    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.used = set()
        self.failures = 0

    def judge(self, check, ok, detail):
        if ok:
            print(f"PASS {check}: {detail}")
            return
        key = f"{self.level}.flow-{check}"
        for row, reason in self.rows:
            if fnmatch.fnmatchcase(key, row):
                self.used.add(row)
                print(f"WAIVED {check}: {detail} ({row}: {reason})")
                return
        self.failures += 1
        print(f"FAIL {check}: {detail}")


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def read_metrics(path):
    # the flow repeats keys within one file, and the last value is the final one
    pairs = json.loads(path.read_text(), object_pairs_hook=lambda items: items)
    return dict(pairs)


def step_failed(text):
    return "non-zero status" in text or re.search(r"^Error: ", text, re.MULTILINE) is not None


def walk_steps(log_dir):
    reached = []
    failed = None
    previous_time = None
    for step, stage in STEPS:
        log = log_dir / f"{step}.log"
        if not log.exists():
            break
        stamp = log.stat().st_mtime
        if previous_time is not None and stamp < previous_time - STALE_SECONDS:
            break
        previous_time = stamp
        text = log.read_text(errors="replace")
        if step_failed(text):
            failed = (step, stage, log, text)
            break
        reached.append((step, stage, log, text))
    return reached, failed


def main():
    parser = argparse.ArgumentParser(description="holds one level's flow results to the landing rules")
    parser.add_argument("--level", required=True, help="design name, such as rdo_partition")
    parser.add_argument("--work", required=True, type=Path, help="the level's build folder")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    gate = Gate(args.level, read_pending(args.pending))
    log_dir = args.work / "logs" / PLATFORM / args.level / "base"
    report_dir = args.work / "reports" / PLATFORM / args.level / "base"

    reached, failed = walk_steps(log_dir)
    if not reached:
        gate.judge("logs", False, f"no finished step of the flow in {log_dir}")
        print(f"{gate.failures} failed")
        return 1
    last_step, last_stage = reached[-1][0], reached[-1][1]
    print(f"stage reached: {last_stage} ({last_step})")
    if failed:
        print(f"stage failed: {failed[1]} ({failed[0]})")

    logs = [(log, text) for _, _, log, text in reached]
    if failed:
        logs.append((failed[2], failed[3]))
    first_time = reached[0][2].stat().st_mtime - STALE_SECONDS
    stage_limit = STAGE_NUMBER[failed[1] if failed else last_stage]
    reports = []
    for report in sorted(report_dir.glob("[2-6]_*.rpt")):
        if int(report.name[0]) <= stage_limit and report.stat().st_mtime >= first_time:
            reports.append((report, report.read_text(errors="replace")))

    # unconstrained endpoints
    found = []
    for log, text in logs:
        for match in UNCONSTRAINED.finditer(text):
            if int(match.group(1)) > 0:
                found.append(f"{log.name}: {match.group(0)}")
    for report, text in reports:
        count = text.count("(Path is unconstrained)")
        if count:
            found.append(f"{report.name}: {count} unconstrained paths")
    gate.judge("unconstrained", not found, "; ".join(found) or "every endpoint is constrained")

    # constraints that match nothing
    found = []
    for log, text in logs:
        lines = sorted({line.strip() for line in text.splitlines() if UNMATCHED.search(line)})
        found.extend(f"{log.name}: {line}" for line in lines)
    detail = "; ".join(found[:5]) + (f" and {len(found) - 5} more" if len(found) > 5 else "")
    gate.judge("unmatched", not found, detail or "every constraint matches an object")

    # macro placement
    found = []
    for log, text in logs:
        if log.name.startswith(("2_2", "3_5", "4_1")):
            lines = [line.strip() for line in text.splitlines() if MACRO_FAULT.search(line)]
            found.extend(f"{log.name}: {line}" for line in lines)
    gate.judge("macros", not found, "; ".join(found[:5]) or "macro placer and placement checks report no fault")

    # supply connection
    found = []
    for log, text in logs:
        lines = [line.strip() for line in text.splitlines() if SUPPLY_FAULT.search(line)]
        found.extend(f"{log.name}: {line}" for line in lines)
    grid_log = args.work / "logs" / "grid_check.log"
    if grid_log.exists():
        text = grid_log.read_text(errors="replace")
        lines = [line.strip() for line in text.splitlines() if SUPPLY_FAULT.search(line)]
        found.extend(f"{grid_log.name}: {line}" for line in lines)
        connected = sorted(set(SUPPLY_PASS.findall(text)))
        if not connected and not lines:
            found.append(f"{grid_log.name}: no supply net was checked")
        detail = "connected: " + ", ".join(connected)
    else:
        found.append(f"no power grid check in {grid_log}")
        detail = ""
    gate.judge("supply", not found, "; ".join(found[:5]) or detail)

    # routing
    routed = [entry for entry in reached if entry[1] in ("route", "finish")]
    route_tried = routed or (failed and failed[1] == "route")
    if not route_tried:
        gate.judge("unrouted", True, f"not judged, the level has not reached detailed routing ({last_stage})")
        gate.judge("drc", True, f"not judged, the level has not reached detailed routing ({last_stage})")
    else:
        route_text = "".join(text for log, text in logs if log.name.startswith("5_2"))
        unrouted = [line.strip() for line in route_text.splitlines() if UNROUTED.search(line)]
        gate.judge("unrouted", not unrouted, "; ".join(unrouted[:3]) or "every net is routed")
        route_json = log_dir / "5_2_route.json"
        if route_json.exists():
            count = read_metrics(route_json).get("detailedroute__route__drc_errors")
            if count is None:
                gate.judge("drc", False, f"no DRC count in {route_json.name}")
            else:
                gate.judge("drc", count == 0, f"{count} violations after detailed routing")
        else:
            gate.judge("drc", False, f"no {route_json.name}")

    # slack at the last stage reached
    figures = None
    for step, _, log, _ in reached:
        metrics_file = log.with_suffix(".json")
        if metrics_file.exists():
            metrics = read_metrics(metrics_file)
            setup = [value for key, value in metrics.items() if key.endswith("__timing__setup__ws")]
            hold = [value for key, value in metrics.items() if key.endswith("__timing__hold__ws")]
            if setup and hold:
                figures = (step, setup[-1], hold[-1])
    if figures is None:
        gate.judge("setup", False, "no slack figures in the metrics of the finished steps")
        gate.judge("hold", False, "no slack figures in the metrics of the finished steps")
    else:
        step, setup, hold = figures
        gate.judge("setup", setup >= 0, f"worst setup slack {setup:.3f} ns after {step}")
        gate.judge("hold", hold >= 0, f"worst hold slack {hold:.3f} ns after {step}")

    for row, _ in gate.rows:
        if row not in gate.used and any(fnmatch.fnmatchcase(f"{args.level}.flow-{check}", row) for check in CHECKS):
            print(f"note: {row} waives nothing at {args.level}")

    print(f"{gate.failures} failed")
    return 1 if gate.failures else 0


if __name__ == "__main__":
    sys.exit(main())
