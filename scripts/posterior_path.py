# Posterior path from the smoother to the partitions' posterior buffer

# Run as: openroad -python -exit scripts/posterior_path.py PARTITION.odb TOP.odb
# Counts the register stages on every path from each smoother's posterior
# output register to the partitions' posterior buffer entries, across both
# levels. The specification allows at most 4 cycles.
import sys
from collections import deque
from pathlib import Path

import odb

MOST_CYCLES = 4
DEEPEST = 8
SCAN_PINS = ("SI", "SE")
SMOOTHERS = ("u_smoother_x", "u_smoother_y")
BUFFER = "u_post_buffer.entry_metric"


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def is_register(inst):
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "CK") for mterm in inst.getMaster().getMTerms())


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def stages(start_nets, is_end, block_pins=None):
    """Register stages from the start nets to each end register, and the block pins reached on the way."""
    depth_of = {}
    reached = {}
    queue = deque((net, 0) for net in start_nets)
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net.getName() in seen or depth > DEEPEST:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                if block_pins is not None:
                    reached.setdefault(f"{inst.getName()}/{iterm.getMTerm().getName()}", depth)
                continue
            if is_register(inst):
                # Functional paths only: scan_en is 0 outside shift
                if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in SCAN_PINS:
                    continue
                if is_end(inst):
                    depth_of[inst.getName()] = max(depth_of.get(inst.getName(), 0), depth + 1)
                    continue
                queue.extend((out, depth + 1) for out in outputs(inst))
            else:
                queue.extend((out, depth) for out in outputs(inst))
    return depth_of, reached


def main(arguments):
    if len(arguments) != 2 or not all(Path(path).is_file() for path in arguments):
        print(f"POSTERIOR FAIL: needs the partition's and the top's databases, got {arguments}", flush=True)
        return 1
    partition, top = (load(path) for path in arguments)

    # Trace the top from each smoother's output register to the partition pins
    worst_top = -1
    for smoother in SMOOTHERS:
        registers = [inst for inst in top.getInsts()
                     if inst.getName().startswith(f"{smoother}.post_metric") and is_register(inst)]
        starts = [net for inst in registers for net in outputs(inst)]
        _, reached = stages(starts, lambda inst: False, block_pins={})
        pins = {pin: depth for pin, depth in reached.items() if "/post_metric" in pin}
        if not registers or not pins:
            print(f"POSTERIOR FAIL: {smoother} has {len(registers)} output registers reaching {len(pins)} partition pins", flush=True)
            return 1
        worst_top = max(worst_top, max(pins.values()))
        print(f"{smoother}: {len(registers)} output registers reach {len(pins)} partition pins through "
              f"{max(pins.values())} more registers in the top", flush=True)

    # Trace the partition from its posterior ports to the buffer entries
    ports = [bterm.getNet() for bterm in partition.getBTerms() if bterm.getName().startswith("post_metric")]
    ends, _ = stages(ports, lambda inst: inst.getName().startswith(BUFFER))
    if not ports or not ends:
        print(f"POSTERIOR FAIL: {len(ports)} posterior ports reach {len(ends)} buffer entries", flush=True)
        return 1
    worst_partition = max(ends.values())
    print(f"partition: {len(ports)} posterior ports reach {len(ends)} buffer entry registers in {worst_partition} stages", flush=True)

    cycles = worst_top + worst_partition
    verdict = "PASS" if cycles <= MOST_CYCLES else "FAIL"
    print(f"{verdict} posteriors are in the buffer {cycles} cycles after the smoother's output register (at most {MOST_CYCLES})", flush=True)
    print(f"POSTERIOR {verdict}", flush=True)
    return 0 if verdict == "PASS" else 1


sys.exit(main(sys.argv[1:]))
