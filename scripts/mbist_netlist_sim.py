#!/usr/bin/env python3
# Memory BIST on the gate netlists

import argparse
import re
import sys
import time
import traceback
from pathlib import Path

import scan_shift_sim as common
from scan_shift_sim import Failure, count, say, shown

BUILD = common.BUILD / "mbist"
BENCH = common.ROOT / "tb/mbist_netlist_tb.sv"
PARTITIONS = 4
SRAMS_PER_PARTITION = 4
STUCK_BIT = 5
RUN_MINUTES = 30


def partition_srams():
    return [(f"SRAM {index}", f"u_symbol_store.g_sram[{index}].u_sram.u_macro") for index in range(SRAMS_PER_PARTITION)]


# SRAMs in the order of their fail bits: the partitions' symbol stores, then the X and Y state stores
LEVEL_SRAMS = {
    "partition": partition_srams(),
    "top": [(f"p{partition} SRAM {index}", f"u_partition{partition}.{instance}")
            for partition in range(PARTITIONS) for index, (_, instance) in enumerate(partition_srams())]
           + [("X state store", "u_smoother_x.u_state_store.u_sram.u_macro"),
              ("Y state store", "u_smoother_y.u_state_store.u_sram.u_macro")],
}


def sram_model():
    """The delayed SRAM model, with a stuck read bit in the instance that +stuck_sram_within and +stuck_sram name."""
    fault = f"""
  // Stuck read bit, planted where the plusargs name this instance
  string stuck_within;
  string stuck_instance;
  bit    stuck = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("stuck_sram_within=%s", stuck_within) && $value$plusargs("stuck_sram=%s", stuck_instance)) begin
      stuck = contains($sformatf("%m"), stuck_within) && contains($sformatf("%m"), stuck_instance);
      if (stuck) $display("fakeregfile_128x64: %m reads bit {STUCK_BIT} stuck at 1");
    end
  end
"""
    text, planted = re.subn(r"(logic \[63:0\] memory \[0:127\];\n)", lambda found: found[1] + fault, common.sram_model())
    text, reads = re.subn(r"(rdata_out <= #\([\d.]+\) )memory\[raddr_in\];",
                          lambda found: f"{found[1]}stuck ? memory[raddr_in] | 64'd{1 << STUCK_BIT} : memory[raddr_in];", text)
    if planted != 1 or reads != 1:
        raise Failure(f"cannot plant the stuck bit in the SRAM model ({planted} declarations, {reads} reads found)")
    (common.BUILD / "models").mkdir(parents=True, exist_ok=True)
    return common.write_if_changed(common.BUILD / "models/fakeregfile_128x64_stuck.sv", text)


def check_instances(level, netlists):
    """Every SRAM that the level's fail bits name must stand in the netlists."""
    found = {name: {instance for instance, cell in netlist.cells.items() if cell == "fakeregfile_128x64"}
             for name, netlist in netlists.items()}
    expected = {"partition": {instance for _, instance in partition_srams()}}
    if level == "top":
        expected["top"] = {instance for _, instance in LEVEL_SRAMS["top"][-2:]}
        copies = sorted(name for name, cell in netlists["top"].cells.items() if cell == "sdm_partition")
        if copies != [f"u_partition{index}" for index in range(PARTITIONS)]:
            raise Failure(f"{shown(netlists['top'].path)} holds the partitions {copies}, "
                          f"expected u_partition0 to u_partition{PARTITIONS - 1}")
    for name, instances in expected.items():
        if found[name] != instances:
            raise Failure(f"the {name} netlist holds the SRAMs {sorted(found[name])}, expected {sorted(instances)}")


def stuck_arguments(level, name):
    """Plusargs that plant the stuck bit, and the label of the SRAM that it lands in."""
    if name in ("x", "y"):
        if level != "top":
            return [], None
        return [f"+stuck_sram_within=u_smoother_{name}", "+stuck_sram=u_state_store"], f"{name.upper()} state store"
    found = re.fullmatch(r"p([0-3])\.([0-3])", name)
    if not found:
        raise Failure(f"--stuck-sram takes pK.S (K and S from 0 to 3), x or y, not {name}")
    partition, index = found.groups()
    if level == "top":
        return [f"+stuck_sram_within=u_partition{partition}", f"+stuck_sram=g_sram[{index}]"], f"p{partition} SRAM {index}"
    return ["+stuck_sram_within=dut", f"+stuck_sram=g_sram[{index}]"], f"SRAM {index}"


def run_level(level, netlists, stuck, out):
    check_instances(level, netlists)
    folder = out / level
    cells, known = common.cell_models(common.BUILD / "cells")
    say(f"{level}: {common.check_models(netlists.values(), known)} cell types used, each has a model")
    sources = [sram_model(), *(netlist.path for netlist in netlists.values()), BENCH, *cells]
    program = common.compile_bench(folder, sources, "mbist_netlist_tb", ["MBIST_TOP"] if level == "top" else [])

    # Plant the stuck bit
    plusargs = []
    planted = None
    if stuck:
        plusargs, planted = stuck_arguments(level, stuck)
        say(f"{level}: planting bit {STUCK_BIT} stuck at 1 in {planted}" if planted else f"{level}: {stuck} is not at this level")
    srams = LEVEL_SRAMS[level]
    say(f"{level}: March C- over {count(len(srams), 'SRAM')}" + (" through the TAP" if level == "top" else " from the partition's ports"))
    lines, passed = common.simulate(program, plusargs, folder / ("sim_stuck.log" if stuck else "sim.log"),
                                    ("mbist_netlist_tb:", "fakeregfile_128x64:"), RUN_MINUTES)
    landed = sum(f"reads bit {STUCK_BIT} stuck at 1" in line for line in lines)
    if landed != (1 if planted else 0):
        raise Failure(f"the stuck bit landed in {count(landed, 'SRAM')}, expected {1 if planted else 0}")

    # Read the fail bits that the bench reported
    results = [re.fullmatch(r"MBIST RESULT done ([01xz]) fail ([01xz]+) polls (\d+) cycle (\d+)", line) for line in lines]
    results = [found for found in results if found]
    if len(results) != 1 or len(results[0][2]) != len(srams):
        raise Failure(f"the {level} bench reported {len(results)} results for {count(len(srams), 'SRAM')}, expected one")
    done, fail_bits, _, cycle = results[0].groups()
    failures = 0
    for index, (label, instance) in enumerate(srams):
        bit = fail_bits[len(srams) - 1 - index]
        failed = done != "1" or bit != "0"
        failures += failed
        say(f"{level}: {label} ({instance}): fail bit {bit}, {'FAIL' if failed else 'pass'}")
    if not passed and not failures:
        say(f"{level}: the bench failed although every SRAM passed")
        failures = 1
    say(f"{level}: {count(len(srams), 'SRAM')}, done {done} at cycle {cycle}, {count(failures, 'failure')}"
        + (f", stuck bit planted in {planted}" if planted else ""))
    return len(srams), failures


def main():
    parser = argparse.ArgumentParser(description="Memory BIST over every SRAM of the gate netlists")
    parser.add_argument("--level", choices=("partition", "top", "both"), default="both")
    parser.add_argument("--partition-netlist", type=Path, default=common.PARTITION_RESULTS / "6_final.v")
    parser.add_argument("--top-netlist", type=Path, default=common.TOP_RESULTS / "6_final.v")
    parser.add_argument("--stuck-sram", metavar="NAME",
                        help=f"plant bit {STUCK_BIT} stuck at 1 in one SRAM: pK.S for partition K's SRAM S "
                             "(SRAM S at the partition level), x or y for a state store")
    parser.add_argument("--out", type=Path, default=BUILD, help="folder for the benches and their logs")
    arguments = parser.parse_args()
    common.tool = "mbist_netlist_sim"

    start = time.time()
    srams = failures = 0
    try:
        for level in ("partition", "top"):
            if arguments.level in (level, "both"):
                say(f"{level}: starting")
                netlists = {"partition": common.Netlist(common.absolute(arguments.partition_netlist), "sdm_partition")}
                if level == "top":
                    netlists["top"] = common.Netlist(common.absolute(arguments.top_netlist), "sdm")
                for netlist in netlists.values():
                    say(f"{level}: netlist {common.describe(netlist.path)}")
                counted, failed = run_level(level, netlists, arguments.stuck_sram, common.absolute(arguments.out))
                srams += counted
                failures += failed
    except Failure as problem:
        say(str(problem))
        say("FAIL")
        return 1
    except Exception:
        traceback.print_exc()
        say("FAIL")
        return 1
    say(f"{count(srams, 'SRAM')}, {count(failures, 'failure')}, {time.time() - start:.0f} s")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
