#!/usr/bin/env python3
# Stage keys by content

import argparse
import glob
import hashlib
import os
import re
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "flow")
KEYS = os.path.join(BUILD, "keys")
VIEWS = os.path.join(BUILD, "views")

# Scripts that only report, and so belong to no stage
REPORT_ONLY = {"flow/scripts/report_stage.tcl", "flow/scripts/scan_trace.tcl",
               "flow/scripts/save_layout.py", "flow/scripts/stage_keys.py"}

# Inputs of each stage beyond the one before it
FLOORPLAN = ["flow/scripts/floorplan.py", "flow/scripts/floorplan_size.tcl",
             "flow/scripts/floorplan_place.tcl", "flow/scripts/scan_swap.tcl",
             "flow/scripts/rc.tcl"]
PLACE = ["flow/scripts/scan_stitch.tcl", "flow/scripts/place_repair.tcl"]
CTS = ["flow/scripts/cts_pre.tcl", "flow/scripts/cts_post.tcl",
       "flow/scripts/vt_eco.tcl", "flow/scripts/port_registers.tcl"]
FINISH = ["flow/scripts/hold_vt_eco.tcl"]

LEVELS = {
    "sdm_partition": {
        "synth": ["flow/Makefile", "flow/common.mk", "flow/sdm_partition/config.mk",
                  "flow/constraints/sdm_partition.sdc", "flow/scripts/synth.tcl"],
        "floorplan": FLOORPLAN + ["flow/scripts/pdn_partition.tcl"],
        "place": PLACE,
        "cts": CTS,
        "grt": [],
        "route": [],
        "finish": FINISH,
    },
    "sdm": {
        "synth": ["flow/Makefile", "flow/common.mk", "flow/sdm/config.mk",
                  "flow/constraints/sdm.sdc", "flow/scripts/synth.tcl"],
        "floorplan": FLOORPLAN + ["flow/scripts/pdn_top.tcl"],
        "place": PLACE,
        "cts": CTS + ["flow/scripts/cts_top_pre.tcl", "flow/scripts/cts_balance.tcl",
                      "flow/scripts/cts_ports.tcl"],
        "grt": ["flow/scripts/grt_pre.tcl", "flow/scripts/grt_post.tcl"],
        "route": [],
        "finish": FINISH + ["flow/scripts/final_rc.tcl", "flow/scripts/slew_buffer_eco.tcl",
                            "flow/scripts/hold_plan.tcl",
                            "flow/scripts/slew_vt_eco.tcl", "flow/scripts/clock_vt_eco.tcl",
                            "flow/scripts/setup_vt_eco.tcl", "flow/scripts/port_slew_eco.tcl"],
    },
}

# Flow file names of each stage, by prefix
PREFIXES = {
    "synth": ("1_", "synth_", "clock_period.txt"),
    "floorplan": ("2_",),
    "place": ("3_",),
    "cts": ("4_",),
    "grt": ("5_1_", "route.guide"),
    "route": ("5_2_", "5_3_", "5_route"),
    "finish": ("6_",),
}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rtl_files():
    rtl = os.environ.get("SDM_RTL", os.path.join(ROOT, "rtl"))
    files = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not files:
        sys.exit(f"stage_keys: no RTL in {rtl}")
    return files


def key_of(name, inputs, before):
    digest = hashlib.sha256(name.encode())
    for key in before:
        digest.update(key.encode())
    for path in inputs:
        full = path if os.path.isabs(path) else os.path.join(ROOT, path)
        if not os.path.isfile(full):
            sys.exit(f"stage_keys: {name} needs {path}, which is missing")
        label = os.path.relpath(full, ROOT) if full.startswith(ROOT) else os.path.basename(full)
        digest.update(f"{label}\0{file_digest(full)}\0".encode())
    return digest.hexdigest()


def level_dirs(level):
    work = os.path.join(BUILD, level)
    tail = os.path.join("asap7", level, "base")
    return {kind: os.path.join(work, kind, tail) for kind in ("results", "logs", "reports", "objects")}


def stage_files(level, stage):
    dirs = level_dirs(level)
    files = []
    for kind in ("results", "logs", "reports"):
        if not os.path.isdir(dirs[kind]):
            continue
        for entry in sorted(os.listdir(dirs[kind])):
            path = os.path.join(dirs[kind], entry)
            if not os.path.isfile(path):
                continue
            if entry.startswith(PREFIXES[stage]):
                files.append(path)
            elif stage == "synth" and kind == "results" and not re.match(r"\d_", entry) \
                    and not entry.startswith(PREFIXES["grt"]):
                files.append(path)
    if stage == "synth":
        for top, _, names in os.walk(dirs["objects"]):
            files.extend(os.path.join(top, entry) for entry in sorted(names))
    return files


def nodes():
    """Every stage in build order, with its key, its files and its finished result."""
    sram = key_of("sram-views", ["flow/scripts/sram_views.py"], [])
    sram_lib = os.path.join(VIEWS, "fakeregfile_128x64.lib")
    order = [("sram-views", sram, [sram_lib] if os.path.isfile(sram_lib) else [], sram_lib)]
    views = None
    for level in ("sdm_partition", "sdm"):
        results = level_dirs(level)["results"]
        before = [sram] if views is None else [sram, views]
        finished = {"synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb",
                    "cts": "4_cts.odb", "grt": "5_1_grt.odb", "route": "5_route.odb",
                    "finish": "6_final.odb"}
        for stage, inputs in LEVELS[level].items():
            if stage == "synth":
                inputs = inputs + rtl_files()
            key = key_of(f"{level}/{stage}", inputs, before)
            order.append((f"{level}/{stage}", key, stage_files(level, stage),
                          os.path.join(results, finished[stage])))
            before = [key]
        if level == "sdm_partition":
            views = key_of("sdm_partition/views", ["flow/scripts/write_views.tcl"], before)
            files = sorted(glob.glob(os.path.join(VIEWS, "sdm_partition*")))
            stamps = sorted(glob.glob(os.path.join(VIEWS, "sdm_partition_*.stamp")))
            order.append(("sdm_partition/views", views, files,
                          stamps[0] if stamps else os.path.join(VIEWS, "sdm_partition_none.stamp")))
    return order


def check_table():
    """Fail on a flow file that no stage names, so that a new script is not missed."""
    named = set(REPORT_ONLY)
    for stages in LEVELS.values():
        for inputs in stages.values():
            named.update(inputs)
    named.update(["flow/scripts/sram_views.py", "flow/scripts/write_views.tcl"])
    for top, _, names in os.walk(os.path.join(ROOT, "flow")):
        for entry in names:
            path = os.path.relpath(os.path.join(top, entry), ROOT)
            if "__pycache__" in path:
                continue
            if path not in named:
                sys.exit(f"stage_keys: {path} is in no stage of the table")


def stored(name):
    path = os.path.join(KEYS, name.replace("/", ".") + ".key")
    if os.path.isfile(path):
        with open(path) as handle:
            return handle.read().strip()
    return None


def prepare():
    # Remove each stage from the first one whose inputs changed, since every
    # later stage reads it, and date the rest in build order
    now = time.time_ns()
    kept = removed = 0
    changed = False
    for step, (name, key, files, finished) in enumerate(nodes()):
        # A stage never built leaves the later ones alone
        if not files and stored(name) is None:
            continue
        changed = changed or stored(name) != key or not os.path.isfile(finished)
        if not files:
            continue
        if not changed:
            stamp = now + step * 1_000_000
            for path in files:
                os.utime(path, ns=(stamp, stamp))
            kept += 1
            print(f"stage_keys: {name} unchanged, kept")
        else:
            for path in files:
                os.remove(path)
            key_path = os.path.join(KEYS, name.replace("/", ".") + ".key")
            if os.path.exists(key_path):
                os.remove(key_path)
            removed += 1
            print(f"stage_keys: {name} changed or unrecorded, {len(files)} files removed")
    print(f"stage_keys: {kept} stages kept, {removed} removed")


def record():
    # Record the key of every stage whose result now exists
    os.makedirs(KEYS, exist_ok=True)
    for name, key, _, finished in nodes():
        path = os.path.join(KEYS, name.replace("/", ".") + ".key")
        if os.path.isfile(finished):
            if stored(name) != key:
                with open(path, "w") as handle:
                    handle.write(key + "\n")
                print(f"stage_keys: {name} recorded")
        elif os.path.exists(path):
            os.remove(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "record", "show"])
    args = parser.parse_args()
    check_table()
    if args.action == "prepare":
        prepare()
    elif args.action == "record":
        record()
    else:
        for name, key, files, finished in nodes():
            state = "unchanged" if stored(name) == key and os.path.isfile(finished) else "to build"
            print(f"{name:24s} {key[:12]} {len(files):4d} files  {state}")


if __name__ == "__main__":
    main()
