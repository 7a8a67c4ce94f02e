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

CHECKS = ("logs", "unconstrained", "unmatched", "macros", "supply", "unrouted", "drc", "setup", "hold")

UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(?:not found|does nothing)")
MACRO_FAULT = re.compile(r"\[ERROR (?:MPL|DPL)-\d+\]|Placement violations [1-9]|checks failed")
SUPPLY_FAULT = re.compile(r"\[ERROR (?:PDN|PSM)-\d+\]|\[WARNING PSM-\d+\] Unconnected|connectivity failed|supply \S+ failed")
SUPPLY_PASS = re.compile(r"All shapes on net (\S+) are connected")
UNROUTED = re.compile(r"unrouted nets", re.IGNORECASE)


class Row:
    def __init__(self, key, findings):
        self.key = key
        self.findings = findings


def plain(text):
    return " ".join(text.split())


def split_findings(text):
    # A finding may hold brackets of its own (message IDs, bus bits), so the
    # list ends at the bracket that closes the first one.
    if not text.startswith("["):
        return []
    depth = 0
    items = [""]
    for index, char in enumerate(text):
        if char == "[":
            depth += 1
            if depth == 1:
                continue
        elif char == "]":
            depth -= 1
            if depth == 0:
                return [plain(item) for item in items if item.strip()]
        elif char == ";" and depth == 1:
            items.append("")
            continue
        items[-1] += char
    return None


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        rows.append(Row(key, split_findings(rest.strip())))
    return rows


def unused_rows(rows, keys, used):
    notes = []
    for row in rows:
        if not any(fnmatch.fnmatchcase(key, row.key) for key in keys):
            continue
        if row.findings is None:
            notes.append(f"note: {row.key} has no closing bracket after its findings, so it waives nothing")
        elif not row.findings:
            notes.append(f"note: {row.key} names no finding, so it waives nothing")
        else:
            notes.extend(f"note: {row.key} names {finding}, which is not reported"
                         for finding in row.findings if (row.key, finding) not in used)
    return notes


class Gate:
    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.used = set()
        self.failures = 0

    def judge(self, check, findings, clean):
        if not findings:
            print(f"PASS {check}: {clean}")
            return
        key = f"{self.level}.flow-{check}"
        rows = [row for row in self.rows if row.findings and fnmatch.fnmatchcase(key, row.key)]
        failed = []
        for where, what in findings:
            finding = plain(f"{where}: {what}")
            row = next((row for row in rows if finding in row.findings), None)
            if row is None:
                failed.append(finding)
            else:
                self.used.add((row.key, finding))
                print(f"WAIVED {check}: {finding} ({row.key})")
        if failed:
            self.failures += 1
            more = f" and {len(failed) - 5} more" if len(failed) > 5 else ""
            print(f"FAIL {check}: {'; '.join(failed[:5])}{more}")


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
        gate.judge("logs", [(str(log_dir), "no finished step of the flow")], "")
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

    def lines_of(log, text, pattern):
        return [(log.name, line) for line in dict.fromkeys(line.strip() for line in text.splitlines())
                if pattern.search(line)]

    # unconstrained endpoints
    found = []
    for log, text in logs:
        for match in UNCONSTRAINED.finditer(text):
            if int(match.group(1)) > 0:
                found.append((log.name, f"{match.group(1)} {match.group(2)}"))
    for report, text in reports:
        count = text.count("(Path is unconstrained)")
        if count:
            found.append((report.name, f"{count} unconstrained path{'s' if count > 1 else ''}"))
    gate.judge("unconstrained", found, "every endpoint is constrained")

    # constraints that match nothing
    found = []
    for log, text in logs:
        found.extend(lines_of(log, text, UNMATCHED))
    gate.judge("unmatched", found, "every constraint matches an object")

    # macro placement
    found = []
    for log, text in logs:
        if log.name.startswith(("2_2", "3_5", "4_1")):
            found.extend(lines_of(log, text, MACRO_FAULT))
    gate.judge("macros", found, "macro placer and placement checks report no fault")

    # supply connection
    found = []
    for log, text in logs:
        found.extend(lines_of(log, text, SUPPLY_FAULT))
    grid_log = args.work / "logs" / "grid_check.log"
    detail = ""
    if grid_log.exists():
        text = grid_log.read_text(errors="replace")
        faults = lines_of(grid_log, text, SUPPLY_FAULT)
        found.extend(faults)
        connected = sorted(set(SUPPLY_PASS.findall(text)))
        if not connected and not faults:
            found.append((grid_log.name, "no supply net was checked"))
        detail = "connected: " + ", ".join(connected)
    else:
        found.append((grid_log.name, "not written"))
    gate.judge("supply", found, detail)

    # routing
    routed = [entry for entry in reached if entry[1] in ("route", "finish")]
    route_tried = routed or (failed and failed[1] == "route")
    if not route_tried:
        gate.judge("unrouted", [], f"not judged, the level has not reached detailed routing ({last_stage})")
        gate.judge("drc", [], f"not judged, the level has not reached detailed routing ({last_stage})")
    else:
        found = []
        for log, text in logs:
            if log.name.startswith("5_2"):
                found.extend(lines_of(log, text, UNROUTED))
        gate.judge("unrouted", found, "every net is routed")
        route_json = log_dir / "5_2_route.json"
        if route_json.exists():
            count = read_metrics(route_json).get("detailedroute__route__drc_errors")
            if count is None:
                gate.judge("drc", [(route_json.name, "no DRC count")], "")
            else:
                found = [(route_json.name, f"{count} violations")] if count else []
                gate.judge("drc", found, f"{route_json.name}: no violations after detailed routing")
        else:
            gate.judge("drc", [(route_json.name, "not written")], "")

    # slack at the last stage reached
    figures = None
    for _, _, log, _ in reached:
        metrics_file = log.with_suffix(".json")
        if metrics_file.exists():
            metrics = read_metrics(metrics_file)
            setup = [value for key, value in metrics.items() if key.endswith("__timing__setup__ws")]
            hold = [value for key, value in metrics.items() if key.endswith("__timing__hold__ws")]
            if setup and hold:
                figures = (metrics_file.name, setup[-1], hold[-1])
    if figures is None:
        for check in ("setup", "hold"):
            gate.judge(check, [("metrics", "no slack figures in the finished steps")], "")
    else:
        source, setup, hold = figures
        for check, slack in (("setup", setup), ("hold", hold)):
            text = f"worst {check} slack {slack:.3f} ns"
            gate.judge(check, [(source, text)] if slack < 0 else [], f"{source}: {text}")

    for note in unused_rows(gate.rows, [f"{args.level}.flow-{check}" for check in CHECKS], gate.used):
        print(note)

    print(f"{gate.failures} failed")
    return 1 if gate.failures else 0


if __name__ == "__main__":
    sys.exit(main())
