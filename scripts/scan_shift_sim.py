#!/usr/bin/env python3
# Scan shift through the gate netlists

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

from idle_power import FLOP_DELAY_NS, THRESHOLDS, Failure, sequential_model

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build/netsim"
PARTITION_RESULTS = ROOT / "build/flow/sdm_partition/results/asap7/sdm_partition/base"
PARTITION_OBJECTS = ROOT / "build/flow/sdm_partition/objects/asap7/sdm_partition/base"
TOP_RESULTS = ROOT / "build/flow/sdm/results/asap7/sdm/base"
TOP_OBJECTS = ROOT / "build/flow/sdm/objects/asap7/sdm/base"
BENCH = ROOT / "tb/scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tb/fakeregfile_128x64.sv"

PARTITIONS = 4
MACROS = ("fakeregfile_128x64", "sdm_partition")
KIT_MODELS = 5
PATTERN_HEAD = "0011" * 8
MARGIN = 64
SNAPSHOTS = 8
SHOWN = 4
COMPILE_MINUTES = 20
RUN_MINUTES = 30

tool = "scan_shift_sim"


def say(message):
    print(f"{tool}: {message}", flush=True)


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {shown(path)} is missing")
    return path


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def describe(path):
    stat = Path(path).stat()
    return f"{shown(path)} ({stat.st_size} bytes, written {time.strftime('%Y-%m-%d %H:%M', time.gmtime(stat.st_mtime))} UTC)"


def absolute(path):
    return Path(os.path.abspath(path))


def write_if_changed(path, text):
    path = Path(path)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


# Cell and SRAM models

def cell_models(folder):
    """Run-time copies of the kit's RVT models under every Vt's names; returns the files and the cells they define."""
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != KIT_MODELS:
        raise Failure(f"expected {KIT_MODELS} RVT cell models under {kit}, found {len(files)}")
    files.append(need_file(kit / "empty.v", "the kit's model of physical cells"))
    folder.mkdir(parents=True, exist_ok=True)
    written, cells = [], set()
    for file in files:
        text = file.read_text()
        if "_SEQ_" in file.name:
            text = sequential_model(text)
        for threshold in THRESHOLDS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            cells.update(re.findall(r"^module (\w+)", renamed, flags=re.M))
            name = file.name.replace("_RVT_", f"_{threshold}VT_") if "_RVT_" in file.name else f"{file.stem}_{threshold}.v"
            written.append(write_if_changed(folder / name, renamed))
    return written, cells


def sram_model():
    """The bench's SRAM model with its read data delayed like the flops."""
    text, reads = re.subn(r"rdata_out <= ", f"rdata_out <= #({FLOP_DELAY_NS}) ", need_file(SRAM_MODEL, "SRAM model").read_text())
    if reads != 2:
        raise Failure(f"found {reads} read data assignments in {shown(SRAM_MODEL)}, expected 2")
    return "`timescale 1ns/1ps\n" + text


# Netlists

class Netlist:
    def __init__(self, path, module):
        self.path = need_file(path, "netlist")
        text = re.sub(r"\(\*.*?\*\)", "", self.path.read_text(), flags=re.S)
        self.modules = re.findall(r"^module (\w+)", text, flags=re.M)
        start = re.search(rf"^module {module}\s*\([^;]*;", text, flags=re.M)
        if not start:
            raise Failure(f"{shown(path)} holds no module {module}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise Failure(f"{shown(path)} ends inside module {module}")

        # Sort every statement of the module into ports, nets and instances
        self.ports, self.cells = {}, {}
        statements = text[start.end():end].split(";")
        if statements[-1].strip():
            raise Failure(f"{shown(path)}: unparsed text before the end of module {module}: {statements[-1].strip()[:80]}")
        for statement in statements[:-1]:
            statement = statement.strip()
            port = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", statement)
            instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
            if port:
                self.ports[port[4]] = abs(int(port[2]) - int(port[3])) + 1 if port[2] else 1
            elif instance:
                self.cells[instance[2].lstrip("\\")] = instance[1]
            elif not re.match(r"(wire|reg|assign)\b", statement):
                raise Failure(f"{shown(path)}: unparsed statement in module {module}: {statement[:80]}")
        if not self.ports or not self.cells:
            raise Failure(f"no ports or no cells found in module {module} of {shown(path)}")

    def check_width(self, port, expected, what):
        if self.ports.get(port) != expected:
            raise Failure(f"{shown(self.path)}: port {port} is {self.ports.get(port, 'missing')} bits wide, expected {expected} {what}")

    def scan_flops(self):
        return {name for name, cell in self.cells.items() if cell.startswith("SDFH")}

    def plain_storage(self):
        return sorted(name for name, cell in self.cells.items() if re.match(r"(DFF|SDFL|DHL|DLL)", cell))


def check_models(netlists, cells):
    used = set()
    for netlist in netlists:
        used.update(netlist.cells.values())
    missing = sorted(used - cells - set(MACROS))
    if missing:
        raise Failure(f"no model for {count(len(missing), 'cell type')}, such as {', '.join(missing[:4])}")
    return len(used)


# Chain lists

def read_chains(path):
    """Instance names of each chain, from scan_in to scan_out, as scan_stitch.tcl lists them."""
    lines = need_file(path, "chain list").read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Failure(f"{shown(path)} lacks its header line")
    if "each flop inverts" not in lines[0]:
        raise Failure(f"the header of {shown(path)} does not say that each flop inverts: {lines[0]}")
    chains, seen = [], set()
    for number, line in enumerate(lines[1:], 2):
        found = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
        if not found:
            raise Failure(f"{shown(path)}:{number}: unparsed line: {line}")
        chain, position, name = int(found[1]), int(found[2]), found[3]
        if chain == len(chains) and position == 0:
            chains.append([])
        if chain != len(chains) - 1 or position != len(chains[chain]):
            raise Failure(f"{shown(path)}:{number}: chain {chain} position {position} is out of order")
        if name in seen:
            raise Failure(f"{shown(path)}:{number}: {name} is listed twice")
        seen.add(name)
        chains[chain].append(name)
    if not chains:
        raise Failure(f"{shown(path)} lists no chain")
    return chains


def match_chains(chains, netlist, level):
    """Problems between a chain list and the scan flops of its netlist."""
    listed = {name for chain in chains for name in chain}
    flops = netlist.scan_flops()
    problems = []
    absent = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    if absent:
        problems.append(f"{level}: {count(len(absent), 'listed flop')} not a scan flop of {shown(netlist.path)}, "
                        f"such as {', '.join(absent[:SHOWN])}")
    if unlisted:
        problems.append(f"{level}: {count(len(unlisted), 'scan flop')} of {shown(netlist.path)} in no chain, "
                        f"such as {', '.join(unlisted[:SHOWN])}")
    return problems


def write_probe(path, chains):
    """The bench's task that prints every flop of every chain, in chain order."""
    lines = ["task automatic write_chains(input int file);"]
    for index, (scope, names, _) in enumerate(chains):
        bits = ",\n      ".join(f"{scope}.\\{name} .QN" for name in names)
        lines.append(f'  $fdisplay(file, "%0d %0d %b", shifted[0], {index}, {{\n      {bits}}});')
    lines.append("endtask\n")
    return write_if_changed(path, "\n".join(lines))


# Icarus

def run_logged(command, log, minutes, echo=None):
    """Run a tool into a log, echoing the lines that echo picks; a time-out raises."""
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                               start_new_session=True, errors="replace")
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(minutes * 60, stop)
    timer.start()
    lines = []
    with Path(log).open("w") as handle:
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            handle.write(line + "\n")
            handle.flush()
            if echo and echo(line):
                print(f"  {line}", flush=True)
    process.wait()
    timer.cancel()
    if expired.is_set():
        raise Failure(f"{Path(command[0]).name} timed out after {minutes} minutes, see {shown(log)}")
    return process.returncode, lines, time.time() - start


def compile_bench(folder, sources, top, defines=(), parameters=None, includes=()):
    for program in ("iverilog", "vvp"):
        if not shutil.which(program):
            raise Failure(f"{program} is not on PATH")
    folder.mkdir(parents=True, exist_ok=True)
    program = folder / "sim.vvp"
    program.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", top, "-o", str(program), *(f"-D{define}" for define in defines),
               *(f"-P{top}.{name}={value}" for name, value in (parameters or {}).items()),
               *(f"-I{include}" for include in includes), *map(str, sources)]
    say(f"compiling {top} from {count(len(sources), 'file')}, log {shown(folder / 'compile.log')}")
    status, lines, elapsed = run_logged(command, folder / "compile.log", COMPILE_MINUTES)
    if status != 0 or not program.is_file():
        for line in lines[:10]:
            say(line)
        raise Failure(f"{top} does not compile, see {shown(folder / 'compile.log')}")
    say(f"compiled in {elapsed:.0f} s")
    for line in lines[:SHOWN]:
        say(f"compiler: {line}")
    return program


def simulate(program, plusargs, log, progress, minutes=RUN_MINUTES):
    """Run a compiled bench, echoing the lines that start with a progress prefix; returns its lines and whether it passed."""
    shown_prefixes = (progress, "BENCH") if isinstance(progress, str) else (*progress, "BENCH")
    status, lines, elapsed = run_logged(["vvp", "-n", str(program), *plusargs], log, minutes,
                                        lambda line: line.startswith(shown_prefixes) or "ERROR" in line)
    failed = [line for line in lines if "BENCH FAIL" in line or "ERROR" in line or "Assertion" in line]
    passed = status == 0 and not failed and "BENCH PASS" in lines
    say(f"simulated in {elapsed:.0f} s, {'passed' if passed else 'failed'}, log {shown(log)}")
    return lines, passed


# Shift patterns

def stimulus(lengths, seed):
    """One stream per chain: the 0011 head and a random tail."""
    longest = max(lengths)
    pattern_length = longest + MARGIN
    cycles = pattern_length + longest + MARGIN
    generator = random.Random(seed)
    streams = [PATTERN_HEAD + "".join(generator.choice("01") for _ in range(cycles - len(PATTERN_HEAD))) for _ in lengths]
    return streams, pattern_length, cycles


def write_streams(path, streams):
    path.write_text("".join("".join(stream[cycle] for stream in reversed(streams)) + "\n" for cycle in range(len(streams[0]))))


def read_streams(path, width, cycles):
    words = []
    for number, line in enumerate(need_file(path, "response").read_text().splitlines(), 1):
        if not re.fullmatch(rf"[01xz]{{{width}}}", line.strip()):
            raise Failure(f"{shown(path)}:{number}: unparsed response line: {line}")
        words.append(line.strip())
    if len(words) != cycles:
        raise Failure(f"{shown(path)} holds {len(words)} shift cycles, expected {cycles}")
    return ["".join(word[width - 1 - bit] for word in words) for bit in range(width)]


def measure(applied, seen, pattern_length):
    """Every (length, inverting) with which the applied pattern comes out at scan_out."""
    pattern = applied[:pattern_length]
    inverse = pattern.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(len(seen) - pattern_length + 1):
        window = seen[delay:delay + pattern_length]
        if window == pattern:
            found.append((delay + 1, False))
        elif window == inverse:
            found.append((delay + 1, True))
    return found


def read_snapshots(path, chains, streams):
    """Flops whose state after a shift cycle is not the bit that the list puts there; every listed flop inverts,
    and the stages ahead of a chain do not."""
    lines = need_file(path, "flop snapshot").read_text().splitlines()
    if len(lines) != SNAPSHOTS * len(chains):
        raise Failure(f"{shown(path)} holds {len(lines)} lines, expected {SNAPSHOTS * len(chains)}")
    wrong = [set() for _ in chains]
    for number, line in enumerate(lines, 1):
        found = re.fullmatch(r"(\d+) (\d+) ([01xz]+)", line.strip())
        if not found or int(found[2]) >= len(chains) or len(found[3]) != len(chains[int(found[2])][1]):
            raise Failure(f"{shown(path)}:{number}: unparsed snapshot line: {line[:80]}")
        edges, chain, state = int(found[1]), int(found[2]), found[3]
        lead = chains[chain][2]
        if not len(state) + lead <= edges <= len(streams[chain]):
            raise Failure(f"{shown(path)}:{number}: a snapshot after {edges} shift cycles, "
                          f"outside {len(state) + lead} to {len(streams[chain])}")
        stream = streams[chain]
        for position, value in enumerate(state):
            expected = int(stream[edges - 1 - lead - position]) ^ (position % 2 == 0)
            if value != str(expected):
                wrong[chain].add(chains[chain][1][position])
    return wrong


# Levels

def run_level(level, chains, netlists, defines, parameters, arguments, problems):
    """Shift through every chain of one level; returns the number of chains, flops and failing chains."""
    folder = arguments.out / level
    folder.mkdir(parents=True, exist_ok=True)
    cells, known = cell_models(BUILD / "cells")
    say(f"{level}: {check_models(netlists, known)} cell types used, each has a model")
    (BUILD / "models").mkdir(parents=True, exist_ok=True)
    sram = write_if_changed(BUILD / "models/fakeregfile_128x64.sv", sram_model())
    write_probe(folder / "scan_chain_probe.svh", chains)
    sources = [sram, *(netlist.path for netlist in netlists), BENCH, *cells]
    program = compile_bench(folder, sources, "scan_shift_tb", defines, parameters, [folder])

    # Shift a pattern through every chain
    lengths = [len(names) + lead for _, names, lead in chains]
    scan_flops = sum(len(names) for _, names, _ in chains)
    streams, pattern_length, cycles = stimulus(lengths, arguments.seed)
    write_streams(folder / "stimulus.txt", streams)
    for name in ("response.txt", "snapshots.txt"):
        (folder / name).unlink(missing_ok=True)
    say(f"{level}: shifting {cycles} cycles through {count(len(chains), 'chain')} of {min(lengths)} to {max(lengths)} flops, "
        f"a {pattern_length}-bit pattern each, with every flop read after each of the last {SNAPSHOTS} cycles")
    plusargs = [f"+stimulus={folder / 'stimulus.txt'}", f"+response={folder / 'response.txt'}",
                f"+snapshots={folder / 'snapshots.txt'}", f"+snapshot_cycles={SNAPSHOTS}"]
    if arguments.enable_while_running:
        plusargs.append("+enable_while_running")
    lines, passed = simulate(program, plusargs, folder / "sim.log", "scan_shift_tb:")
    if not passed:
        problems.append(f"{level}: the bench failed: " + next((line for line in lines if "BENCH FAIL" in line), "no verdict"))
        if not (folder / "response.txt").is_file() or not (folder / "snapshots.txt").is_file():
            return len(chains), scan_flops, len(chains)

    # Judge each chain at scan_out and at every flop
    responses = read_streams(folder / "response.txt", len(chains), cycles)
    wrong = read_snapshots(folder / "snapshots.txt", chains, streams)
    failing = 0
    for bit, (scope, names, lead) in enumerate(chains):
        label = f"{level} chain {chain_label(chains, bit)}"
        listed = len(names)
        inverting = listed % 2 == 1
        found = measure(streams[bit], responses[bit], pattern_length)
        verdicts = []
        if found != [(listed + lead, inverting)]:
            measured = ", ".join(f"{length}{' inverting' if flips else ''}" for length, flips in found) or "no pattern"
            verdicts.append(f"scan_out shows {measured}")
        if wrong[bit]:
            verdicts.append(f"{count(len(wrong[bit]), 'flop')} out of place, such as {', '.join(sorted(wrong[bit])[:SHOWN])}")
        if verdicts:
            failing += 1
            say(f"{label}: {listed} flops listed{', inverting' if inverting else ''}; {'; '.join(verdicts)}: FAIL")
        else:
            say(f"{label}: {listed} flops, pattern out after {listed + lead} cycles{' inverted' if inverting else ''}, "
                f"every flop in place")
    say(f"{level}: {count(len(chains), 'chain')}, {count(scan_flops, 'scan flop')}, {count(failing, 'failing chain')}")
    return len(chains), scan_flops, failing


def chain_label(chains, index):
    scope = chains[index][0]
    within = sum(1 for other, _, _ in chains[:index] if other == scope)
    copy = re.search(r"u_partition(\d)", scope)
    return f"p{copy[1]}.{within}" if copy else str(within)


def partition_level(arguments, problems):
    lists = read_chains(arguments.partition_chains)
    say(f"partition: chains of {describe(arguments.partition_chains)}")
    netlist = Netlist(arguments.partition_netlist, "sdm_partition")
    say(f"partition: netlist {describe(netlist.path)}")
    netlist.check_width("scan_in", len(lists), "chains")
    netlist.check_width("scan_out", len(lists), "chains")
    problems += match_chains(lists, netlist, "partition")
    if plain := netlist.plain_storage():
        problems.append(f"partition: {count(len(plain), 'flop or latch')} without scan, such as {', '.join(plain[:SHOWN])}")
    chains = [("dut", names, 0) for names in lists]
    return run_level("partition", chains, [netlist], [], {"PART_CHAINS": len(lists)}, arguments, problems)


def top_level(arguments, problems):
    part_lists = read_chains(arguments.partition_chains)
    top_lists = read_chains(arguments.top_chains)
    say(f"top: chains of {describe(arguments.top_chains)} and {describe(arguments.partition_chains)}")
    top = Netlist(arguments.top_netlist, "sdm")
    partition = Netlist(arguments.partition_netlist, "sdm_partition")
    say(f"top: netlists {describe(top.path)} and {describe(partition.path)}")
    if "sdm_partition" in top.modules:
        raise Failure(f"{shown(top.path)} defines sdm_partition itself, where the partition's netlist should")
    copies = sorted(name for name, cell in top.cells.items() if cell == "sdm_partition")
    if copies != [f"u_partition{index}" for index in range(PARTITIONS)]:
        raise Failure(f"{shown(top.path)} holds the partitions {copies}, expected u_partition0 to u_partition{PARTITIONS - 1}")
    top.check_width("scan_in_top", len(top_lists), "top chains")
    top.check_width("scan_out_top", len(top_lists), "top chains")
    for index in range(PARTITIONS):
        top.check_width(f"scan_in_p{index}", len(part_lists), "partition chains")
        top.check_width(f"scan_out_p{index}", len(part_lists), "partition chains")
    partition.check_width("scan_in", len(part_lists), "partition chains")
    problems += match_chains(top_lists, top, "top") + match_chains(part_lists, partition, "partition")
    if plain := partition.plain_storage():
        problems.append(f"partition: {count(len(plain), 'flop or latch')} without scan, such as {', '.join(plain[:SHOWN])}")

    # Only the TAP, the done synchronizer on its clock and the partitions'
    # scan-input stages stay out of scan
    plain = top.plain_storage()
    stages = [name for name in plain if name.startswith("scan_stage_p")]
    others = [name for name in plain if not name.startswith(("u_tap.", "u_bist_ctrl.u_done_sync.", "scan_stage_p"))]
    say(f"top: {count(len(plain), 'flop')} without scan, {len(stages)} of them scan-input stages and "
        f"{len(plain) - len(stages) - len(others)} in the TAP and its done synchronizer")
    if len(stages) != PARTITIONS * len(part_lists):
        problems.append(f"top: {count(len(stages), 'scan-input stage')}, expected one for each of the "
                        f"{PARTITIONS * len(part_lists)} partition chains")
    if others:
        problems.append(f"top: {count(len(others), 'flop or latch')} without scan outside the TAP, such as {', '.join(others[:SHOWN])}")

    # Each partition chain starts at the top with its scan-input stage
    chains = [("dut", names, 0) for names in top_lists]
    for index in range(PARTITIONS):
        chains += [(f"dut.u_partition{index}", names, 1) for names in part_lists]
    return run_level("top", chains, [top, partition], ["SCAN_TOP"], {"TOP_CHAINS": len(top_lists), "PART_CHAINS": len(part_lists)},
                     arguments, problems)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the gate netlists")
    parser.add_argument("--level", choices=("partition", "top", "both"), default="both")
    parser.add_argument("--partition-netlist", type=Path, default=PARTITION_RESULTS / "6_final.v")
    parser.add_argument("--partition-chains", type=Path, default=PARTITION_OBJECTS / "scan_chains.txt")
    parser.add_argument("--top-netlist", type=Path, default=TOP_RESULTS / "6_final.v")
    parser.add_argument("--top-chains", type=Path, default=TOP_OBJECTS / "scan_chains.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=BUILD / "scan", help="folder for the benches and their logs")
    parser.add_argument("--enable-while-running", action="store_true",
                        help="raise the scan enables while the shift clocks run, which the bench must reject")
    arguments = parser.parse_args()
    for name in ("partition_netlist", "partition_chains", "top_netlist", "top_chains", "out"):
        setattr(arguments, name, absolute(getattr(arguments, name)))

    start = time.time()
    chains = flops = failing = 0
    problems = []
    try:
        for level, run in (("partition", partition_level), ("top", top_level)):
            if arguments.level in (level, "both"):
                say(f"{level}: starting")
                counted, listed, failed = run(arguments, problems)
                chains += counted
                flops += listed
                failing += failed
    except Failure as problem:
        say(str(problem))
        say("FAIL")
        return 1
    except Exception:
        traceback.print_exc()
        say("FAIL")
        return 1
    problems = list(dict.fromkeys(problems))
    for problem in problems:
        say(problem)
    say(f"{count(chains, 'chain')}, {count(flops, 'scan flop')}, {count(failing, 'failing chain')}, "
        f"{count(len(problems), 'other problem')}, {time.time() - start:.0f} s")
    passed = failing == 0 and not problems
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
