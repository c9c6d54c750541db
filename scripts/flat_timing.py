# Flat timing sessions

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION_RESULTS = ROOT / "build/flow/sdm_partition/results/asap7/sdm_partition/base"
TOP_RESULTS = ROOT / "build/flow/sdm/results/asap7/sdm/base"
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")

# The ASAP7 Liberty puts timing groups on some output pins, which OpenSTA skips.
TOLERATED_WARNINGS = {"1212"}

BANNER = re.compile(
    r"OpenSTA \d|License GPLv3|This is free software|under certain conditions|This program comes with ABSOLUTELY NO WARRANTY"
)
RESULT = re.compile(
    r"flat_timing: result (\w+) (\w+) setup (\S+) tns (\S+) hold (\S+) "
    r"boundary_setup (\S+) boundary_hold (\S+) unannotated (\S+) partial (\S+)$"
)
WARNING = re.compile(r"Warning (\d+): ")
SESSION_VERDICT = re.compile(r"flat_timing: (PASS|FAIL) (top|partition) \w+ \w+(: \d+ problems)?$")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def netlist_from_database(database, label, out):
    """Write a database's netlist without its physical-only cells."""
    netlist = out / f"{label}_{database.stem}.v"
    script = out / f"{netlist.stem}.write.tcl"
    script.write_text(
        f"read_db {{{database}}}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    set signal 0\n"
        "    foreach mterm [$master getMTerms] {\n"
        "      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }\n"
        "    }\n"
        "    if {!$signal} { lappend physical [$master getName] }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{netlist}}}\n"
    )
    say(f"flat_timing: writing {netlist} from {database}")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode or not netlist.is_file():
        raise RuntimeError(f"openroad could not write {netlist}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return netlist


def parse_log(lines, mode, corner):
    """Return the session's result and the problems its log shows."""
    problems = []
    warnings = {}
    result = None
    verdict = None
    for line in lines:
        line = line.rstrip()
        if not line or BANNER.match(line):
            continue
        match = RESULT.match(line)
        if match:
            if match.group(1) != mode or match.group(2) != corner:
                problems.append(f"result for {match.group(1)} {match.group(2)} in the {mode} {corner} log")
            try:
                result = {key: None if value == "-" else float(value) for key, value in zip(
                    ("setup", "tns", "hold", "boundary_setup", "boundary_hold", "unannotated", "partial"),
                    match.groups()[2:])}
            except ValueError:
                problems.append(f"unparsed result: {line}")
            continue
        match = SESSION_VERDICT.match(line)
        if match:
            verdict = match.group(1)
            continue
        if line.startswith("flat_timing: FAIL "):
            problems.append(line.removeprefix("flat_timing: FAIL "))
            continue
        if line.startswith("flat_timing: "):
            continue
        warning = WARNING.match(line)
        if warning:
            if warning.group(1) not in TOLERATED_WARNINGS:
                warnings.setdefault(warning.group(1), []).append(line)
            continue
        if line.startswith("Error"):
            problems.append(f"sta: {line}")
            continue
        problems.append(f"unparsed line: {line}")
    for number, found in warnings.items():
        problems.append(f"sta warning {number}, {len(found)} times, first: {found[0]}")
    if result is None:
        problems.append("no result line")
    if verdict is None:
        problems.append("no verdict line")
    elif verdict == "FAIL" and not problems:
        problems.append("sta failed without a reason")
    return result, verdict, problems


def run_session(arguments, mode, corner, environment):
    """Time one mode at one corner in a session of its own."""
    log = arguments.out / f"{mode}_{corner}.log"
    session = dict(environment, SIGNOFF_MODE=mode, FLAT_CORNER=corner)
    start = time.monotonic()
    say(f"[{mode} {corner}    0s] started, log {log}")
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(
            ["sta", "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=session, cwd=ROOT,
        )
        expired = threading.Event()
        timer = threading.Timer(arguments.timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line)
            if line.startswith("flat_timing: ") and not line.startswith("flat_timing: result"):
                say(f"[{mode} {corner} {time.monotonic() - start:4.0f}s] {line.rstrip().removeprefix('flat_timing: ')}")
        returncode = process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    result, verdict, problems = parse_log(lines, mode, corner)
    if expired.is_set():
        problems.append(f"timed out after {arguments.timeout} s")
    if returncode != 0 and verdict != "FAIL":
        problems.append(f"sta exited with {returncode}")
    if returncode == 0 and verdict != "PASS":
        problems.append("sta exited with 0 without passing")
    if result and not problems:
        for key in ("setup", "hold", "boundary_setup", "boundary_hold"):
            if result[key] is not None and result[key] < 0:
                problems.append(f"{key} slack {result[key]:.1f} ps, which sta passed")
    return mode, corner, result, problems, seconds


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of sdm in OpenSTA, one session per mode and corner")
    parser.add_argument("--level", choices=("top", "partition"), default="top")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--top-netlist", type=Path, default=TOP_RESULTS / "6_final.v")
    parser.add_argument("--top-spef", default=str(TOP_RESULTS / "6_final.spef"))
    parser.add_argument("--partition-netlist", type=Path, default=PARTITION_RESULTS / "6_final.v")
    parser.add_argument("--partition-spef", default=str(PARTITION_RESULTS / "6_final.spef"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--unannotated-allowance", type=int)
    arguments = parser.parse_args()
    arguments.out = (arguments.out or ROOT / "build/flat" / arguments.level).resolve()
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")

    problems = []
    tools = ["sta"]
    if any(path.suffix == ".odb" for path in (arguments.top_netlist, arguments.partition_netlist)):
        tools.append("openroad")
    for tool in tools:
        if shutil.which(tool) is None:
            problems.append(f"{tool} not on PATH")
    if "FLOW_HOME" not in os.environ:
        problems.append("FLOW_HOME is not set")
    for name in modes:
        if name not in MODES:
            problems.append(f"unknown mode {name}")
    for name in corners:
        if name not in CORNERS:
            problems.append(f"unknown corner {name}")
    if not 1 <= arguments.jobs <= 2:
        problems.append("at most two sessions run at a time")
    netlists = {"PARTITION_NETLIST": arguments.partition_netlist}
    spefs = {"PARTITION_SPEF": arguments.partition_spef}
    if arguments.level == "top":
        netlists["TOP_NETLIST"] = arguments.top_netlist
        spefs["TOP_SPEF"] = arguments.top_spef
    for name, path in list(netlists.items()) + [(name, Path(path)) for name, path in spefs.items() if path != "none"]:
        if not path.is_file():
            problems.append(f"{name.lower().replace('_', ' ')} not found: {path}")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FLAT TIMING FAIL: {len(problems)} problems before timing")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    environment = {key: value for key, value in os.environ.items() if key != "SDM_MODE"}
    environment.update(FLAT_LEVEL=arguments.level, FLAT_REPORTS=str(arguments.out), FLAT_PATHS=str(arguments.paths))
    if arguments.unannotated_allowance is not None:
        environment["FLAT_UNANNOTATED_ALLOWANCE"] = str(arguments.unannotated_allowance)
    try:
        for name, path in netlists.items():
            if path.suffix == ".odb":
                path = netlist_from_database(path.resolve(), name.split("_")[0].lower(), arguments.out)
            environment[f"FLAT_{name}"] = str(path.resolve())
    except RuntimeError as error:
        say(f"FAIL {error}")
        say("FLAT TIMING FAIL: no netlist")
        return 1
    for name, path in spefs.items():
        environment[f"FLAT_{name}"] = path if path == "none" else str(Path(path).resolve())
        say(f"flat_timing: {name.lower().replace('_', ' ')} {environment[f'FLAT_{name}']}")

    start = time.monotonic()
    sessions = [(mode, corner) for mode in modes for corner in corners]
    def guarded(pair):
        try:
            return run_session(arguments, *pair, environment)
        except Exception as error:
            return *pair, None, [f"driver stopped: {error!r}"], 0.0

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(guarded, sessions))

    say(f"{arguments.level} level, slack in ps:")
    say(f"{'mode':8} {'corner':6} {'setup':>8} {'TNS':>11} {'hold':>8} {'across setup':>12} {'across hold':>11} {'time':>7}")
    failed = 0
    worst = {}
    for mode, corner, result, session_problems, seconds in outcomes:
        result = result or {}
        verdict = "FAIL" if session_problems else "PASS"
        failed += bool(session_problems)
        say(f"{mode:8} {corner:6} {figure(result.get('setup')):>8} {figure(result.get('tns')):>11} "
            f"{figure(result.get('hold')):>8} {figure(result.get('boundary_setup')):>12} "
            f"{figure(result.get('boundary_hold')):>11}  {seconds:5.0f}s {verdict}")
        for problem in session_problems:
            say(f"    FAIL {problem}")
        for key in ("setup", "hold"):
            if result.get(key) is not None and (key not in worst or result[key] < worst[key][0]):
                worst[key] = (result[key], f"{mode} {corner}")
    worst_text = ", ".join(f"worst {key} {value:.1f} ps ({where})" for key, (value, where) in worst.items())
    verdict = "FAIL" if failed else "PASS"
    say(f"FLAT TIMING {verdict}: {len(sessions) - failed} of {len(sessions)} sessions clean at the {arguments.level} level, "
        f"{worst_text or 'no slack figures'}, {time.monotonic() - start:.0f} s")
    return 1 if failed else 0


sys.exit(main())
