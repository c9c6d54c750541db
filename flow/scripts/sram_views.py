#!/usr/bin/env python3
"""SRAM Liberty without internal or leakage power"""

import argparse
import os
import re
import sys

MACRO = "fakeregfile_128x64"


def zero_values(text):
    return re.sub(r'"[^"]*"', lambda match: '"' + ", ".join("0.000" for _ in match.group(0).split(",")) + '"', text)


def strip_power(liberty):
    zeroed = []
    output = []
    cell = pin = table = None
    depth = 0
    power_depth = None

    for line in liberty.splitlines(keepends=True):
        stripped = line.strip()
        named = re.match(r"(cell|pin|bus)\s*\(\s*([\w\[\]]+)\s*\)", stripped)
        if named and named.group(1) == "cell":
            cell = named.group(2)
        elif named:
            pin = named.group(2)

        if power_depth is None and re.match(r"internal_power\s*\(\s*\)", stripped):
            power_depth = depth
        table_match = re.match(r"(rise_power|fall_power)\s*\(", stripped)
        if power_depth is not None and table_match:
            table = table_match.group(1)

        # Zero each energy table of an internal_power group
        if power_depth is not None and stripped.startswith("values"):
            line = zero_values(line)
            zeroed.append(f"{cell}/{pin} {table}")

        # Zero the leakage
        leakage = re.match(r"(\s*)cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", line)
        if leakage and float(leakage.group(2)) != 0.0:
            zeroed.append(f"{cell} cell_leakage_power {leakage.group(2)} uW")
            line = f"{leakage.group(1)}cell_leakage_power : 0.0 ;\n"

        depth += line.count("{") - line.count("}")
        if power_depth is not None and depth <= power_depth:
            power_depth = None
        output.append(line)

    return "".join(output), zeroed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/flow/views")
    args = parser.parse_args()

    source = os.path.join(args.platform, "lib/NLDM", f"{MACRO}.lib")
    target = os.path.join(args.out, f"{MACRO}.lib")
    print(f"sram_views: reading {source}")
    with open(source) as handle:
        liberty = handle.read()

    # Count the energy tables before and after
    tables = len(re.findall(r"\b(rise_power|fall_power)\s*\(", liberty))
    text, zeroed = strip_power(liberty)
    power_tables = [entry for entry in zeroed if "power" in entry and "leakage" not in entry]
    if len(power_tables) != tables:
        sys.exit(f"sram_views: zeroed {len(power_tables)} of {tables} energy tables")
    if not any("leakage" in entry for entry in zeroed):
        sys.exit("sram_views: no cell_leakage_power found")

    for entry in zeroed:
        print(f"sram_views: zeroed {entry}")
    os.makedirs(args.out, exist_ok=True)
    with open(target, "w") as handle:
        handle.write(f"/* Run-time copy of {source}: internal energies and leakage set to zero */\n")
        handle.write(text)
    print(f"sram_views: wrote {target} ({len(power_tables)} energy tables and the leakage zeroed)")


if __name__ == "__main__":
    main()
