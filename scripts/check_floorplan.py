# Floorplan and scan rules

# Run as: openroad -python -exit scripts/check_floorplan.py PARTITION.odb TOP.odb
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
HALO_UM = 2.0
MOST_FLOPS_PER_CHAIN = 500
BALANCE = 0.05
CHANNEL_UM = 12.0
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def package_value(name):
    text = (ROOT / "rtl/sdm_pkg.sv").read_text()
    return int(re.search(rf"localparam int {name} = (\d+);", text)[1])


def flow_setting(level, name):
    text = (ROOT / f"flow/{level}/config.mk").read_text()
    found = re.search(rf"^export {name}\s*\??=\s*(\S+)", text, re.M)
    return found[1] if found else None


def microns(box, unit):
    return tuple(value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def macros(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def scan_flops(block):
    return sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))


def plain_flops(block):
    return [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]


def pin_sides(block, unit):
    """{port: set of die edges its pins touch} for signal ports."""
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = sides.setdefault(bterm.getName(), set())
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.yMin() == die.yMin():
                    found.add("south")
                if box.yMax() == die.yMax():
                    found.add("north")
                if box.xMin() == die.xMin():
                    found.add("west")
                if box.xMax() == die.xMax():
                    found.add("east")
    return sides


def pin_layers(block):
    return {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()}


def utilization(block, unit):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight() / unit ** 2
    return used / core_area


def check_macros_and_supplies(level, block, unit):
    """Macros fixed inside the die and apart, every supply pin on its supply net."""
    die = microns(block.getDieArea(), unit)
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = microns(inst.getBBox(), unit)
            fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
            inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
            boxes.append((inst.getName(), box, fixed, inside))
    wrong = [name for name, _, fixed, inside in boxes if not (fixed and inside)]
    overlaps = [(one[0], two[0]) for index, one in enumerate(boxes) for two in boxes[index + 1:]
                if one[1][0] < two[1][2] and two[1][0] < one[1][2] and one[1][1] < two[1][3] and two[1][1] < one[1][3]]
    report(f"{level}/macros_legal", bool(boxes) and not wrong and not overlaps,
           f"{len(boxes)} macros, {len(wrong)} not fixed inside the die {wrong[:2]}, {len(overlaps)} overlaps {overlaps[:2]}")

    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report(f"{level}/supplies", not loose, f"{len(loose)} supply pins off their supply net {loose[:3]}")


def check_partition(path):
    block, unit = load(path)
    print(f"partition: {path}", flush=True)
    check_macros_and_supplies("partition", block, unit)

    # Check utilization against the plan's 54%: standard cells with taps and
    # SRAMs over the core
    ratio = utilization(block, unit)
    report("partition/utilization", 0.40 <= ratio <= 0.54, f"{100 * ratio:.2f}% of the core, at most 54%")

    # Check the SRAMs along the edge away from the spine, in face-to-face pairs
    srams = sorted(macros(block, "fakeregfile_128x64"), key=lambda inst: inst.getBBox().xMin())
    report("partition/srams", len(srams) == 4, f"{len(srams)} SRAMs")
    core = microns(block.getCoreArea(), unit)
    orients = [str(inst.getOrient()) for inst in srams]
    report("partition/sram_orientation", orients == ["MY", "R0", "MY", "R0"], f"west to east {orients}")
    tops = [microns(inst.getBBox(), unit)[3] for inst in srams]
    report("partition/sram_edge", all(abs(top - core[3]) <= HALO_UM for top in tops), f"top edges {tops} against the core's {core[3]:.3f} um")
    boxes = [microns(inst.getBBox(), unit) for inst in srams]
    channels = [boxes[2 * pair + 1][0] - boxes[2 * pair][2] for pair in range(len(boxes) // 2)]
    report("partition/sram_channels", all(channel >= 2 * HALO_UM for channel in channels), f"pin channels {[round(c, 3) for c in channels]} um")

    # Check the keep-out around each SRAM
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = microns(inst.getBBox(), unit)
        for sram in boxes:
            if box[0] < sram[2] + HALO_UM and box[2] > sram[0] - HALO_UM and box[1] < sram[3] + HALO_UM and box[3] > sram[1] - HALO_UM:
                intruders.append(inst.getName())
    report("partition/keepout", not intruders, f"{len(intruders)} cells within {HALO_UM} um of an SRAM {intruders[:3]}")

    # Check that every signal pin faces the spine
    sides = pin_sides(block, unit)
    wrong = [name for name, found in sides.items() if found != {"south"}]
    report("partition/pin_side", bool(sides) and not wrong, f"{len(sides)} signal ports, {len(wrong)} off the south edge {wrong[:3]}")

    # Check the routing layers
    layer = flow_setting("sdm_partition", "MAX_ROUTING_LAYER")
    layers = pin_layers(block)
    report("partition/routing_layer", layer == "M6" and layers <= {"M2", "M3", "M4", "M5", "M6"}, f"MAX_ROUTING_LAYER {layer}, pins on {sorted(layers)}")

    # Check scan flops against the chain count
    chains = package_value("SCAN_PART_CHAINS")
    flops = scan_flops(block)
    left = plain_flops(block)
    report("partition/scan_flops", not left and flops > 0, f"{flops} scan flops, {len(left)} plain flops {left[:3]}")
    report("partition/chain_length", flops / chains <= MOST_FLOPS_PER_CHAIN, f"{flops} flops over {chains} chains, {flops / chains:.1f} a chain")
    return flops / chains


def check_top(path, partition_chain):
    block, unit = load(path)
    print(f"top: {path}", flush=True)
    check_macros_and_supplies("top", block, unit)
    die = microns(block.getDieArea(), unit)
    width, height = die[2] - die[0], die[3] - die[1]
    report("top/aspect", 1.2 <= width / height <= 1.4, f"{width:.3f} x {height:.3f} um, {width / height:.3f}:1")

    # Check the partitions' quadrants and orientations
    partitions = {inst.getName(): inst for inst in macros(block, "sdm_partition")}
    wanted = {"u_partition0": ("R0", "north", "west"), "u_partition1": ("MY", "north", "east"),
              "u_partition2": ("MX", "south", "west"), "u_partition3": ("R180", "south", "east")}
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for name, (orient, row, column) in wanted.items():
        inst = partitions.get(name)
        if inst is None:
            report(f"top/{name}", False, "missing")
            continue
        box = microns(inst.getBBox(), unit)
        place = ("north" if box[1] > centre[1] else "south", "west" if box[2] < centre[0] else "east")
        report(f"top/{name}", str(inst.getOrient()) == orient and place == (row, column),
               f"{inst.getOrient()} in the {place[0]}-{place[1]}, wanted {orient} in the {row}-{column}")

    # Check the plain channels between each pair
    boxes = {name: microns(inst.getBBox(), unit) for name, inst in partitions.items()}
    for west, east in (("u_partition0", "u_partition1"), ("u_partition2", "u_partition3")):
        if west in boxes and east in boxes:
            channel = boxes[east][0] - boxes[west][2]
            report(f"top/channel_{west[-1]}{east[-1]}", 0 < channel <= CHANNEL_UM, f"{channel:.3f} um")

    # Check the smoothers' SRAMs in the spine
    srams = [microns(inst.getBBox(), unit) for inst in macros(block, "fakeregfile_128x64")]
    north = min((box[1] for name, box in boxes.items() if name in ("u_partition0", "u_partition1")), default=die[3])
    south = max((box[3] for name, box in boxes.items() if name in ("u_partition2", "u_partition3")), default=die[1])
    inside = all(south <= box[1] and box[3] <= north and abs((box[0] + box[2]) / 2 - centre[0]) < 0.1 * width for box in srams)
    report("top/spine_srams", len(srams) == 2 and inside, f"{len(srams)} SRAMs in the spine from {south:.3f} to {north:.3f} um near x {centre[0]:.3f}")

    # Check the pin sides by interface
    sides = pin_sides(block, unit)
    rules = [("in_", "west"), ("llr_", "east"), ("scan_", "south"), ("tap_", "south"), ("clk", "north"), ("rst_n", "north")]
    for prefix, side in rules:
        ports = [name for name in sides if name.startswith(prefix) or name == prefix]
        wrong = [name for name in ports if sides[name] != {side}]
        report(f"top/pins_{prefix.rstrip('_')}", bool(ports) and not wrong, f"{len(ports)} ports, {len(wrong)} off the {side} edge {wrong[:3]}")

    # Check the routing layers
    layer = flow_setting("sdm", "MAX_ROUTING_LAYER")
    layers = pin_layers(block)
    report("top/routing_layer", layer == "M7" and layers <= {"M2", "M3", "M4", "M5", "M6", "M7"}, f"MAX_ROUTING_LAYER {layer}, pins on {sorted(layers)}")

    # Check scan flops and the balance across the block
    chains = package_value("SCAN_TOP_CHAINS")
    flops = scan_flops(block)
    report("top/chain_length", flops / chains <= MOST_FLOPS_PER_CHAIN, f"{flops} flops over {chains} chains, {flops / chains:.1f} a chain")
    lengths = (flops / chains, partition_chain)
    spread = max(lengths) / min(lengths) - 1
    report("block/chain_balance", spread <= BALANCE, f"chains of {lengths[0]:.1f} (top) and {lengths[1]:.1f} (partition) flops, {100 * spread:.1f}% apart")


def main(arguments):
    if len(arguments) != 2:
        print("usage: openroad -python -exit scripts/check_floorplan.py PARTITION.odb TOP.odb", flush=True)
        return 2
    for path in arguments:
        if not Path(path).is_file():
            print(f"FAIL input: {path} does not exist", flush=True)
            return 1
    partition_chain = check_partition(arguments[0])
    check_top(arguments[1], partition_chain)
    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} rules broken: {' '.join(failures)}", flush=True)
        return 1
    print("FLOORPLAN PASS", flush=True)
    return 0


sys.exit(main(sys.argv[1:]))
