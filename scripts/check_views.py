# Hand-off views check

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM_LIB = ROOT / "build/flow/views/fakeregfile_128x64.lib"
SRAM_LEF = PLATFORM / "lef/fakeregfile_128x64.lef"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture", "bist"]

# Supply layer the next level lands on, top signal layer, partitions inside
LEVELS = {
    "sdm_partition": {"supply": "M6", "signal": 6, "partitions": 0},
    "sdm": {"supply": "M9", "signal": 7, "partitions": 4},
}

results = []


def report(level, view, ok, detail):
    results.append((level, view, ok, detail))
    print(f"  {'PASS' if ok else 'FAIL'} {level} {view}: {detail}", flush=True)


def cell_libraries(corner):
    folder = PLATFORM / "lib/NLDM"
    names = []
    for vt in ("R", "L", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            names.append(folder / f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib.gz")
        names.append(folder / f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib")
    return names


def openroad(script):
    """Run a Tcl script in OpenROAD; a Tcl error or an ERROR message fails it."""
    body = "suppress_message STA 1212\nif {[catch {\n" + script + "\n} error]} {\n  puts \"check_views error: $error\"\n  exit 1\n}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(body)
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", handle.name],
                             capture_output=True, text=True, cwd=ROOT)
    finally:
        os.unlink(handle.name)
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if "[ERROR" in line or line.startswith("check_views error")]
    return run.returncode == 0 and not errors, output, errors


def first_error(output, errors):
    lines = errors or [line for line in output.splitlines() if line.strip()][-1:]
    return lines[0][:200] if lines else "no output"


def expected_files(level, folder):
    files = {"gds": folder / f"{level}.gds", "lef": folder / f"{level}.lef",
             "netlist": folder / f"{level}.v", "netlist physical": folder / f"{level}_physical.v"}
    for corner in CORNERS:
        files[f"lib {corner}"] = folder / f"{level}_{corner}.lib"
        files[f"spef {corner}"] = folder / f"{level}_{corner}.spef"
        for mode in MODES:
            files[f"sdc {mode} {corner}"] = folder / f"{level}_{mode}_{corner}.sdc"
    return files


def check_gds(level, path, partitions):
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return False, f"does not load: {str(error)[:200]}"
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        return False, f"top cells {tops}, no {level}"
    top = layout.cell(level)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "sdm_partition")
    if partitions and placed != partitions:
        return False, f"{placed} sdm_partition instances in {level}, expected {partitions}"
    if layout.cell("sdm_partition") is None or layout.cell("sdm_partition").is_empty():
        return False, "no sdm_partition cell, or an empty one"
    return True, f"top cell {level}, {layout.cells()} cells, {placed or 'cell'} sdm_partition"


def check_lef(level, path, setting):
    script = f"""
read_lef {TECH_LEF}
read_lef {path}
set master [[ord::get_db] findMaster {level}]
if {{$master eq "NULL"}} {{ error "no macro {level}" }}
puts "SIZE [$master getWidth] [$master getHeight]"
foreach term [$master getMTerms] {{
  foreach pin [$term getMPins] {{
    foreach box [$pin getGeometry] {{
      puts "PIN [$term getName] [$term getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName]"
}}
"""
    ok, output, errors = openroad(script)
    if not ok:
        return False, f"does not load: {first_error(output, errors)}"
    width, height = map(int, re.search(r"^SIZE (\d+) (\d+)$", output, re.M).groups())
    pins = {}
    supply = {}
    for name, kind, layer, *box in re.findall(r"^PIN (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", output, re.M):
        xlo, ylo, xhi, yhi = map(int, box)
        if kind in ("POWER", "GROUND"):
            supply.setdefault(name, set()).add(layer)
            continue
        on_edge = xlo <= 0 or ylo <= 0 or xhi >= width or yhi >= height
        pins[name] = pins.get(name, False) or on_edge
    obstructed = set(re.findall(r"^OBS (\S+)$", output, re.M))
    inside = sorted(name for name, on_edge in pins.items() if not on_edge)
    if not pins:
        return False, "no signal pins"
    if inside:
        return False, f"{len(inside)} signal pins off the edges, first {inside[0]}"
    wanted = {"VDD": {setting["supply"]}, "VSS": {setting["supply"]}}
    if supply != wanted:
        return False, f"supply pins {supply}, expected VDD and VSS on {setting['supply']} only"
    missing = [f"M{index}" for index in range(1, setting["signal"] + 1) if f"M{index}" not in obstructed]
    if missing:
        return False, f"no obstruction on {' '.join(missing)}"
    metals = sorted((layer for layer in obstructed if re.fullmatch(r"M\d+", layer)), key=lambda layer: int(layer[1:]))
    return True, (f"{len(pins)} signal pins on the edges, VDD and VSS on {setting['supply']}, "
                  f"obstructions on {metals[0]} to {metals[-1]}")


def check_lib(level, corner, path):
    library = f"{level}_{corner}"
    script = f"""
read_liberty {path}
set cell [get_lib_cells {library}/{level}]
if {{$cell eq ""}} {{ error "no cell {level} in library {library}" }}
puts "PINS [llength [get_lib_pins {library}/{level}/*]]"
"""
    ok, output, errors = openroad(script)
    if not ok:
        return False, f"does not load: {first_error(output, errors)}"
    count = re.search(r"^PINS (\d+)$", output, re.M)
    if not count or int(count.group(1)) == 0:
        return False, f"cell {level} has no pins"
    return True, f"library {library}, cell {level} with {count.group(1)} pins"


def design_script(level, corner, folder, netlist):
    lefs = [TECH_LEF, *CELL_LEFS, SRAM_LEF]
    libs = [*cell_libraries(corner), SRAM_LIB]
    if level == "sdm":
        lefs.append(folder.parent / "sdm_partition/sdm_partition.lef")
        libs.append(folder.parent / f"sdm_partition/sdm_partition_{corner}.lib")
    lines = [f"read_lef {lef}" for lef in lefs] + [f"read_liberty {lib}" for lib in libs]
    lines += [f"read_verilog {netlist}", f"link_design {level}"]
    lines.append("""
set references {}
foreach instance [get_cells *] {
  dict incr references [get_property $instance ref_name]
}
set unmapped {}
dict for {name count} $references {
  if {[get_lib_cells -quiet */$name] eq ""} { lappend unmapped $name }
}
puts "LINKED [llength [get_cells *]] instances, [dict size $references] cells, [llength $unmapped] without Liberty: [lrange $unmapped 0 4]"
""")
    return "\n".join(lines)


def check_netlists(level, folder):
    checks = []
    for view, netlist in (("netlist", folder / f"{level}.v"), ("netlist physical", folder / f"{level}_physical.v")):
        ok, output, errors = openroad(design_script(level, "SS", folder, netlist))
        linked = re.search(r"^LINKED (\d+) instances, (\d+) cells, (\d+) without Liberty: (.*)$", output, re.M)
        if not ok or not linked:
            checks.append((view, False, f"does not link: {first_error(output, errors)}"))
            continue
        instances, cells, unmapped, names = linked.groups()
        # Fillers, decaps and taps have no Liberty, so only the logical netlist must map in full.
        if view == "netlist" and int(unmapped):
            checks.append((view, False, f"{unmapped} cells without Liberty, first {names}"))
            continue
        checks.append((view, True, f"links with {instances} instances of {cells} cells, {unmapped} without Liberty"))
    return checks


def check_corner(level, corner, folder):
    script = design_script(level, corner, folder, folder / f"{level}.v")
    script += f"""
puts "SPEF_START"
read_spef {folder / f'{level}_{corner}.spef'}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
puts [lindex [split $annotation "\n"] 0]
set loaded {{}}
set unloaded {{}}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {{
  set name [string trim $name]
  if {{[string match "Found *" $name] || $name eq ""}} continue
  set driver [get_pins -quiet $name]
  if {{$driver ne ""}} {{
    set net [get_nets -quiet -of_objects $driver]
  }} else {{
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }}
  set loads {{}}
  if {{$net ni {{"" NULL}}}} {{
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }}
  if {{$driver ne "" && $loads eq ""}} {{ lappend unloaded $name }} else {{ lappend loaded $name }}
}}
puts "UNANNOTATED [llength $loaded] loaded, [llength $unloaded] unloaded: [lrange $unloaded 0 2] [lrange $loaded 0 2]"
puts "SPEF_END"
"""
    for mode in MODES:
        script += f"""
set_mode {mode}
if {{[catch {{read_sdc {folder / f'{level}_{mode}_{corner}.sdc'}}} error]}} {{
  puts "SDC {mode} FAIL $error"
}} else {{
  puts "SDC {mode} PASS [llength [all_clocks]] clocks"
}}
"""
    ok, output, errors = openroad(script)
    checks = []
    spef = re.search(r"^SPEF_START$(.*?)^SPEF_END$", output, re.M | re.S)
    if spef is None:
        checks.append((f"spef {corner}", False, f"not read: {first_error(output, errors)}"))
    else:
        # Count only drivers with loads. CTS dummy loads, unread inputs and unused
        # partition outputs drive nothing, and the SPEF has no net for them.
        counted = re.search(r"^UNANNOTATED (\d+) loaded, (\d+) unloaded: (.*)$", spef.group(1), re.M)
        spef_errors = [line for line in spef.group(1).splitlines() if "[ERROR" in line or "[WARNING" in line]
        if counted is None:
            checks.append((f"spef {corner}", False, f"no annotation report: {first_error(spef.group(1), spef_errors)}"))
        elif int(counted.group(1)) or spef_errors:
            detail = spef_errors[0][:200] if spef_errors else f"first {counted.group(3)}"
            checks.append((f"spef {corner}", False, f"{counted.group(1)} unannotated nets with loads, {detail}"))
        else:
            examples = ", ".join(counted.group(3).replace("{", "").replace("}", "").split()[:2]) or "none"
            checks.append((f"spef {corner}", True, f"0 unannotated drivers with loads; {counted.group(2)} drivers "
                           f"without a load, which the SPEF leaves out ({examples})"))
    for mode in MODES:
        line = re.search(rf"^SDC {mode} (PASS|FAIL) (.*)$", output, re.M)
        if line is None:
            checks.append((f"sdc {mode} {corner}", False, f"not read: {first_error(output, errors)}"))
        else:
            checks.append((f"sdc {mode} {corner}", line.group(1) == "PASS", line.group(2)[:200]))
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=ROOT / "build/views")
    arguments = parser.parse_args()
    start = time.monotonic()

    for level, setting in LEVELS.items():
        folder = arguments.views / level
        print(f"check_views: {level} in {folder}", flush=True)

        # Check presence first
        files = expected_files(level, folder)
        present = {}
        for view, path in files.items():
            present[view] = path.is_file() and path.stat().st_size > 0
            if not present[view]:
                report(level, view, False, f"{path.name} missing or empty")

        print(f"check_views: {level} gds", flush=True)
        if present["gds"]:
            report(level, "gds", *check_gds(level, files["gds"], setting["partitions"]))

        print(f"check_views: {level} lef", flush=True)
        if present["lef"]:
            report(level, "lef", *check_lef(level, files["lef"], setting))

        for corner in CORNERS:
            print(f"check_views: {level} lib {corner}", flush=True)
            if present[f"lib {corner}"]:
                report(level, f"lib {corner}", *check_lib(level, corner, files[f"lib {corner}"]))

        # Link both netlists against the Liberty
        print(f"check_views: {level} netlists", flush=True)
        if all(present[view] for view in ("netlist", "netlist physical", "lib SS")):
            for view, ok, detail in check_netlists(level, folder):
                report(level, view, ok, detail)
        else:
            report(level, "netlist", False, "not linked, a view it needs is missing")

        # Annotate and constrain the netlist at each corner
        for corner in CORNERS:
            print(f"check_views: {level} spef and sdc {corner}", flush=True)
            views = [f"spef {corner}"] + [f"sdc {mode} {corner}" for mode in MODES]
            if present["netlist"] and present[f"lib {corner}"] and any(present[view] for view in views):
                for view, ok, detail in check_corner(level, corner, folder):
                    if present[view]:
                        report(level, view, ok, detail)

    failed = [result for result in results if not result[2]]
    print(f"check_views: {len(results) - len(failed)} passed, {len(failed)} failed in {time.monotonic() - start:.0f} s")
    for level, view, _, detail in failed:
        print(f"check_views: FAIL {level} {view}: {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
