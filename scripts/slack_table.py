# Slack table from sign-off

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = [("sdm", "top"), ("sdm_partition", "partition")]
MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["SS", "FF"]
KINDS = ["setup", "hold"]
ITEM_VALUE = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b")
# Items print five significant digits, so allow that much disagreement
TOLERANCE = 1e-4

tool = "slack_table"


class Failure(Exception):
    pass


def say(message):
    print(f"{tool}: {message}", file=sys.stderr, flush=True)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def load_report(path):
    # Read the report
    name = shown(path)
    if not path.is_file():
        raise Failure(f"{name} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{name} is not JSON: {error}")
    # Require a slack check that ran
    if "slack" in report.get("not_run", []):
        raise Failure(f"{name}: the slack check did not run")
    check = report.get("checks", {}).get("slack")
    if check is None:
        raise Failure(f"{name}: no slack check")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{name}: the slack check has status {check.get('status')!r}, so it did not run")
    return report, check


def item_value(items, name, path):
    # Read the item's slack
    if name not in items:
        raise Failure(f"{path}: slack item {name} is missing")
    match = ITEM_VALUE.match(items[name].get("text", ""))
    if not match:
        raise Failure(f"{path}: slack item {name} has no value in ns: {items[name].get('text')!r}")
    return float(match.group(1))


def figure_value(check, items, kind, mode, corner, path):
    """Sign-off's figure in ns, checked against the two items it summarizes."""
    name = f"{kind}_slack_{mode}_{corner}_ns"
    # Read the figure
    figure = check.get("figures", {}).get(name)
    if figure is None or not isinstance(figure.get("value"), (int, float)):
        raise Failure(f"{path}: figure {name} is missing")
    value = float(figure["value"])
    # Compare with its items
    paths = item_value(items, f"{kind}/{mode}/{corner}", path)
    outputs = item_value(items, f"output_{kind}/{mode}/{corner}", path)
    worst = min(paths, outputs)
    if abs(value - worst) > TOLERANCE * max(abs(worst), 1e-3):
        raise Failure(f"{path}: figure {name} is {value} ns, but its items give {worst} ns")
    return value


def table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - level",
        "     - mode",
    ]
    for kind in KINDS:
        for corner in CORNERS:
            lines.append(f"     - {kind}, {corner} (ps)")
    for level, mode, values in rows:
        lines.append(f"   * - {level}")
        lines.append(f"     - {mode}")
        for value in values:
            lines.append(f"     - {value * 1000:+.1f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of both levels as an RST table")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff",
                        help="folder that holds <level>/report.json")
    arguments = parser.parse_args()

    rows = []
    try:
        for design, level in LEVELS:
            path = arguments.signoff / design / "report.json"
            # Load each level's report
            report, check = load_report(path)
            path = shown(path)
            say(f"read {path}: verdict {report.get('verdict')}, release {str(report.get('release')).lower()}, "
                f"slack check {check['status']}")
            # Collect the figures of each mode
            items = {item["name"]: item for item in check.get("items", [])}
            for mode in MODES:
                values = [figure_value(check, items, kind, mode, corner, path)
                          for kind in KINDS for corner in CORNERS]
                rows.append((level, mode, values))
            say(f"{level}: {len(MODES) * len(KINDS) * len(CORNERS)} figures found")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1

    # Print the table
    print(table(rows))
    say(f"PASS {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
