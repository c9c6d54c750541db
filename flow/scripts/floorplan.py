#!/usr/bin/env python3
"""Floorplan geometry for both levels"""

import argparse
import json
import math
import re

# Grids, in um
SITE_WIDTH = 0.054
TRACKS = {  # offset and pitch across the routing direction
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
WIDTHS = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_DEPTH = {"M3": 0.2, "M4": 0.24, "M5": 0.24, "M6": 0.32, "M7": 0.32}

# A partition's width is a whole number of sites and M5 tracks (0.432 um),
# and its height an even number of rows.
PARTITION_X_STEP = 0.432
PARTITION_Y_STEP = 0.54

# Top arrangement
TOP_ASPECT = 1.3
SPINE_HEIGHT = 60.48
# The channel between a pair is an odd number of half M5 pitches and the west
# margin a whole number of M5 tracks, so that the pins of mirrored partitions
# land on the top's M5 tracks too.
CHANNEL = 11.976
TOP_MARGIN_X = 1.296
TOP_MARGIN_Y = 1.08
PARTITION_MARGIN = 1.08
SRAM_HALO = 2.0
# SRAM pins sit 0.06 um above a multiple of 0.144, so an origin on a multiple
# of 0.048 puts them on M4 tracks.
SRAM_Y_STEP = 0.048

# M5 straps of both levels: a VDD and VSS pair every 2.7 um from the core's
# west edge. An SRAM's pin edge keeps a micron clear of them, or pdngen drops
# vias there and the pins lose access tracks.
STRAP_OFFSET = 0.3
STRAP_PITCH = 2.7
STRAP_SPAN = 0.312
STRAP_CLEARANCE = 1.0

# Cell area grows from synthesis to the routed partition by the clock tree,
# hold buffers, SRAM input buffers, repair and the taps. With the platform's
# hold buffers freed for the repair after the tree (sdm_partition/config.mk),
# the netlist of 6547b13 grew by 1.083 to global route, and the routed stage
# adds no cells (runs/partition-scan-hold.rst).
GROWTH = 1.085

# Partition outline at RTL freeze (runs/rtl-freeze.rst). The design's own
# area only checks it now, so that a change after freeze moves neither the
# partitions nor the top's die, grid and bumps. The floorplan stops if the
# expected routed utilization in the outline passes the plan's 54%.
PARTITION_OUTLINE = (130.464, 74.52)

# Partition pin groups
LANE_BUSES = [("beat_symbol", 16), ("beat_apriori", 12), ("llr_data", 12)]
SMOOTHER_PORTS = re.compile(r"^(partial_|post_)")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def strap_shift(edges, core_x):
    """Smallest shift, in sites, that keeps every SRAM pin edge clear of the M5 straps."""
    def clear(x):
        phase = (x - core_x - STRAP_OFFSET) % STRAP_PITCH
        return STRAP_SPAN + STRAP_CLEARANCE <= phase <= STRAP_PITCH - STRAP_CLEARANCE

    for step in range(int(STRAP_PITCH / SITE_WIDTH) + 1):
        for shift in (step * SITE_WIDTH, -step * SITE_WIDTH):
            if all(clear(edge + shift) for edge in edges):
                return shift
    raise SystemExit("floorplan: no SRAM position clears the M5 straps")


def bit_of(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def port_order(name):
    base, bit = bit_of(name)
    return (base, bit)


def track_slots(layer, low, high, every=2):
    """Positions of every second track of a layer between low and high."""
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [round(offset + index * pitch, 4) for index in range(first, last + 1) if index % every == 0]


def spread(slots, count):
    """Pick count slots spread evenly over the sorted list."""
    if count > len(slots):
        raise SystemExit(f"floorplan: {count} pins need more than {len(slots)} slots")
    if count == 0:
        return []
    if count == 1:
        return [slots[len(slots) // 2]]
    step = (len(slots) - 1) / (count - 1)
    return [slots[round(index * step)] for index in range(count)]


def edge_pins(names, side, layers, low, high, die):
    """Pins in order along one edge, from low to high, over the given layers."""
    slots = sorted((position, layer) for layer in layers for position in track_slots(layer, low, high))
    chosen = spread(slots, len(names))
    width, height = die
    pins = []
    for name, (position, layer) in zip(names, chosen):
        depth = PIN_DEPTH[layer]
        wire = WIDTHS[layer]
        if side == "west":
            pins.append((name, layer, depth / 2, position, depth, wire))
        elif side == "east":
            pins.append((name, layer, width - depth / 2, position, depth, wire))
        elif side == "south":
            pins.append((name, layer, position, depth / 2, wire, depth))
        else:
            pins.append((name, layer, position, height - depth / 2, wire, depth))
    return pins


def partition_size(cell_area, macro_area, utilization):
    """Die of one partition, shaped so that the top comes out near 1.3:1."""
    core_area = (cell_area * GROWTH + macro_area) / utilization

    def top_ratio(width):
        height = core_area / (width - 2 * PARTITION_MARGIN) + 2 * PARTITION_MARGIN
        return (2 * width + CHANNEL + 2 * TOP_MARGIN_X) / (2 * height + SPINE_HEIGHT + 2 * TOP_MARGIN_Y)

    low, high = 20.0, 2000.0
    for _ in range(100):
        middle = (low + high) / 2
        if top_ratio(middle) < TOP_ASPECT:
            low = middle
        else:
            high = middle
    width = snap_up(low, PARTITION_X_STEP)
    height = snap_up(core_area / (width - 2 * PARTITION_MARGIN) + 2 * PARTITION_MARGIN, PARTITION_Y_STEP)
    return width, height, core_area


def plan_partition(design):
    srams = sorted((macro for macro in design["macros"]), key=lambda macro: macro["name"])
    macro_area = sum(macro["width"] * macro["height"] for macro in srams)
    wanted_width, wanted_height, core_area = partition_size(design["cell_area"], macro_area, design["utilization"] / 100)
    width = snap_up(PARTITION_OUTLINE[0], PARTITION_X_STEP)
    height = snap_up(PARTITION_OUTLINE[1], PARTITION_Y_STEP)
    margin = PARTITION_MARGIN
    core = (margin, margin, width - margin, height - margin)
    given_area = (core[2] - core[0]) * (core[3] - core[1])
    expected = core_area * design["utilization"] / 100 / given_area
    print(f"floorplan: partition {width:.3f} x {height:.3f} um (frozen), {wanted_width:.3f} x {wanted_height:.3f} um wanted, "
          f"core {core_area:.0f} um2 wanted, {given_area:.0f} um2 given, {100 * expected:.1f}% expected when routed")
    if expected > design["utilization"] / 100:
        raise SystemExit(f"floorplan: {100 * expected:.1f}% expected in the frozen outline, "
                         f"more than {design['utilization']}%")

    # Pin edge: lanes in order from the west, then control, then the smoother at the east end
    ports = sorted(design["ports"], key=lambda port: port_order(port["name"]))
    lanes = len([port for port in ports if bit_of(port["name"])[0] == "beat_symbol"]) // 16
    lane_names = {bus for bus, _ in LANE_BUSES}
    smoother = [port["name"] for port in ports if SMOOTHER_PORTS.match(port["name"])]
    smoother.sort(key=lambda name: (not name.startswith("post_"), port_order(name)))
    control = [port["name"] for port in ports
               if bit_of(port["name"])[0] not in lane_names and not SMOOTHER_PORTS.match(port["name"])
               and port["name"] != "clk"]

    east_pitch = 4 * TRACKS["M5"][1]
    smoother_span = len(smoother) * east_pitch
    control_span = len(control) * east_pitch
    clock_gap = 2.0
    east = width - margin - 1.0
    smoother_low = east - smoother_span
    clock_x = snap(smoother_low - clock_gap, TRACKS["M5"][1]) + TRACKS["M5"][0]
    control_high = clock_x - clock_gap
    control_low = control_high - control_span
    lane_low = margin + 1.0
    lane_high = control_low - 2.0
    lane_span = (lane_high - lane_low) / lanes

    pins = []
    for lane in range(lanes):
        names = []
        for bus, bits in LANE_BUSES:
            names += [f"{bus}[{lane * bits + bit}]" for bit in range(bits)]
        low = lane_low + lane * lane_span
        pins += edge_pins(names, "south", ["M5"], low + 0.2, low + lane_span - 0.2, (width, height))
    pins += edge_pins(control, "south", ["M5"], control_low, control_high, (width, height))
    pins += edge_pins(["clk"], "south", ["M5"], clock_x - 0.1, clock_x + 0.1, (width, height))
    pins += edge_pins(smoother, "south", ["M5"], smoother_low, east, (width, height))

    # SRAMs: two face-to-face pairs along the north edge, each over half of the lanes
    macros = []
    top = core[3]
    channel = 5 * STRAP_PITCH
    for pair in range(len(srams) // 2):
        centre = lane_low + (pair + 0.5) * (lane_high - lane_low) / 2
        west, east_sram = srams[2 * pair], srams[2 * pair + 1]
        x_west = snap(centre - channel / 2 - west["width"], SITE_WIDTH)
        x_east = snap(centre + channel / 2, SITE_WIDTH)
        shift = strap_shift([x_west + west["width"], x_east], margin)
        x_west += shift
        x_east += shift
        y = math.floor((top - west["height"]) / SRAM_Y_STEP) * SRAM_Y_STEP
        macros.append((west["name"], x_west, y, "MY"))
        macros.append((east_sram["name"], x_east, y, "R0"))

    return {"die": (0, 0, width, height), "core": core, "macros": macros, "pins": pins}


def plan_top(design):
    partitions = sorted((macro for macro in design["macros"] if macro["master"] == "sdm_partition"),
                        key=lambda macro: macro["name"])
    srams = sorted((macro for macro in design["macros"] if macro["master"] != "sdm_partition"),
                   key=lambda macro: macro["name"])
    if len(partitions) != 4:
        raise SystemExit(f"floorplan: expected four partitions, found {len(partitions)}")
    part_width = partitions[0]["width"]
    part_height = partitions[0]["height"]

    width = 2 * part_width + CHANNEL + 2 * TOP_MARGIN_X
    height = 2 * part_height + SPINE_HEIGHT + 2 * TOP_MARGIN_Y
    core = (TOP_MARGIN_X, TOP_MARGIN_Y, width - TOP_MARGIN_X, height - TOP_MARGIN_Y)
    spine_low = TOP_MARGIN_Y + part_height
    spine_high = spine_low + SPINE_HEIGHT
    centre_x = width / 2
    centre_y = (spine_low + spine_high) / 2
    print(f"floorplan: top {width:.3f} x {height:.3f} um ({width / height:.2f}:1), "
          f"spine {spine_low:.3f} to {spine_high:.3f} um")

    # Partitions 0 and 1 north, 2 and 3 south, pins towards the spine
    west_x = TOP_MARGIN_X
    east_x = TOP_MARGIN_X + part_width + CHANNEL
    placements = [
        (west_x, spine_high, "R0"),
        (east_x, spine_high, "MY"),
        (west_x, TOP_MARGIN_Y, "MX"),
        (east_x, TOP_MARGIN_Y, "R180"),
    ]
    macros = [(partition["name"], x, y, orient) for partition, (x, y, orient) in zip(partitions, placements)]

    # State stores back to back at the centre, X facing west and Y facing east
    # Keep both pin edges on one strap phase
    span = snap_up(2 * SRAM_HALO + 2 * srams[0]["width"], STRAP_PITCH)
    gap = span - 2 * srams[0]["width"]
    x_west = snap(centre_x - gap / 2 - srams[0]["width"], SITE_WIDTH)
    x_east = snap(centre_x + gap / 2, SITE_WIDTH)
    shift = strap_shift([x_west, x_east + srams[1]["width"]], TOP_MARGIN_X)
    y = snap(centre_y - srams[0]["height"] / 2, SRAM_Y_STEP)
    macros.append((srams[0]["name"], x_west + shift, y, "R0"))
    macros.append((srams[1]["name"], x_east + shift, y, "MY"))

    # Ports
    ports = sorted(design["ports"], key=lambda port: port_order(port["name"]))
    names = {port["name"] for port in ports}
    symbols = len([name for name in names if bit_of(name)[0] == "in_symbol"]) // 16

    def symbol_pins(symbol_range, buses):
        pins = []
        for symbol in symbol_range:
            for bus, bits in buses:
                pins += [f"{bus}[{symbol * bits + bit}]" for bit in range(bits)]
        return pins

    half = symbols // 2
    ingress_buses = [("in_symbol", 16), ("in_apriori", 12)]
    west = symbol_pins(range(half), ingress_buses) + ["in_valid", "in_sof", "in_cfg"] + \
        symbol_pins(range(half, symbols), ingress_buses)
    east = symbol_pins(range(half), [("llr_data", 12)]) + ["llr_valid", "llr_sof"] + \
        symbol_pins(range(half, symbols), [("llr_data", 12)])
    north = ["clk", "rst_n"]
    placed = set(west) | set(east) | set(north)
    south = [port["name"] for port in ports if port["name"] not in placed]
    south.sort(key=lambda name: (not name.startswith("tap_"), port_order(name)))

    # Ingress and LLRs fill the spine's edges from north to south
    pins = edge_pins(list(reversed(west)), "west", ["M4", "M6"], spine_low + 1, spine_high - 1, (width, height))
    pins += edge_pins(list(reversed(east)), "east", ["M4", "M6"], spine_low + 1, spine_high - 1, (width, height))
    pins += edge_pins(north, "north", ["M5"], centre_x - 1.0, centre_x + 1.0, (width, height))
    pins += edge_pins(south, "south", ["M5", "M7"], centre_x - CHANNEL / 2 + 0.5, centre_x + CHANNEL / 2 - 0.5,
                      (width, height))

    return {"die": (0, 0, width, height), "core": core, "macros": macros, "pins": pins}


def write_plan(plan, path):
    with open(path, "w") as handle:
        handle.write("# Floorplan written by floorplan.py\n")
        handle.write("set die_area {%s}\n" % " ".join(f"{value:.3f}" for value in plan["die"]))
        handle.write("set core_area {%s}\n" % " ".join(f"{value:.3f}" for value in plan["core"]))
        handle.write("set macro_plan {\n")
        for name, x, y, orient in plan["macros"]:
            handle.write(f"  {{{{{name}}} {x:.3f} {y:.3f} {orient}}}\n")
        handle.write("}\n")
        handle.write("set pin_plan {\n")
        for name, layer, x, y, width, height in plan["pins"]:
            handle.write(f"  {{{{{name}}} {layer} {x:.4f} {y:.4f} {width:.3f} {height:.3f}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="JSON written by floorplan_size.tcl")
    parser.add_argument("plan", help="Tcl plan to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    plan = plan_partition(design) if design["level"] == "partition" else plan_top(design)
    write_plan(plan, args.plan)
    print(f"floorplan: {len(plan['macros'])} macros and {len(plan['pins'])} pins written to {args.plan}")


if __name__ == "__main__":
    main()
