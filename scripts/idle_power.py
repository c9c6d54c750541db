# Idle against full-load standard-cell power

# Run as: python3 scripts/idle_power.py [--level partition|top] [--stage 6_final]
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PARTITION_RESULTS = ROOT / "build/flow/sdm_partition/results/asap7/sdm_partition/base"
TOP_RESULTS = ROOT / "build/flow/sdm/results/asap7/sdm/base"
SRAM_LIB = ROOT / "build/flow/views/fakeregfile_128x64.lib"
PARTITION_LIB = ROOT / "build/flow/views/sdm_partition_typical.lib"
CASE = ROOT / "tests/cases/workload"
LIMIT = 0.15
PARTITIONS = [f"u_partition{index}" for index in range(4)]
MACROS = ("fakeregfile_128x64", "sdm_partition")
THRESHOLDS = ("R", "L", "SL")
SEQUENTIAL_OUTPUTS = 23
FLOP_DELAY_NS = 0.01


class Failure(Exception):
    pass


def note(message):
    print(f"idle_power: {message}", flush=True)


def run(command, log, timeout_minutes):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_minutes * 60).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout_minutes} minutes, see {log}")


def prepare_cells(folder):
    """Run-time copies of the kit's RVT models under the L and SL names too."""
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        raise Failure(f"expected 5 RVT cell models in {source}, found {len(files)}")
    folder.mkdir(parents=True, exist_ok=True)
    modules = set()
    for file in files:
        text = file.read_text()
        if "_SEQ_" in file.name:
            text = sequential_model(text)
        for threshold in THRESHOLDS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            modules.update(re.findall(r"^module (\w+)", renamed, flags=re.M))
            (folder / file.name.replace("_RVT_", f"_{threshold}VT_")).write_text(renamed)
    note(f"{len(modules)} cell models written to {folder.relative_to(ROOT)}")
    return modules


def sequential_model(text):
    # Delay flop and latch outputs by 10 ps, so that data launched at an edge
    # cannot reach a flop whose clock comes later through the zero-delay tree.
    text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);", text, flags=re.M)
    if delayed != SEQUENTIAL_OUTPUTS:
        raise Failure(f"found {delayed} flop and latch outputs in the sequential models, expected {SEQUENTIAL_OUTPUTS}")

    # Drop the timing checks, whose extra gates only slow the simulation, and
    # drive the delayed copies of the inputs that the checks used to drive.
    cells = []
    for cell in re.split(r"(?=^`timescale)", text, flags=re.M):
        cell = re.sub(r"\t// Timing\n.*?endspecify\n", "", cell, flags=re.S)
        header = re.search(r"^module \w+ \(([^)]*)\);", cell, flags=re.M)
        if header:
            ports = [port.strip() for port in header.group(1).split(",")]
            aliases = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports if re.search(rf"\bdelayed_{port}\b", cell))
            cell = cell.replace("endmodule", aliases + "endmodule", 1)
        cells.append(cell)
    text = "".join(cells)
    if "specify" in text:
        raise Failure("a timing check is left in the sequential models")
    return text


def netlist(results, stage, folder):
    """The stage's netlist, or one written from its database without physical cells."""
    database = results / f"{stage}.odb"
    if not database.is_file():
        raise Failure(f"{database} is missing")
    written = results / f"{stage}.v"
    if written.is_file():
        return database, written
    written = folder / f"{results.parent.name}_{stage}.v"
    script = folder / f"write_{results.parent.name}.tcl"
    script.write_text(f"""read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master isFiller] || [$master getType] in {{CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} || [string match DECAP* [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {written}
""")
    note(f"writing the netlist of {database.relative_to(ROOT)}")
    if run(["openroad", "-exit", "-no_splash", "-threads", "2", str(script)], folder / f"write_{results.parent.name}.log", 10) != 0:
        raise Failure(f"could not write {written}, see {folder / f'write_{results.parent.name}.log'}")
    return database, written


def check_cells(files, modules):
    used = set()
    for file in files:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", file.read_text(), flags=re.M))
    missing = sorted(used - modules)
    if missing:
        raise Failure(f"no model for {len(missing)} cells, such as {', '.join(missing[:4])}")
    note(f"{len(used)} cell types used, each has a model")


def simulate(program, folder, windows, arguments):
    """Both windows in parallel, one thread each, echoing the bench's progress."""
    jobs = {}
    for window in windows:
        vcd = folder / f"{window}.vcd"
        vcd.unlink(missing_ok=True)
        plusargs = [f"+case={CASE}", f"+vcd={vcd}", f"+window={window}", f"+cycles={arguments.window}", f"+stop={arguments.stop}"]
        if arguments.level == "top":
            plusargs.append("+dump_top=1")
        if window == "idle" and arguments.idle_from is not None:
            plusargs.append(f"+from={arguments.idle_from}")
        log = folder / f"{window}.log"
        handle = open(log, "w")
        jobs[window] = (subprocess.Popen(["vvp", "-n", str(program), *plusargs], stdout=handle, stderr=subprocess.STDOUT), handle, log, vcd)
        note(f"simulating the {window} window, log {log.relative_to(ROOT)}")

    start = time.time()
    shown = dict.fromkeys(windows, 0)
    while True:
        for window, (process, _, log, _) in jobs.items():
            lines = log.read_text(errors="replace").splitlines()
            for line in lines[shown[window]:]:
                if line.startswith(("idle_tb:", "IDLE_TB", "FIGURE")):
                    note(f"{window}: {line}")
            shown[window] = len(lines)
        if all(process.poll() is not None for process, *_ in jobs.values()):
            break
        if any(process.poll() not in (None, 0) or "IDLE_TB FAIL" in log.read_text(errors="replace") for process, _, log, _ in jobs.values()):
            for process, *_ in jobs.values():
                if process.poll() is None:
                    process.kill()
                    process.wait()
            break
        if time.time() - start > arguments.timeout * 60:
            for process, *_ in jobs.values():
                process.kill()
            raise Failure(f"the simulation timed out after {arguments.timeout} minutes")
        time.sleep(5)
    note(f"simulated in {time.time() - start:.0f} s")

    figures = {}
    for process, handle, *_ in jobs.values():
        handle.close()
    for window, (process, handle, log, vcd) in jobs.items():
        if failed := re.search(r"^IDLE_TB FAIL (.*)$", log.read_text(errors="replace"), flags=re.M):
            raise Failure(f"the {window} run failed: {failed.group(1)}")
    for window, (process, handle, log, vcd) in jobs.items():
        text = log.read_text(errors="replace")
        if process.returncode != 0 or "IDLE_TB PASS" not in text:
            raise Failure(f"the {window} run failed, see {log.relative_to(ROOT)}")
        if not vcd.is_file() or vcd.stat().st_size == 0:
            raise Failure(f"the {window} run wrote no activity file {vcd}")
        figures[window] = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, flags=re.M)}
        if lost := {"window_from", "last_valid", "trunk_edges"} - figures[window].keys():
            raise Failure(f"the {window} run printed no {', '.join(sorted(lost))}")
        figures[window]["vcd"] = vcd
    return figures


POWER_TCL = """set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {{L R SL}} {{
  set files [glob $lib_dir/asap7sc7p5t_{{AO,INVBUF,OA,SIMPLE}}_${{vt}}VT_TT_nldm_*.lib.gz $lib_dir/asap7sc7p5t_SEQ_${{vt}}VT_TT_nldm_220123.lib]
  if {{[llength $files] != 5}} {{
    error "expected 5 typical Liberty files for ${{vt}}VT"
  }}
  foreach file $files {{
    read_liberty $file
  }}
}}
foreach file {{{libraries}}} {{
  read_liberty $file
}}
read_db {database}
set ::env(SDM_MODE) func
read_sdc {sdc}
{parasitics}

# Replace the clocks by a virtual one
# Power takes a clock pin's activity from its SDC clock unless propagation
# reaches the pin, which it never does from a clock port, so a stopped trunk
# would still be charged in full. With no clock on any pin, every pin takes
# its activity from the simulation.
delete_clock [all_clocks]
create_clock -name activity -period 1000

# Power of every cell that is not a macro
proc cell_watts {{}} {{
  set watts 0.0
  foreach cell [get_cells *] {{
    if {{[get_property $cell ref_name] ni {{{macros}}}}} {{
      set watts [expr {{$watts + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}}]
    }}
  }}
  return $watts
}}

foreach {{window scope vcd}} {{{reads}}} {{
  read_vcd -scope $scope $vcd
  report_activity_annotation > {folder}/annotation.txt
  set handle [open {folder}/annotation.txt]
  set annotation [read $handle]
  close $handle
  if {{![regexp {{vcd\\s+(\\d+)}} $annotation -> annotated] || ![regexp {{unannotated\\s+(\\d+)}} $annotation -> unannotated]}} {{
    error "cannot parse the annotation report: $annotation"
  }}
  puts "IDLE_POWER $window $scope [cell_watts] $annotated $unannotated"
}}
"""


def parasitics(database):
    """Extracted parasitics after routing, an estimate from placement before."""
    spef = database.with_suffix(".spef")
    if spef.is_file():
        return f"read_spef {spef}", False
    if database.stem.startswith(("5_", "6_")):
        raise Failure(f"{spef} is missing")
    return "source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl\nestimate_parasitics -placement", True


def measure(name, database, libraries, reads, folder):
    """Start one OpenROAD session that reads each window's activity for each scope."""
    parasitic_text, _ = parasitics(database)
    design = "sdm" if name == "top" else "sdm_partition"
    script = folder / f"power_{name}.tcl"
    script.write_text(POWER_TCL.format(libraries=" ".join(str(library) for library in libraries), database=database,
                                       sdc=ROOT / f"flow/constraints/{design}.sdc", parasitics=parasitic_text,
                                       macros=" ".join(MACROS), folder=folder / name,
                                       reads=" ".join(f"{window} {scope} {vcd}" for window, scope, vcd in reads)))
    (folder / name).mkdir(exist_ok=True)
    log = folder / f"power_{name}.log"
    handle = open(log, "w")
    process = subprocess.Popen(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    note(f"reading {len(reads)} activity sets into {database.relative_to(ROOT)}, log {log.relative_to(ROOT)}")
    return process, handle, log, len(reads)


def collect(sessions, timeout_minutes):
    start = time.time()
    results = {}
    for process, handle, log, expected in sessions:
        try:
            process.wait(timeout=max(1, timeout_minutes * 60 - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"the power session timed out, see {log.relative_to(ROOT)}")
        handle.close()
        text = log.read_text(errors="replace")
        rows = re.findall(r"^IDLE_POWER (\w+) (\S+) (\S+) (\d+) (\d+)$", text, flags=re.M)
        if process.returncode != 0 or len(rows) != expected:
            raise Failure(f"the power session stopped after {len(rows)} of {expected} activity sets, see {log.relative_to(ROOT)}")
        for window, scope, watts, annotated, unannotated in rows:
            scope = scope.rsplit("/", 1)[-1]
            annotated, unannotated = int(annotated), int(unannotated)
            note(f"{window} {scope}: {float(watts) * 1e3:.3f} mW, {annotated} pins annotated, {unannotated} not")
            if annotated == 0 or unannotated > 0.01 * (annotated + unannotated):
                raise Failure(f"{window} {scope}: the activity file covers too few pins ({unannotated} of {annotated + unannotated} unannotated)")
            results[window, scope] = float(watts)
    note(f"power read in {time.time() - start:.0f} s")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), default="partition",
                        help="partition: the top's RTL around partition netlists; top: the top's netlist around them")
    parser.add_argument("--stage", default="6_final", help="layout stage of the partition")
    parser.add_argument("--top-stage", default="6_final", help="layout stage of the top")
    parser.add_argument("--stop", type=int, default=1024, help="cycle at which beats stop")
    parser.add_argument("--window", type=int, default=512, help="cycles in each window")
    parser.add_argument("--idle-from", type=int, help="first cycle of the idle window, by default DRAIN after the last beat")
    parser.add_argument("--timeout", type=float, default=40.0, help="minutes for each step")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set")
    for file in (SRAM_LIB, CASE.with_suffix(".stim"), CASE.with_suffix(".expect"), ROOT / "tb/idle_tb.sv", ROOT / "tb/fakeregfile_128x64.sv"):
        if not file.is_file():
            raise Failure(f"{file} is missing")
    folder = ROOT / "build/power/idle" / arguments.level
    folder.mkdir(parents=True, exist_ok=True)

    # Gather the netlists
    modules = prepare_cells(ROOT / "build/power/cells")
    partition_db, partition_netlist = netlist(PARTITION_RESULTS, arguments.stage, folder)
    databases = [partition_db]
    sources = [ROOT / "rtl/sdm_pkg.sv"]
    if arguments.level == "partition":
        sources += [file for file in sorted((ROOT / "rtl").glob("*.sv")) if file.name not in ("sdm_pkg.sv", "sdm_partition.sv")]
        netlists = [partition_netlist]
    else:
        if not PARTITION_LIB.is_file():
            raise Failure(f"{PARTITION_LIB} is missing")
        top_db, top_netlist = netlist(TOP_RESULTS, arguments.top_stage, folder)
        netlists = [top_netlist, partition_netlist]
        databases.append(top_db)
    estimated = [database for database in databases if parasitics(database)[1]]
    check_cells(netlists, modules)
    sources += netlists + [ROOT / "tb/fakeregfile_128x64.sv", ROOT / "tb/idle_tb.sv"]
    sources += sorted((ROOT / "build/power/cells").glob("*.v"))

    # Compile
    program = folder / "sim.vvp"
    start = time.time()
    if run(["iverilog", "-g2012", "-s", "idle_tb", "-o", str(program), *map(str, sources)], folder / "compile.log", arguments.timeout) != 0:
        raise Failure(f"the netlist simulation does not compile, see {(folder / 'compile.log').relative_to(ROOT)}")
    note(f"compiled {len(sources)} files in {time.time() - start:.0f} s")

    # Simulate both windows
    figures = simulate(program, folder, ("workload", "idle"), arguments)
    idle = figures["idle"]
    note(f"idle window from cycle {idle['window_from']}, {idle['window_from'] - idle['last_valid']} cycles after the last beat; "
         f"partition 0's clock pulsed {idle['trunk_edges']} times in it, and {figures['workload']['trunk_edges']} in the workload window")

    # Read the activity into each level's database, two sessions at a time
    sessions = []
    partition_reads = [(window, f"idle_tb/dut/{scope}", figures[window]["vcd"]) for window in ("workload", "idle") for scope in PARTITIONS]
    if arguments.level == "partition":
        half = len(partition_reads) // 2
        sessions.append(measure("partition_workload", partition_db, [SRAM_LIB], partition_reads[:half], folder))
        sessions.append(measure("partition_idle", partition_db, [SRAM_LIB], partition_reads[half:], folder))
    else:
        sessions.append(measure("partition", partition_db, [SRAM_LIB], partition_reads, folder))
        top_reads = [(window, "idle_tb/dut", figures[window]["vcd"]) for window in ("workload", "idle")]
        sessions.append(measure("top", top_db, [SRAM_LIB, PARTITION_LIB], top_reads, folder))
    results = collect(sessions, arguments.timeout)

    # Compare
    rows = [(scope, results["workload", scope], results["idle", scope]) for scope in PARTITIONS]
    rows.append(("partitions", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    if arguments.level == "top":
        rows.append(("top", results["workload", "dut"], results["idle", "dut"]))
        rows.append(("block", rows[-2][1] + rows[-1][1], rows[-2][2] + rows[-1][2]))
    judged = rows[-1][0]
    failed = False
    for name, workload, idle_watts in rows:
        ratio = idle_watts / workload if workload > 0 else float("inf")
        verdict = ""
        if name == judged or name.startswith("u_partition"):
            verdict = "PASS " if ratio <= LIMIT else "FAIL "
            failed |= ratio > LIMIT
        note(f"{verdict}{name}: full load {workload * 1e3:.3f} mW, idle {idle_watts * 1e3:.3f} mW, "
             f"{100 * ratio:.2f}% (at most {100 * LIMIT:.0f}%)")
    for database in estimated:
        note(f"{database.relative_to(ROOT)} has no extracted parasitics, so its figures are estimates from placement")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Failure as failure:
        note(str(failure))
        status = 1
    except Exception as error:
        note(f"{type(error).__name__}: {error}")
        status = 1
    note("FAIL" if status else "PASS")
    sys.exit(status)
