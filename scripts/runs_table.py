#!/usr/bin/env python3
"""Stage times and sign-off results of a full build, as a reStructuredText table"""

import argparse
import json
import pathlib
import re
import sys

LEVELS = ["sdm_partition", "sdm"]
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")
STAGES = [
    ("synthesis", ("1_",)),
    ("floorplan", ("2_",)),
    ("placement", ("3_",)),
    ("clock tree", ("4_",)),
    ("global route", ("5_1_",)),
    ("detailed route", ("5_2_", "5_3_")),
    ("finish and ECO", ("6_",)),
    ("reports and views", ("report_", "views_", "scan_trace_")),
]


def log_seconds(path):
    """Sum of the elapsed times that a flow log reports"""
    total = 0.0
    found = False
    for line in path.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, seconds = match.groups()
            total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            found = True
    return total if found else None


def stage_times(logs, untimed):
    times = {}
    for stage, prefixes in STAGES:
        seconds = 0.0
        counted = False
        for log in sorted(logs.glob("*.log")):
            if not log.name.startswith(prefixes) or log.name.endswith(".tmp.log"):
                continue
            value = log_seconds(log)
            if value is None:
                print(f"runs_table: FAIL no elapsed time in {log}")
                untimed.append(log.name)
                continue
            seconds += value
            counted = True
        times[stage] = seconds if counted else None
    return times


def minutes(seconds):
    return "not run" if seconds is None else f"{seconds / 60:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="flow work folder")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder")
    parser.add_argument("--out", default="build/signoff/runs_table.rst")
    args = parser.parse_args()

    # Collect the stage times of each level
    rows = []
    missing = []
    failed = False
    for level in LEVELS:
        logs = pathlib.Path(args.flow) / level / "logs" / "asap7" / level / "base"
        if not logs.is_dir():
            print(f"runs_table: FAIL no flow logs for {level} in {logs}")
            failed = True
            continue
        print(f"runs_table: reading {logs}")
        untimed = []
        times = stage_times(logs, untimed)
        rows.append((level, times))
        if untimed:
            missing.append(f"{level}: {', '.join(untimed)}")
            failed = True

    # Read each level's sign-off verdict and main figures
    verdicts = {}
    for level in LEVELS:
        report = pathlib.Path(args.signoff) / level / "report.json"
        if not report.is_file():
            print(f"runs_table: FAIL no sign-off report for {level} at {report}")
            failed = True
            continue
        data = json.loads(report.read_text())
        figures = data.get("figures", {})
        checks = data.get("checks", {})
        failing = sorted(name for name, check in checks.items() if check.get("status") == "fail")
        verdicts[level] = (data.get("verdict", "missing"), figures, failing,
                           max((check.get("seconds", 0.0) for check in checks.values()), default=0.0))

    # Write the table
    lines = ["Full build", "==========", "", ".. list-table:: Stage times (minutes)", "   :header-rows: 1", "",
             "   * - stage"]
    lines += [f"     - {level}" for level, _ in rows]
    for stage, _ in STAGES:
        lines.append(f"   * - {stage}")
        lines += [f"     - {minutes(times[stage])}" for _, times in rows]
    lines.append("   * - total")
    lines += [f"     - {minutes(sum(value for value in times.values() if value))}" for _, times in rows]
    if missing:
        lines += ["", "Logs without a run time, left out of the sums: " + "; ".join(missing) + "."]
    lines += ["", ".. list-table:: Sign-off", "   :header-rows: 1", "",
              "   * - level", "     - verdict", "     - setup WNS (ps)", "     - hold WNS (ps)",
              "     - failing checks", "     - run time (min)"]
    for level, (verdict, figures, failing, seconds) in verdicts.items():
        setup = figures.get("setup_slack_ns")
        hold = figures.get("hold_slack_ns")
        lines += [f"   * - {level}", f"     - {verdict}",
                  f"     - {setup * 1000:+.1f}" if setup is not None else "     - missing",
                  f"     - {hold * 1000:+.1f}" if hold is not None else "     - missing",
                  f"     - {', '.join(failing) or 'none'}", f"     - {seconds / 60:.1f}"]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"runs_table: wrote {out}")
    if failed:
        print("runs_table: FAIL some results are missing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
